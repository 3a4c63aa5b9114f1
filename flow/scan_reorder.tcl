# ============================================================================
# scan_reorder.tcl : scan chain order by leaf clock net
# ============================================================================

foreach name {REORDER_INPUT REORDER_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 930 "$name is not set"
    }
}
read_db $::env(RESULTS_DIR)/$::env(REORDER_INPUT)

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8

# ----------------------------------------------------------------------------
# Net lookups
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Scan inputs that a net reaches through repeaters, as {flop INST} or
# {port NAME}. Repair buffers and functional fan-out hang on the same nets,
# so the search covers whole buffer trees.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    for {set depth 0} {$depth < 64 && [llength $pending] > 0} {incr depth} {
        set next {}
        foreach current $pending {
            foreach bterm [$current getBTerms] {
                if {[string match {scan_out\[*\]} [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [is_scan_flop $inst]} {
                    lappend found [list flop $inst]
                } elseif {$pin eq "A" && [is_repeater $inst]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set pending $next
    }
    return $found
}

# What drives a scan input, back through repeaters: a flip-flop name, a
# port, or a description of the fault
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "an open input"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match {scan_in\[*\]} [$bterm getName]]} {
                    return "port [$bterm getName]"
                }
            }
            return "undriven net [$net getName]"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
            return [$inst getName]
        }
        if {![is_repeater $inst]} {
            return "[[$inst getMaster] getName] [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "a repeater chain deeper than 64"
}

# The chain from scan_in[index], as {members ending}
proc walk_chain {index} {
    set block [ord::get_db_block]
    set port  [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return [list {} "scan_in\[$index\] missing or open"]
    }
    set net     [$port getNet]
    set members {}
    set seen    [dict create]
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            return [list $members "[llength $loads] scan loads after [llength $members] flip-flops"]
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            return [list $members $object]
        }
        if {[dict exists $seen $object]} {
            return [list $members "a loop back to [$object getName]"]
        }
        dict set seen $object 1
        lappend members $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $members "an open QN on [$object getName]"]
        }
    }
}

# Nets at the two ends of a chain, which the order must not touch
proc chain_ends {index members} {
    set block [ord::get_db_block]
    set first [lindex $members 0]
    set last  [lindex $members end]
    return [list \
        [[[$block findBTerm "scan_in\[$index\]"] getNet] getName] \
        [$first getName] [[[$first findITerm SI] getNet] getName] \
        [$last getName] [[[$last findITerm QN] getNet] getName] \
        [[[$block findBTerm "scan_out\[$index\]"] getNet] getName]]
}

# The clock of a leaf net, from the tap gate or root mux above it
proc clock_of {net} {
    set start $net
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set name   [$source getName]
        if {[regexp {u_clock_root[./]u_gate_(fs|div2|div4)[./]} $name -> kind]} {
            return clk_$kind
        }
        if {[regexp {u_clock_root[./]u_clock_mux[./]} $name]} {
            return clk_fs
        }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    utl::error FLW 931 "cannot trace the clock of net [$start getName]"
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains  {}
set on_chains 0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [walk_chain $index] members ending
    if {$ending ne "scan_out\[$index\]"} {
        utl::error FLW 932 "chain $index of the input ends at $ending, not at scan_out\[$index\]"
    }
    lappend chains $members
    incr on_chains [llength $members]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
if {$on_chains != $scan_flops} {
    utl::error FLW 933 "$on_chains of $scan_flops scan flip-flops are on the chains of the input"
}

# Leaf net, clock and pin positions of every chain member
set leaf_of      [dict create]
set clock_of_net [dict create]
set output_at    [dict create]
set input_at     [dict create]
set centre_at    [dict create]
foreach members $chains {
    foreach inst $members {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 934 "[$inst getName] has no clock net"
        }
        dict set leaf_of $inst [$net getName]
        if {![dict exists $clock_of_net [$net getName]]} {
            dict set clock_of_net [$net getName] [clock_of $net]
        }
        lassign [[$inst findITerm QN] getAvgXY] ok x y
        dict set output_at $inst [list $x $y]
        lassign [[$inst findITerm SI] getAvgXY] ok x y
        dict set input_at $inst [list $x $y]
        set box [$inst getBBox]
        dict set centre_at $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Every chain stays on the clock that the stitch gave it
set clocks {}
for {set index 0} {$index < $chain_count} {incr index} {
    set members [lindex $chains $index]
    set clock   [dict get $clock_of_net [dict get $leaf_of [lindex $members 0]]]
    foreach inst $members {
        if {[dict get $clock_of_net [dict get $leaf_of $inst]] ne $clock} {
            utl::error FLW 937 "chain $index holds [$inst getName], which is not on $clock"
        }
    }
    lappend clocks $clock
}

proc link_length {from to} {
    lassign [dict get $::output_at $from] from_x from_y
    lassign [dict get $::input_at $to] to_x to_y
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# Links across leaf nets and link wire in um
proc chain_figures {members} {
    set crossings 0
    set length    0
    for {set position 1} {$position < [llength $members]} {incr position} {
        set previous [lindex $members [expr {$position - 1}]]
        set inst     [lindex $members $position]
        if {[dict get $::leaf_of $previous] ne [dict get $::leaf_of $inst]} {
            incr crossings
        }
        incr length [link_length $previous $inst]
    }
    return [list $crossings [expr {$length / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Order by leaf net
# ----------------------------------------------------------------------------

# The first and last flip-flops keep their places, so the port links and the
# stitch's rule against ending on a synchroniser stage stay as they were.
# Each leaf group is walked to the end before the next begins, nearest
# neighbour first, and the next group is entered at the flip-flop nearest to
# the last one. The last flip-flop's group is held back and walked backwards
# from it, so it closes the chain.
proc reorder {members} {
    if {[llength $members] <= 2} {
        return $members
    }
    set first [lindex $members 0]
    set last  [lindex $members end]
    set leaf_of $::leaf_of

    # Closing group
    set tail [list $last]
    set held [dict create $first 1 $last 1]
    if {[dict get $leaf_of $first] ne [dict get $leaf_of $last]} {
        set closing {}
        foreach inst $members {
            if {$inst ne $last && [dict get $leaf_of $inst] eq [dict get $leaf_of $last]} {
                lappend closing $inst
                dict set held $inst 1
            }
        }
        set current $last
        while {[llength $closing] > 0} {
            set best      -1
            set best_cost inf
            for {set index 0} {$index < [llength $closing]} {incr index} {
                set cost [link_length [lindex $closing $index] $current]
                if {$cost < $best_cost} {
                    set best      $index
                    set best_cost $cost
                }
            }
            set current [lindex $closing $best]
            set closing [lreplace $closing $best $best]
            set tail    [linsert $tail 0 $current]
        }
    }

    # Remaining flip-flops by leaf net
    set open [dict create]
    foreach inst $members {
        if {![dict exists $held $inst]} {
            dict lappend open [dict get $leaf_of $inst] $inst
        }
    }

    set order   [list $first]
    set current $first
    while {[dict size $open] > 0} {
        set leaf [dict get $leaf_of $current]
        set keys [expr {[dict exists $open $leaf] ? [list $leaf] : [dict keys $open]}]
        set best      ""
        set best_leaf ""
        set best_cost inf
        foreach key $keys {
            foreach inst [dict get $open $key] {
                set cost [link_length $current $inst]
                if {$cost < $best_cost} {
                    set best      $inst
                    set best_leaf $key
                    set best_cost $cost
                }
            }
        }
        set rest [lsearch -all -inline -not -exact [dict get $open $best_leaf] $best]
        if {[llength $rest] == 0} {
            dict unset open $best_leaf
        } else {
            dict set open $best_leaf $rest
        }
        lappend order $best
        set current $best
    }
    return [concat $order $tail]
}

proc centre_distance {from to} {
    lassign [dict get $::centre_at $from] from_x from_y
    lassign [dict get $::centre_at $to] to_x to_y
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# The walk cut into leaf groups, whose sequence is improved as a whole by
# reversing runs of groups and by moving single groups, either way round.
# The first and last groups stay in place.
proc order_groups {order} {
    set segments {}
    set segment  [list [lindex $order 0]]
    foreach inst [lrange $order 1 end] {
        if {[dict get $::leaf_of $inst] ne [dict get $::leaf_of [lindex $segment end]]} {
            lappend segments $segment
            set segment {}
        }
        lappend segment $inst
    }
    lappend segments $segment
    set count [llength $segments]
    if {$count < 3} {
        return $order
    }

    for {set pass 0} {$pass < 100} {incr pass} {
        set moves 0

        # Reversed runs
        for {set low 1} {$low < $count - 1} {incr low} {
            for {set high $low} {$high < $count - 1} {incr high} {
                set before_low  [lindex $segments [expr {$low - 1}]]
                set after_high  [lindex $segments [expr {$high + 1}]]
                set first_run   [lindex $segments $low]
                set last_run    [lindex $segments $high]
                set old [expr {[centre_distance [lindex $before_low end] [lindex $first_run 0]]
                    + [centre_distance [lindex $last_run end] [lindex $after_high 0]]}]
                set new [expr {[centre_distance [lindex $before_low end] [lindex $last_run end]]
                    + [centre_distance [lindex $first_run 0] [lindex $after_high 0]]}]
                if {$new < $old} {
                    set run [lreverse [lmap part [lrange $segments $low $high] {lreverse $part}]]
                    set segments [lreplace $segments $low $high {*}$run]
                    incr moves
                }
            }
        }

        # Moved groups
        for {set index 1} {$index < $count - 1} {incr index} {
            set moved  [lindex $segments $index]
            set before [lindex $segments [expr {$index - 1}]]
            set after  [lindex $segments [expr {$index + 1}]]
            set saving [expr {[centre_distance [lindex $before end] [lindex $moved 0]]
                + [centre_distance [lindex $moved end] [lindex $after 0]]
                - [centre_distance [lindex $before end] [lindex $after 0]]}]
            set rest [lreplace $segments $index $index]

            set best_cost $saving
            set best_place -1
            for {set place 0} {$place < $count - 2} {incr place} {
                set left  [lindex $rest $place end]
                set right [lindex $rest [expr {$place + 1}] 0]
                set base  [centre_distance $left $right]
                foreach part [list $moved [lreverse $moved]] {
                    set cost [expr {[centre_distance $left [lindex $part 0]]
                        + [centre_distance [lindex $part end] $right] - $base}]
                    if {$cost < $best_cost} {
                        set best_cost  $cost
                        set best_place $place
                        set best_part  $part
                    }
                }
            }
            if {$best_place >= 0} {
                set segments [linsert $rest [expr {$best_place + 1}] $best_part]
                incr moves
            }
        }

        if {$moves == 0} {
            break
        }
    }
    return [concat {*}$segments]
}

# Cell-centre distance, with a link across leaf nets costing more than any
# two links can save, so that no move adds a crossing
proc tour_cost {from to} {
    lassign [dict get $::centre_at $from] from_x from_y
    lassign [dict get $::centre_at $to] to_x to_y
    set cost [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
    if {[dict get $::leaf_of $from] ne [dict get $::leaf_of $to]} {
        set cost [expr {$cost + 1000 * $::dbu}]
    }
    return $cost
}

# 2-opt over each flip-flop's eight nearest neighbours in the chain, which
# mostly straightens the paths inside the leaf groups. The ends stay in place.
proc shorten {order} {
    set count [llength $order]
    if {$count < 4} {
        return $order
    }

    # Nearest neighbours
    set neighbours [dict create]
    foreach inst $order {
        lassign [dict get $::centre_at $inst] x y
        set distances {}
        foreach other $order {
            if {$other ne $inst} {
                lassign [dict get $::centre_at $other] other_x other_y
                lappend distances [list $other [expr {abs($x - $other_x) + abs($y - $other_y)}]]
            }
        }
        dict set neighbours $inst [lmap entry [lrange [lsort -integer -index 1 $distances] 0 7] {
            lindex $entry 0
        }]
    }

    set position_of [dict create]
    for {set index 0} {$index < $count} {incr index} {
        dict set position_of [lindex $order $index] $index
    }

    for {set pass 0} {$pass < 50} {incr pass} {
        set moves 0
        for {set first 0} {$first < $count - 1} {incr first} {
            set a [lindex $order $first]
            set b [lindex $order [expr {$first + 1}]]
            foreach c [dict get $neighbours $a] {
                set second [dict get $position_of $c]
                if {$second >= $count - 1 || abs($second - $first) < 2} {
                    continue
                }
                set d [lindex $order [expr {$second + 1}]]
                set gain [expr {[tour_cost $a $b] + [tour_cost $c $d]
                    - [tour_cost $a $c] - [tour_cost $b $d]}]
                if {$gain <= 0} {
                    continue
                }
                set low  [expr {min($first, $second) + 1}]
                set high [expr {max($first, $second)}]
                set order [concat [lrange $order 0 [expr {$low - 1}]] \
                    [lreverse [lrange $order $low $high]] [lrange $order [expr {$high + 1}] end]]
                for {set index $low} {$index <= $high} {incr index} {
                    dict set position_of [lindex $order $index] $index
                }
                incr moves
                break
            }
        }
        if {$moves == 0} {
            break
        }
    }
    return $order
}

set orders {}
foreach members $chains {
    lappend orders [shorten [order_groups [reorder $members]]]
}

# ----------------------------------------------------------------------------
# Relink
# ----------------------------------------------------------------------------

set previous_of [dict create]
set ends        {}
set index 0
foreach members $chains {
    for {set position 1} {$position < [llength $members]} {incr position} {
        dict set previous_of [lindex $members $position] [lindex $members [expr {$position - 1}]]
    }
    lappend ends [chain_ends $index $members]
    incr index
}

set relinked 0
set stale    {}
foreach order $orders {
    for {set position 1} {$position < [llength $order]} {incr position} {
        set previous [lindex $order [expr {$position - 1}]]
        set inst     [lindex $order $position]
        if {[dict get $previous_of $inst] eq $previous} {
            continue
        }
        set input [$inst findITerm SI]
        lappend stale [[$input getNet] getName]
        $input disconnect
        $input connect [[$previous findITerm QN] getNet]
        incr relinked
    }
}

# Repair buffers that served only a dropped link drive nothing now
set removed 0
set pending [lsort -unique $stale]
while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
    }
    set repeater [$driver getInst]
    set input    [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend pending [$input getName]
    }
}
utl::info FLW 935 "$relinked links moved, $removed repeaters left without loads removed"

# A test case may damage the relinked chains here
if {[info exists ::env(REORDER_CASE)] && $::env(REORDER_CASE) ne ""} {
    source $::env(REORDER_CASE)
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}
set on_chains 0
for {set index 0} {$index < $chain_count} {incr index} {
    set order [lindex $orders $index]
    lassign [walk_chain $index] members ending
    incr on_chains [llength $members]

    if {$ending ne "scan_out\[$index\]"} {
        lappend failures "chain $index ends at $ending"
    }
    if {[llength $members] != [llength $order]} {
        lappend failures "chain $index has [llength $members] flip-flops, not [llength $order]"
    } elseif {$members ne $order} {
        lappend failures "chain $index differs from its planned order"
    }
    if {$ending eq "scan_out\[$index\]" && [llength $members] > 0
        && [chain_ends $index $members] ne [lindex $ends $index]} {
        lappend failures "chain $index has other ends: [chain_ends $index $members]"
    }

    set expected "port scan_in\[$index\]"
    foreach inst $order {
        set source [scan_source [$inst findITerm SI]]
        if {$source ne $expected} {
            lappend failures "SI of [$inst getName] is driven by $source, not $expected"
        }
        set expected [$inst getName]
    }
}
if {$on_chains != $scan_flops} {
    lappend failures "$on_chains of $scan_flops scan flip-flops are on the chains"
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend failures "SI of [$inst getName] is open"
    }
}

foreach failure [lrange $failures 0 19] {
    puts "scan_reorder: FAIL $failure"
}
if {[llength $failures] > 0} {
    utl::error FLW 936 "[llength $failures] scan chain checks failed"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "scan_reorder: links across leaf clock nets and link wire, before and after"
puts [format "%-6s %-9s %6s   %12s %12s   %13s %13s" \
    chain clock flops "leaf before" "leaf after" "wire before" "wire after"]
set total_before {0 0.0}
set total_after  {0 0.0}
for {set index 0} {$index < $chain_count} {incr index} {
    set before [chain_figures [lindex $chains $index]]
    set after  [chain_figures [lindex $orders $index]]
    puts [format "%-6d %-9s %6d   %12d %12d   %10.1f um %10.1f um" \
        $index [lindex $clocks $index] [llength [lindex $chains $index]] \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
    set total_before [lmap sum $total_before part $before {expr {$sum + $part}}]
    set total_after  [lmap sum $total_after part $after {expr {$sum + $part}}]
}
puts [format "%-6s %-9s %6d   %12d %12d   %10.1f um %10.1f um" total "" $scan_flops \
    [lindex $total_before 0] [lindex $total_after 0] [lindex $total_before 1] [lindex $total_after 1]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# scan_chains.txt follows the latest order, which the scan shift check reads
# beside the results. The placed order is kept for the earlier databases.
foreach {name lists} [list scan_chains_place.txt $chains scan_chains.txt $orders] {
    set report [open $::env(REPORTS_DIR)/$name w]
    for {set index 0} {$index < $chain_count} {incr index} {
        set members [lindex $lists $index]
        puts $report "chain $index [lindex $clocks $index] [llength $members]"
        foreach inst $members {
            puts $report "  [$inst getName]"
        }
    }
    close $report
}

write_db $::env(RESULTS_DIR)/$::env(REORDER_OUTPUT)
