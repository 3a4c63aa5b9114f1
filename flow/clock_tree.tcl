# ============================================================================
# clock_tree.tcl : shared H-tree, tap gates, local trees, padding
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core   [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "clock_tree: no master $name"
    }
    return $found
}

proc is_input {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}}]
}

proc is_output {iterm} {
    set mterm [$iterm getMTerm]
    return [expr {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] in {SIGNAL CLOCK}}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
            return $iterm
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[is_input $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Cells that a clock passes through on its way to the sinks
proc is_clock_cell {master} {
    set name [$master getName]
    return [expr {[string match BUF* $name] || [string match INV* $name]
        || [string match ICG* $name] || [string match HB* $name]}]
}

# Nets take their driver's name with a suffix, because Verilog has one
# name space for cells and wires
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Cells of the clock path
# ----------------------------------------------------------------------------

# SLVT throughout: the H-tree, the root mux and every gate on the way to a
# register. At SS into 20 fF the ICGx8DC gate takes 25 ps against 65 ps for
# the ICGx4 of runs 8 to 14, and gated registers pass two gates.
set mux_master    [master AO22x2_ASAP7_75t_SL]
set trunk_master  [master BUFx16f_ASAP7_75t_SL]
set tap_master    [master ICGx8DC_ASAP7_75t_SL]
set tie_master    [master TIEHIx1_ASAP7_75t_R]

# Bank gates by the sinks that they drive
proc bank_gate_master {sinks} {
    if {$sinks <= 24} {
        return [master ICGx5p33DC_ASAP7_75t_SL]
    } elseif {$sinks <= 48} {
        return [master ICGx6p67DC_ASAP7_75t_SL]
    }
    return [master ICGx8DC_ASAP7_75t_SL]
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# Placement repair buffers the long wires on either side of the root mux.
# They are taken out and the mux is moved to the clk_fs pin, so the H-tree
# starts at the pin.
proc collapse_buffers {net} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_input $iterm] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output_net [[$inst findITerm Y] getNet]
            foreach load [$output_net getITerms] {
                if {[$load getInst] ne $inst} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            incr removed
            set again 1
            break
        }
    }
    return $removed
}

set fs_port [$block findBTerm clk_fs]
set fs_net  [$fs_port getNet]
set removed [collapse_buffers $fs_net]
set fs_loads [input_loads $fs_net]
if {[llength $fs_loads] != 1} {
    error "clock_tree: clk_fs has [llength $fs_loads] loads, the root mux alone expected"
}
set mux [[lindex $fs_loads 0] getInst]
set root_net [[$mux findITerm Y] getNet]
incr removed [collapse_buffers $root_net]
$mux swapMaster $mux_master

set clock_pin [$fs_port getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {min([$clock_pin yMin], $core_uy - 2 * $dbu)}]
place_at $mux $root_x $root_y

# The select inverter stays beside the mux
foreach iterm [$mux getITerms] {
    if {![is_input $iterm] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
        place_at [$driver getInst] [expr {$root_x - 2 * $dbu}] $root_y
    }
}
puts "clock_tree: $removed buffers taken off the root, mux at the clk_fs pin"

# Root gates and divider registers are the loads of the mux
set root_gate [dict create]
set divider_pins {}
foreach iterm [input_loads $root_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] && [regexp {u_gate_(fs|div2|div4)} [$inst getName] -> clock]} {
        dict set root_gate $clock $inst
    } else {
        lappend divider_pins $iterm
    }
}
set clocks {fs div2 div4}
foreach clock $clocks {
    if {![dict exists $root_gate $clock]} {
        error "clock_tree: root gate of $clock not found on the mux output"
    }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Eight taps at x = 1/16, 3/16 ... 15/16 of the core, a quarter of the height
# up, south of the macro band. The trunk runs from the mux to a buffer at
# the centre, then through one buffer at each quarter point and one at each
# eighth point, which drives the two taps beside it. A quarter buffer that
# drove its four taps straight (one level less) gave the far taps 100 ps of
# slew, which made the tap gates and their pads slow and uneven.
set width     [expr {$core_ux - $core_lx}]
set height    [expr {$core_uy - $core_ly}]
set tap_y     [expr {$core_ly + $height / 4.0}]
set tap_count 8

set trunk [odb::dbInst_create $block $trunk_master clock_htree_root]
place_at $trunk $root_x [expr {$root_y - $dbu}]
[$trunk findITerm A] connect $root_net
set trunk_net [new_net clock_htree_root]
[$trunk findITerm Y] connect $trunk_net

foreach iterm $divider_pins {
    $iterm disconnect
}

# Nodes of one level: {x net}. The centre buffer has one child span of
# zero, each later level two at half the previous span.
set level [list [list [expr {$core_lx + $width / 2.0}] $trunk_net]]
foreach stage {centre quarter eighth} span [list 0 [expr {$width / 4.0}] [expr {$width / 8.0}]] {
    set next {}
    foreach node $level {
        lassign $node x net
        foreach side [expr {$span == 0 ? {0} : {-1 1}}] {
            set child_x [expr {$x + $side * $span}]
            set name    clock_htree_${stage}[llength $next]
            set buffer  [odb::dbInst_create $block $trunk_master $name]
            place_at $buffer $child_x $tap_y
            [$buffer findITerm A] connect $net
            set child_net [new_net $name]
            [$buffer findITerm Y] connect $child_net
            lappend next [list $child_x $child_net]
        }
    }
    set level $next
}

# Taps: {x net}, two to each eighth-point buffer
set taps {}
foreach node $level {
    lassign $node x net
    foreach side {-1 1} {
        lappend taps [list [expr {$x + $side * $width / 16.0}] $net]
    }
}

proc nearest_tap {x} {
    global taps
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $taps]} {incr index} {
        set distance [expr {abs($x - [lindex $taps $index 0])}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Sinks by clock and tap
# ----------------------------------------------------------------------------

# Registers and SRAMs go to the tap gate of their tap. Bank gates go to a
# second gate at the tap, so that the tree builder never balances the
# ungated registers against a gated branch. A bank gate with 128 sinks or
# more is cloned at each tap of its sinks, every clone stands at the centre
# of its own sinks, and the clones hang on a third gate at the tap, apart
# from the small gates, whose branches are two levels shorter.
set clone_threshold 128
set clone_minimum   16

set register_sinks [dict create]
set gate_sinks     [dict create]
set clone_sinks    [dict create]
set bank_gates     {}
set clones         0
foreach clock $clocks {
    set net [[[dict get $root_gate $clock] findITerm GCLK] getNet]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {![is_gate $inst]} {
            lassign [$iterm getAvgXY] ok x y
            dict lappend register_sinks $clock,[nearest_tap $x] $iterm
            continue
        }

        set gated_net [[$inst findITerm GCLK] getNet]
        set loads [input_loads $gated_net]
        if {[llength $loads] < $clone_threshold} {
            lassign [centroid $loads] x y
            dict lappend gate_sinks $clock,[nearest_tap $x] $iterm
            lappend bank_gates $inst
            continue
        }

        # Loads by tap, with groups too small for a gate of their own joined
        # to the largest group
        set groups [dict create]
        foreach load $loads {
            lassign [$load getAvgXY] ok x y
            dict lappend groups [nearest_tap $x] $load
        }
        set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
            [concat {*}[lmap {tap members} $groups {list $tap [llength $members]}]]] 0]
        dict for {tap members} $groups {
            if {$tap != $largest && [llength $members] < $clone_minimum} {
                dict lappend groups $largest {*}$members
                dict unset groups $tap
            }
        }

        dict for {tap members} $groups {
            if {$tap == $largest} {
                set clone $inst
                set clone_net $gated_net
            } else {
                set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_tap${tap}]
                foreach pin {ENA SE} {
                    [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set clone_net [new_net [$clone getName]]
                [$clone findITerm GCLK] connect $clone_net
                foreach load $members {
                    $load disconnect
                    $load connect $clone_net
                }
                incr clones
            }
            lassign [centroid $members] x y
            place_at $clone $x $y
            dict lappend clone_sinks $clock,$tap [$clone findITerm CLK]
            lappend bank_gates $clone
        }
    }
}
# A gate whose every sink is a macro's clock pin is put at that pin, on
# the macro's channel side. The channel itself is blocked to cells, so the
# macro-band move below takes the gate to the nearest free place: the
# channel's mouth under the macro pair, or beside the pair at the top.
# Global placement had left the SRAM wrappers' gates 12 to 73 um from
# their pins across the macros, and the router laid one such net round
# congestion on M3 and M5 in run 39 (38.9 ps of wire at SS, against 18.8
# ps on the tree stage's estimate): the clk_div2-to-clk_fs skew read
# 87.4 ps on the first route against 70.6 ps at the tree stage. With the
# gates so placed, run 41 read 59.9 ps at the tree stage and 57.7 ps on
# its first route.
set pin_gates 0
foreach gate $bank_gates {
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] == 0} {
        continue
    }
    set at_macros 1
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set at_macros 0
        }
    }
    if {!$at_macros} {
        continue
    }
    set iterm [lindex $loads 0]
    set macro [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set cell [$gate getBBox]
    if {abs($pin_x - [$macro xMin]) < abs($pin_x - [$macro xMax])} {
        set x [expr {[$macro xMin] - [$cell getDX]}]
    } else {
        set x [$macro xMax]
    }
    set core [$block getCoreArea]
    set y [expr {min($pin_y - [$cell getDY] / 2, [$core yMax] - [$cell getDY])}]
    place_at $gate $x $y
    incr pin_gates
}
puts "clock_tree: $pin_gates gates put at their macros' clock pins"

# Two clones never share a point: run 13 lost the clock pins of exactly
# those clones that stood on another clone's place
set places [dict create]
foreach gate $bank_gates {
    lassign [$gate getLocation] x y
    while {[dict exists $places $x,$y]} {
        incr x [expr {$dbu / 2}]
    }
    $gate setLocation $x $y
    dict set places $x,$y $gate
}
puts "clock_tree: [llength $bank_gates] bank gates, $clones of them clones"

# ----------------------------------------------------------------------------
# Tap gates
# ----------------------------------------------------------------------------

set tap_gates [dict create]
set clock_nets {}
foreach clock $clocks {
    set original [dict get $root_gate $clock]
    set enable_net [[$original findITerm ENA] getNet]
    set test_net   [[$original findITerm SE] getNet]
    set enable_driver [net_driver $enable_net]
    set tied [expr {$enable_driver ne "NULL"
        && [string match TIEHI* [[[$enable_driver getInst] getMaster] getName]]}]

    for {set tap 0} {$tap < $tap_count} {incr tap} {
        lassign [lindex $taps $tap] x tap_net
        foreach kind {registers gates clones} suffix {"" _gates _clones} offset {1 3 5} {
            set sink_dict [dict get [dict create registers $register_sinks gates $gate_sinks \
                clones $clone_sinks] $kind]
            if {![dict exists $sink_dict $clock,$tap]} {
                continue
            }
            set name u_clock_root.u_gate_${clock}.u_cell_tap${tap}${suffix}
            set gate [odb::dbInst_create $block $tap_master $name]
            place_at $gate $x [expr {$tap_y + $offset * $dbu}]
            [$gate findITerm CLK] connect $tap_net
            [$gate findITerm SE] connect $test_net

            # An always-enabled gate gets its own tie cell, so no tie net runs
            # the length of the block
            if {$tied} {
                set tie_name clock_tie_${clock}_tap${tap}${suffix}
                set tie [odb::dbInst_create $block $tie_master $tie_name]
                place_at $tie $x [expr {$tap_y + ($offset + 1) * $dbu}]
                set tie_net [odb::dbNet_create $block ${tie_name}_net]
                [$tie findITerm H] connect $tie_net
                [$gate findITerm ENA] connect $tie_net
            } else {
                [$gate findITerm ENA] connect $enable_net
            }

            set gated_net [new_net clock_${clock}_tap${tap}${suffix}]
            [$gate findITerm GCLK] connect $gated_net
            foreach iterm [dict get $sink_dict $clock,$tap] {
                $iterm disconnect
                $iterm connect $gated_net
            }
            dict set tap_gates $clock,$tap$suffix $gate

            # A gate that feeds a few clones or bank gates drives them
            # straight, which saves the tree builder's buffers on the late
            # branch. The SRAM clock gates are two a tap on clk_div2; with a
            # tree of their own they set the clock's padding target 20 ps
            # later and missed the clk_div2-to-clk_fs skew (run 37).
            if {$kind eq "registers" || [llength [dict get $sink_dict $clock,$tap]] > 4} {
                lappend clock_nets [$gated_net getName]
            }
        }
    }

    # The root gate and its tie are left without loads
    set old_net [[$original findITerm GCLK] getNet]
    odb::dbInst_destroy $original
    if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    if {$tied} {
        set tie_inst [$enable_driver getInst]
        if {[llength [$enable_net getITerms]] == 1} {
            odb::dbInst_destroy $tie_inst
            odb::dbNet_destroy $enable_net
        }
    }
}

# The divider registers join the clk_fs register tree of their nearest tap,
# so that their outputs meet no clock skew against the registers and tap
# gates they feed. Clocked from the trunk, run 11 needed a chain of hold
# buffers on the count that broke setup to the bank gates' enables.
foreach iterm $divider_pins {
    lassign [$iterm getAvgXY] ok x y
    set tap [nearest_tap $x]
    if {![dict exists $tap_gates fs,$tap]} {
        error "clock_tree: no clk_fs register gate at tap $tap for [[$iterm getInst] getName]"
    }
    $iterm connect [[[dict get $tap_gates fs,$tap] findITerm GCLK] getNet]
}

# Bank gates sized by fanout. Clones and gates of more than 16 sinks drive
# a tree; the small ones drive their registers straight. Every clone gets a
# tree, even a small one, so that the branches below a clone gate have one
# depth. Run 24 gave trees to gates of more than 48 sinks only, and the
# ICGx6p67DC gates of 32 and 34 registers (reply queue entries, egress held
# words; 38 to 54 um across) drove them at 61 to 87 ps of slew at TT, over
# the 60 ps limit; those of 21 registers came to 40 to 57 ps.
set clone_nets [lmap iterm [concat {*}[dict values $clone_sinks]] {[[$iterm getInst] findITerm GCLK] getNet}]
foreach gate $bank_gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [llength [input_loads $net]]
    $gate swapMaster [bank_gate_master $sinks]
    if {$sinks > 16 || $net in $clone_nets} {
        lappend clock_nets [$net getName]
    }
}

puts "clock_tree: [dict size $tap_gates] tap gates, [llength $clock_nets] clock nets"

# ----------------------------------------------------------------------------
# Constraints on the new structure
# ----------------------------------------------------------------------------

# The generated clocks move to the tap gates, whose names keep the root
# gate's as a prefix
read_sdc $::env(PROJECT_SDC)
source $::env(PROJECT_FLOW_SDC)

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# The SRAM clock pins stay with the tree builder. Hung by hand one level
# below their tap gate (run 19) or on the nearest leaf net (run 22), the
# align buffer's SRAMs came 70 to 120 ps off their address registers.
#
# Clustered by buffer capacitance, as in release 1.1, the leaves took 7
# sinks each, and 932 tree buffers with 659 dummy loads drew 6.2 mW of the
# block's 22.8 mW of standard-cell power. Clusters of up to 30 sinks within
# 40 um, and no dummy loads, take the tree stage to about 600 cells; the
# tap padding balances the taps, as before.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis \
    -clk_nets [join $clock_nets " "] \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -balance_levels \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Tap arrival padding
# ----------------------------------------------------------------------------

# Register and SRAM clock pins below a net, through tree buffers and bank
# gates
proc leaf_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![is_input $iterm]} {
                continue
            }
            if {![is_clock_cell [[$iterm getInst] getMaster]]} {
                lappend found $iterm
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[is_output $output] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc pin_of {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The mean of the registers, or of the SRAMs where a gate clocks SRAMs
# alone. The tree builder gives the SRAMs a branch of their own, whose
# arrival is left out of a mixed gate's mean.
proc mean_arrival {gate} {
    set registers {}
    set macros {}
    foreach iterm [leaf_sinks [[$gate findITerm GCLK] getNet]] {
        set arrival [get_property [pin_of $iterm] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    set values [expr {[llength $registers] > 0 ? $registers : $macros}]
    if {[llength $values] == 0} {
        error "clock_tree: no timed sink below [$gate getName]"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Each early gate is padded to the latest gate of its own clock along one
# ladder of added delay. The first steps slow the gate itself, by threshold
# voltage and then by drive, and the later ones put a delay cell ahead of
# its clock pin. With delay cells alone, whose smallest takes 27 ps at SS,
# run 32 left 8 of 33 gates 9 to 23 ps early, and a Farrow history pair
# across taps 4 and 2 missed the skew limit by 2 ps. A step is chosen again
# after each measurement, because its delay depends on the slew at the tap
# and the load of the gate.
# Tap gate masters and cells ahead of the clock pin, each with its added
# delay in ps at SS from a 30 ps slew (gates into 8 fF, cells into 4 fF).
# The ladder pairs every cell with the first three gates, in order of
# delay. In place, HB1xp67_L came 22 ps after BUFx2_R rather than 10, and
# a gate stepped between the two for twelve rounds (run 33).
set gate_cells {
    ICGx8DC_ASAP7_75t_SL     0
    ICGx8DC_ASAP7_75t_L      5
    ICGx8DC_ASAP7_75t_R     13
    ICGx4DC_ASAP7_75t_L      9
    ICGx4DC_ASAP7_75t_R     18
    ICGx2p67DC_ASAP7_75t_R  23
}
set delay_cells {
    BUFx2_ASAP7_75t_SL    27
    BUFx2_ASAP7_75t_L     33
    BUFx2_ASAP7_75t_R     42
    HB1xp67_ASAP7_75t_L   52
    HB2xp67_ASAP7_75t_L   65
    HB3xp67_ASAP7_75t_L   78
    HB3xp67_ASAP7_75t_R  101
    HB4xp67_ASAP7_75t_R  120
}
set pad_ladder {}
foreach {gate_cell gate_delay} $gate_cells {
    lappend pad_ladder [list $gate_cell none $gate_delay]
}
foreach {cell delay} $delay_cells {
    foreach {gate_cell gate_delay} [lrange $gate_cells 0 5] {
        lappend pad_ladder [list $gate_cell $cell [expr {$delay + $gate_delay}]]
    }
}
set pad_ladder [concat {*}[lsort -integer -index 2 $pad_ladder]]
set pad_steps [expr {[llength $pad_ladder] / 3}]
set pad_tolerance 8.0

proc gate_clock {key} {
    return [lindex [split $key ,] 0]
}

# A gate's step: its own master, and the cell ahead of its clock pin made,
# swapped or taken out. The pads dict holds every gate above the first step.
proc set_step {key step} {
    global pad_ladder tap_gates pads block dbu
    lassign [lrange $pad_ladder [expr {3 * $step}] [expr {3 * $step + 1}]] gate_cell pad_cell
    set gate [dict get $tap_gates $key]
    $gate swapMaster [master $gate_cell]
    set clock_pin [$gate findITerm CLK]
    set pad [expr {[dict exists $pads $key] ? [lindex [dict get $pads $key] 0] : ""}]
    if {$pad_cell eq "none" && $pad ne ""} {
        set net [[$pad findITerm A] getNet]
        set pad_net [$clock_pin getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $clock_pin connect $net
        set pad ""
    } elseif {$pad_cell ne "none" && $pad eq ""} {
        set net [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] ok x y
        $clock_pin disconnect
        set name clock_pad_[string map {, _} $key]
        set pad [odb::dbInst_create $block [master $pad_cell] $name]
        place_at $pad [expr {$x - 2 * $dbu}] $y
        [$pad findITerm A] connect $net
        set pad_net [new_net $name]
        [$pad findITerm Y] connect $pad_net
        $clock_pin connect $pad_net
    } elseif {$pad ne ""} {
        $pad swapMaster [master $pad_cell]
    }
    if {$step == 0} {
        dict unset pads $key
    } else {
        dict set pads $key [list $pad $step]
    }
}

set means [dict create]
dict for {key gate} $tap_gates {
    dict set means $key [mean_arrival $gate]
}

# Each clock is padded to its latest gate, and clk_div2 to clk_fs's target
# at least. clk_div2 has few sinks, and most of its crossings are the align
# buffers' SRAM reads into clk_fs capture registers. Its SRAM clock pins
# came 18 to 35 ps after the mean of its sinks (runs 24 and 25), at the
# ends of the tap trees. Padded to the latest of all three clocks (run 24,
# and run 25, where the figure of the first round stayed once every clk_div2
# gate had a pad), they missed the 80 ps skew limit against the early clk_fs
# capture registers by 6 to 16 ps.
proc clock_targets {means pads {previous {}}} {
    global clocks
    set targets [dict create]
    foreach clock $clocks {
        set latest -1.0
        dict for {key mean} $means {
            if {[gate_clock $key] eq $clock && ![dict exists $pads $key]} {
                set latest [expr {max($latest, $mean)}]
            }
        }
        if {$latest < 0.0} {
            set latest [expr {$clock eq "div2" ? 0.0 : [dict get $previous $clock]}]
        }
        dict set targets $clock $latest
    }
    dict set targets div2 [expr {max([dict get $targets div2], [dict get $targets fs])}]
    return $targets
}

set targets [clock_targets $means {}]
dict for {clock target} $targets {
    puts [format "clock_tree: %-4s padded to %.1f ps" $clock $target]
}

# A gate's step changes the load on its tap's wire, which moves the other
# gates of the tap, so the target is taken afresh each round as the latest
# mean of the gates still on the first step
set pads [dict create]
for {set round 0} {$round < 20} {incr round} {
    if {$round > 0} {
        set targets [clock_targets $means $pads $targets]
    }
    set changed 0
    dict for {key gate} $tap_gates {
        set gap [expr {[dict get $targets [gate_clock $key]] - [dict get $means $key]}]
        if {abs($gap) <= $pad_tolerance} {
            continue
        }
        if {![dict exists $pads $key]} {
            set step 0
            for {set index 1} {$index < $pad_steps} {incr index} {
                if {[lindex $pad_ladder [expr {3 * $index + 2}]] <= $gap} {
                    set step $index
                }
            }
        } else {
            set step [lindex [dict get $pads $key] 1]
            set step [expr {$gap > 0 ? $step + 1 : $step - 1}]
        }
        if {$step < 0 || $step >= $pad_steps
            || ($step == 0 && ![dict exists $pads $key])} {
            continue
        }
        set_step $key $step
        incr changed
    }
    if {$changed == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {key gate} $tap_gates {
        dict set means $key [mean_arrival $gate]
    }
}

puts "clock_tree: padding stopped after [expr {min($round + 1, 20)}] rounds"

# Each gate's remaining gap, against the padding's tolerance. A gate left
# outside it fails the stage, since the taps set the skew between regions.
set targets [clock_targets $means $pads $targets]
set missed {}
dict for {key gate} $tap_gates {
    set pad [expr {[dict exists $pads $key] && [lindex [dict get $pads $key] 0] ne ""
        ? [[[lindex [dict get $pads $key] 0] getMaster] getName] : "none"}]
    set gap [expr {[dict get $targets [gate_clock $key]] - [dict get $means $key]}]
    puts [format "clock_tree: %-14s mean %6.1f ps, gap %6.1f ps, gate %-22s pad %s" \
        $key [dict get $means $key] $gap [[$gate getMaster] getName] $pad]
    if {abs($gap) > $pad_tolerance} {
        lappend missed $key
    }
}
puts "clock_tree: [dict size $pads] gates padded, [llength $missed] gates more than $pad_tolerance ps\
    from their target"
if {[llength $missed] > 0} {
    error "clock_tree: gates more than $pad_tolerance ps from their target: $missed"
}

# ----------------------------------------------------------------------------
# Legalisation and results
# ----------------------------------------------------------------------------

# Buffers at the SRAM clock pins lie over the macro band
source [file join [file dirname [info script]] macro_band.tcl]
set movable {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend movable $inst
    }
}
set moved [::nubrel::move_off_macros $movable]
puts "clock_tree: $moved cells moved off the macros"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

# Every gate and clone must still have a driven clock
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
        error "clock_tree: [$inst getName] has no driven clock"
    }
}

# The trunk's nets, from the mux to the taps, keep double spacing on every
# routing layer, so that no signal wire couples onto them. Their width
# stays the layer's own: the kit's width tables on M4 to M7 allow one
# width and then five times it (M4 and M5: 0.024, then 0.12 um), so
# double width is no legal width there.
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M2:M7 *1}
set trunk_nets 0
foreach net [$block getNets] {
    if {[string match clock_htree_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock_tree: $trunk_nets trunk nets with double spacing"

estimate_parasitics -placement
report_clock_skew -setup

write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
