# ============================================================================
# clock_report_empty_group.tcl : clk_fs to clk_div2 register pairs cut
# ============================================================================

# Every clk_div2 data pin with a clk_fs register in its fan-in loses its
# net, so the group holds no register pair and is not listed as empty
set cut 0
foreach pin [all_registers -clock [get_clocks clk_div2] -data_pins] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {"clk_fs" in [lmap clock [get_property $start clocks] {get_name $clock}]} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL"} {
                $iterm disconnect
                incr cut
            }
            break
        }
    }
}
if {$cut == 0} {
    error "no clk_div2 data pin with a clk_fs register in its fan-in"
}
if {$::env(CHECK_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
}
puts "case: $cut clk_div2 data pins cut from their nets"
