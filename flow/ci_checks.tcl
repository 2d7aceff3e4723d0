# Galibier-WIS placement checks

source flow/settings.tcl
load_step $::env(CHECK_STEP)
set block [ord::get_db_block]
set failures 0

# Read one mode's constraints
read_sdc $::env(CHECK_SDC)
puts "check: constraints $::env(CHECK_SDC) on $::env(CHECK_STEP)"

# Fail on endpoints without a constraint
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# Pass over the spare flops of release 1.2 by name, whose clock pins are tied low on purpose, and the count of
# unclocked pins when they are all that it counts. A spare that an ECO uses (SPARES_USED) is a functional register,
# so its clock pin is held to the check like any other.
source scripts/spares_used.tcl
set used_spares [spares_used]
foreach name $used_spares {
    if {[$block findInst $name] eq "NULL"} {
        puts "check: FAIL used spare $name is not in the layout"
        incr failures
    }
}
if {[llength $used_spares]} {
    puts "check: [llength $used_spares] used spares from $::env(SPARES_USED) are checked as functional cells"
}
set spare_clocks 0
set lines {}
foreach line [split $setup_text "\n"] {
    if {[regexp {^\s+(spare_[0-9]+_flop[0-9]+)/CLK$} $line -> spare] && $spare ni $used_spares} {
        incr spare_clocks
    } else {
        lappend lines $line
    }
}
set setup_text [join [lmap line $lines {
    expr {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks ? [continue] : $line}
}] "\n"]
if {$spare_clocks} {
    puts "check: $spare_clocks clock pins of spare flops passed over"
}
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    puts "check: FAIL constraints leave endpoints or registers unchecked"
    incr failures
} else {
    puts "check: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off the grid, outside the core or on another macro
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: FAIL macro $name is [$inst getPlacementStatus]"
        incr failures
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % 5} {
            puts "check: FAIL macro $name is off the 5 nm grid"
            incr failures
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: FAIL macro $name lies outside the core"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: FAIL macro $name overlaps [$other getName]"
            incr failures
        }
    }
}
puts "check: [llength $macros] macros checked"

# Fail on a supply pin without a net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "check: FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    incr failures
}
if {$::env(CHECK_STEP) eq "placed"} {
    check_power_grid -net VDD
    check_power_grid -net VSS
} else {
    check_power_grid -net VDD -floorplanning
    check_power_grid -net VSS -floorplanning
}
puts "check: every supply pin is connected"

# Fail on illegal cell placement once the cells are legalised
if {$::env(CHECK_STEP) eq "placed"} {
    check_placement
}

if {$failures} {
    error "check: $failures failures"
}
puts "check: PASS"
