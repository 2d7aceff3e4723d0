# Macro read data loads and scan_en tree shape

source flow/settings.tcl
set step [expr {[info exists ::env(REPORT_STEP)] ? $::env(REPORT_STEP) : "eco"}]
set load_limit [expr {[info exists ::env(READ_DATA_LIMIT)] ? $::env(READ_DATA_LIMIT) : 32.0}]
set failures {}
puts "base report: $step at slow, read data load limit $load_limit fF, scan_en fanout limit $scan_enable_fanout"

# Read the slow corner and extract the wires
define_corners slow
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
read_db $build/$step.odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]

# Load on every B_DOUT pin: wire and pins, from the net report. The load is scaled 12% up for the slow corner, as
# the timing views are, which brings the extracted figure close to sign-off's.
set slow_scale 1.12
set worst 0.0
set worst_pin ""
set count 0
set capacitance_unit [sta::unit_scale capacitance]
foreach macro [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set macro_worst 0.0
    foreach iterm [[$block findInst $macro] getITerms] {
        if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set loads [llength [lmap pin [$net getITerms] {
            expr {[$pin isInputSignal] && ![string match {sg13g2_antenna*} [[[$pin getInst] getMaster] getName]] ? $pin : [continue]}
        }]]
        with_output_to_variable text {report_net -corner slow -digits 4 [$net getName]}
        if {![regexp {Total capacitance:\s+[0-9.]+-([0-9.]+)} $text -> total]} {
            error "base report: no total capacitance for [$net getName]"
        }
        set femtofarads [expr {$total * $capacitance_unit * $slow_scale / 1e-15}]
        if {$loads != 1} {
            lappend failures "$macro/[[$iterm getMTerm] getName] drives $loads pins"
        }
        if {$femtofarads > $load_limit} {
            lappend failures [format "%s/%s carries %.2f fF" $macro [[$iterm getMTerm] getName] $femtofarads]
        }
        if {$femtofarads > $macro_worst} {
            set macro_worst $femtofarads
        }
        if {$femtofarads > $worst} {
            set worst $femtofarads
            set worst_pin "$macro/[[$iterm getMTerm] getName]"
        }
        incr count
    }
    puts [format "base report: %-40s B_DOUT worst %6.2f fF" $macro $macro_worst]
}
puts [format "base report: %d B_DOUT pins, worst %.2f fF at %s" $count $worst $worst_pin]
if {$count != 256} {
    lappend failures "$count B_DOUT pins found instead of 256"
}

# Walk the scan_en tree from its port: depth in buffers and the largest fanout
set depths [dict create]
set largest 0
set pending [list [[$block findBTerm scan_en] getNet] 0]
set sinks 0
while {[llength $pending]} {
    lassign $pending net depth
    set pending [lrange $pending 2 end]
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set largest [expr {max($largest, [llength $loads])}]
    foreach pin $loads {
        set inst [$pin getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet] [expr {$depth + 1}]
        } elseif {[string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
            lappend failures "scan_en passes an inverter at [$inst getName]"
        } else {
            dict incr depths $depth
            incr sinks
        }
    }
}
set levels [lsort -integer [dict keys $depths]]
puts "base report: scan_en reaches $sinks pins through [lindex $levels 0] to [lindex $levels end] buffers, largest fanout $largest"
foreach depth $levels {
    puts [format "base report:   %2d buffers deep: %6d pins" $depth [dict get $depths $depth]]
}
if {$largest > $scan_enable_fanout} {
    lappend failures "a net of the scan_en tree drives $largest pins"
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "base report:   $failure"
    }
    puts "base report: FAIL, [llength $failures] failures"
    exit 1
}
puts "base report: PASS"
