# ============================================================================
# scan_enable_tied.tcl : one scan enable tied low in chain 6
# ============================================================================

# The SE pin of the tenth flip-flop of chain 6 is moved from scan_en to a
# tie-low cell, so that flip-flop loads its D pin while the chain shifts.
# The chain's wiring is intact, so only the shift simulation can see it.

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
    error "scan_enable_tied: chain net reaches no SI pin"
}

set case_net [[$case_block findBTerm "scan_in\[6\]"] getNet]
for {set position 0} {$position < 10} {incr position} {
    set flop [case_next_flop $case_net]
    set case_net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $case_block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie_low]
set low [odb::dbNet_create $case_block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low

puts "scan_enable_tied: SE of [$flop getName] tied low"
