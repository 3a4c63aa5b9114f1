# ============================================================================
# dr9_credit_off.tcl : common-path pessimism removal turned off
# ============================================================================

# The path report then has no common-path credit line to read
set sta_crpr_enabled 0
puts "case: common-path pessimism removal off"
