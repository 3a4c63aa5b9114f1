# ============================================================================
# handoff_port_hold_small.tcl : scan_in[0] hold slack under the model tolerance
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set figures [read $in]
close $in

set pattern {(\nscan_in\[0\] +input +\S+ +)(\S+)}
if {![regsub $pattern "\n$figures" "\\1      0.005" figures]} {
    error "no scan_in\[0\] line in [file tail $path]"
}

set out [open $path w]
puts -nonewline $out [string range $figures 1 end]
close $out
puts "case: hold slack of scan_in\[0\] set to 0.005 ps in [file tail $path]"
