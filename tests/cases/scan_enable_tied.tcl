# ============================================================================
# scan_enable_tied.tcl : one scan enable tied low in chain 6
# ============================================================================

# The SE pin of the tenth flip-flop of chain 6 is moved from scan_en to a
# tie-low cell, so that flip-flop loads its D pin while the chain shifts.
# The chain's wiring is intact, so only the shift simulation can see it.

source [file join [file dirname [info script]] .. scan chain_flops.tcl]

set case_block [ord::get_db_block]

set flop [lindex [scan_chain_flops $case_block 6 10] end]

set tie [odb::dbInst_create $case_block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
set low [odb::dbNet_create $case_block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low

puts "scan_enable_tied: SE of [$flop getName] tied low"
