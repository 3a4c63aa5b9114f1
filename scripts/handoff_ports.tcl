# ============================================================================
# handoff_ports.tcl : port figures and verdicts of the hand-off checks
# ============================================================================

# Sourced by the hand-off sessions in openroad and in sta. Each session sets
# script_name first.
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

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail inputs "$name is not set"
        }
    }
}

# The label and the flow's Liberty list of a corner
proc corner_libraries {corner} {
    switch -- $corner {
        slow    { set label ss }
        fast    { set label ff }
        default { fail inputs "HANDOFF_CORNER is $corner, slow or fast expected" }
    }
    set library_variable [string toupper $corner]_LIB_FILES
    require_env $library_variable
    return [list $label $library_variable]
}

proc require_files {paths} {
    foreach path $paths {
        if {![file readable $path]} {
            fail inputs "$path is not a readable file"
        }
    }
}

# ----------------------------------------------------------------------------
# Worst setup and hold slack at every signal port
# ----------------------------------------------------------------------------

# Unconstrained ports read as INF, which OpenSTA gives as inf or 1e30
proc slack_text {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return [format %.3f $value]
    }
    return INF
}

proc write_port_figures {path} {
    set out [open $path w]
    set count 0
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
            [get_ports *]] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        puts $out [format "%-24s %-6s %12s %12s" [get_full_name $port] $direction \
            [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
        incr count
    }
    close $out
    return $count
}

proc read_port_figures {path} {
    if {![file readable $path]} {
        fail inputs "no port figures in $path"
    }
    set figures [dict create]
    set in [open $path]
    foreach line [split [read $in] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 4} {
            fail inputs "unreadable line in [file tail $path]: $line"
        }
        lassign $line name direction setup hold
        dict set figures $name [list $direction $setup $hold]
    }
    close $in
    return $figures
}

# The slacks of every reference port must be found again within the
# tolerance. A slack that is infinite in one view only is a miss. CHECKS
# names the slacks compared for each direction, and a comparison that is
# not judged prints its figures as information.
proc compare_port_figures {item reference measured tolerance {excluded {}}
        {checks {input {setup hold} output {setup hold}}} {judged 1}} {
    set compared 0
    set worst 0.0
    set worst_port -
    set misses {}
    dict for {name figures} $reference {
        if {[dict exists $excluded $name]} {
            continue
        }
        if {![dict exists $measured $name]} {
            lappend misses "$name missing"
            continue
        }
        lassign $figures direction reference_setup reference_hold
        lassign [dict get $measured $name] - measured_setup measured_hold
        if {![dict exists $checks $direction]} {
            continue
        }
        foreach check {setup hold} a [list $reference_setup $reference_hold] b [list $measured_setup $measured_hold] {
            if {$check ni [dict get $checks $direction]} {
                continue
            }
            if {$a eq "INF" || $b eq "INF"} {
                if {$a ne $b} {
                    lappend misses "$name $check $a against $b"
                }
                continue
            }
            set difference [expr {abs($b - $a)}]
            if {$difference > $worst} {
                set worst $difference
                set worst_port "$name $check ($a against $b)"
            }
            if {$difference > $tolerance} {
                lappend misses [format "%s %s %.3f ps off" $name $check [expr {$b - $a}]]
            }
        }
        incr compared
    }
    set detail [format "%d ports, worst difference %.3f ps" $compared $worst]
    if {$worst_port ne "-"} {
        append detail " at $worst_port"
    }
    if {!$judged} {
        note $item $detail
        return
    }
    append detail [format ", tolerance %.3f ps" $tolerance]
    if {[llength $misses]} {
        append detail ", [llength $misses] outside, first [lindex $misses 0]"
    }
    verdict [expr {![llength $misses] && $compared > 0}] $item $detail
}

# ----------------------------------------------------------------------------
# Derates of an SDC set back to 1.0
# ----------------------------------------------------------------------------

proc clear_derates {sdc} {
    set in [open $sdc]
    set cleared 0
    foreach line [split [read $in] "\n"] {
        if {[regexp {^set_timing_derate ((?:-\S+ )+)\S+(.*)$} $line -> flags objects]} {
            eval set_timing_derate $flags 1.0 $objects
            incr cleared
        }
    }
    close $in
    if {!$cleared} {
        fail inputs "[file tail $sdc] sets no derate"
    }
}
