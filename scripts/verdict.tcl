# ============================================================================
# verdict.tcl : pass and fail lines of the project's own checks
# ============================================================================

# Sourced by every own check, in openroad, sta or tclsh, after it sets
# script_name. A check that cannot run calls fail, which ends the session.
set failures 0

proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts [format "pass  %-30s %s" $item $detail]
    } else {
        puts [format "FAIL  %-30s %s" $item $detail]
        incr failures
    }
}

proc note {item detail} {
    puts [format "info  %-30s %s" $item $detail]
}

proc fail {item detail} {
    global script_name
    puts [format "FAIL  %-30s %s" $item $detail]
    puts "$script_name: could not run"
    exit 1
}

proc finish {} {
    global failures script_name
    if {$failures} {
        puts "$script_name: $failures failed"
        exit 1
    }
    puts "$script_name: all passed"
    exit 0
}
