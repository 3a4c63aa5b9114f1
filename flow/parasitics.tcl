# ============================================================================
# parasitics.tcl : wire estimates for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock trees
set_wire_rc -clock -layer M5

# Supply-only layers, from the extraction rules. The platform leaves them
# without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
