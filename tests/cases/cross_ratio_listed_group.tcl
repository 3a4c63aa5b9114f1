# ============================================================================
# cross_ratio_listed_group.tcl : a clk_div2 register feeding clk_div4
# ============================================================================

# Flip-flop pins only, leaving out macros and clock gates
proc flip_flop_pins {pins} {
    set found {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

set launch [lindex [flip_flop_pins [all_registers -clock [get_clocks clk_div2] -output_pins]] 0]

set capture ""
foreach iterm [flip_flop_pins [all_registers -clock [get_clocks clk_div4] -data_pins]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        set capture $iterm
        break
    }
}
if {$launch eq "" || $capture eq ""} {
    error "no clk_div2 output or clk_div4 D pin found"
}

# The clk_div4 register's D input moves to the clk_div2 register's output
$capture disconnect
$capture connect [$launch getNet]
if {$::env(CHECK_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
}
puts "case: [[$capture getInst] getName]/D driven by [[$launch getInst] getName]/[[$launch getMTerm] getName]"
