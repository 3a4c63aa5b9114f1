# ============================================================================
# spef_stale.tcl : a database changed after its extraction
# ============================================================================

source [file join [file dirname [info script]] buffer_chain.tcl]

# The buffer's output net is not in the SPEF
insert_buffer_chain [lindex [all_registers -clock [get_clocks clk_fs] -edge_triggered -data_pins] 0] 1
