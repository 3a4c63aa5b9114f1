# ============================================================================
# handoff_flat.tcl : flat port timing and timing model of the block
# ============================================================================

# openroad passes no arguments to a script, so the inputs come by
# environment variables. Each corner runs in a session of its own, because
# with several corners loaded write_timing_model gives the fast model the
# slow clock-to-output delays.
set script_name handoff_flat
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/scripts/verdict.tcl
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

# The uncorrected Liberty model of this corner and the flat figures that
# correct it
} elseif {$::env(HANDOFF_STEP) eq "model"} {
    require_env {HANDOFF_WORK}
    set work $::env(HANDOFF_WORK)
    set reference $work/model_reference_$label.sdc
    require_files [list $reference]

    # Scenes, libraries and constraints of the session, which the read-back
    # holds to one corner without driving cells
    set session [open $work/model_session_$label.txt w]
    puts $session "scenes [llength [get_scenes]]"
    foreach library [get_libs *] {
        puts $session "library [get_property $library filename]"
    }
    close $session
    write_sdc -no_timestamp $work/model_session_$label.sdc

    write_timing_model -library_name ${design}_$label -cell_name $design $::env(HANDOFF_OUT)
    puts "handoff_flat: [file tail $::env(HANDOFF_OUT)] written"

    # After write_timing_model the output loads stay out of the timing
    # until the parasitics are read again
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $reference
    set clock [get_full_name [lindex [all_clocks] 0]]
    set excluded [read_exclusions $work/model_exclusions_$label.txt]
    set count [write_characterisation $work/model_flat_$label.txt $clock $excluded]
    clear_derates $reference
    write_characterisation $work/model_flat_nominal_$label.txt $clock $excluded
    puts "handoff_flat: $count figures against $clock, with and without derates, written for the model"

} else {
    fail inputs "HANDOFF_STEP is $::env(HANDOFF_STEP), figures or model expected"
}
