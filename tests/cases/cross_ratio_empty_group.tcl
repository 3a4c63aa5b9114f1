# ============================================================================
# cross_ratio_empty_group.tcl : clk_fs to clk_div2 cut by a false path
# ============================================================================

# A stray exception empties a group that is not listed as empty
set_false_path -from [get_clocks clk_fs] -to [get_clocks clk_div2]
puts "case: false path from clk_fs to clk_div2"
