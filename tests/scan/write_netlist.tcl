# Netlist of a layout step

source flow/settings.tcl
set_thread_count 4
load_step $::env(NETLIST_STEP)

# Write the cells and nets, without supplies
write_verilog $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_STEP)"
