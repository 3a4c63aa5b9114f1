# ============================================================================
# handoff_session_two_scenes.tcl : SS model session with the FF corner too
# ============================================================================

# The session record gets a second scene and the FF libraries, as a
# session with both corners loaded would write it
set path $::env(HANDOFF_CASE_FILE)
set in [open $path]
set session [read $in]
close $in
set in [open [file join [file dirname $path] libraries_ff.txt]]
set fast [split [string trim [read $in]] "\n"]
close $in

if {![regsub -line {^scenes 1$} $session "scenes 2" session]} {
    error "[file tail $path] records no single scene"
}
foreach library $fast {
    append session "library $library\n"
}

set out [open $path w]
puts -nonewline $out $session
close $out
puts "case: [file tail $path] with 2 scenes and [llength $fast] FF libraries"
