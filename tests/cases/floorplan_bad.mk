# ============================================================================
# floorplan_bad.mk : flow settings that check_floorplan must reject
# ============================================================================

# A 3:1 die that the placed database does not have, and signals allowed up
# to M9, where only the supplies may run

export DIE_AREA          = 0 0 300.00 100.00
export CORE_AREA         = 1.08 1.08 298.92 98.92
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
