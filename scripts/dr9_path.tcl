# ============================================================================
# dr9_path.tcl : worst clk_fs to clk_div4 hold path, figure by figure
# ============================================================================

set script_name dr9_path
source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] load_corner.tcl]

if {![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) eq ""} {
    fail inputs "CHECK_OUT is not set"
}
file mkdir $::env(CHECK_OUT)

foreach name {clk_fs clk_div4} {
    if {[llength [get_clocks -quiet $name]] != 1} {
        fail inputs "$name is not defined by the SDC"
    }
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

set ends {}
foreach end [find_timing_paths -from [get_clocks clk_fs] -to [get_clocks clk_div4] \
        -path_delay min -group_path_count 5 -endpoint_path_count 1] {
    lappend ends [list [get_property $end startpoint] [get_property $end endpoint] \
        [sta::time_sta_ui [$end slack]]]
}
if {[llength $ends] == 0} {
    fail dr9.path "no hold path from clk_fs to clk_div4 at $corner_label"
}
set ends [lsort -real -index 2 $ends]
lassign [lindex $ends 0] start end worst_slack
set start_name [get_full_name $start]
set start_cell [get_full_name [get_cells -of_objects $start]]
set end_name   [get_full_name $end]
set end_cell   [get_full_name [get_cells -of_objects $end]]
verdict 1 dr9.path "$start_name to $end_name"

proc on_cell {pin cell} {
    return [expr {[string first $cell/ $pin] == 0}]
}

# ----------------------------------------------------------------------------
# Path report
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_checks -path_delay min -from $start -to $end -format full_clock_expanded -digits 3
set text [sta::redirect_string_end]

# Pin lines go to the launch or the capture part, {delay time pin cell}
# each, and the labelled lines to the figures. The launch part ends at the
# data arrival, the capture part at the required time.
set launch_lines  {}
set capture_lines {}
set part launch
set figure [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s*(?:\((\S+)\))?} $line \
            -> delay time pin cell]} {
        lappend ${part}_lines [list $delay $time $pin $cell]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock reconvergence pessimism|clock uncertainty|library hold time)\s*$} \
            $line -> delay time label]} {
        dict set figure $label $delay
    } elseif {$part eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
        dict set figure arrival $time
        set part capture
    } elseif {$part eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
        dict set figure required $time
        set part done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> time]} {
        dict set figure slack $time
    }
}

# The launch leaf is the first pin of the launching register, its clock
# pin, and the capture leaf the last pin of the capture clock path
set leaf_index [lsearch -exact [lmap line $launch_lines {on_cell [lindex $line 2] $start_cell}] 1]
if {$leaf_index >= 0} {
    set launch_pin [lindex $launch_lines $leaf_index 2]
    dict set figure launch_leaf [lindex $launch_lines $leaf_index 1]
}
if {[llength $capture_lines] && [on_cell [lindex $capture_lines end 2] $end_cell]} {
    set capture_pin [lindex $capture_lines end 2]
    dict set figure capture_leaf [lindex $capture_lines end 1]
}

# Every figure must be read, each under its own item
set items {
    slack                           dr9.slack
    launch_leaf                     dr9.launch_leaf
    capture_leaf                    dr9.capture_leaf
    arrival                         dr9.data_path
    required                        dr9.required
    {clock uncertainty}             dr9.uncertainty
    {library hold time}             dr9.hold_time
    {clock reconvergence pessimism} dr9.common_path
}
set missing 0
dict for {key item} $items {
    if {![dict exists $figure $key]} {
        verdict 0 $item "\"$key\" not read from the path report"
        incr missing
    }
}
if {$missing} {
    puts $text
    fail dr9.figures "$missing figures of the path report not read"
}

set launch_leaf  [dict get $figure launch_leaf]
set capture_leaf [dict get $figure capture_leaf]
set data_path    [expr {[dict get $figure arrival] - $launch_leaf}]
set uncertainty  [dict get $figure {clock uncertainty}]
set hold_time    [dict get $figure {library hold time}]
set credit       [expr {-[dict get $figure {clock reconvergence pessimism}]}]
set slack        [dict get $figure slack]

# The figures must add up to the report's own slack, and that slack must
# be the group's worst
set required [expr {$capture_leaf + $uncertainty + $hold_time - $credit}]
set sum      [expr {$launch_leaf + $data_path - $required}]
verdict [expr {abs($required - [dict get $figure required]) < 0.01 && abs($sum - $slack) < 0.01
        && abs($slack - $worst_slack) < 0.01}] dr9.sum \
    [format "leaf arrivals, data path, uncertainty, hold time and credit give %+.3f ps,\
        report %+.3f ps, group worst %+.3f ps" $sum $slack $worst_slack]

# ----------------------------------------------------------------------------
# Data path stages
# ----------------------------------------------------------------------------

# One stage per cell output, with the wire into the cell, from the launch leaf
set stages {}
set previous $launch_leaf
foreach line [lrange $launch_lines [expr {$leaf_index + 1}] end] {
    lassign $line delay time pin cell
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin ne "" && [get_property $sta_pin direction] eq "output"} {
        lappend stages [list $pin $cell [expr {$time - $previous}]]
        set previous $time
    }
}
set wire_in [expr {[dict get $figure arrival] - $previous}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts ""
puts "DR-9 at $corner_label, worst hold path of clk_fs to clk_div4 (ps)"
note dr9.slack          [format "%+.1f" $slack]
note dr9.launch_leaf    [format "%.1f  %s" $launch_leaf $launch_pin]
note dr9.capture_leaf   [format "%.1f  %s" $capture_leaf $capture_pin]
note dr9.leaf_offset    [format "%.1f  capture leaf after launch leaf" [expr {$capture_leaf - $launch_leaf}]]
note dr9.data_path      [format "%.1f  %d cells" $data_path [llength $stages]]
foreach stage $stages {
    lassign $stage pin cell delay
    note dr9.stage      [format "%.1f  %s (%s)" $delay $pin $cell]
}
note dr9.wire_in        [format "%.1f  into %s" $wire_in $end_name]
note dr9.uncertainty    [format "%.1f" $uncertainty]
note dr9.hold_time      [format "%.1f" $hold_time]
note dr9.common_path    [format "%.1f  credit" $credit]
foreach row $ends {
    lassign $row row_start row_end row_slack
    note dr9.endpoint   [format "%+.1f  %s" $row_slack [get_full_name $row_end]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set parasitics_name [expr {$parasitics eq "placement" ? "placement estimates" : [file tail $parasitics]}]
set path [file join $::env(CHECK_OUT) dr9_path.rst]
set file [open $path w]
puts $file ".. Generated by scripts/dr9_path.tcl."
puts $file ""
puts $file "The worst hold path from clk_fs to clk_div4 (DR-9) at $corner_label in the"
puts $file "functional mode, with 5% OCV and the specification's uncertainty, from"
puts $file "[file tail $::env(CHECK_DB)] and $parasitics_name."
puts $file ""
puts $file ".. table:: Worst hold path (ps)"
puts $file ""
set rule "   ==============================  ==========  ============================================"
puts $file $rule
puts $file [format "   %-30s  %-10s  %s" Figure Value Pin]
puts $file $rule
foreach {label value pin} [list \
        "hold slack"                    [format %+.1f $slack]                        "" \
        "launch leaf arrival, clk_fs"   [format %.1f $launch_leaf]                   $launch_pin \
        "capture leaf arrival, clk_div4" [format %.1f $capture_leaf]                 $capture_pin \
        "capture after launch"          [format %.1f [expr {$capture_leaf - $launch_leaf}]] "" \
        "data path"                     [format %.1f $data_path]                     $end_name \
        "uncertainty"                   [format %.1f $uncertainty]                   "" \
        "hold time"                     [format %.1f $hold_time]                     "" \
        "common-path credit"            [format %.1f $credit]                        ""] {
    puts $file [string trimright [format "   %-30s  %-10s  %s" $label $value $pin]]
}
puts $file $rule
puts $file ""
puts $file ".. table:: Data path stages, each with the wire into its cell (ps)"
puts $file ""
set rule "   ============================================  ==========================  ======"
puts $file $rule
puts $file [format "   %-44s  %-26s  %s" "Output pin" Cell Delay]
puts $file $rule
foreach stage $stages {
    lassign $stage pin cell delay
    puts $file [format "   %-44s  %-26s  %6.1f" $pin $cell $delay]
}
puts $file [format "   %-44s  %-26s  %6.1f" "wire into $end_name" "" $wire_in]
puts $file $rule
puts $file ""
puts $file ".. table:: Worst endpoints of the group (ps)"
puts $file ""
set rule "   ============================================  ============================================  ======"
puts $file $rule
puts $file [format "   %-44s  %-44s  %s" Startpoint Endpoint Slack]
puts $file $rule
foreach row $ends {
    lassign $row row_start row_end row_slack
    puts $file [format "   %-44s  %-44s  %+6.1f" [get_full_name $row_start] [get_full_name $row_end] $row_slack]
}
puts $file $rule
puts $file ""
puts $file "The path as OpenSTA reports it:"
puts $file ""
puts $file ".. code-block:: none"
puts $file ""
foreach line [split [string trimright $text] "\n"] {
    puts $file [string trimright "   $line"]
}
close $file
puts ""
puts "$script_name: report in $path"

finish
