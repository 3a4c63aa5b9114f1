# ============================================================================
# power_unknown_kind.tcl : a cell whose name no kind of the breakdown knows
# ============================================================================

# A flow step that names its cells in a way of its own (as the ECO's input
# port buffers first did, eco_input_buffer_N) leaves cells that the
# breakdown cannot put in a kind. One synthesised cell is renamed so here;
# the cell count stays that of the workload's netlist, and the activity of
# its pins is left to propagation.
set block [ord::get_db_block]
set renamed ""
foreach inst [$block getInsts] {
    if {[string match _* [$inst getName]]} {
        set renamed [$inst getName]
        $inst rename "stray[$inst getName]"
        break
    }
}
if {$renamed eq ""} {
    error "case: no synthesised cell to rename"
}
puts "case: $renamed renamed stray$renamed"
