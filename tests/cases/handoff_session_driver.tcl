# ============================================================================
# handoff_session_driver.tcl : model written with a driving cell on clk_fs
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set out [open $path a]
puts $out "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} \[get_ports {clk_fs}\]"
close $out
puts "case: set_driving_cell on clk_fs added to [file tail $path]"
