# ============================================================================
# cross_ratio_long_path.tcl : 100 buffers on a clk_div2 to clk_fs path
# ============================================================================

source [file join [file dirname [info script]] buffer_chain.tcl]

# The worst path that ends at a register, since a scan-out port may end the
# group's worst path
foreach end [find_timing_paths -from [get_clocks clk_div2] -to [get_clocks clk_fs] \
        -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    if {[sta::sta_to_db_pin [$end pin]] ne "NULL"} {
        insert_buffer_chain [$end pin] 100
        break
    }
}
