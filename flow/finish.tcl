# Galibier-WIS fill and final views

source flow/settings.tcl
file mkdir $build/reports
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/route.odb

# Fill the rows with plain filler cells, because the kit's decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Count what the router's checker still marks
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
check_antennas -report_file $build/reports/final_antenna.rpt

# Write the database, the DEF and the netlist without fill
save_step final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v
