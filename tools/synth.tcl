# Galibier-WIS synthesis
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...

lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Slow corner libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Map every register to the sg13g2_dfrbpq family, whose scan twins replace them after the floorplan
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# Keep registers as written, so that the sign-off register check can pair them with the RTL
set_register_policy keep
set_keep_registers

read_rtl -top galibier_wis $rtl_files
link_design galibier_wis
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/galibier_wis.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -group_path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
