# ============================================================================
# handoff_views.tcl : abstract, parasitics and LVS netlist of the block
# ============================================================================

# openroad passes no arguments to a script, so the paths come by environment
# variables. The flow's run target supplies RCX_RULES.
set script_name handoff_views
source [file join [file dirname [info script]] verdict.tcl]

foreach name {HANDOFF_DB HANDOFF_VIEWS HANDOFF_WORK RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail inputs "$name is not set"
    }
}
foreach name {HANDOFF_DB RCX_RULES} {
    if {![file readable $::env($name)]} {
        fail inputs "$name $::env($name) is not a readable file"
    }
}

set views $::env(HANDOFF_VIEWS)
set work  $::env(HANDOFF_WORK)

set_thread_count 2
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one process model, which serves the slow
# and the fast corner alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef
puts "handoff_views: $design.spef written, [llength [$block getNets]] nets"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that holds a shape is blocked over the used area, so the top
# routes nothing across the block
write_abstract_lef -bloat_occupied_layers $views/$design.lef

set lef_file [open $views/$design.lef]
set lef [read $lef_file]
close $lef_file
foreach {supply use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $supply\n\[^\n\]*\n    USE $use ;\n    PORT\n      LAYER M9 ;" $lef]} {
        fail abstract "$design.lef has no $supply pin with USE $use on M9"
    }
}
puts "handoff_views: $design.lef written, [regexp -all {\n  PIN } $lef] pins"

# ----------------------------------------------------------------------------
# LVS netlist
# ----------------------------------------------------------------------------

# Every cell stays in, the physical-only ones too, because decaps and taps
# are devices in the layout that the top's LVS extracts
write_verilog -include_pwr_gnd $views/${design}_lvs.v

set physical 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        incr physical
    }
}
set instances [llength [$block getInsts]]
puts "handoff_views: ${design}_lvs.v written, $instances cells, $physical of them physical-only"

# ----------------------------------------------------------------------------
# Database facts for the read-back
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set facts [open $work/database.txt w]
puts $facts "design    $design"
puts $facts "instances $instances"
puts $facts "physical  $physical"
puts $facts [format "die       %.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $macros} {
        lappend macros $master
        puts $facts "macro     $master"
    }
}
foreach bterm [$block getBTerms] {
    puts $facts "port      [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
close $facts
