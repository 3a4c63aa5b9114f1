# ============================================================================
# handoff_flat.tcl : flat port timing and timing model of the block
# ============================================================================

# openroad passes no arguments to a script, so the inputs come by
# environment variables
set script_name handoff_flat
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/scripts/handoff_ports.tcl

require_env {HANDOFF_DB HANDOFF_SPEF HANDOFF_STEP HANDOFF_CORNER HANDOFF_SDC HANDOFF_OUT}
require_files [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]

set corner $::env(HANDOFF_CORNER)
lassign [corner_libraries $corner] label library_variable
set_thread_count 2

foreach library $::env($library_variable) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "handoff_flat: [file tail $::env(HANDOFF_DB)] at [string toupper $label] with [file tail $::env(HANDOFF_SDC)]"

# The worst slack at every port, which the netlist view must give again
if {$::env(HANDOFF_STEP) eq "figures"} {
    set count [write_port_figures $::env(HANDOFF_OUT)]
    report_worst_slack -max
    report_worst_slack -min
    puts "handoff_flat: slack at $count ports written to [file tail $::env(HANDOFF_OUT)]"

# The Liberty model of this corner
} elseif {$::env(HANDOFF_STEP) eq "model"} {
    write_timing_model -library_name ${design}_$label -cell_name $design $::env(HANDOFF_OUT)
    puts "handoff_flat: [file tail $::env(HANDOFF_OUT)] written"

} else {
    fail inputs "HANDOFF_STEP is $::env(HANDOFF_STEP), figures or model expected"
}
