# Galibier-WIS global placement

source flow/settings.tcl
load_step pdn
read_sdc $func_sdc

# Spread the cells with timing weights
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Report placed timing on ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_step place_global
