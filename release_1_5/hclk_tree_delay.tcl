# hclk tree delay

# The hclk tree is the shortest of the four, and its routed mean (1.912 ns at slow) stood 0.436 ns below that of
# pcs_clk in shift, against the 0.3 ns that capture allows. Delay it behind its mux to the mean that rx_clk is
# planned at, then repair hold again, since the hclk inputs lose what the tree gains.
set hclk_target 2.3
set hclk_loads {}
foreach iterm [[[dict get $roots hclk] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match *_macro_driver* [[$iterm getInst] getName]]} {
        lappend hclk_loads $iterm
    }
}
set hclk_mean [pad_to $hclk_loads [list domain_mean hclk slow] $hclk_target slow hclk_tree_pad]
puts [format "hclk tree delay: register mean %.3f ns at slow, %.3f ns at fast, target %.1f" $hclk_mean \
    [domain_mean hclk fast] $hclk_target]

# Keep repair off the new cells and legalise them
foreach inst [get_cells {hclk_tree_pad_*}] {
    set_dont_touch $inst
}
detailed_placement
check_placement

# Time both modes again and repair hold
estimate_parasitics -placement
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "after hclk delay"
