# ============================================================================
# wire_compare.tcl : signal wires kept between two routed databases
# ============================================================================

# A measurement for the ECO's route step, not a sign-off check. A net's
# wire counts as kept when its shape count and its code length are the
# same in both databases: the flow's Tcl has no shape iterator, and a
# wire laid again anywhere changes both in practice. Run as
#   WIRE_BEFORE=a.odb WIRE_AFTER=b.odb openroad -no_init -exit wire_compare.tcl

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

set before [open_block $::env(WIRE_BEFORE)]
set after  [open_block $::env(WIRE_AFTER)]

set routed  0
set kept    0
set changed {}
foreach net [$before getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    incr routed
    set other [$after findNet [$net getName]]
    if {$other ne "NULL" && [$other getWire] ne "NULL"
        && [[$other getWire] count] == [$wire count]
        && [[$other getWire] length] == [$wire length]} {
        incr kept
    } else {
        lappend changed $net
    }
}
if {$routed == 0} {
    puts "wire_compare: no routed signal net in [file tail $::env(WIRE_BEFORE)]"
    exit 1
}

set clock_changed {}
foreach net $changed {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_changed [$net getName]
    }
}
set clock_routed 0
foreach net [$before getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr clock_routed
    }
}
puts [format "wire_compare: %d of %d routed signal nets kept (%.2f%%), %d laid again" \
    $kept $routed [expr {100.0 * $kept / $routed}] [llength $changed]]
puts "wire_compare: clock nets laid again: [llength $clock_changed] of $clock_routed $clock_changed"
exit 0
