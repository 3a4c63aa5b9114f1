# ============================================================================
# macro_band.tcl : new cells moved off the macro band
# ============================================================================

# The tree builder puts buffers at the SRAM clock pins, and the resizer a
# port's hold buffer at its port, both on the core's north edge over the
# macros and out of the legaliser's reach. The tree stage and the ECO move
# each such cell to the nearest free side of its obstruction: beside it
# where the band ends, else just south of it. Moved south from the band's
# west end (development run), one leaf buffer left its twelve ingress
# registers 43 um away, with 61.3 ps of clock slew at TT against 60.

namespace eval ::nubrel {}

# Macros and hard blockages
proc ::nubrel::obstructions {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    return $boxes
}

proc ::nubrel::overlaps {box x y dx dy} {
    return [expr {$x + $dx > [$box xMin] && $x < [$box xMax]
        && $y + $dy > [$box yMin] && $y < [$box yMax]}]
}

proc ::nubrel::blocked {core boxes x y dx dy} {
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $dx > [$core xMax] || $y + $dy > [$core yMax]} {
        return 1
    }
    foreach box $boxes {
        if {[overlaps $box $x $y $dx $dy]} {
            return 1
        }
    }
    return 0
}

# Each cell is first brought inside the core. Returns the number of cells
# moved off an obstruction.
proc ::nubrel::move_off_macros {insts} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set boxes [obstructions $block]
    set moved 0
    foreach inst $insts {
        set cell [$inst getBBox]
        set dx [$cell getDX]
        set dy [$cell getDY]
        set x [expr {max([$core xMin], min([$cell xMin], [$core xMax] - $dx))}]
        set y [expr {max([$core yMin], min([$cell yMin], [$core yMax] - $dy))}]
        if {![blocked $core $boxes $x $y $dx $dy]} {
            if {$x != [$cell xMin] || $y != [$cell yMin]} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            continue
        }

        # Sides of every obstruction under the cell: west, east, south
        set best {}
        foreach box $boxes {
            if {![overlaps $box $x $y $dx $dy]} {
                continue
            }
            foreach candidate [list [list [expr {[$box xMin] - $dx - $dbu}] $y] \
                                   [list [expr {[$box xMax] + $dbu}] $y] \
                                   [list $x [expr {[$box yMin] - $dy - $dbu}]]] {
                lassign $candidate side_x side_y
                if {[blocked $core $boxes $side_x $side_y $dx $dy]} {
                    continue
                }
                set distance [expr {abs($side_x - $x) + abs($side_y - $y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $side_x $side_y]
                }
            }
        }

        # No free side: south of the first obstruction, for the legaliser
        if {$best eq {}} {
            set best [list 0 $x $y]
            foreach box $boxes {
                if {[overlaps $box $x $y $dx $dy]} {
                    set best [list 0 $x [expr {[$box yMin] - $dy - $dbu}]]
                    break
                }
            }
        }
        $inst setLocation [lindex $best 1] [lindex $best 2]
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}
