# ============================================================================
# tapcell.tcl : tap cells and row cuts around the macros
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# Rows narrower than 14 um beside a macro would hold cells out of a tap's
# reach, so they are removed
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::geometry::halo \
    -halo_width_y   $::geometry::halo \
    -row_min_width  $::geometry::min_row
