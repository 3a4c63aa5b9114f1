# ============================================================================
# clock_late_macro.tcl : one alignment macro clocked 20 buffers late
# ============================================================================

source [file join [file dirname [info script]] buffer_chain.tcl]

foreach pin [all_registers -clock [get_clocks clk_div2] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        insert_buffer_chain $pin 20
        break
    }
}
