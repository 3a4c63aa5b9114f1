# ============================================================================
# geometry.tcl : macro band and pin edge plan
# ============================================================================

namespace eval geometry {

    # ------------------------------------------------------------------------
    # Sizes in um
    # ------------------------------------------------------------------------

    variable buffer_width   8.93
    variable capture_width  16.72
    variable macro_height   42.0
    variable channel        10.0
    variable back_gap       2.0
    variable halo           1.08
    variable min_row        14.0

    # Group centres as fractions of the core width, from the west
    variable group_centre   {0.24 0.76}

    # ------------------------------------------------------------------------
    # Macro columns
    # ------------------------------------------------------------------------

    # Returns a dict from macro key (p0_even to p3_odd, capture_ref,
    # capture_test) to {x orientation}, with x the west edge in um. Each pair
    # faces inward across its channel: the west macro is mirrored (MY), so
    # its left-edge pins face east.
    proc columns {core_lx core_ux} {
        variable buffer_width
        variable capture_width
        variable channel
        variable back_gap
        variable halo
        variable min_row
        variable group_centre

        set width [expr {$core_ux - $core_lx}]
        set pair  [expr {2 * $buffer_width + $channel}]
        set group [expr {2 * $pair + $back_gap}]

        set capture_x [expr {$core_ux - 2 * $capture_width - $channel}]

        set result [dict create]
        foreach centre $group_centre first_panel {0 2} {
            set west [expr {$core_lx + $centre * $width - $group / 2.0}]

            # The east group backs onto the capture pair where the rows
            # between them would be too narrow for a tap cell
            set gap [expr {$capture_x - $west - $group}]
            if {$gap < $min_row + 2 * $halo} {
                set west [expr {$capture_x - $back_gap - $group}]
            }

            foreach panel [list $first_panel [expr {$first_panel + 1}]] {
                dict set result p${panel}_even [list $west MY]
                dict set result p${panel}_odd \
                    [list [expr {$west + $buffer_width + $channel}] R0]
                set west [expr {$west + $pair + $back_gap}]
            }
        }

        dict set result capture_ref [list $capture_x MY]
        dict set result capture_test \
            [list [expr {$capture_x + $capture_width + $channel}] R0]
        return $result
    }

    # West and east edge of one panel's macro pair
    proc pair_span {core_lx core_ux panel} {
        variable buffer_width
        set columns [columns $core_lx $core_ux]
        set west [lindex [dict get $columns p${panel}_even] 0]
        set east [lindex [dict get $columns p${panel}_odd] 0]
        return [list $west [expr {$east + $buffer_width}]]
    }
}
