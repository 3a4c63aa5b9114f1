# ============================================================================
# chain_flops.tcl : first flip-flops of a stitched scan chain
# ============================================================================

# The flip-flop whose SI a chain net reaches, directly or through buffers
# and inverters. Hold repair strings a few dozen buffers on some scan inputs,
# so the search goes 64 deep, as the chain walk of chains.tcl does.
proc scan_next_flop {start} {
    set nets [list $start]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return $inst
                }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "scan_next_flop: [$start getName] reaches no SI pin"
}

# The first COUNT flip-flops of chain INDEX, in shift order
proc scan_chain_flops {block index count} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    for {set position 0} {$position < $count} {incr position} {
        set flop [scan_next_flop $net]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}
