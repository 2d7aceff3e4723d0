# Macro offset windows from placed timing

source flow/settings.tcl
set step [expr {[info exists ::env(WINDOW_STEP)] ? $::env(WINDOW_STEP) : "placed"}]
set corner $::env(WINDOW_CORNER)
set plan [dict get {slow -0.9 fast -0.45} $corner]
set tolerance 0.15
set corner_libs [dict create slow $slow_libs fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]]
puts "schedule window: $step at $corner, plan $plan ns, tolerance $tolerance ns"

# Read one corner and the placed layout, with ideal clocks and the placement skew estimate
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $build/$step.odb
source $platform/setRC.tcl
estimate_parasitics -placement
read_sdc $func_sdc

# Worst slack of a set of paths, or an empty string where none is timed
proc worst {side args} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
    expr {$path eq "" ? "" : [sta::time_sta_ui [$path slack]]}
}

# Offsets that each macro group takes at zero skew. A macro clock d earlier than the domain mean (d < 0) costs
# input setup and read data hold d, and gives input hold and read data setup as much.
set groups {
    tx_fifo_read  u_tx_fifo B_CLK {B_ADDR* B_MEN B_REN}
    tx_fifo_write u_tx_fifo A_CLK {A_ADDR* A_DIN* A_MEN A_WEN}
    rx_fifo_write u_rx_fifo A_CLK {A_ADDR* A_DIN* A_MEN A_WEN}
    rx_fifo_read  u_rx_fifo B_CLK {B_ADDR* B_MEN B_REN}
}
set misses 0
foreach {group unit clock_pin input_patterns} $groups {
    set inputs {}
    set clock_pins {}
    foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
        if {![string match "$unit.*" [get_full_name $inst]]} {
            continue
        }
        lappend clock_pins [get_pins -of_objects $inst -filter "name == $clock_pin"]
        foreach pattern $input_patterns {
            lappend inputs {*}[get_pins -of_objects $inst -filter "name =~ $pattern"]
        }
    }
    set input_setup [worst max -to $inputs]
    set input_hold [worst min -to $inputs]
    set low [expr {-$input_setup}]
    set high $input_hold
    set read_setup ""
    set read_hold ""
    if {$clock_pin eq "B_CLK"} {
        set read_setup [worst max -from $clock_pins]
        set read_hold [worst min -from $clock_pins]
        set low [expr {max($low, -$read_hold)}]
        set high [expr {min($high, $read_setup)}]
    }
    puts [format "schedule window: %-14s inputs setup %7.3f hold %7.3f, read data setup %7s hold %7s" $group \
        $input_setup $input_hold [expr {$read_setup eq "" ? "-" : [format %.3f $read_setup]}] \
        [expr {$read_hold eq "" ? "-" : [format %.3f $read_hold]}]]

    # Input hold alone may leave the window, since hold repair mends it where setup has room
    set setup_high [expr {$read_setup eq "" ? 99.0 : $read_setup}]
    set fits [expr {$plan - $tolerance >= $low && $plan + $tolerance <= $setup_high}]
    puts [format "schedule window: %-14s offsets %.3f to %.3f ns at zero repair, %.3f ns by setup alone, plan %s" \
        $group $low $high $setup_high [expr {$fits ? "inside" : "outside"}]]
    if {!$fits} {
        incr misses
    }
}

if {$misses} {
    puts "schedule window: FAIL, $misses groups leave no room for the plan"
    exit 1
}
puts "schedule window: PASS"
