# ============================================================================
# power_activity_stale.tcl : cells renamed after the workload run
# ============================================================================

# A netlist rebuilt after its simulation names its synthesised cells anew,
# so the SAIF no longer names them
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match _* [$inst getName]]} {
        $inst rename "[$inst getName]stale"
        incr renamed
    }
}
puts "case: $renamed cells renamed"
