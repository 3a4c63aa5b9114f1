# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of their own
# ============================================================================

# OpenRCX's extract_parasitics rewrites the wires it reads and drops the
# detailed router's patch shapes (the min-area fills on M2 to M5). Written
# back, such a database fails the routing, DRC and LVS checks although the
# router reported no violation: run 24's ECO did this (16,489 M2 min-area
# misses). On the flow's gcd example, 547 patch shapes became 0 after one
# extraction. So the ECO extracts here, writes only a SPEF and never the
# database, and the repair session reads the SPEF.

read_db $::env(RESULTS_DIR)/$::env(EXTRACT_INPUT)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
write_spef $spef

# With no extraction data, write_spef reports RCX-0134 as info and returns
if {![file exists $spef]} {
    puts "extract: FAIL, write_spef wrote no file"
    exit 1
}

# Every routed signal net must reach the SPEF
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set file [open $spef]
set written [regexp -all -line {^\*D_NET } [read $file]]
close $file
puts "extract: $written nets written to [file tail $spef], $routed routed signal nets"
if {$routed == 0 || $written < $routed} {
    file delete $spef
    puts "extract: FAIL, nets missing from the SPEF"
    exit 1
}
