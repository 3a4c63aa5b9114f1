# ============================================================================
# utilization_core_trimmed.tcl : core one percent shorter, for utilization
# ============================================================================

# The core loses one percent of its height, so the starting utilization
# moves from 54.4% to about 54.9%, inside the old one-point bound and
# outside the frozen figure's rounding
set block [ord::get_db_block]
set core  [$block getCoreArea]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + int(0.99 * [$core dy])}]
$block setCoreArea $short
