# ============================================================================
# handoff_lvs.tcl : abstract and LVS netlist read back in OpenROAD
# ============================================================================

# Run in the flow's environment, which names the kit's LEF files
set script_name handoff_lvs
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/scripts/verdict.tcl
source $project_dir/scripts/handoff_ports.tcl

require_env {HANDOFF_VIEWS HANDOFF_WORK TECH_LEF SC_LEF}
set views $::env(HANDOFF_VIEWS)
set work  $::env(HANDOFF_WORK)
require_files [list $work/database.txt]

set in [open $work/database.txt]
set ports [dict create]
foreach line [split [read $in] "\n"] {
    switch -- [lindex $line 0] {
        design    { set design [lindex $line 1] }
        instances { set instances [lindex $line 1] }
        die       { set die [lrange $line 1 end] }
        port      { dict set ports [lindex $line 1] [lrange $line 2 end] }
    }
}
close $in
require_files [list $views/$design.lef $views/${design}_lvs.v]

set_thread_count 2

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Read as a library beside the kit's, the way the top reads it
if {[catch {read_lef -library $views/$design.lef} message]} {
    fail abstract.read "$design.lef does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail abstract.read "$design.lef defines no master $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign $die x0 y0 x1 y1
verdict [expr {[$master getType] eq "BLOCK" && abs($width - ($x1 - $x0)) < 0.001 && abs($height - ($y1 - $y0)) < 0.001}] \
    abstract.master [format "%s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

set problems {}
set supply_shapes 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $ports $name]} {
        lappend problems "$name is no port"
        continue
    }
    lassign [dict get $ports $name] direction type
    if {[$mterm getSigType] ne $type} {
        lappend problems "$name is [$mterm getSigType], $type expected"
    }
    if {$type in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M9"} {
                    incr supply_shapes
                }
            }
        }
    } elseif {[$mterm getIoType] ne $direction} {
        lappend problems "$name is [$mterm getIoType], $direction expected"
    }
}
set layers {}
foreach shape [$master getObstructions] {
    set layer [[$shape getTechLayer] getName]
    if {[string match M* $layer] && $layer ni $layers} {
        lappend layers $layer
    }
}
set detail "[llength [$master getMTerms]] pins for [dict size $ports] ports, $supply_shapes supply shapes on M9, obstructions on [join [lsort $layers] {, }]"
if {[llength $problems]} {
    append detail ", [llength $problems] problems, first [lindex $problems 0]"
}
verdict [expr {![llength $problems] && [llength [$master getMTerms]] == [dict size $ports] && $supply_shapes > 0}] \
    abstract.pins $detail

# ----------------------------------------------------------------------------
# LVS netlist
# ----------------------------------------------------------------------------

if {[catch {read_verilog $views/${design}_lvs.v} message] || [catch {link_design $design} message]} {
    fail lvs_netlist.read "${design}_lvs.v does not link: $message"
}
set block [ord::get_db_block]

# Every supply pin of every cell must sit on the block's supply net of its
# kind, which only a netlist written with supply pins gives
set unconnected 0
set first ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$first eq ""} {
                set first "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
set count [llength [$block getInsts]]
set supply_ports [llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getName] in {VDD VSS} ? 1 : [continue]}
}]]
verdict [expr {$count == $instances && $unconnected == 0 && $supply_ports == 2}] lvs_netlist.cells \
    "$count cells for the database's $instances, $supply_ports supply ports, $unconnected supply pins off their net[expr {$first ne "" ? ", first $first" : ""}]"

finish
