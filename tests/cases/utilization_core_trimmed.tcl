# ============================================================================
# utilization_core_trimmed.tcl : core one percent shorter, for utilization
# ============================================================================

# The core loses one percent of its height. The starting utilization stays
# under the frozen 54% for a netlist that starts below it, so only the
# core's frozen size rejects this case.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + int(0.99 * [$core dy])}]
$block setCoreArea $short
