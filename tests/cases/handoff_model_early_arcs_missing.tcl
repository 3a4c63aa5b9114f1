# ============================================================================
# handoff_model_early_arcs_missing.tcl : model without its early output arcs
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set model [read $in]
close $in

# The closing brace of the group opened at OPEN
proc group_end {text open} {
    set depth 0
    for {set position $open} {$position < [string length $text]} {incr position} {
        switch -- [string index $text $position] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $position
                }
            }
        }
    }
    error "unclosed group at offset $open"
}

# Each early arc is the timing group around an sdf_cond of "early"
set removed 0
while {[set mark [string first {sdf_cond : "early";} $model]] >= 0} {
    set start [string last "\n      timing() \{" $model $mark]
    if {$start < 0} {
        error "an early arc outside a timing group in [file tail $path]"
    }
    set end [group_end $model [string first "\{" $model $start]]
    set model [string replace $model $start $end ""]
    incr removed
}
if {$removed == 0} {
    error "no early arc in [file tail $path]"
}

set out [open $path w]
puts -nonewline $out $model
close $out
puts "case: $removed early arcs removed from [file tail $path]"
