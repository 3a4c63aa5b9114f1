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

# Signal nets with pins to join and no wires
proc ::nubrel::unwired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# A timing session's database, wire parasitics and mode. The SPEF goes in
# ahead of the SDC, as sign-off reads it. Without a SPEF the placement
# estimate follows the SDC, so that the clock nets get the clock wire.
# scan_en is held at 0 in the functional mode, as sign-off times it.
#
# spef: a path, or empty for placement estimates; mode: func, shift or
# empty. Options: -unwired gives the nets without wires (those an ECO step
# took up) a placement estimate ahead of the SPEF, and is dropped on a
# database without such nets, where the estimate under a full SPEF stopped
# repair_design with EST-0104 (run 33's closing round); -free_scan_en leaves
# scan_en free for the flow's repairs of the chains.
proc ::nubrel::load_timing {db spef mode args} {
    read_db $db
    set unwired [expr {"-unwired" in $args && [::nubrel::unwired_nets] > 0}]
    if {$spef eq "" || $unwired} {
        if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
            source $::env(LAYER_PARASITICS_FILE)
        } else {
            source $::env(PLATFORM_DIR)/setRC.tcl
        }
    }
    if {$spef ne ""} {
        if {$unwired} {
            estimate_parasitics -placement
        }
        read_spef $spef
    }
    if {$mode ne ""} {
        read_mode $mode
        if {$mode eq "func" && "-free_scan_en" ni $args} {
            set_case_analysis 0 [get_ports scan_en]
        }
    }
    if {$spef eq ""} {
        estimate_parasitics -placement
    }
}
