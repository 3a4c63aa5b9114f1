# ============================================================================
# write_netlist.tcl : logic netlist of a flow database
# ============================================================================

# openroad passes no arguments to a script, so the paths come by environment
# variables. NETLIST_CASE names an optional script that edits the block
# before it is written, for the failing cases of the netlist checks.
foreach name {NETLIST_DB NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "write_netlist: $name is not set"
        exit 1
    }
}
if {![file readable $::env(NETLIST_DB)]} {
    puts "write_netlist: no database $::env(NETLIST_DB)"
    exit 1
}

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Test case edit
# ----------------------------------------------------------------------------

if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
    source $::env(NETLIST_CASE)
}

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Taps, fill and decaps have only supply pins and no simulation model
set removed 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

write_verilog $::env(NETLIST_OUT)
puts "write_netlist: [llength [$block getInsts]] cells written, $removed physical-only cells left out"
