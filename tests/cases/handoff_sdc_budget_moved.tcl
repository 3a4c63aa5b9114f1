# ============================================================================
# handoff_sdc_budget_moved.tcl : div_sync's input budget 5 ps later
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set sdc [read $in]
close $in

set pattern {(set_input_delay -clock \S+ +-max +)(\S+)( \[get_ports \{div_sync\}\])}
if {![regexp $pattern $sdc -> head value tail]} {
    error "no -max input delay of div_sync in [file tail $path]"
}
regsub $pattern $sdc "\\1[format %.3f [expr {$value + 5.0}]]\\3" sdc

set out [open $path w]
puts -nonewline $out $sdc
close $out
puts "case: div_sync's -max input delay moved from $value to [expr {$value + 5.0}] ps in [file tail $path]"
