# ============================================================================
# handoff_model_arc_shifted.tcl : clock-to-output arc of egr_valid[0] 60 ps late
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set model [read $in]
close $in

# The pin group runs from its header to the next pin of the cell
set start [string first {pin("egr_valid[0]")} $model]
if {$start < 0} {
    error "no pin egr_valid\[0\] in [file tail $path]"
}
set end [string first "\n    pin(" $model [expr {$start + 1}]]
set group [string range $model $start [expr {$end - 1}]]

# Only the delay tables move, not the transitions
set shifted ""
set moved 0
set table ""
foreach line [split $group "\n"] {
    regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {$table in {cell_rise cell_fall} && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + 60.0}]}] ,]
        set line $head$numbers$tail
        incr moved
    }
    append shifted $line "\n"
}
if {$moved == 0} {
    error "egr_valid\[0\] has no delay table in [file tail $path]"
}

set model [string replace $model $start [expr {$end - 1}] [string trimright $shifted "\n"]]
set out [open $path w]
puts -nonewline $out $model
close $out
puts "case: $moved delay tables of egr_valid\[0\] moved 60 ps in [file tail $path]"
