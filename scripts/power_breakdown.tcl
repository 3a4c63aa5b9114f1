# ============================================================================
# power_breakdown.tcl : power and cell area by group, unit and kind
# ============================================================================

set script_name power_breakdown
source [file join [file dirname [info script]] verdict.tcl]

foreach name {POWER_ACTIVITY POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail inputs "$name is not set"
    }
}
set activity [file normalize $::env(POWER_ACTIVITY)]
if {![file readable $activity]} {
    fail inputs "POWER_ACTIVITY $activity is not a readable file"
}
set out [file normalize $::env(POWER_OUT)]
file mkdir $out

# OpenSTA holds the outputs of a cell with a rising_edge arc and no ff
# group at unknown activity, whatever the SAIF or set_power_activity gives,
# which drops the switching power of the macros' read data. The session
# reads copies of the macro libraries whose read arc is combinational, and
# it reports no timing.
if {![info exists ::env(ADDITIONAL_LIBS)] || $::env(ADDITIONAL_LIBS) eq ""} {
    fail inputs "ADDITIONAL_LIBS is not set: run inside the flow's environment"
}
file mkdir $out/liberty
set copies {}
foreach library $::env(ADDITIONAL_LIBS) {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set count [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text "timing_type : combinational ;" text]
    if {$count != 1} {
        fail inputs "[file tail $library] has $count rising_edge arcs, one expected"
    }
    set copy $out/liberty/[file tail $library]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend copies $copy
}
set ::env(CHECK_LIBRARY_COPIES) $copies

source [file join [file dirname [info script]] load_corner.tcl]

set database [file tail $::env(CHECK_DB)]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set scene    [sta::cmd_scene]

# The combinational read arc would carry the clocks on to the read data
set macro_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
}
if {[llength $macro_outputs] == 0} {
    fail inputs "no macro outputs in $database"
}
set_sense -type clock -stop_propagation $macro_outputs

# Before the tree stage the clock nets are unbuffered. Their slews of
# nanoseconds fall far off the internal power tables, and OpenSTA scales
# down the activity of a pin whose slew passes the clock period (3_place.odb
# of run 34 gave 76 mW of instance power against 37 mW on its final
# database). Such a database is taken with ideal clocks, and every pin of
# the nets into register, gate and macro clock pins is given the slew at
# which the tree stage times its cells.
set placement_clock_slew 30.0
set tree_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clkload|clock_)} [$inst getName]]} {
        incr tree_cells
    }
}
set clock_sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master_name]} {
        lappend clock_sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"]
    }
}
if {$tree_cells == 0} {
    unset_propagated_clock [all_clocks]
    set clock_nets [dict create]
    foreach net [get_nets -of_objects $clock_sinks] {
        dict set clock_nets [get_full_name $net] $net
    }
    set_assigned_transition $placement_clock_slew [get_pins -of_objects [dict values $clock_nets]]
    set clock_model [format "ideal clocks at %.0f ps on %d clock nets, no tree in the database" \
        $placement_clock_slew [dict size $clock_nets]]
} else {
    set clock_model "propagated clocks through $tree_cells tree cells"
}
set slews [lmap pin $clock_sinks {get_property $pin slew_max_rise}]
note clocks [format "%s; clock pins of registers, gates and macros at %.1f ps mean and %.1f ps worst rise slew" \
    $clock_model [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews]]

# ----------------------------------------------------------------------------
# Stated macro power
# ----------------------------------------------------------------------------

# The limits give each macro master a power that its Liberty does not hold.
# Sign-off adds it to the instance sum, and so does this report.
set limits $project_dir/signoff/nubrel_tae.limits.toml
if {![file readable $limits]} {
    fail inputs "no limits file $limits"
}
set handle [open $limits]
set section ""
set stated_mw [dict create]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*\[+([^\]]+)\]+} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set stated_mw $master $value
    }
}
close $handle
if {[dict size $stated_mw] == 0} {
    fail inputs "no macro_mw entries in the power table of [file tail $limits]"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Every pin that the SAIF names is annotated. A pin it does not name takes
# its activity by propagation from the annotated pins, which would hide an
# activity file from another netlist, so at most 1% may be left to it.
set activity_scope activity_top/tb/dut
if {[catch {read_saif -scope $activity_scope $activity} message]} {
    fail activity "read_saif stopped on [file tail $activity]: $message"
}
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotated   0
set unannotated -1
set left        {}
foreach line [split $annotation "\n"] {
    if {[regexp {^saif\s+(\d+)$} [string trim $line] -> count]} {
        set annotated $count
    } elseif {[regexp {^unannotated\s+(\d+)$} [string trim $line] -> count]} {
        set unannotated $count
    } elseif {[regexp {^\s+(\S+/\S+)$} $line -> pin] && [llength $left] < 3} {
        lappend left $pin
    }
}
if {$unannotated < 0} {
    fail activity "report_activity_annotation gave no count of unannotated pins"
}
set pins [expr {$annotated + $unannotated}]
set annotated_share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
set activity_text [format "%d of %d leaf and port pins annotated from %s (%.2f%%), %d left to propagation" \
    $annotated $pins [file tail $activity] $annotated_share $unannotated]
if {[llength $left]} {
    append activity_text " (first [join $left {, }])"
}
if {$annotated_share < 99.0} {
    fail activity $activity_text
}
note activity $activity_text

# The SAIF must come from a run of this netlist at the SDC's clk_fs period.
# OpenSTA gives the clock's own net the SDC's activity, so the toggle count
# is read from the file, with the count of cells in the design's scope. A
# later netlist of the same build names nearly every cell of an earlier one
# (the final database's SAIF annotates all but 27 pins of the placed one),
# so the cell counts must agree.
set handle [open $activity]
set duration 0
set scale ""
set toggles 0
set depth 0
set scope_depth -1
set saif_cells 0
while {[gets $handle line] >= 0} {
    regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration
    regexp {^\s*\(TIMESCALE\s+(\S+)\)} $line -> scale
    if {$scope_depth < 0 && [regexp {^\s*\(INSTANCE\s+dut\s*$} $line]} {
        set scope_depth $depth
    } elseif {$scope_depth >= 0 && $depth == $scope_depth + 1} {
        if {[regexp {^\s*\(INSTANCE\s} $line]} {
            incr saif_cells
        }
    } elseif {$scope_depth >= 0 && $depth == $scope_depth + 2 && $toggles == 0} {
        regexp {^\s*\(clk_fs\s.*\(TC\s+(\d+)\)\)} $line -> toggles
    }
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    if {$scope_depth >= 0 && $depth <= $scope_depth} {
        break
    }
}
close $handle

set design_cells 0
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr design_cells
            break
        }
    }
}
if {$saif_cells != $design_cells} {
    fail activity "[file tail $activity] names $saif_cells cells in its scope $activity_scope,\
        $database has $design_cells cells with signal pins"
}
set scales {1fs 1e-15 1ps 1e-12 10ps 1e-11 100ps 1e-10 1ns 1e-9}
if {$toggles == 0 || $duration == 0 || ![dict exists $scales $scale]} {
    fail activity "no clk_fs toggle count, duration or time scale in [file tail $activity]"
}
set simulated_period [expr {2.0 * $duration * [dict get $scales $scale] / $toggles}]
set period [sta::time_ui_sta [get_property [get_clocks clk_fs] period]]
set clock_text [format "clk_fs at %.1f ps in the activity (%d toggles in %.3f us), %.1f ps in the SDC" \
    [expr {$simulated_period * 1e12}] $toggles [expr {$duration * [dict get $scales $scale] * 1e6}] \
    [expr {$period * 1e12}]]
if {abs($simulated_period - $period) > 0.005 * $period} {
    fail activity $clock_text
}
note activity.clock $clock_text
note activity.cells "$saif_cells cells in the SAIF and in $database"

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set repair_prefix  {^(rebuffer|split|place|wire|load_slew|max_cap|max_length)[0-9_]}
set hold_prefix    {^hold[0-9]}
set tree_prefix    {^(clkbuf|clkload|clock_)}
set port_prefix    {^(input|output|eco_port_buffer|eco_input_buffer)[0-9_]}

set registers [dict create]
set register_cells {}
foreach cell [all_registers -edge_triggered -cells] {
    set db_inst [sta::sta_to_db_inst $cell]
    if {![[$db_inst getMaster] isBlock]} {
        dict set registers [$db_inst getName] 1
        lappend register_cells $cell
    }
}
if {[dict size $registers] == 0} {
    fail instances "no edge-triggered registers in $database"
}

# Cells are keyed by their database name, which escapes the brackets of
# names that the tree stage made.
# name: kind group vt area_um2 internal switching leakage
set cells    [dict create]
set unknown  {}
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name    [$db_inst getName]
    set master      [$db_inst getMaster]
    set master_name [$master getName]
    set type        [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [sta::instance_power $inst $scene] internal switching leakage

    set is_gate [get_property $inst is_clock_gate]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type in $physical_types} {
        set kind physical
    } elseif {$is_gate || [regexp $tree_prefix $name]} {
        set kind tree
    } elseif {[regexp $hold_prefix $name]} {
        set kind hold
    } elseif {[regexp $repair_prefix $name]} {
        set kind repair
    } elseif {[regexp $port_prefix $name]} {
        set kind port
    } elseif {[dict exists $registers $name]} {
        set kind register
    } elseif {[regexp {^(_|u_|g_)} $name]} {
        set kind logic
    } else {
        lappend unknown $name
        set kind logic
    }

    # Clock network as OpenSTA finds it: every output carries a clock
    set clocked 0
    if {$kind in {logic repair hold port tree}} {
        set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
        set clocked [llength $outputs]
        foreach pin $outputs {
            if {[get_property $pin clocks] eq ""} {
                set clocked 0
                break
            }
        }
    }
    if {$kind eq "macro"} {
        set group macro
    } elseif {$is_gate} {
        set group clock.gates
    } elseif {[string match clkload* $name]} {
        set group clock.loads
    } elseif {$kind eq "tree" || $clocked} {
        if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set group clock.tree
        } else {
            set group clock.other
        }
    } elseif {$kind eq "register"} {
        set group register
    } else {
        set group combinational
    }

    if {$kind eq "macro"} {
        set vt macro
    } elseif {[regexp {_(SL|R|L)$} $master_name -> flavour]} {
        set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    } elseif {$kind eq "physical"} {
        set vt none
    } else {
        fail instances "$name ($master_name) has no threshold suffix"
    }
    dict set cells $name [list $kind $group $vt $area $internal $switching $leakage]
}
if {[llength $unknown]} {
    fail instances "[llength $unknown] cells of no known kind, first [lindex $unknown 0]"
}
puts "$script_name: [dict size $cells] leaf instances, [dict size $registers] registers"

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# OpenSTA counts a register's clock-pin energy in its internal power. With
# every other pin of the registers held still, what is left is that part.
# This changes the activity, so it comes after every other figure.
set clock_pins [dict create]
foreach pin [get_pins -of_objects $register_cells -filter "is_register_clock == 1"] {
    dict set clock_pins [get_full_name $pin] 1
}
if {[dict size $clock_pins] != [llength $register_cells]} {
    fail registers "[dict size $clock_pins] clock pins on [llength $register_cells] registers"
}
set held {}
foreach pin [get_pins -of_objects $register_cells] {
    if {![dict exists $clock_pins [get_full_name $pin]]} {
        lappend held $pin
    }
}
set design [sta::design_power $scene]
set_power_activity -pins $held -density 0 -duty 0.5
set clock_pin_internal [dict create]
foreach cell $register_cells {
    dict set clock_pin_internal [[sta::sta_to_db_inst $cell] getName] [lindex [sta::instance_power $cell $scene] 0]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A cell that keeps its RTL path belongs to that unit. Any other cell takes
# the units of its loads: its share of a unit is the mean of its loads'
# shares, where a named cell, a macro pin or an output port counts wholly
# for its unit and a cell without loads is passed over. A cell without
# loads (a dummy clock load, an unused output) takes the share of the
# driver of its first input.
set unit_prefixes {
    u_farrow_engine.  farrow
    u_correlator.     correlator
    u_capture.        capture
    g_buffer\[        align
    u_tracker.        tracker
    u_config_regs.    config
    u_ingress.        ingress
    u_egress.         egress
    u_clock_root.     clock_root
    u_reset_sync.     rest
}
set unit_names {
    farrow      "Farrow engine"
    correlator  "correlator"
    capture     "capture"
    align       "alignment buffers"
    tracker     "tracker"
    config      "configuration and reply queue"
    ingress     "ingress"
    egress      "egress"
    clock_root  "clock root"
    rest        "the rest"
}

# A register outside the units is never walked through
proc named_unit {name} {
    set plain [string map {\\ {}} $name]
    foreach {prefix unit} $::unit_prefixes {
        if {[string first $prefix $plain] == 0} {
            return $unit
        }
    }
    if {[dict exists $::registers $name]} {
        return rest
    }
    return ""
}

proc port_unit {name} {
    switch -glob -- $name {
        ing_*    { return ingress }
        egr_*    { return egress }
        clk_fs   -
        div_sync { return clock_root }
        default  { return rest }
    }
}

foreach {name fields} $cells {
    set unit [named_unit $name]
    if {$unit ne "" || [lindex $fields 0] eq "physical"} {
        continue
    }
    set loads {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads cell [[$load getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads port [$bterm getName]
            }
        }
    }
    set cell_loads($name) $loads
}

interp recursionlimit {} 100000
set loops {}

proc unit_share {name} {
    global cell_loads shares visiting loops
    if {[info exists shares($name)]} {
        return $shares($name)
    }
    set unit [named_unit $name]
    if {$unit ne ""} {
        return [dict create $unit 1.0]
    }
    if {[info exists visiting($name)]} {
        lappend loops $name
        return {}
    }
    set visiting($name) 1
    set sum   [dict create]
    set count 0
    foreach {type target} $cell_loads($name) {
        if {$type eq "port"} {
            set share [dict create [port_unit $target] 1.0]
        } elseif {[info exists cell_loads($target)] && [llength $cell_loads($target)] == 0} {
            continue
        } else {
            set share [unit_share $target]
        }
        if {[dict size $share] == 0} {
            continue
        }
        dict for {unit weight} $share {
            dict set sum $unit [expr {[dict exists $sum $unit] ? [dict get $sum $unit] + $weight : $weight}]
        }
        incr count
    }
    unset visiting($name)
    set result [dict create]
    dict for {unit weight} $sum {
        dict set result $unit [expr {$weight / $count}]
    }
    set shares($name) $result
    return $result
}

foreach name [array names cell_loads] {
    unit_share $name
}

set fallback 0
foreach name [array names cell_loads] {
    if {[dict size $shares($name)]} {
        continue
    }
    incr fallback
    set shares($name) [dict create rest 1.0]
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set source [[$driver getInst] getName]
                set unit [named_unit $source]
                if {$unit ne ""} {
                    set shares($name) [dict create $unit 1.0]
                } elseif {[info exists shares($source)] && [dict size $shares($source)]} {
                    set shares($name) $shares($source)
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set shares($name) [dict create [port_unit [$bterm getName]] 1.0]
            }
        }
        break
    }
}
if {[llength $loops]} {
    fail units "[llength $loops] combinational loops met while the fan-out cones were walked,\
        first through [lindex $loops 0]"
}

# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

proc add {array_name key value} {
    upvar 1 $array_name sums
    if {[info exists sums($key)]} {
        set sums($key) [expr {$sums($key) + $value}]
    } else {
        set sums($key) $value
    }
}

set instance_sum 0.0
set shared_power 0.0
set shared_area  0.0
set table [open $out/instances.tsv w]
puts $table [join {instance kind group vt area_um2 internal_w switching_w leakage_w clock_pin_w units} "\t"]
foreach {name fields} $cells {
    lassign $fields kind group vt area internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set instance_sum [expr {$instance_sum + $total}]
    set clock_part 0.0
    if {[dict exists $clock_pin_internal $name]} {
        set clock_part [dict get $clock_pin_internal $name]
    }

    # Groups, with the register clock pins moved to the clock network
    if {$group eq "register"} {
        add group_internal clock.pins $clock_part
        add group_internal register [expr {$internal - $clock_part}]
    } else {
        add group_internal $group $internal
    }
    add group_switching $group $switching
    add group_leakage   $group $leakage
    add group_count     $group 1
    add vt_leakage $vt $leakage
    if {$kind ne "macro" && $kind ne "physical"} {
        add vt_count $vt 1
        add vt_area  $vt $area
    }

    add kind_count $kind 1
    add kind_area  $kind $area
    add kind_power $kind $total

    # Units
    set unit [named_unit $name]
    if {$unit ne ""} {
        set share [dict create $unit 1.0]
    } elseif {[info exists shares($name)]} {
        set share $shares($name)
    } else {
        set share [dict create rest 1.0]
    }
    if {[dict size $share] > 1} {
        set shared_power [expr {$shared_power + $total}]
        if {$kind ne "macro" && $kind ne "physical"} {
            set shared_area [expr {$shared_area + $area}]
        }
    }
    set clock_power [expr {[string match clock.* $group] ? $total : $clock_part}]
    set main_unit ""
    set main_weight 0.0
    dict for {unit weight} $share {
        if {$kind eq "macro"} {
            add unit_macro $unit [expr {$weight * $total}]
        } elseif {$kind ne "physical"} {
            add unit_area  $unit [expr {$weight * $area}]
            add unit_clock $unit [expr {$weight * $clock_power}]
            add unit_logic $unit [expr {$weight * ($total - $clock_power)}]
        }
        if {$weight > $main_weight} {
            set main_unit $unit
            set main_weight $weight
        }
    }
    if {$kind ne "macro" && $kind ne "physical"} {
        add unit_count $main_unit 1
    }

    set units {}
    dict for {unit weight} $share {
        lappend units [format "%s:%.3f" $unit $weight]
    }
    puts $table [join [list $name $kind $group $vt [format %.4f $area] \
        [format %.6e $internal] [format %.6e $switching] [format %.6e $leakage] \
        [format %.6e $clock_part] [join $units ,]] "\t"]
}
close $table

set design_total [lindex $design 3]
if {abs($instance_sum - $design_total) > 1e-4 * $design_total} {
    fail sums [format "instance sum %.4f mW against %.4f mW for the design" \
        [expr {$instance_sum * 1e3}] [expr {$design_total * 1e3}]]
}

set stated_total 0.0
foreach {name fields} $cells {
    if {[lindex $fields 0] eq "macro"} {
        set master [[[$block findInst $name] getMaster] getName]
        if {![dict exists $stated_mw $master]} {
            fail inputs "no stated power for $master in [file tail $limits]"
        }
        set stated_total [expr {$stated_total + [dict get $stated_mw $master] * 1e-3}]
        add unit_stated [named_unit $name] [expr {[dict get $stated_mw $master] * 1e-3}]
        add macro_count $master 1
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}

proc percent {part whole} {
    format %.1f [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

proc value {array_name key} {
    upvar 1 $array_name sums
    expr {[info exists sums($key)] ? $sums($key) : 0}
}

# One reStructuredText table, its first column left-aligned
proc rst_table {title header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach field $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list ".. table:: $title" "" "   $rule"]
    lappend lines "   [join [lmap field $header width $widths {format %-*s $width $field}] {  }]"
    lappend lines "   $rule"
    foreach row $rows {
        if {$row eq "-"} {
            lappend lines "   [join [lmap width $widths {string repeat - $width}] {  }]"
            continue
        }
        set fields [list [format %-*s [lindex $widths 0] [lindex $row 0]]]
        foreach field [lrange $row 1 end] width [lrange $widths 1 end] {
            lappend fields [format %*s $width $field]
        }
        lappend lines "   [join $fields {  }]"
    }
    lappend lines "   $rule" ""
    return [join $lines "\n"]
}

set report {}
set parasitics_text [expr {$parasitics eq "placement" ? "placement estimates" : [file tail $parasitics]}]
lappend report ".. Generated by scripts/power_breakdown.tcl: $database, $corner_label,\
    $parasitics_text, $clock_model, activity [file tail [file dirname $activity]]/[file tail $activity]" ""

# Groups
set total_w [expr {$instance_sum + $stated_total}]
set rows {}
set group_labels {
    clock.tree  "Clock tree buffers and inverters"
    clock.gates "Clock gates"
    clock.loads "Dummy clock loads"
    clock.pins  "Register clock pins"
    clock.other "Other clock-network cells"
    register    "Registers, less clock pins"
    combinational "Combinational logic"
    macro       "Macros, Liberty"
}
set clock_sum 0.0
foreach {group label} $group_labels {
    set internal  [value group_internal $group]
    set switching [value group_switching $group]
    set leakage   [value group_leakage $group]
    set sum [expr {$internal + $switching + $leakage}]
    if {[string match clock.* $group]} {
        set clock_sum [expr {$clock_sum + $sum}]
    }
    lappend rows [list $label [mw $internal] [mw $switching] [mw $leakage] [mw $sum] [percent $sum $total_w]]
    if {$group eq "clock.other"} {
        lappend rows [list "Clock network" "" "" "" [mw $clock_sum] [percent $clock_sum $total_w]] -
    }
}
lappend rows - [list "Instance sum" [mw [lindex $design 0]] [mw [lindex $design 1]] [mw [lindex $design 2]] \
    [mw $instance_sum] [percent $instance_sum $total_w]]
lappend rows [list "Macros, stated" "" "" "" [mw $stated_total] [percent $stated_total $total_w]]
lappend rows [list "Total" "" "" "" [mw $total_w] 100.0]
lappend report [rst_table "Power by group, mW ($database, $corner_label)" \
    {Group Internal Switching Leakage Total Share%} $rows]

# Leakage
set rows {}
set leakage_total [lindex $design 2]
foreach vt {RVT LVT SLVT macro} label {RVT LVT SLVT Macros} {
    lappend rows [list $label [value vt_count $vt] [mw [value vt_leakage $vt]] \
        [percent [value vt_leakage $vt] $leakage_total]]
}
lset rows end 1 [value kind_count macro]
lappend rows - [list Total "" [mw $leakage_total] 100.0]
lappend report [rst_table "Leakage by threshold voltage ($database, $corner_label)" \
    {Flavour Cells Leakage(mW) Share%} $rows]

# Units
set rows {}
set area_total 0.0
foreach {unit label} $unit_names {
    set area_total [expr {$area_total + [value unit_area $unit]}]
}
set unit_sum_total 0.0
foreach {unit label} $unit_names {
    set sum [expr {[value unit_clock $unit] + [value unit_logic $unit] + [value unit_macro $unit]}]
    set unit_sum_total [expr {$unit_sum_total + $sum}]
    lappend rows [list $label [value unit_count $unit] [format %.2f [value unit_area $unit]] \
        [percent [value unit_area $unit] $area_total] [mw [value unit_clock $unit]] \
        [mw [value unit_logic $unit]] [mw [value unit_macro $unit]] [mw $sum] \
        [percent $sum $instance_sum] [mw [value unit_stated $unit]]]
}
lappend rows - [list Total [expr {[dict size $cells] - [value kind_count physical] - [value kind_count macro]}] \
    [format %.2f $area_total] 100.0 "" "" "" [mw $unit_sum_total] [percent $unit_sum_total $instance_sum] \
    [mw $stated_total]]
lappend report [rst_table "Power and cell area by unit ($database, $corner_label)" \
    {Unit Cells Area(um2) Area% Clock(mW) Logic(mW) Macros(mW) Total(mW) Share% Stated(mW)} $rows]

# Kinds
set rows {}
set cell_area 0.0
set cell_count 0
foreach kind {register logic repair hold tree port} \
    label {"Registers" "Logic" "Setup and design repair buffers" "Hold buffers" "Tree buffers and gates" "Port buffers"} {
    set cell_area  [expr {$cell_area + [value kind_area $kind]}]
    set cell_count [expr {$cell_count + [value kind_count $kind]}]
}
foreach kind {register logic repair hold tree port} \
    label {"Registers" "Logic" "Setup and design repair buffers" "Hold buffers" "Tree buffers and gates" "Port buffers"} {
    lappend rows [list $label [value kind_count $kind] [format %.2f [value kind_area $kind]] \
        [percent [value kind_area $kind] $cell_area] [mw [value kind_power $kind]]]
}
lappend rows - [list "Standard cells" $cell_count [format %.2f $cell_area] 100.0 \
    [mw [expr {$instance_sum - [value kind_power macro] - [value kind_power physical]}]]]
lappend rows [list "Macros" [value kind_count macro] [format %.2f [value kind_area macro]] "" [mw [value kind_power macro]]]
lappend rows [list "Taps, fill and decaps" [value kind_count physical] [format %.2f [value kind_area physical]] "" \
    [mw [value kind_power physical]]]
lappend report [rst_table "Cell area and count by kind ($database)" \
    {Kind Cells Area(um2) Area% Power(mW)} $rows]

set rows {}
foreach vt {RVT LVT SLVT} {
    lappend rows [list $vt [value vt_count $vt] [percent [value vt_count $vt] $cell_count] \
        [format %.2f [value vt_area $vt]] [percent [value vt_area $vt] $cell_area]]
}
lappend rows - [list Total $cell_count 100.0 [format %.2f $cell_area] 100.0]
lappend report [rst_table "Threshold voltage mix of the standard cells ($database)" \
    {Flavour Cells Cells% Area(um2) Area%} $rows]

set handle [open $out/breakdown.rst w]
puts $handle [join $report "\n"]
close $handle
puts [join $report "\n"]

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

note units [format "%d cells by name, %d by their loads, %d without loads by their driver;\
    %.3f mW and %.2f um2 shared between units" \
    [expr {[dict size $cells] - [array size cell_loads] - [value kind_count physical]}] \
    [expr {[array size cell_loads] - $fallback}] $fallback [expr {$shared_power * 1e3}] $shared_area]
note power.instances [format "%.3f mW, of which macros %.3f mW (Liberty)" \
    [expr {$instance_sum * 1e3}] [expr {[value kind_power macro] * 1e3}]]
note power.stated [format "%.3f mW for %s" [expr {$stated_total * 1e3}] \
    [join [lmap {master count} [array get macro_count] {format "%d %s at %s mW" $count $master [dict get $stated_mw $master]}] ", "]]
note power_mw [format "%.3f mW, instance sum and stated macro power, %s at %s on %s" \
    [expr {$total_w * 1e3}] $database $corner_label $parasitics_text]
note cell_area_um2 [format "%.3f um2 in %d standard cells, %.3f um2 in %d macros" \
    $cell_area $cell_count [value kind_area macro] [value kind_count macro]]
puts "$script_name: tables in $out/breakdown.rst, instances in $out/instances.tsv"
finish
