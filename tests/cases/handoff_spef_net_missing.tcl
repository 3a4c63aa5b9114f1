# ============================================================================
# handoff_spef_net_missing.tcl : parasitics without the ing_valid[0] net
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set spef [read $in]
close $in

# The port net is named through the SPEF's name map
if {![regexp {\n(\*\d+) ing_valid\[0\]\n} $spef -> index]} {
    error "ing_valid\[0\] is not in the name map of [file tail $path]"
}
set start [string first "\n*D_NET $index " $spef]
set end [string first "\n*END\n" $spef $start]
if {$start < 0 || $end < 0} {
    error "no *D_NET $index in [file tail $path]"
}
set spef [string replace $spef $start [expr {$end + 4}] ""]

set out [open $path w]
puts -nonewline $out $spef
close $out
puts "case: *D_NET $index (ing_valid\[0\]) removed from [file tail $path]"
