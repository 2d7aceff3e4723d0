# Galibier-WIS power grid

source flow/settings.tcl
load_step scan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the macros' Metal4 supply pins with Metal5 straps, joined up to TopMetal1.
# The straps stay over the macros, because Metal5 straps parallel to the rails leave the
# grid builder unable to drop the rails' vias to TopMetal1 in the logic band.
define_pdn_grid -name fifo -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid fifo -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4.0}]
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}

pdngen

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_step pdn
