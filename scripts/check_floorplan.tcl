# ============================================================================
# check_floorplan.tcl : placed block against the floorplan and scan plan
# ============================================================================

set script_name check_floorplan
source [file join [file dirname [info script]] verdict.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# openroad passes no arguments to a script, so the placed database, the flow
# settings and the synthesis report come by environment variables
foreach name {CHECK_DB CHECK_CONFIG CHECK_SYNTH_STAT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail inputs "$name is not a readable file"
    }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings [dict create]
set file [open $::env(CHECK_CONFIG)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file

foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        fail settings "$name is not set in $::env(CHECK_CONFIG)"
    }
}

verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2"
    && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] routing_layers \
    "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], M2 to M7 required"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_area  [expr {$core_width * ($core_uy - $core_ly)}]

set die_setting [dict get $settings DIE_AREA]
verdict [expr {abs([lindex $die_setting 2] - $die_width) < 0.01
    && abs([lindex $die_setting 3] - $die_height) < 0.01}] outline_settings \
    [format "die %.2f x %.2f um, settings give %s" $die_width $die_height $die_setting]
verdict [expr {abs($die_width / $die_height - 4.0) < 0.02}] outline_aspect \
    [format "width to height %.3f, 4:1 required" [expr {$die_width / $die_height}]]

set synth_area ""
set file [open $::env(CHECK_SYNTH_STAT)]
foreach line [split [read $file] "\n"] {
    regexp {Chip area for (?:top )?module '\\nubrel_tae':\s*([0-9.]+)} $line -> synth_area
}
close $file
if {$synth_area eq ""} {
    fail starting_utilization "no chip area line in $::env(CHECK_SYNTH_STAT)"
}

# The outline was frozen for cells and macros filling 54% of the core. The
# die and core keep their frozen size, and a smaller netlist starts lower in
# the same outline. A netlist that starts above 54% as rounded no longer
# fits the outline that was frozen for it.
set frozen_start 54.0
set frozen_die   {313.20 78.30}
set frozen_core  {311.04 76.14}
verdict [expr {abs($die_width - [lindex $frozen_die 0]) < 0.005
    && abs($die_height - [lindex $frozen_die 1]) < 0.005
    && abs($core_width - [lindex $frozen_core 0]) < 0.005
    && abs(($core_uy - $core_ly) - [lindex $frozen_core 1]) < 0.005}] outline_frozen \
    [format "die %.2f x %.2f um, core %.2f x %.2f um; frozen die %.2f x %.2f um, core %.2f x %.2f um" \
        $die_width $die_height $core_width [expr {$core_uy - $core_ly}] {*}$frozen_die {*}$frozen_core]
set start [expr {100.0 * $synth_area / $core_area}]
verdict [expr {$start < $frozen_start + 0.5}] starting_utilization \
    [format "%.2f%% of the core from %.1f um2 synthesised, %.1f%% at RTL freeze, at most %.1f%% allowed" \
        $start $synth_area $frozen_start [expr {$frozen_start + 0.5}]]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] in {CORE CORE_WELLTAP ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {$placed <= 70.0}] placed_utilization \
    [format "%.1f%% of the core with cells, taps and macros, at most 70%% allowed" $placed]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box {object} {
    set shape [$object getBBox]
    return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}

set keyed [dict create]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x34"
        && [regexp {g_buffer\\?\[(\d)\\?\].*u_sram_(even|odd)} $name -> panel role]} {
        dict set keyed p${panel}_$role $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_sram_(ref|test)} $name -> role]} {
        dict set keyed capture_$role $inst
    } else {
        verdict 0 macro_names "$name ($master) is no alignment or capture macro"
    }
}
verdict [expr {[dict size $keyed] == 10 && [llength $macros] == 10}] macro_count \
    "[dict size $keyed] of 10 macros found by master and name"

set expected {
    p0_even MY p0_odd R0 p1_even MY p1_odd R0
    p2_even MY p2_odd R0 p3_even MY p3_odd R0
    capture_ref MY capture_test R0
}
dict for {key orientation} $expected {
    if {![dict exists $keyed $key]} {
        continue
    }
    set inst [dict get $keyed $key]
    lassign [box $inst] lx ly ux uy
    set actual [$inst getOrient]
    verdict [expr {$actual eq $orientation
        && [$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] \
        macro_$key [format "%s %s at x %.2f to %.2f" $actual [$inst getPlacementStatus] $lx $ux]
    verdict [expr {$uy <= $core_uy + 0.001 && $uy > $core_uy - 0.6}] flush_north_$key \
        [format "top at %.3f, core top at %.3f" $uy $core_uy]
}

# Alignment groups within their bands, the capture pair at the east end
foreach band {{0 1 0.14 0.34} {2 3 0.66 0.86}} {
    lassign $band first second low high
    if {![dict exists $keyed p${first}_even] || ![dict exists $keyed p${second}_odd]} {
        continue
    }
    set west [lindex [box [dict get $keyed p${first}_even]] 0]
    set east [lindex [box [dict get $keyed p${second}_odd]] 2]
    set west_fraction [expr {($west - $core_lx) / $core_width}]
    set east_fraction [expr {($east - $core_lx) / $core_width}]
    verdict [expr {$west_fraction >= $low - 0.03 && $east_fraction <= $high + 0.03}] \
        group_p${first}_p$second \
        [format "x = %.3f to %.3f of the width, %.2f to %.2f planned" \
            $west_fraction $east_fraction $low $high]
}
if {[dict exists $keyed capture_test]} {
    set east [lindex [box [dict get $keyed capture_test]] 2]
    verdict [expr {abs($east - $core_ux) < 1.0}] capture_east_end \
        [format "east edge at %.2f, core edge at %.2f" $east $core_ux]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box $blockage]
    } else {
        lappend hard [box $blockage]
    }
}

proc covers {boxes lx ly ux uy} {
    foreach candidate $boxes {
        lassign $candidate blx bly bux buy
        if {$blx <= $lx + 0.01 && $bly <= $ly + 0.01 && $bux >= $ux - 0.01 && $buy >= $uy - 0.01} {
            return 1
        }
    }
    return 0
}

foreach inst $macros {
    lassign [box $inst] lx ly ux uy
    verdict [covers $hard [expr {$lx - 1.0}] [expr {$ly - 1.0}] [expr {$ux + 1.0}] $uy] \
        halo_[$inst getName] "hard halo of 1 um or more"
}

foreach {west_key east_key} {
    p0_even p0_odd p1_even p1_odd p2_even p2_odd p3_even p3_odd capture_ref capture_test
} {
    if {![dict exists $keyed $west_key] || ![dict exists $keyed $east_key]} {
        continue
    }
    lassign [box [dict get $keyed $west_key]] west_lx west_ly west_ux
    lassign [box [dict get $keyed $east_key]] east_lx east_ly
    set width  [expr {$east_lx - $west_ux}]
    set bottom [expr {max($west_ly, $east_ly)}]
    verdict [expr {$width >= 9.0 && $width <= 11.0}] channel_$west_key \
        [format "%.2f um between the pair, about 10 planned" $width]
    verdict [covers $hard $west_ux $bottom $east_lx $core_uy] channel_hard_$west_key \
        "hard blockage over the channel"
    verdict [covers $soft $west_ux [expr {$bottom - 3.0}] $east_lx [expr {$bottom - 1.5}]] \
        channel_mouth_$west_key "soft blockage below the channel"
}

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box $inst] lx ly ux uy
    foreach candidate $hard {
        lassign $candidate blx bly bux buy
        if {$lx < $bux - 0.001 && $ux > $blx + 0.001 && $ly < $buy - 0.001 && $uy > $bly + 0.001} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] hard_blockages_clear "$intruders cells inside hard blockages"

set narrow 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < 14.0} {
        incr narrow
    }
}
verdict [expr {$narrow == 0}] row_width "$narrow rows narrower than 14 um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            return [list $x $y [[$shape getTechLayer] getName]]
        }
    }
    return {}
}

proc edge_of {x y} {
    global die
    set margin 0.5
    if {$y >= [um [$die yMax]] - $margin} { return north }
    if {$y <= [um [$die yMin]] + $margin} { return south }
    if {$x <= [um [$die xMin]] + $margin} { return west }
    if {$x >= [um [$die xMax]] - $margin} { return east }
    return inside
}

set sides {
    clk_fs north div_sync north rst_n north
    ing_ north egr_ south scan_ west
}
set misplaced {}
set unplaced  {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place $name]
    if {![llength $place]} {
        lappend unplaced $name
        continue
    }
    lassign $place x y layer
    set wanted ""
    dict for {prefix side} $sides {
        if {[string match ${prefix}* $name]} {
            set wanted $side
        }
    }
    if {$wanted ne [edge_of $x $y]} {
        lappend misplaced $name
    }
    if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend high_pins $name
    }
}
verdict [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] unplaced: [lrange $unplaced 0 4]"
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] on the wrong edge: [lrange $misplaced 0 4]"
verdict [expr {![llength $high_pins]}] pin_layers "[llength $high_pins] signal pins outside M2 to M7"

set centre [expr {[um [$die xMin]] + $die_width / 2}]
foreach name {clk_fs div_sync rst_n} {
    set place [pin_place $name]
    if {[llength $place]} {
        verdict [expr {abs([lindex $place 0] - $centre) <= 0.05 * $die_width}] centre_$name \
            [format "x = %.2f, centre %.2f" [lindex $place 0] $centre]
    }
}

# Ingress lane p lies over panel p's pair in bit order, egress lanes in order
# over x = 0.30 to 0.70
for {set panel 0} {$panel < 4} {incr panel} {
    if {![dict exists $keyed p${panel}_even] || ![dict exists $keyed p${panel}_odd]} {
        continue
    }
    set west [lindex [box [dict get $keyed p${panel}_even]] 0]
    set east [lindex [box [dict get $keyed p${panel}_odd]] 2]
    set xs {}
    for {set bit [expr {32 * $panel}]} {$bit < 32 * $panel + 32} {incr bit} {
        lappend xs [lindex [pin_place "ing_iq\[$bit\]"] 0]
    }
    lappend xs [lindex [pin_place "ing_valid\[$panel\]"] 0] [lindex [pin_place "ing_ctrl\[$panel\]"] 0]
    set inside [expr {[tcl::mathfunc::min {*}$xs] >= $west && [tcl::mathfunc::max {*}$xs] <= $east}]
    verdict [expr {$inside && $xs eq [lsort -real $xs]}] ingress_lane_$panel \
        [format "x = %.1f to %.1f over macros at %.1f to %.1f" \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $west $east]
}

set xs {}
for {set panel 0} {$panel < 4} {incr panel} {
    for {set bit [expr {32 * $panel}]} {$bit < 32 * $panel + 32} {incr bit} {
        lappend xs [lindex [pin_place "egr_iq\[$bit\]"] 0]
    }
    lappend xs [lindex [pin_place "egr_valid\[$panel\]"] 0]
}
set low  [expr {([tcl::mathfunc::min {*}$xs] - [um [$die xMin]]) / $die_width}]
set high [expr {([tcl::mathfunc::max {*}$xs] - [um [$die xMin]]) / $die_width}]
verdict [expr {$low >= 0.30 && $high <= 0.70 && $xs eq [lsort -real $xs]}] egress_lanes \
    [format "x = %.3f to %.3f of the width, in lane order" $low $high]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_layers [dict create]
set supply_pins   {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9}} {
                    dict set supply_layers signal_on_[[$wire getTechLayer] getName] 1
                }
            }
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend supply_pins [[$shape getTechLayer] getName]
            }
        }
    }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]
    && ![dict exists $supply_layers signal_on_M8] && ![dict exists $supply_layers signal_on_M9]}] \
    supply_layers "supply straps on [lsort [dict keys $supply_layers]]"
verdict [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] supply_pins \
    "[llength $supply_pins] supply pins on [lsort -unique $supply_pins], M9 required"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return unknown
        }
        set source [$driver getInst]
        if {[regexp {u_clock_root[./]u_gate_(fs|div2|div4)[./]} [$source getName] -> kind]} {
            return clk_$kind
        }
        if {[regexp {u_clock_root[./]u_clock_mux[./]} [$source getName]]} {
            return clk_fs
        }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return unknown
        }
        set net [$input getNet]
    }
    return unknown
}

# The scan flip-flops that a net feeds on SI, through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    return $found
}

# The output port that a net reaches, through buffers
proc port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set port [port_of $output]
                if {$port ne ""} {
                    return $port
                }
            }
        }
    }
    return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] [clock_of $inst]
    } elseif {[string match DFF* $master]} {
        verdict 0 scan_flops "[$inst getName] is no scan flip-flop"
    }
}

set visited [dict create]
set lengths [dict create]
set chains  0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} {
        verdict 0 chain_$chain "scan_in\[$chain\] drives nothing"
        continue
    }
    set length 0
    set clocks {}
    set last   ""
    set broken ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        if {[dict exists $visited [$inst getName]]} {
            set broken "[$inst getName] is in two chains"
            break
        }
        dict set visited [$inst getName] 1
        lappend clocks [dict get $scan_flops [$inst getName]]
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set broken "[$inst getName] has no output"
            break
        }
    }
    set port [expr {$last eq "" || $net eq "NULL" ? "" : [port_of $net]}]
    set clocks [lsort -unique $clocks]
    set ok [expr {$broken eq "" && $length > 0 && $port eq "scan_out\[$chain\]"
        && [llength $clocks] == 1 && "unknown" ni $clocks}]
    verdict $ok chain_$chain \
        [format "%d flip-flops on %s, ends at %s %s" $length $clocks \
            [expr {$port eq "" ? "no port" : $port}] $broken]
    if {$last ne ""} {
        verdict [expr {![string match {*u_rst_sync[./]stage1*} [$last getName]]}] chain_end_$chain \
            "last register [$last getName]"
    }
    if {$ok} {
        dict lappend lengths $clocks $length
        incr chains
    }
}
verdict [expr {$chains == 8}] chain_count "$chains of 8 chains intact"
verdict [expr {[dict size $visited] == [dict size $scan_flops]}] chain_coverage \
    "[dict size $visited] of [dict size $scan_flops] scan flip-flops on a chain"

dict for {clock counts} $lengths {
    set longest  [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    verdict [expr {$longest <= 1.1 * $shortest}] chain_balance_$clock \
        "lengths $counts, within 10% required"
}

finish
