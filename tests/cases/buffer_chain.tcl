# ============================================================================
# buffer_chain.tcl : buffer chain ahead of one input pin
# ============================================================================

# The buffers sit on the pin's own cell, so their estimated wires stay
# short. No SPEF holds their nets.
proc insert_buffer_chain {pin count} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set iterm  [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y

    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master case_chain_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block case_chain_net_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
    }
    $iterm connect $net

    if {$::env(CHECK_PARASITICS) eq "placement"} {
        estimate_parasitics -placement
    }
    puts "case: $count BUFx2 ahead of [get_full_name $pin]"
}
