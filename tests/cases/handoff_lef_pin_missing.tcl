# ============================================================================
# handoff_lef_pin_missing.tcl : abstract without the egr_valid[2] pin
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set lef [read $in]
close $in

set pin {egr_valid\[2\]}
if {![regsub "\n  PIN $pin\n.*?\n  END $pin\n" $lef "\n" lef]} {
    error "no pin egr_valid\[2\] in [file tail $path]"
}

set out [open $path w]
puts -nonewline $out $lef
close $out
puts "case: PIN egr_valid\[2\] removed from [file tail $path]"
