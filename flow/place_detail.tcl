# Galibier-WIS detailed placement

source flow/settings.tcl
load_step stitch
read_sdc $func_sdc
file mkdir $build/reports

# Put a buffer at every data port, so that the outside load and driver meet one known cell
buffer_ports -inputs -outputs

# Buffer high fanout nets, scan_en among them, and repair slew and load
estimate_parasitics -placement
repair_design

# Repair setup on ideal clocks
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement

# Report placed timing by clock
estimate_parasitics -placement
set summary [open $build/reports/placed_summary.rpt w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set paths [find_timing_paths -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [$path slack]}]
    }
    set worst [lindex [find_timing_paths -to [get_clocks $clock] -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -to [get_clocks $clock] -group_path_count 1 -path_delay min] 0]
    puts $summary [format "%-8s wns %8.3f  tns %10.3f  failing %6d  hold %8.3f" $clock \
        [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $tns] [llength $paths] [sta::time_sta_ui [$hold slack]]]
}
close $summary
report_worst_slack -max > $build/reports/placed_worst.rpt
report_worst_slack -min >> $build/reports/placed_worst.rpt
report_tns >> $build/reports/placed_worst.rpt
report_design_area >> $build/reports/placed_worst.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} > $build/reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/placed_electrical.rpt

save_step placed
