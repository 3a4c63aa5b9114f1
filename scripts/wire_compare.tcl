# ============================================================================
# wire_compare.tcl : signal wires kept between two routed databases
# ============================================================================

# A measurement for the ECO's route step, not a sign-off check. A net's
# wire counts as kept when its shape count and its code length are the
# same in both databases: the flow's Tcl has no shape iterator, and a
# wire laid again anywhere changes both in practice. Run as
#   WIRE_BEFORE=a.odb WIRE_AFTER=b.odb openroad -no_init -exit wire_compare.tcl
# The ECO's route step sources it for its procs alone, with
# wire_compare_procs set.

namespace eval ::nubrel {}

# Shape count, code length and signal type of every routed signal net
proc ::nubrel::wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            dict set shapes [$net getName] [list [$wire count] [$wire length] [$net getSigType]]
        }
    }
    return $shapes
}

# Nets of the earlier wire_shapes that keep their wires in a block
proc ::nubrel::compare_wires {before block} {
    set kept 0
    set changed {}
    set clock_routed 0
    set clock_changed {}
    dict for {name shape} $before {
        lassign $shape count length type
        if {$type eq "CLOCK"} {
            incr clock_routed
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"
            && [[$net getWire] count] == $count && [[$net getWire] length] == $length} {
            incr kept
            continue
        }
        lappend changed $name
        if {$type eq "CLOCK"} {
            lappend clock_changed $name
        }
    }
    return [dict create routed [dict size $before] kept $kept changed $changed \
        clock_routed $clock_routed clock_changed $clock_changed]
}

proc ::nubrel::kept_line {result} {
    set routed [dict get $result routed]
    return [format "%d of %d routed signal nets kept (%.2f%%), %d laid again,\
        %d of %d clock nets" [dict get $result kept] $routed \
        [expr {$routed ? 100.0 * [dict get $result kept] / $routed : 0.0}] \
        [llength [dict get $result changed]] [llength [dict get $result clock_changed]] \
        [dict get $result clock_routed]]
}

if {[info exists wire_compare_procs]} {
    return
}

# ----------------------------------------------------------------------------
# Two databases
# ----------------------------------------------------------------------------

foreach name {WIRE_BEFORE WIRE_AFTER} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "wire_compare: $name is not set or not readable"
        exit 1
    }
}

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set before [::nubrel::wire_shapes [open_block $::env(WIRE_BEFORE)]]
if {[dict size $before] == 0} {
    puts "wire_compare: no routed signal net in [file tail $::env(WIRE_BEFORE)]"
    exit 1
}
set result [::nubrel::compare_wires $before [open_block $::env(WIRE_AFTER)]]
puts "wire_compare: [::nubrel::kept_line $result]"
puts "wire_compare: clock nets laid again: [dict get $result clock_changed]"
exit 0
