# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# clk_fs
# ----------------------------------------------------------------------------

create_clock -name clk_fs -period 941 [get_ports clk_fs]
set_clock_uncertainty -setup 28 [get_clocks clk_fs]

# ----------------------------------------------------------------------------
# clk_div2 and clk_div4
# ----------------------------------------------------------------------------

# Generated on the clock root gates, and on every tap clone of them, which
# keeps the gate's instance name as a prefix. Each is high for one clk_fs
# high phase.
set div2_gates [get_pins {u_clock_root.u_gate_div2.u_cell*/GCLK}]
create_generated_clock -name clk_div2 -source [get_ports clk_fs] \
    -master_clock clk_fs -edges {1 2 5} $div2_gates
set_clock_uncertainty -setup 56.5 [get_clocks clk_div2]

set div4_gates [get_pins {u_clock_root.u_gate_div4.u_cell*/GCLK}]
create_generated_clock -name clk_div4 -source [get_ports clk_fs] \
    -master_clock clk_fs -edges {1 2 9} $div4_gates
set_clock_uncertainty -setup 113 [get_clocks clk_div4]

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock mux passes clk_fs and the scan flops load D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only (0.7 V, 25 C). Their delays are
# derated by the kit's own corner ratios, from DFFHQNx1_ASAP7_75t_R clock
# to QN at 20 ps slew into 2 fF (rise and fall): 59.8 and 58.9 ps typical,
# 86.9 and 87.8 ps SS, 43.3 and 42.3 ps FF. The ratios of 1.45 to 1.49 and
# 0.72 are rounded outward to 1.50 and 0.71, and the on-chip variation of
# every other cell comes on top: 1.50 x 1.05 = 1.575 late and
# 0.71 x 0.95 = 0.6745 early. A cell-specific derate replaces the global
# one in OpenSTA, so the products are written out. Every figure that rests
# on these factors is an estimate (doc/specification.rst, SRAM timing).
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
# Ingress and egress, against clk_div4
# ----------------------------------------------------------------------------

set div4_mean [at_mean_arrival clk_div4]

set_input_delay {*}$div4_mean -max 1700 [get_ports {ing_*}]
set_input_delay {*}$div4_mean -min 0    [get_ports {ing_*}]

set_output_delay {*}$div4_mean -max 1510 [get_ports {egr_*}]
set_output_delay {*}$div4_mean -min 0    [get_ports {egr_*}]

# ----------------------------------------------------------------------------
# div_sync, against clk_fs
# ----------------------------------------------------------------------------

set fs_mean [at_mean_arrival clk_fs]

set_input_delay {*}$fs_mean -max 420 [get_ports div_sync]
set_input_delay {*}$fs_mean -min 0   [get_ports div_sync]

# ----------------------------------------------------------------------------
# Scan chain ends, against clk_fs
# ----------------------------------------------------------------------------

# The chain ends are static in functional mode. They are bounded within one
# clk_fs cycle with 100 ps outside, so that no port is left without a budget.
set_input_delay {*}$fs_mean -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$fs_mean -min 0   [get_ports {scan_in[*]}]

set_output_delay {*}$fs_mean -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$fs_mean -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# rst_n
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters through a two-register synchroniser on
# clk_div4. Its wire to the first stage is bounded by one clk_div4 period.
set_max_delay 3764 -ignore_clock_latency -from [get_ports rst_n]

# The synchroniser resolves any arrival, so the port has no hold check
set_false_path -hold -from [get_ports rst_n]
