# ============================================================================
# clock_groups.tcl : cross-ratio groups that hold no register pairs
# ============================================================================

# A group without paths passes only when it is listed here with its reason.
# Any other empty group points at a lost constraint or a broken netlist, and
# a listed group that gains paths fails as well.
set empty_groups {
    clk_div2_to_clk_div4 "no clk_div2 register feeds a clk_div4 register"
}
