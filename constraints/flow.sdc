# ============================================================================
# flow.sdc : the flow's additions to either mode
# ============================================================================

# Read by the flow right after func.sdc or shift.sdc, never by sign-off.
# Both changes widen what the flow times, so it repairs against at least
# what sign-off judges.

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

# Left free in the functional mode, so that the chains' SI paths are timed
# and hold-repaired on the same tree together with the functional paths.
# Sign-off holds it at 0 in that mode and times it in shift mode.
if {[llength [get_clocks -quiet clk_fs]] > 0} {
    unset_case_analysis [get_ports scan_en]
}
