# Galibier-WIS timing model check

source flow/settings.tcl
set_thread_count $::env(VIEW_CHECK_THREADS)
set side $::env(VIEW_CHECK_SIDE)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $build/views
set out_dir $::env(VIEW_CHECK_DIR)
file mkdir $out_dir
puts "view check: $side, $mode mode, $corner corner"

# Load this corner alone, either the routed block with its parasitics or the timing model in a wrapper
read_lef $tech_lef
if {$side eq "block"} {
    set corner_libs [dict create \
        slow $slow_libs \
        typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_kit/lib/${sram_master}_typ_1p20V_25C.lib] \
        fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]]
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_db $build/$::env(VIEW_STEP).odb
    read_spef $views/galibier_wis.$corner.spef
} elseif {$side eq "model"} {
    read_lef $views/galibier_wis.lef
    read_liberty $::env(VIEW_CHECK_LIB)
    read_verilog $::env(VIEW_CHECK_WRAPPER)
    link_design galibier_wis_top
} else {
    error "view check: unknown side $side"
}

# Read the constraints that the model was written from on both sides. The derates stay on the model too, because
# its arcs hold underated delays and only its setup and hold checks hold the block's derated figures.
set ::clock_tree_built 1
read_sdc $build/views_work/galibier_wis.$mode.sdc

proc ns {time} {
    return [sta::time_sta_ui $time]
}

# Collect the clock ports, which get no figures
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Write the worst figure of each port, clock and quantity over every endpoint or launch
set table [open $out_dir/${side}_${mode}_$corner.csv w]
puts $table "port,clock,quantity,ns,ignored_latency_ns,endpoint"
set rows 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    set worst {}
    set counted_worst {}
    foreach delay {max min} {
        if {$input} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 100]
        }
        foreach end $ends {
            if {$input} {
                # Setup and hold needed at the port against the edge at the clock port, so input delays and
                # uncertainty drop out
                set quantity [expr {$delay eq "max" ? "setup" : "hold"}]
                set data [expr {[ns [$end data_arrival_time]] - [ns [[lindex [$end points] 0] arrival]]}]
                set latency [expr {[ns [$end target_clk_arrival]] - [ns [$end target_clk_time]]}]
                set ignored 0.0

                # Take the latency that a set_max_delay -ignore_clock_latency leaves out of the required time
                if {[$end is_path_delay]} {
                    set counted [expr {[ns [$end data_required_time]] - [ns [$end target_clk_time]] + [ns [$end margin]]}]
                    set ignored [expr {$latency - $counted}]
                    set latency $counted
                }
                if {$delay eq "max"} {
                    set value [expr {$data - $latency + [ns [$end margin]]}]
                } else {
                    set value [expr {$latency + [ns [$end margin]] - $data}]
                }
                set clock [get_name [$end target_clk]]
                set endpoint [get_full_name [$end pin]]
            } else {
                # Clock-to-output from the rising edge at the clock port, which is at time 0
                set quantity [expr {$delay eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
                set value [ns [$end data_arrival_time]]
                set ignored 0.0
                set clock [get_name [$end source_clk]]
                set endpoint [get_full_name [[lindex [$end points] 0] pin]]
            }
            set key [list $clock $quantity]
            set larger [expr {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]}]
            if {![dict exists $worst $key] || $larger != ($quantity eq "clock_to_output_min")} {
                dict set worst $key [list $value $ignored $endpoint]
            }

            # Keep the worst figure with each endpoint's own latency counted, which the model holds. Under an
            # ignored latency it can come from another endpoint than the worst figure of the bound.
            set with_latency [expr {$value - $ignored}]
            set larger [expr {![dict exists $counted_worst $key] || $with_latency > [dict get $counted_worst $key]}]
            if {![dict exists $counted_worst $key] || $larger != ($quantity eq "clock_to_output_min")} {
                dict set counted_worst $key $with_latency
            }
        }
    }
    dict for {key found} $worst {
        lassign $key clock quantity
        lassign $found value ignored endpoint
        set ignored [expr {$value - [dict get $counted_worst $key]}]
        puts $table [format "%s,%s,%s,%.5f,%.5f,%s" $name $clock $quantity $value $ignored $endpoint]
        incr rows
    }
}
close $table
puts "view check: $rows port figures written"
if {!$rows} {
    error "view check: no port of the $side is timed in $mode mode"
}
