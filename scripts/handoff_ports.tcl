# ============================================================================
# handoff_ports.tcl : port figures and comparisons of the hand-off checks
# ============================================================================

# Sourced after verdict.tcl by the hand-off sessions in openroad and in sta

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

# The non-empty lines of a figures file, each a list of COUNT fields, the
# last one a number where NUMERIC is set
proc read_figure_lines {path what count {numeric 0}} {
    if {![file readable $path]} {
        fail inputs "no $what in $path"
    }
    set lines {}
    set in [open $path]
    foreach line [split [read $in] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != $count || ($numeric && ![string is double -strict [lindex $line end]])} {
            fail inputs "unreadable line in [file tail $path]: $line"
        }
        lappend lines $line
    }
    close $in
    return $lines
}

proc read_port_figures {path} {
    set figures [dict create]
    foreach line [read_figure_lines $path "port figures" 4] {
        lassign $line name direction setup hold
        dict set figures $name [list $direction $setup $hold]
    }
    return $figures
}

# The slacks of every reference port must be found again within the
# tolerance. A slack that is infinite in one view only is a miss. CHECKS
# names the slacks compared for each direction.
proc compare_port_figures {item reference measured tolerance {excluded {}}
        {checks {input {setup hold} output {setup hold}}}} {
    set compared 0
    set worst 0.0
    set worst_port -
    set misses {}
    dict for {name figures} $reference {
        if {[dict exists $excluded $name]} {
            continue
        }
        lassign $figures direction reference_setup reference_hold
        if {![dict exists $checks $direction]} {
            continue
        }
        if {![dict exists $measured $name]} {
            lappend misses "$name missing"
            continue
        }
        lassign [dict get $measured $name] - measured_setup measured_hold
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
    append detail [format ", tolerance %.3f ps" $tolerance]
    if {[llength $misses]} {
        append detail ", [llength $misses] outside, first [lindex $misses 0]"
    }
    verdict [expr {![llength $misses] && $compared > 0}] $item $detail
}

# ----------------------------------------------------------------------------
# Arrivals of one clock edge at a pin
# ----------------------------------------------------------------------------

# The latest (max) or earliest (min) arrival in ps of a rise or fall at PIN
# on the paths that CLOCK's rising (^) or falling (v) edge starts, any
# clock's for *, or an empty string where none arrives. OpenSTA names the
# clock in each path's tag. The path iterator does not bring the arrivals
# up to date itself.
proc edge_arrival {pin transition side clock clock_edge} {
    sta::find_timing_cmd 0
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^])} [$path tag] -> path_side path_clock path_edge]} {
            continue
        }
        if {$path_side ne $side || ($clock ne "*" && $path_clock ne $clock) || $path_edge ne $clock_edge} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
            set best $time
        }
    }
    $paths finish
    return $best
}

# ----------------------------------------------------------------------------
# Characterisation figures
# ----------------------------------------------------------------------------

# Setup and hold slack at each input and the latest and earliest arrival at
# each output, for either transition, with the inputs delayed by 0 against
# CLOCK. The timing model is corrected port by port from these figures.
# EXCLUDED names the ports without arcs, the clock among them.
proc write_characterisation {path clock excluded} {
    set out [open $path w]
    set count 0
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
            [get_ports *]] {
        set name [get_full_name $port]
        if {$name in $excluded} {
            continue
        }
        switch -- [get_property $port direction] {
            input {
                foreach {check side} {setup max hold min} {
                    foreach transition {rise fall} {
                        set slack [slack_text [get_property $port slack_${side}_$transition]]
                        if {$slack ne "INF"} {
                            puts $out [format "%-24s %-5s %-4s %-4s %12s" $name $check - $transition $slack]
                            incr count
                        }
                    }
                }
            }
            output {
                set pin [sta::get_port_pin $port]
                foreach {kind side} {late max early min} {
                    foreach {clock_edge mark} {rise ^ fall v} {
                        foreach transition {rise fall} {
                            set arrival [edge_arrival $pin $transition $side $clock $mark]
                            if {$arrival ne ""} {
                                puts $out [format "%-24s %-5s %-4s %-4s %12.3f" $name $kind $clock_edge $transition $arrival]
                                incr count
                            }
                        }
                    }
                }
            }
        }
    }
    close $out
    return $count
}

# {port {kind {clock_edge {transition value}}}}
proc read_characterisation {path} {
    set figures [dict create]
    foreach line [read_figure_lines $path "characterisation figures" 5 1] {
        dict set figures {*}$line
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Harness of the timing model
# ----------------------------------------------------------------------------

# A top level with the block's ports and one instance of the model, from
# the port lines of the database facts
proc write_harness {path design ports} {
    set widths [dict create]
    set directions [dict create]
    foreach port $ports {
        lassign $port name direction type
        if {$type in {POWER GROUND}} {
            continue
        }
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        dict set directions $base [string tolower $direction]
        if {$bit ne "" && (![dict exists $widths $base] || $bit >= [dict get $widths $base])} {
            dict set widths $base [expr {$bit + 1}]
        }
    }
    set out [open $path w]
    puts $out "module ${design}_harness ([join [dict keys $directions] {, }]);"
    dict for {base direction} $directions {
        if {[dict exists $widths $base]} {
            puts $out "  $direction \[[expr {[dict get $widths $base] - 1}]:0\] $base;"
        } else {
            puts $out "  $direction $base;"
        }
    }
    set connections [lmap base [dict keys $directions] {format ".%s(%s)" $base $base}]
    puts $out "  $design u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
}

# The harness written, read and linked over a model already read
proc link_harness {path design ports item} {
    write_harness $path $design $ports
    read_verilog $path
    if {[catch {link_design ${design}_harness} message]} {
        fail $item "the harness does not link: $message"
    }
}

# Ports that the model leaves without arcs
proc read_exclusions {path} {
    require_files [list $path]
    set in [open $path]
    set ports [lmap line [split [string trim [read $in]] "\n"] {lindex $line 0}]
    close $in
    return $ports
}

# Design name and port lines of the database facts
proc read_database_facts {path} {
    require_files [list $path]
    set design ""
    set ports {}
    set in [open $path]
    foreach line [split [read $in] "\n"] {
        switch -- [lindex $line 0] {
            design { set design [lindex $line 1] }
            port   { lappend ports [lrange $line 1 end] }
        }
    }
    close $in
    if {$design eq "" || ![llength $ports]} {
        fail inputs "[file tail $path] names no design or no port"
    }
    return [list $design $ports]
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
