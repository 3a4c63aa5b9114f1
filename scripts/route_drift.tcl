# ============================================================================
# route_drift.tcl : hold slacks and slews of one database, for comparing two
# ============================================================================

# Writes what route_drift.py compares between a database before and after
# the ECO's route: every hold endpoint under 30 ps in one
# mode at one corner, and every pin over 200 ps of slew. Run inside the
# flow's environment (make -C $FLOW_HOME ... run RUN_SCRIPT=...) with
# CORNER and CORNERS= set, and with
#   DRIFT_DB    database (a path)
#   DRIFT_SPEF  its SPEF; nets without wires are timed on placement
#               estimates, as the ECO times them
#   DRIFT_MODE  func or shift
#   DRIFT_OUT   output file
# A measurement for the ECO's margins (flow/config.mk), not a sign-off check.

foreach name {DRIFT_DB DRIFT_SPEF DRIFT_MODE DRIFT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "route_drift: $name is not set"
        exit 1
    }
}
foreach name {DRIFT_DB DRIFT_SPEF} {
    if {![file readable $::env($name)]} {
        puts "route_drift: $name $::env($name) is not readable"
        exit 1
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. constraints read_mode.tcl]
::nubrel::load_timing $::env(DRIFT_DB) $::env(DRIFT_SPEF) $::env(DRIFT_MODE) -unwired

set out [open $::env(DRIFT_OUT) w]
puts $out "# route_drift: [file tail $::env(DRIFT_DB)] $::env(DRIFT_MODE) corner $::env(CORNER)"
set ends 0
foreach path [find_timing_paths -path_delay min -slack_max 30 \
    -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out "hold [get_full_name [get_property $path endpoint]] [get_property $path slack]"
    incr ends
}
set_max_transition 200 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set pins 0
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+200\.00\s+([\d.]+)\s+-} $line -> pin slew]} {
        puts $out "slew $pin $slew"
        incr pins
    }
}
close $out
if {$ends == 0 || $pins == 0} {
    puts "route_drift: $ends hold endpoints and $pins slew pins read, both expected"
    exit 1
}
puts "route_drift: $ends hold endpoints under 30 ps, $pins pins over 200 ps, in [file tail $::env(DRIFT_OUT)]"
exit 0
