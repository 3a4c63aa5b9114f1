# ============================================================================
# scan_stitch.tcl : eight scan chains by clock and location
# ============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 8

# A chain must not end on a synchroniser stage
set synchroniser_pattern {*u_rst_sync[./]*}

# ----------------------------------------------------------------------------
# Net lookups
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The clock of a register, found by walking its clock net back through clock
# gates and buffers to one of the root gates or the root mux
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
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
    utl::error FLW 921 "cannot trace the clock of [$inst getName]"
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------

set groups [dict create clk_fs {} clk_div2 {} clk_div4 {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {($x + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
    set y [expr {$y / double($dbu)}]
    dict lappend groups [clock_of $inst] [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------

# Each clock gets one chain, and each further chain goes to the clock whose
# chains are longest
set shares [dict create]
dict for {clock members} $groups {
    if {[llength $members] == 0} {
        utl::error FLW 922 "no scan flip-flops on $clock"
    }
    dict set shares $clock 1
}
for {set chain [dict size $shares]} {$chain < $chain_count} {incr chain} {
    set longest ""
    set longest_length 0
    dict for {clock members} $groups {
        set length [expr {double([llength $members]) / [dict get $shares $clock]}]
        if {$length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr shares $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A clock's registers are cut into vertical slices of equal count, one a
# chain. Each slice is walked as a serpentine over bands whose height suits
# its density.
set chains {}
dict for {clock members} $groups {
    set share   [dict get $shares $clock]
    set members [lsort -real -index 1 $members]
    set total   [llength $members]

    for {set slice 0} {$slice < $share} {incr slice} {
        set first [expr {$slice * $total / $share}]
        set last  [expr {($slice + 1) * $total / $share - 1}]
        set part  [lrange $members $first $last]

        set xs [lmap member $part {lindex $member 1}]
        set ys [lmap member $part {lindex $member 2}]
        set y_low [tcl::mathfunc::min {*}$ys]
        set area  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) \
            * ([tcl::mathfunc::max {*}$ys] - $y_low + 1.0)}]
        set band  [expr {min(max(sqrt($area / [llength $part]), 0.54), 10.0)}]

        set keyed {}
        foreach member $part {
            lassign $member inst x y
            set row [expr {int(($y - $y_low) / $band)}]
            lappend keyed [list $inst [expr {$row * 10000.0 + ($row % 2 ? 5000.0 - $x : $x)}]]
        }
        set order [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]

        # Move a synchroniser stage away from the end
        set moves 0
        while {[string match $synchroniser_pattern [[lindex $order end] getName]]} {
            if {[incr moves] >= [llength $order]} {
                utl::error FLW 923 "chain of $clock can only end on a synchroniser"
            }
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        lappend chains [list $clock $order]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock order

    # Chain input, after the port buffer where there is one
    set source [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $source
    }
    set loads [net_loads $source]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }

    foreach inst $order {
        [$inst findITerm SI] connect $source
        set source [output_net $inst]
    }

    # Chain output, before the port buffer where there is one
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    set driver [expr {$tied eq "NULL" ? "NULL" : [net_driver $tied]}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tied  [$input getNet]
        $input disconnect
        $input connect $source
    } else {
        if {$tied ne "NULL"} {
            $port disconnect
        }
        $port connect $source
    }

    # Drop a tie cell that now drives nothing
    if {$tied ne "NULL" && [llength [net_loads $tied]] == 0 && [llength [$tied getBTerms]] == 0} {
        set tie [net_driver $tied]
        if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $tied
    }

    puts $report "chain $index $clock [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    utl::info FLW 920 "scan chain $index: $clock, [llength $order] flip-flops"
    incr index
}
close $report
