# ============================================================================
# dr9_no_path.tcl : clk_fs to clk_div4 hold cut by a false path
# ============================================================================

# A stray exception leaves the DR-9 group without a hold path
set_false_path -hold -from [get_clocks clk_fs] -to [get_clocks clk_div4]
puts "case: hold false path from clk_fs to clk_div4"
