# ============================================================================
# pins.tcl : block pins by group and edge
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_lx  [expr {[$die xMin] / double($dbu)}]
set die_ly  [expr {[$die yMin] / double($dbu)}]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set width   [expr {$die_ux - $die_lx}]

# ----------------------------------------------------------------------------
# Pin rows
# ----------------------------------------------------------------------------

# Spreads the ports evenly over an edge segment, in list order from west to
# east or from north to south, on the layer's own track grid
proc place_row {ports edge first last} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set pin_depth 0.192

    if {$edge eq "west"} {
        set layer M4
        set size  [list $pin_depth 0.024]
    } else {
        set layer M5
        set size  [list 0.024 $pin_depth]
    }

    set count [llength $ports]
    set step  [expr {($last - $first) / max($count, 1)}]
    set index 0
    foreach port $ports {
        set along [expr {$first + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]] }
            south { set location [list $along [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu) + $pin_depth / 2}] $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# North: clock, sync and reset at the centre
# ----------------------------------------------------------------------------

set centre [expr {$die_lx + 0.5 * $width}]
place_row {div_sync clk_fs rst_n} north [expr {$centre - 3.0}] [expr {$centre + 3.0}]

# ----------------------------------------------------------------------------
# North: ingress lanes over their panel's macros, timestamp west of centre
# ----------------------------------------------------------------------------

for {set panel 0} {$panel < 4} {incr panel} {
    lassign [::geometry::pair_span $core_lx $core_ux $panel] west east
    set lane [bus ing_iq [expr {32 * $panel}] [expr {32 * $panel + 31}]]
    lappend lane "ing_valid\[$panel\]" "ing_ctrl\[$panel\]"
    place_row $lane north $west $east
}

place_row [bus ing_time 0 31] north \
    [expr {$die_lx + 0.38 * $width}] [expr {$die_lx + 0.46 * $width}]

# ----------------------------------------------------------------------------
# South: egress lanes in lane order, status under the configuration logic
# ----------------------------------------------------------------------------

set lanes {}
for {set panel 0} {$panel < 4} {incr panel} {
    lappend lanes {*}[bus egr_iq [expr {32 * $panel}] [expr {32 * $panel + 31}]]
    lappend lanes "egr_valid\[$panel\]"
}
place_row $lanes south [expr {$die_lx + 0.30 * $width}] [expr {$die_lx + 0.70 * $width}]

set status [bus egr_status 0 31]
lappend status egr_status_valid
place_row $status south [expr {$die_lx + 0.10 * $width}] [expr {$die_lx + 0.22 * $width}]

# ----------------------------------------------------------------------------
# West: scan
# ----------------------------------------------------------------------------

set scan {scan_clk scan_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $scan west [expr {$die_uy - 8.0}] [expr {$die_ly + 8.0}]
