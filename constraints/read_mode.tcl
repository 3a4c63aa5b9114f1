# ============================================================================
# read_mode.tcl : one mode's constraints in a session after the clock tree
# ============================================================================

# The flow's repair steps, the ECO, the corner reports and the hand-off
# timing all read a mode this way. flow.sdc goes in ahead of the mode's SDC
# as well as after it: its tied gate enables let the clk_fs registers be
# timed, and the mode's SDC takes its port budgets from their mean arrival
# while it is read. Read after it alone, clk_fs's ports counted from the
# ideal edge, 250 to 400 ps early, and the tree stage's hold repair strung
# 16 buffers on div_sync (run 24).

namespace eval ::nubrel {
    variable constraints [file dirname [file normalize [info script]]]
}

# mode: func or shift
proc ::nubrel::read_mode {mode} {
    variable constraints
    if {$mode ni {func shift}} {
        error "read_mode: no mode $mode"
    }
    set ::clock_tree_built 1
    source $constraints/flow.sdc
    read_sdc $constraints/$mode.sdc
    source $constraints/flow.sdc
}
