# ============================================================================
# handoff_model_hold_short.tcl : hold constraints of ing_valid[0] 5 ps short
# ============================================================================

set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set model [read $in]
close $in

# The pin group runs from its header to the next pin of the cell
set start [string first {pin("ing_valid[0]")} $model]
if {$start < 0} {
    error "no pin ing_valid\[0\] in [file tail $path]"
}
set end [string first "\n    pin(" $model [expr {$start + 1}]]
set group [string range $model $start [expr {$end - 1}]]

# Only the hold group's constraints move
set shortened ""
set moved 0
set type ""
foreach line [split $group "\n"] {
    regexp {^\s+timing_type : (\w+);} $line -> type
    if {[string match hold_* $type] && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value - 5.0}]}] ,]
        set line $head$numbers$tail
        incr moved
    }
    append shortened $line "\n"
}
if {$moved == 0} {
    error "ing_valid\[0\] has no hold constraint in [file tail $path]"
}

set model [string replace $model $start [expr {$end - 1}] [string trimright $shortened "\n"]]
set out [open $path w]
puts -nonewline $out $model
close $out
puts "case: $moved hold constraints of ing_valid\[0\] 5 ps short in [file tail $path]"
