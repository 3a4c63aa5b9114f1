# ============================================================================
# clock_report.tcl : insertion delay and skew of the three clocks
# ============================================================================

set script_name clock_report
source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] load_corner.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]

# The limits are judged at SS. At FF the same figures are printed as info,
# while a figure that cannot be measured fails at either corner.
set judged [expr {$corner eq "slow"}]

proc judge {ok item detail} {
    global judged
    if {$judged} {
        verdict $ok $item $detail
    } else {
        note $item $detail
    }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clock_names     {clk_fs clk_div2 clk_div4}
set insertion_limit {clk_fs 350 clk_div2 420 clk_div4 420}
set skew_limit      80

foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
        fail clocks "$name is not defined by the SDC"
    }
    if {![get_property $clock is_propagated]} {
        fail clocks "$name is ideal, so no tree is measured"
    }
    set edge_time($name) [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

puts "$script_name: latency is the rising edge's arrival from the clk_fs port, with the source latency of the generated clocks"
puts "$script_name: OCV enters through the SDC's late and early derates, less the pessimism of the common clock path"
puts "$script_name: skew of a register pair is the larger of late launch less early capture and late capture less early launch"
if {!$judged} {
    puts "$script_name: limits are judged at SS, so these $corner_label figures are information"
}

# ----------------------------------------------------------------------------
# Sinks and their latencies
# ----------------------------------------------------------------------------

# Every register and macro clock pin. Clock gates are part of the tree.
set sinks {}
set unclocked 0
set no_arrival 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    set names [lsort -unique $names]
    if {[llength $names] != 1 || [lindex $names 0] ni $clock_names} {
        incr unclocked
        continue
    }
    set name [lindex $names 0]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
        incr no_arrival
        continue
    }
    set sink_clock($pin) $name
    set late_latency($pin)  [expr {$late - $edge_time($name)}]
    set early_latency($pin) [expr {$early - $edge_time($name)}]
    lappend sinks $pin
}

if {$unclocked} {
    verdict 0 sinks "$unclocked register or macro clock pins carry none or several of $clock_names"
}
if {$no_arrival} {
    verdict 0 sinks "$no_arrival register or macro clock pins see no rising clock edge"
}

# Falling-edge sinks would need the other edge's latency, and there are none
foreach name $clock_names {
    set rising [llength [all_registers -rise_clock [get_clocks $name] -edge_triggered -clock_pins]]
    set every  [llength [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins]]
    if {$rising != $every} {
        verdict 0 sinks "[expr {$every - $rising}] sinks of $name use the falling edge"
    }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Tap regions are eighths of the core width, which the eight taps serve
set core [[ord::get_db_block] getCoreArea]
set core_west    [ord::dbu_to_microns [$core xMin]]
set region_width [expr {[ord::dbu_to_microns [$core dx]] / 8.0}]

foreach pin $sinks {
    set name $sink_clock($pin)
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box  [$inst getBBox]
    set x    [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_west}]
    set region [expr {min(7, max(0, int($x / $region_width)))}]
    lappend latencies($name) $late_latency($pin)
    lappend region_latencies($name,$region) $late_latency($pin)
}

puts ""
puts "Insertion delay, late arrival at every register and macro clock pin (ps)"
foreach name $clock_names {
    if {![info exists latencies($name)]} {
        verdict 0 insertion_delay.$name "no sinks found"
        continue
    }
    set values  $latencies($name)
    set maximum [tcl::mathfunc::max {*}$values]
    set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set limit   [dict get $insertion_limit $name]
    judge [expr {$maximum <= $limit}] insertion_delay.$name \
        [format "max %6.1f  mean %6.1f  sinks %6d  limit %d" $maximum $mean [llength $values] $limit]
}

puts ""
puts "Insertion delay by tap region, late arrival (ps)"
puts [format "      %-10s %-8s %-16s %6s %8s %8s" clock region "x (um)" sinks mean max]
foreach name $clock_names {
    for {set region 0} {$region < 8} {incr region} {
        if {![info exists region_latencies($name,$region)]} {
            continue
        }
        set values $region_latencies($name,$region)
        set low  [expr {$core_west + $region * $region_width}]
        set high [expr {$low + $region_width}]
        puts [format "      %-10s %-8d %6.1f to %6.1f %6d %8.1f %8.1f" $name $region $low $high \
            [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
}

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------

# The pin that drives the clock at a pin: the net's driver for a load, the
# clocked input of the same cell for an output. The clk_fs port ends a path.
proc clock_parent {pin} {
    global parent
    if {[info exists parent($pin)]} {
        return $parent($pin)
    }
    if {[get_property $pin direction] eq "input"} {
        set net     [get_nets -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1} {
            set result [lindex $drivers 0]
        } elseif {[llength $drivers] == 0
                  && [get_full_name [get_ports -quiet -of_objects $net]] eq "clk_fs"} {
            set result ""
        } else {
            error "clock net [get_full_name $net] has no single driver"
        }
    } else {
        set cell   [get_cells -of_objects $pin]
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "[get_full_name $cell] has [llength $inputs] clocked inputs"
        }
        set result [lindex $inputs 0]
        check_sense $cell $result $pin
    }
    set parent($pin) $result
    return $result
}

# The common-path pessimism below assumes a rising edge at every tree pin
proc check_sense {cell input output} {
    global sense_checked
    set lib_cell [get_lib_cells -of_objects $cell]
    set from [get_name $input]
    set to   [get_name $output]
    set key  [get_name $lib_cell]/$from/$to
    if {[info exists sense_checked($key)]} {
        return
    }
    foreach arc_set [$lib_cell timing_arc_sets] {
        if {[[$arc_set from] bus_name] ne $from || [[$arc_set to] bus_name] ne $to} {
            continue
        }
        foreach arc [$arc_set timing_arcs] {
            if {[$arc from_edge_name] eq "rise" && [$arc to_edge_name] eq "rise"} {
                set sense_checked($key) 1
                return
            }
        }
    }
    error "$key inverts the clock, which this report does not handle"
}

# Pins from the clk_fs port down to a pin
proc clock_chain {pin} {
    global chain
    if {[info exists chain($pin)]} {
        return $chain($pin)
    }
    set up [clock_parent $pin]
    if {$up eq ""} {
        set result [list $pin]
    } else {
        set result [concat [clock_chain $up] [list $pin]]
    }
    set chain($pin) $result
    return $result
}

# Late less early arrival at the last pin that two sinks share. OpenSTA
# removes the same amount from a path's slack as clock reconvergence
# pessimism, generated clocks included.
proc common_pessimism {first second} {
    global pessimism
    set first_driver  [clock_parent $first]
    set second_driver [clock_parent $second]
    set key [lsort [list $first_driver $second_driver]]
    if {[info exists pessimism($key)]} {
        return $pessimism($key)
    }
    set common ""
    foreach first_pin [clock_chain $first_driver] second_pin [clock_chain $second_driver] {
        if {$first_pin ne $second_pin} {
            break
        }
        set common $first_pin
    }
    if {$common eq ""} {
        set value 0.0
    } else {
        set value [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
    }
    set pessimism($key) $value
    return $value
}

# ----------------------------------------------------------------------------
# Register pairs of timed paths
# ----------------------------------------------------------------------------

# A pair is a launching sink in the fan-in of a capturing sink's data pin
# that has a timed path. The fan-in is traced through the netlist, so a
# false path between two sinks of such a pin still makes a pair, and the
# comparison with OpenSTA below fails on it where it is a group's worst.
# A pair's skew is the larger of the setup view (late launch less early capture)
# and the hold view (late capture less early launch), each less the common
# pessimism, so OCV counts only on the uncommon part of the two clock paths.
# Clock gate enables are timed as gating checks and are not sinks here.
foreach name $clock_names {
    foreach other $clock_names {
        set pair_count($name,$other) 0
        set worst_skew($name,$other) ""
    }
}

if {[catch {
    foreach capture $sinks {
        set capture_clock $sink_clock($capture)
        set cell [get_cells -of_objects $capture]
        array unset starts
        foreach data [get_pins -of_objects $cell -filter "direction == input"] {
            if {$data eq $capture || ([get_property $data slack_max] eq "INF"
                                      && [get_property $data slack_min] eq "INF")} {
                continue
            }
            foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
                if {[info exists sink_clock($start)] && ![info exists starts($start)]} {
                    set starts($start) $data
                }
            }
        }
        foreach start [array names starts] {
            set launch_clock $sink_clock($start)
            set key $launch_clock,$capture_clock
            incr pair_count($key)
            if {$start eq $capture} {
                set skew 0.0
            } else {
                set common [common_pessimism $start $capture]
                set setup_skew [expr {$late_latency($start) - $early_latency($capture) - $common}]
                set hold_skew  [expr {$late_latency($capture) - $early_latency($start) - $common}]
                set skew [expr {max($setup_skew, $hold_skew)}]
            }
            if {$worst_skew($key) eq "" || $skew > $worst_skew($key)} {
                set worst_skew($key) $skew
                set worst_pair($key) [list $start $starts($start)]
            }
        }
    }
} message]} {
    fail skew "tree not traced: $message"
}

# ----------------------------------------------------------------------------
# Agreement with OpenSTA
# ----------------------------------------------------------------------------

# The pessimism traced here must equal the reconvergence pessimism that
# OpenSTA takes off the worst pair's path in every group
set compared 0
set disagreed 0
foreach key [array names worst_pair] {
    lassign $worst_pair($key) start data
    set capture_pin ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $data]] {
        if {[info exists sink_clock($pin)]} {
            set capture_pin $pin
        }
    }
    if {$capture_pin eq "" || $capture_pin eq $start} {
        continue
    }
    sta::redirect_string_begin
    report_checks -from $start -to $data -path_delay min_max -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        verdict 0 crpr_check "OpenSTA reports no path from [get_full_name $start] to [get_full_name $data]"
        continue
    }
    set tool 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> tool
    set traced [common_pessimism $start $capture_pin]
    if {abs(abs($tool) - $traced) > 0.5} {
        verdict 0 crpr_check [format "%s: %.1f ps traced, %.1f ps from OpenSTA" $key $traced [expr {abs($tool)}]]
        incr disagreed
    }
    incr compared
}
if {!$disagreed} {
    note crpr_check "common pessimism of $compared worst pairs agrees with OpenSTA within 0.5 ps"
}

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Within each clock first, then the six cross-ratio groups
set groups {}
foreach name $clock_names {
    lappend groups [list $name $name]
}
foreach launch $clock_names {
    foreach capture $clock_names {
        if {$launch ne $capture} {
            lappend groups [list $launch $capture]
        }
    }
}

puts ""
puts "Skew at both ends of timed register paths, OCV on the uncommon clock path (ps)"
foreach group $groups {
    lassign $group launch capture
    set key $launch,$capture
    if {$launch eq $capture} {
        set item skew.$launch
    } else {
        set item skew.${launch}_to_$capture
    }
    set group_name ${launch}_to_$capture
    set listed [dict exists $empty_groups $group_name]
    if {$pair_count($key) == 0} {
        if {$launch eq $capture} {
            verdict 0 $item "no register pairs found"
        } elseif {$listed} {
            verdict 1 $item "no register pairs, none expected: [dict get $empty_groups $group_name]"
        } else {
            verdict 0 $item "no register pairs, and the group is not listed as empty"
        }
        continue
    }
    lassign $worst_pair($key) start data
    if {$listed} {
        verdict 0 $item [format "%d pairs in a group listed as empty, %s to %s" $pair_count($key) \
            [get_full_name $start] [get_full_name $data]]
        continue
    }
    judge [expr {$worst_skew($key) <= $skew_limit}] $item \
        [format "worst %6.1f  pairs %8d  limit %d  %s to %s" $worst_skew($key) $pair_count($key) \
            $skew_limit [get_full_name $start] [get_full_name $data]]
}

# ----------------------------------------------------------------------------
# Spread of arrivals
# ----------------------------------------------------------------------------

puts ""
puts "Spread of late arrivals over all sinks, for information (ps)"
foreach name $clock_names {
    if {![info exists latencies($name)]} {
        continue
    }
    set low  [tcl::mathfunc::min {*}$latencies($name)]
    set high [tcl::mathfunc::max {*}$latencies($name)]
    note spread.$name [format "%6.1f  (%.1f to %.1f)" [expr {$high - $low}] $low $high]
}

puts ""
finish
