# ============================================================================
# scan_crossed_links.tcl : two crossed links in scan chain 3
# ============================================================================

# The SI nets of the second and fifth flip-flops of chain 3 are exchanged.
# Flip-flops 2 to 4 then close into a loop, and the chain is three shorter
# than the stitch report says. tests/scan/run.sh must fail on it.

source [file join [file dirname [info script]] .. scan chain_flops.tcl]

set case_block [ord::get_db_block]

set case_flops [scan_chain_flops $case_block 3 5]

set second [[lindex $case_flops 1] findITerm SI]
set fifth  [[lindex $case_flops 4] findITerm SI]
set second_net [$second getNet]
set fifth_net  [$fifth getNet]
$second disconnect
$fifth disconnect
$second connect $fifth_net
$fifth connect $second_net

puts "scan_crossed_links: SI of [[lindex $case_flops 1] getName] and [[lindex $case_flops 4] getName] exchanged"
