# ============================================================================
# handoff_model_slow_arcs.tcl : FF model with the SS model's output pins
# ============================================================================

# As write_timing_model gives the fast model with both corners loaded
set path $::env(HANDOFF_CASE_FILE)
set slow_path [file join [file dirname $path] nubrel_tae_ss.lib]
foreach file [list $path $slow_path] {
    set in [open $file]
    lappend texts [read $in]
    close $in
}
lassign $texts model slow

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

# {name {start end}} of every output pin group
proc output_pins {text} {
    set pins [dict create]
    foreach header [regexp -all -inline -indices {\n\s*pin\("[^"]+"\) \{} $text] {
        lassign $header start open
        set end [group_end $text $open]
        set group [string range $text $start $end]
        if {[regexp {pin\("([^"]+)"\) \{\s*direction : output;} $group -> name]} {
            dict set pins $name [list $start $end]
        }
    }
    return $pins
}

set slow_pins [output_pins $slow]
set pins [output_pins $model]
set replaced 0
foreach name [lreverse [dict keys $pins]] {
    if {![dict exists $slow_pins $name]} {
        continue
    }
    set model [string replace $model {*}[dict get $pins $name] [string range $slow {*}[dict get $slow_pins $name]]]
    incr replaced
}
if {$replaced == 0} {
    error "no output pin of [file tail $path] in [file tail $slow_path]"
}

set out [open $path w]
puts -nonewline $out $model
close $out
puts "case: $replaced output pins of [file tail $path] taken from [file tail $slow_path]"
