# ============================================================================
# clock_tree.tcl : shared H-tree, tap gates, local trees, repair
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

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

set buffer_master [master BUFx12f_ASAP7_75t_L]
set gate_master   [master ICGx4_ASAP7_75t_R]
set tie_master    [master TIEHIx1_ASAP7_75t_R]

set clocks {fs div2 div4}
set root_gate [dict create]
foreach clock $clocks {
    set inst [$block findInst u_clock_root.u_gate_${clock}.u_cell]
    if {$inst eq "NULL"} {
        error "clock_tree: root gate of $clock not found"
    }
    dict set root_gate $clock $inst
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

set mux [$block findInst u_clock_root.u_clock_mux.u_select]
if {$mux eq "NULL"} {
    error "clock_tree: root mux not found"
}
set root_net [[$mux findITerm Y] getNet]
set removed [collapse_buffers [[$mux findITerm B1] getNet]]
incr removed [collapse_buffers $root_net]

set clock_pin [[$block findBTerm clk_fs] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set root_y [expr {min([$clock_pin yMin], $core_uy - 2 * $dbu)}]
place_at $mux $root_x $root_y
set select_inverter [$block findInst u_clock_root.u_clock_mux.u_select_inv]
if {$select_inverter ne "NULL"} {
    place_at $select_inverter [expr {$root_x - 2 * $dbu}] $root_y
}
puts "clock_tree: $removed buffers taken off the root, mux at the clk_fs pin"

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

# Eight taps at x = 1/16, 3/16 ... 15/16 of the core, a quarter of the height
# up, south of the macro band. Each level halves the span, so every tap is
# the same wire length from the root.
set width    [expr {$core_ux - $core_lx}]
set height   [expr {$core_uy - $core_ly}]
set tap_y    [expr {$core_ly + $height / 4.0}]
set tap_count 8

# The trunk runs from the mux down to the centre of the H, with a buffer at
# each end so no buffer drives more than one span
set trunk [odb::dbInst_create $block $buffer_master clock_htree_root]
place_at $trunk $root_x [expr {$root_y - $dbu}]
[$trunk findITerm A] connect $root_net
set trunk_net [new_net clock_htree_root]
[$trunk findITerm Y] connect $trunk_net

# The divider registers leave the mux, which then drives one load. They
# join the clk_fs tree at their nearest tap below, so that their outputs
# meet no clock skew against the registers and tap gates they feed. Clocked
# from the trunk, run 11 needed a chain of hold buffers on the count that
# broke setup to the bank gates' enables.
set divider_pins {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[is_input $iterm] && $inst ne $trunk && ![string match ICG* [[$inst getMaster] getName]]} {
        $iterm disconnect
        lappend divider_pins $iterm
    }
}

set centre [odb::dbInst_create $block $buffer_master clock_htree_centre]
place_at $centre [expr {$core_lx + $width / 2.0}] $tap_y
[$centre findITerm A] connect $trunk_net
set trunk_net [new_net clock_htree_centre]
[$centre findITerm Y] connect $trunk_net

# Nodes of one level: {x net}
set level [list [list [expr {$core_lx + $width / 2.0}] $trunk_net]]
set span  [expr {$width / 2.0}]
set depth 0
while {[llength $level] < $tap_count} {
    set next {}
    set span [expr {$span / 2.0}]
    foreach node $level {
        lassign $node x net
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $span}]
            set index   [llength $next]
            set name    clock_htree_l${depth}_${index}
            set buffer  [odb::dbInst_create $block $buffer_master $name]
            place_at $buffer $child_x $tap_y
            [$buffer findITerm A] connect $net
            set child_net [new_net $name]
            [$buffer findITerm Y] connect $child_net
            lappend next [list $child_x $child_net]
        }
    }
    set level $next
    incr depth
}

# The last level's buffers stand at the taps and drive the tap gates
set taps $level

# ----------------------------------------------------------------------------
# Tap gates
# ----------------------------------------------------------------------------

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

# Sinks by clock and tap. The SRAMs stay on their tap's tree: an SRAM
# clocked early only eases the 55 ps hold at its inputs, and its read data
# has a full clk_fs period to the engine.
set sinks  [dict create]
foreach clock $clocks {
    set gate [dict get $root_gate $clock]
    set net  [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {![is_input $iterm]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        dict lappend sinks $clock,[nearest_tap $x] $iterm
    }
}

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
        if {![dict exists $sinks $clock,$tap]} {
            continue
        }
        lassign [lindex $taps $tap] x tap_net
        set gate [odb::dbInst_create $block $gate_master u_clock_root.u_gate_${clock}.u_cell_tap${tap}]
        place_at $gate $x [expr {$tap_y + $dbu}]
        [$gate findITerm CLK] connect $tap_net
        [$gate findITerm SE] connect $test_net

        # An always-enabled gate gets its own tie cell, so no tie net runs the
        # length of the block
        if {$tied} {
            set tie [odb::dbInst_create $block $tie_master clock_tie_${clock}_tap${tap}]
            place_at $tie $x [expr {$tap_y + 2 * $dbu}]
            set tie_net [odb::dbNet_create $block clock_tie_${clock}_tap${tap}_net]
            [$tie findITerm H] connect $tie_net
            [$gate findITerm ENA] connect $tie_net
        } else {
            [$gate findITerm ENA] connect $enable_net
        }

        set gated_net [new_net clock_${clock}_tap${tap}]
        [$gate findITerm GCLK] connect $gated_net
        foreach iterm [dict get $sinks $clock,$tap] {
            $iterm disconnect
            $iterm connect $gated_net
        }
        dict set tap_gates $clock,$tap $gate
        lappend clock_nets [$gated_net getName]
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

foreach iterm $divider_pins {
    lassign [$iterm getAvgXY] ok x y
    set best NULL
    set best_distance inf
    dict for {key gate} $tap_gates {
        if {[lindex [split $key ,] 0] ne "fs"} {
            continue
        }
        lassign [$gate getLocation] gate_x gate_y
        set distance [expr {abs($gate_x - $x)}]
        if {$distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm GCLK] getNet]
}

# Nets behind the bank clock gates get trees of their own
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name] || [string match u_clock_root.u_gate_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend clock_nets [$net getName]
    }
}

# Bank gates drive a tree root each, so they get the tap gates' size
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

puts "clock_tree: [dict size $tap_gates] tap gates, [llength $clock_nets] clock nets"

# ----------------------------------------------------------------------------
# Constraints on the new structure
# ----------------------------------------------------------------------------

# The generated clocks move to the tap gates, whose names keep the root
# gate's as a prefix
read_sdc $::env(PROJECT_SDC)
source $::env(PROJECT_FLOW_DIR)/flow_timing.tcl

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis \
    -clk_nets [join $clock_nets " "] \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Tap arrival padding
# ----------------------------------------------------------------------------

# Register and SRAM clock pins below a net, through tree buffers and bank
# gates, as {iterm net} pairs with the leaf net that drives each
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
                lappend found [list $iterm $current]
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

proc mean_arrival {gate} {
    set total 0.0
    set count 0
    foreach pair [leaf_sinks [[$gate findITerm GCLK] getNet]] {
        set pin [pin_of [lindex $pair 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "clock_tree: no timed sink below [$gate getName]"
    }
    return [expr {$total / $count}]
}

# Pads are chains of small buffers ahead of an early gate's clock pin, up to
# the latest gate's mean. Each round measures again, so the delay of one pad
# need not be known.
set pad_master [master BUFx2_ASAP7_75t_L]
set pad_step   16.0
set pad_index  0
for {set round 0} {$round < 4} {incr round} {
    set means [dict create]
    dict for {key gate} $tap_gates {
        dict set means $key [mean_arrival $gate]
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
        puts [format "clock_tree: padding to %.1f ps" $target]
    }
    set padded 0
    dict for {key gate} $tap_gates {
        set deficit [expr {$target - [dict get $means $key]}]
        puts [format "clock_tree: round %d %-8s mean %6.1f ps, %6.1f ps early" \
            $round $key [dict get $means $key] $deficit]
        if {$deficit < 5.0} {
            continue
        }
        set count [expr {max(1, int($deficit / $pad_step))}]
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        lassign [$clock_pin getAvgXY] ok x y
        $clock_pin disconnect
        for {set step 0} {$step < $count} {incr step} {
            set pad [odb::dbInst_create $block $pad_master clock_pad${pad_index}]
            place_at $pad $x $y
            [$pad findITerm A] connect $net
            set net [new_net clock_pad${pad_index}]
            [$pad findITerm Y] connect $net
            incr pad_index
        }
        $clock_pin connect $net
        incr padded
    }
    estimate_parasitics -placement
    if {$padded == 0} {
        break
    }
}
puts "clock_tree: $pad_index pad buffers"

# ----------------------------------------------------------------------------
# Legalisation and results
# ----------------------------------------------------------------------------

# The tree builder puts buffers at the SRAM clock pins, on the core's north
# edge over the macros, out of the legaliser's reach. They are moved just
# south of the obstruction first.
set obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstructions [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstructions [$blockage getBBox]
}
set moved 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set obstructions [lsearch -all -inline -not -exact $obstructions [$blockage getBBox]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
    }
    set cell [$inst getBBox]
    if {[$cell yMax] > $core_uy} {
        place_at $inst [$cell xMin] [expr {$core_uy - [$cell getDY]}]
        set cell [$inst getBBox]
    }
    foreach box $obstructions {
        if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
            && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            place_at $inst [$cell xMin] [expr {[$box yMin] - 2 * $dbu}]
            incr moved
            break
        }
    }
}
puts "clock_tree: $moved cells moved off the macros"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -setup

write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
