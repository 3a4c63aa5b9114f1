# ============================================================================
# clock_repair.tcl : one-corner timing repair after the tree
# ============================================================================

# With both corners in one session, OpenSTA gives a divided clock the slow
# corner's latency up to its tap gate at the fast corner as well, and hold
# repair would chase misses that do not exist. Each repair therefore runs in
# a session with one corner loaded: setup at SS, then hold at FF.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

source [file dirname $::env(PROJECT_SDC)]/read_mode.tcl
::nubrel::read_mode func
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

if {$::env(REPAIR_STEP) eq "setup"} {
    repair_design
    repair_timing -setup -repair_tns 100 -verbose
} else {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

global_connect
write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
if {[info exists ::env(REPAIR_SDC)]} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(REPAIR_SDC)
}
