# ============================================================================
# scan_reorder_open_si.tcl : open scan input in reordered chain 2
# ============================================================================

# Sourced by flow/scan_reorder.tcl through REORDER_CASE, after the relink.
# The SI pin of the fifth flip-flop of chain 2 is disconnected, so the chain
# breaks after four flip-flops. The script must stop with FLW-0936 and write
# no database.

source [file join [file dirname [info script]] .. scan chain_flops.tcl]

set case_flop [lindex [scan_chain_flops [ord::get_db_block] 2 5] end]
[$case_flop findITerm SI] disconnect

puts "scan_reorder_open_si: SI of [$case_flop getName] left open"
