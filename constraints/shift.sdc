# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock mux passes scan_clk. scan_en is timed against
# scan_clk with the scan ports' budget, because it drives every scan flop's
# select and every clock gate's test enable.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, derated by the kit's corner
# ratios times the variation factor, as in the functional mode (func.sdc
# gives the cells and figures)
set macro_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.6745 $macro_cells
set_timing_derate -cell_delay -late  1.575 $macro_cells

# Their setup and hold checks are typical figures as well, and grow by the
# same ratio at SS, with the variation on top. OpenSTA scales a hold check
# by the early factor, so both checks take the late product.
set_timing_derate -cell_check -early 1.575 $macro_cells
set_timing_derate -cell_check -late  1.575 $macro_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Every input, the clocks too, is driven by the buffer that sign-off
# assumes. Into the root mux at the clk_fs pin it gives a transition of
# about 14 ps at SS.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan ports, against scan_clk
# ----------------------------------------------------------------------------

set scan_mean [at_mean_arrival scan_clk]

set_input_delay {*}$scan_mean -max 2000 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$scan_mean -min 0    [get_ports {scan_in[*] scan_en scan_mode}]

set_output_delay {*}$scan_mean -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_mean -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports, against scan_clk
# ----------------------------------------------------------------------------

# The functional ports keep the scan ports' budget in shift mode, so that no
# port is left without a bound
set data_inputs [get_ports {ing_* div_sync}]
set_input_delay {*}$scan_mean -max 2000 $data_inputs
set_input_delay {*}$scan_mean -min 0    $data_inputs

set_output_delay {*}$scan_mean -max 2000 [get_ports {egr_*}]
set_output_delay {*}$scan_mean -min 0    [get_ports {egr_*}]

# ----------------------------------------------------------------------------
# rst_n
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters through a two-register synchroniser. Its
# wire to the first stage keeps the functional mode's bound.
set_max_delay 3764 -ignore_clock_latency -from [get_ports rst_n]

# The synchroniser resolves any arrival, so the port has no hold check
set_false_path -hold -from [get_ports rst_n]
