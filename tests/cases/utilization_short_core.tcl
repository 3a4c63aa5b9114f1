# ============================================================================
# utilization_short_core.tcl : core cut by a fifth, for utilization
# ============================================================================

# The core loses the top fifth of its height, so the starting utilization
# rises by a quarter and the core leaves its frozen size
set block [ord::get_db_block]
set core  [$block getCoreArea]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + int(0.8 * [$core dy])}]
$block setCoreArea $short
