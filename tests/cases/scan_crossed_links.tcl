# ============================================================================
# scan_crossed_links.tcl : two crossed links in scan chain 3
# ============================================================================

# The SI nets of the second and fifth flip-flops of chain 3 are exchanged.
# Flip-flops 2 to 4 then close into a loop, and the chain is three shorter
# than the stitch report says. tests/scan/run.sh must fail on it.

set case_block [ord::get_db_block]

# The flip-flop whose SI a chain net reaches, directly or through buffers
proc case_next_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return $inst
                }
                if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "scan_crossed_links: chain net reaches no SI pin"
}

set case_flops {}
set case_net [[$case_block findBTerm "scan_in\[3\]"] getNet]
for {set position 0} {$position < 5} {incr position} {
    set flop [case_next_flop $case_net]
    lappend case_flops $flop
    set case_net [[$flop findITerm QN] getNet]
}

set second [[lindex $case_flops 1] findITerm SI]
set fifth  [[lindex $case_flops 4] findITerm SI]
set second_net [$second getNet]
set fifth_net  [$fifth getNet]
$second disconnect
$fifth disconnect
$second connect $fifth_net
$fifth connect $second_net

puts "scan_crossed_links: SI of [[lindex $case_flops 1] getName] and [[lindex $case_flops 4] getName] exchanged"
