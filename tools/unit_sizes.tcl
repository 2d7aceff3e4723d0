# Galibier-WIS cells by unit
#
# gatesyn tools/unit_sizes.tcl OUT_DIR SDC FLOW_NETLIST RTL_FILE...

lassign $argv out_dir sdc flow_netlist
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Libraries and settings of tools/synth.tcl
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_design_rules -same_polarity
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
# Fewer threads than the flow, which leaves the netlist the same
set_thread_count 2
set_register_policy keep
set_keep_registers

# Keep every module, so that each cell stays in the module whose RTL it implements.
# Nothing is then optimised across a module's ports, which the flat netlist of the flow does.
set_keep_hierarchy -all

# Read a key of a dictionary, or a default where it is missing
proc value {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Units as the plan lists them, by RTL module
set units {
  Transmit {
    {tx_pcs_gearbox}
    {tx_fifo}
    {tx_spe_gearbox}
    {tx_frame_builder tx_scrambler tx_bip}
    {tx_b2}
  }
  Receive {
    {rx_framer rx_aligner}
    {rx_descrambler rx_bip}
    {rx_b2}
    {rx_overhead rx_pointer}
    {rx_payload}
    {rx_fifo}
  }
  Control {
    {wis_ahb}
    {wis_regs}
    {wis_cdc}
  }
  {Wrappers and top} {
    {wis_sync wis_reset_sync}
    {wis_clock_gate wis_clock_mux}
    {wis_sram_2p}
    {galibier_wis}
  }
}

puts "unit sizes: synthesis of [llength $rtl_files] files with every module kept"
read_rtl -top galibier_wis $rtl_files
link_design galibier_wis
read_sdc -read_dir /opt/signoff $sdc

# Note each instance's module before synthesis, which leaves only the cells.
# Their names keep the instance path with a slash at each kept level, and the flow's flat netlist uses a dot.
set module_of {}
foreach instance [get_cells -hierarchical -filter is_hierarchical] {
  regsub {__[0-9a-f]+$} [get_property $instance ref_name] {} module
  set path [get_full_name $instance]
  dict set module_of / $path $module
  dict set module_of . [string map {/ .} $path] $module
}

synthesize -effort medium
write_netlist $out_dir/galibier_wis_units.v
report_cell_usage > $out_dir/cells_by_module.rpt

# Sort the library cells into macros, registers, buffers, ties and logic
set macro_types {}
foreach cell [get_cells -filter is_macro] {
  dict set macro_types [get_property $cell ref_name] 1
}
set register_types {}
foreach cell [all_registers -cells] {
  set type [get_property $cell ref_name]
  if {![dict exists $macro_types $type]} {
    dict set register_types $type 1
  }
}

set class_of {}
set area_of {}
proc classify {type} {
  global class_of area_of macro_types register_types tie_cells
  if {[dict exists $class_of $type]} {
    return [dict get $class_of $type]
  }
  set library_cell [get_lib_cell -quiet $type]
  if {$library_cell eq ""} {
    error "unit sizes: $type is in no library"
  }
  if {[dict exists $macro_types $type]} {
    set class macro
  } elseif {[dict exists $register_types $type]} {
    set class register
  } elseif {[lsearch -exact $tie_cells $type] >= 0} {
    set class tie
  } elseif {[get_property $library_cell is_buffer]} {
    set class buffer
  } else {
    set class logic
  }
  dict set class_of $type $class
  dict set area_of $type [get_property $library_cell area]
  return $class
}

# Add one cell to a tally of counts by class and area
proc tally {name type} {
  upvar $name counts
  set class [classify $type]
  dict incr counts $class
  dict set counts area [expr {[value $counts area 0.0] + [dict get $::area_of $type]}]
}

# Find the module of a cell from the longest instance path before its name
proc owner {name separator} {
  set parts [split $name $separator]
  for {set length [expr {[llength $parts] - 1}]} {$length > 0} {incr length -1} {
    set instance [join [lrange $parts 0 [expr {$length - 1}]] $separator]
    if {[dict exists $::module_of $separator $instance]} {
      return [dict get $::module_of $separator $instance]
    }
  }
  return galibier_wis
}

# Tally the kept netlist by module
set by_module {}
set macros {}
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  if {[classify $type] eq "macro"} {
    tally macros $type
    continue
  }
  set module [owner [get_full_name $cell] /]
  set counts [value $by_module $module {}]
  tally counts $type
  dict set by_module $module $counts
}

# Tally the flow's flat netlist, and its registers by module from their names
puts "unit sizes: reading $flow_netlist"
set flow {}
set flow_macros {}
set flow_registers {}
set netlist [open $flow_netlist]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type name]} {
    continue
  }
  if {[classify $type] eq "macro"} {
    tally flow_macros $type
    continue
  }
  tally flow $type
  if {[dict get $class_of $type] eq "register"} {
    dict incr flow_registers [owner [string trimleft $name \\] .]
  }
}
close $netlist
if {[value $flow logic 0] == 0} {
  error "unit sizes: no cells read from $flow_netlist"
}

# Every module must belong to one unit
set listed {}
dict for {part rows} $units {
  foreach row $rows {
    foreach module $row {
      dict set listed $module 1
    }
  }
}
foreach module [concat [dict keys $by_module] [dict keys $flow_registers]] {
  if {![dict exists $listed $module]} {
    error "unit sizes: module $module is in no unit"
  }
}

# Write a number with thousands separators
proc grouped {number} {
  set number [expr {round($number)}]
  set text ""
  while {[string length $number] > 3} {
    set text ",[string range $number end-2 end]$text"
    set number [string range $number 0 end-3]
  }
  return $number$text
}

# Sum the tallies of some modules, registers among the cells as the sign-off counts them
proc summed {tallies modules} {
  set sum {cells 0 buffered 0 registers 0 area 0.0}
  foreach module $modules {
    set counts [value $tallies $module {}]
    set cells [expr {[value $counts logic 0] + [value $counts register 0]}]
    dict incr sum cells $cells
    dict incr sum buffered [expr {$cells + [value $counts buffer 0] + [value $counts tie 0]}]
    dict incr sum registers [value $counts register 0]
    dict set sum area [expr {[dict get $sum area] + [value $counts area 0.0]}]
  }
  return $sum
}

set columns "%-52s %9s %12s %9s %12s"
set rule [format $columns [string repeat = 52] [string repeat = 9] [string repeat = 12] [string repeat = 9] \
  [string repeat = 12]]

proc table_row {label sum} {
  return [format $::columns $label [grouped [dict get $sum cells]] [grouped [dict get $sum buffered]] \
    [grouped [dict get $sum registers]] [grouped [dict get $sum area]]]
}

# Write the table by unit, with the macros and both totals
set lines [list $rule [format $columns Unit Cells "With buffers" Registers "Area (um2)"] $rule]
set part_lines {}
set mismatches {}
dict for {part rows} $units {
  set part_modules {}
  foreach row $rows {
    set label [join [lmap module $row {string cat ``$module``}] ", "]
    lappend lines [table_row $label [summed $by_module $row]]
    lappend part_modules {*}$row
    foreach module $row {
      set kept [value [value $by_module $module {}] register 0]
      set flat [value $flow_registers $module 0]
      if {$kept != $flat} {
        lappend mismatches "  $module: $kept registers kept, $flat in the flow netlist"
      }
    }
  }
  lappend part_lines [table_row $part [summed $by_module $part_modules]]
}
set macro_count [value $macros macro 0]
lappend lines [format $columns "SRAM macros ($macro_count)" - - - [grouped [value $macros area 0.0]]]
set total [summed $by_module [dict keys $by_module]]
dict set total area [expr {[dict get $total area] + [value $macros area 0.0]}]
lappend lines [table_row "Total, every module kept" $total]
set flow_total [summed [dict create flow $flow] flow]
dict set flow_total area [expr {[dict get $flow_total area] + [value $flow_macros area 0.0]}]
lappend lines [table_row "Total, flow netlist" $flow_total]
lappend lines $rule

# Write the parts, then what the flow netlist holds
lappend lines "" $rule [format $columns Part Cells "With buffers" Registers "Area (um2)"] $rule {*}$part_lines $rule
lappend lines "" "Flow netlist: [grouped [dict get $flow_total cells]] cells with\
  [grouped [value $flow register 0]] registers, [grouped [value $flow buffer 0]] buffers,\
  [grouped [value $flow tie 0]] ties, [grouped [value $flow_macros macro 0]] macros"
set difference [expr {[dict get $total buffered] - [dict get $flow_total buffered]}]
lappend lines "Kept modules against the flow netlist: [format %+d [expr {[dict get $total cells] - [dict get \
  $flow_total cells]}]] cells, [format %+d $difference] with buffers and ties"
if {[llength $mismatches] == 0} {
  lappend lines "Registers of every module equal those of the flow netlist"
} else {
  lappend lines "Registers that differ from the flow netlist:" {*}$mismatches
}

set report [open $out_dir/unit_sizes.rst w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "unit sizes: wrote $out_dir/unit_sizes.rst"
