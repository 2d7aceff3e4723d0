# Release 1.4 ECO settings

source release_1_2/settings.tcl

# The stage shares the machine with other runs, so it keeps to four threads.
set_thread_count 4

# Start layout and working folder
set start_dir [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/galibier_wis_1_3"}]
set start_layout $start_dir/eco.odb
set start_chains $start_dir/scan_chains.tsv
set start_spares release_1_3/spares_used.csv
set run_dir [expr {[info exists ::env(ECO_RUN)] ? $::env(ECO_RUN) : "$build/run"}]

# Masks that the ECO may change, and the limits it keeps
set eco_bottom_layer Metal1
set eco_top_layer Metal3
set fanout_limit 8
set spare_budget 80
set reroute_limit 200

# A scan_en branch longer than this goes through the cluster's buffer
set long_branch 100.0
