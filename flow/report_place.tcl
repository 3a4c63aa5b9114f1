# ============================================================================
# report_place.tcl : timing, area and pictures of the placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out   $::env(FLOW_REPORT_DIR)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

set cells      0
set slvt       0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set summary [open $out/summary.txt w]
puts $summary [format "%-24s %10d" "cells" $cells]
puts $summary [format "%-24s %10.1f" "cell area (um2)" $cell_area]
puts $summary [format "%-24s %10.1f" "macro area (um2)" $macro_area]
puts $summary [format "%-24s %10.1f" "core area (um2)" $core_area]
puts $summary [format "%-24s %10.1f" "utilization (%)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %10.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Setup by clock pair at the slow corner
# ----------------------------------------------------------------------------

# Derates and uncertainty come from the SDC. The clocks are still ideal.
set clocks {clk_fs clk_div2 clk_div4}
foreach launch $clocks {
    foreach capture $clocks {
        group_path -name ${launch}_to_$capture \
            -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

puts $summary ""
puts $summary [format "%-24s %10s %12s %10s" "path group" "WNS (ps)" "TNS (ps)" "failing"]
foreach launch $clocks {
    foreach capture $clocks {
        set group ${launch}_to_$capture
        sta::redirect_string_begin
        report_checks -path_delay max -corner slow -path_group $group \
            -group_path_count 1000000 -format end
        set text [sta::redirect_string_end]

        set slacks {}
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                lappend slacks $slack
            }
        }
        if {![llength $slacks]} {
            puts $summary [format "%-24s %10s %12s %10s" $group "no paths" "" ""]
            continue
        }
        set worst [tcl::mathfunc::min {*}$slacks]
        set total 0.0
        set failing 0
        foreach slack $slacks {
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $summary [format "%-24s %10.1f %12.1f %10d" $group $worst $total $failing]
    }
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $out/worst_paths.txt

# ----------------------------------------------------------------------------
# Shapes for the pictures
# ----------------------------------------------------------------------------

# Boxes in um for render_place.py, and the standard-cell density in bins of
# sixteen rows square
proc box_um {box} {
    return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMax]]]
}

set shapes [open $out/place_shapes.txt w]
puts $shapes "die [box_um [$block getDieArea]]"
puts $shapes "core [box_um [$block getCoreArea]]"
foreach blockage [$block getBlockages] {
    set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
    puts $shapes "$kind [box_um [$blockage getBBox]]"
}

set bin   4.32
array set used {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $shapes "macro [box_um [$inst getBBox]]"
        continue
    }
    set name [$master getName]
    switch -glob $name {
        SDFH* { set kind flop }
        ICG*  { set kind gate }
        TAP*  { set kind tap }
        BUF*  { set kind buffer }
        default { set kind logic }
    }
    puts $shapes "$kind [box_um [$inst getBBox]]"

    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / $bin)}]
    set row    [expr {int([ord::dbu_to_microns $y] / $bin)}]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[info exists used($column,$row)]} {
        set used($column,$row) [expr {$used($column,$row) + $area}]
    } else {
        set used($column,$row) $area
    }
}

foreach key [array names used] {
    lassign [split $key ,] column row
    puts $shapes [format "bin %.3f %.3f %.3f %.3f %.3f" [expr {$column * $bin}] [expr {$row * $bin}] \
        [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}] [expr {$used($key) / ($bin * $bin)}]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $shapes "pin [box_um $shape]"
        }
    }
}
close $shapes
