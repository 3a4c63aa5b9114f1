# ============================================================================
# flow_timing.tcl : flow-only changes to the functional constraints
# ============================================================================

# Sourced right after constraints/func.sdc. The flow writes its own SDC from
# this state, so later stages inherit both changes.

# ----------------------------------------------------------------------------
# Always-enabled clock gates
# ----------------------------------------------------------------------------

# With ENA tied high, OpenSTA takes the ICG's conditional fall-only arc and
# drops the unconditional one, so no rising edge reaches the registers behind
# the gate and they are left untimed. An unknown ENA keeps the full arc.
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $gate]/ENA]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $enable] \
        -filter "direction == output"]
    if {[llength $driver] == 1
        && [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set_logic_dc $enable
    }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Left free in the flow, so that the chains are timed and hold-repaired
# together with the functional paths. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
