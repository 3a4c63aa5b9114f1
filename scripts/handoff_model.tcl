# ============================================================================
# handoff_model.tcl : timing model corrected port by port in sta
# ============================================================================

# sta passes no arguments to a script, so the inputs come by environment
# variables. The model that write_timing_model gives holds nominal delays
# and one arc to each output, the latest, and the top's driver and load see
# each port net as its capacitance alone. It is read here in a harness in
# the reference environment, and every constraint and arc is moved by the
# difference to the flat block's figures in the same environment.
set script_name handoff_model
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/scripts/verdict.tcl
source $project_dir/scripts/handoff_ports.tcl

require_env {HANDOFF_CORNER HANDOFF_VIEWS HANDOFF_WORK}
set views $::env(HANDOFF_VIEWS)
set work  $::env(HANDOFF_WORK)
switch -- $::env(HANDOFF_CORNER) {
    slow    { set label ss }
    fast    { set label ff }
    default { fail inputs "HANDOFF_CORNER is $::env(HANDOFF_CORNER), slow or fast expected" }
}

set raw       $work/model_raw_$label.lib
set reference $work/model_reference_$label.sdc
require_files [list $work/libraries_$label.txt $raw $reference $work/model_flat_$label.txt \
    $work/model_flat_nominal_$label.txt]
lassign [read_database_facts $work/database.txt] design ports

# ----------------------------------------------------------------------------
# Uncorrected model in the harness
# ----------------------------------------------------------------------------

set in [open $work/libraries_$label.txt]
foreach library [split [string trim [read $in]] "\n"] {
    read_liberty $library
}
close $in
read_liberty $raw

link_harness $work/model_harness_$label.v $design $ports model.$label
read_sdc $reference
set clock [get_full_name [lindex [all_clocks] 0]]
set excluded [read_exclusions $work/model_exclusions_$label.txt]
write_characterisation $work/model_harness_$label.txt $clock $excluded
clear_derates $reference
write_characterisation $work/model_harness_nominal_$label.txt $clock $excluded

set flat          [read_characterisation $work/model_flat_$label.txt]
set flat_nominal  [read_characterisation $work/model_flat_nominal_$label.txt]
set model         [read_characterisation $work/model_harness_$label.txt]
set model_nominal [read_characterisation $work/model_harness_nominal_$label.txt]

# The top's derates reach the model's arcs, so an arc moves by the flat
# difference over the derate of its side
set factors [dict create]
set in [open $reference]
foreach line [split [read $in] "\n"] {
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side factor]} {
        dict set factors $side $factor
    }
}
close $in
if {![dict exists $factors early] || ![dict exists $factors late]} {
    fail inputs "[file tail $reference] sets no global early and late derate"
}

# ----------------------------------------------------------------------------
# Corrections
# ----------------------------------------------------------------------------

# A constraint moves by the harness slack less the flat slack, an arc by
# the flat arrival less the harness arrival over its derate. Each shift is
# recorded with the model's own error at nominal delays, which is mostly
# the resistance of the port nets, and the on-chip variation of the flat
# block.
set shifts [dict create]
set parts [dict create]
set record [open $work/model_corrections_$label.txt w]
dict for {port kinds} $flat {
    dict for {kind edges} $kinds {
        dict for {edge transitions} $edges {
            dict for {transition flat_value} $transitions {
                set key [list $port $kind $edge $transition]
                foreach {figures source} {model "the harness" flat_nominal "the flat block without derates"
                        model_nominal "the harness without derates"} {
                    if {![dict exists [set $figures] {*}$key]} {
                        fail model.$label "$source gives no $kind figure of $port for a $transition"
                    }
                }
                set model_value         [dict get $model {*}$key]
                set flat_nominal_value  [dict get $flat_nominal {*}$key]
                set model_nominal_value [dict get $model_nominal {*}$key]
                if {$kind in {setup hold}} {
                    set shift [expr {$model_value - $flat_value}]
                    set error [expr {$model_nominal_value - $flat_nominal_value}]
                    set variation [expr {$shift - $error}]
                } else {
                    set shift [expr {($flat_value - $model_value) / [dict get $factors $kind]}]
                    set error [expr {$flat_nominal_value - $model_nominal_value}]
                    set variation [expr {$flat_value - $flat_nominal_value}]
                }
                dict set shifts {*}$key $shift
                puts $record [format "%-24s %-5s %-4s %-4s %9.3f %9.3f %9.3f" $port $kind $edge $transition \
                    $shift $error $variation]

                # Largest parts of each port group
                set group [regsub {\[\d+\]$} $port ""]
                foreach part {error variation} {
                    set value [expr {abs([set $part])}]
                    if {![dict exists $parts $group $kind $part] || $value > [dict get $parts $group $kind $part]} {
                        dict set parts $group $kind $part $value
                    }
                }
            }
        }
    }
}
close $record
dict for {group kinds} $parts {
    dict for {kind largest} $kinds {
        puts [format "handoff_model: %s %-16s %-5s uncorrected model off by up to %7.2f ps, on-chip variation up to %7.2f ps" \
            [string toupper $label] $group $kind [dict get $largest error] [dict get $largest variation]]
    }
}

# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

# write_timing_model's groups hold no brace inside a string, so braces
# alone delimit them
proc group_end {text open} {
    set depth 0
    set position $open
    while {[regexp -indices -start $position {[\{\}]} $text brace]} {
        set position [lindex $brace 0]
        if {[string index $text $position] eq "\{"} {
            incr depth
        } else {
            incr depth -1
            if {$depth == 0} {
                return $position
            }
        }
        incr position
    }
    fail liberty "a group at offset $open of the model is not closed"
}

# Every number of the values of TABLE inside GROUP moved by SHIFT
proc shift_table {group table shift} {
    if {![regexp -indices "\n\\s*$table\\(\[^)\]*\\)\\s*\\\{" $group header]} {
        fail liberty "a timing group has no $table table"
    }
    set start [lindex $header 1]
    set end [group_end $group $start]
    set body [string range $group $start $end]
    if {![regexp -indices {values\(([^;]*)\);} $body - values]} {
        fail liberty "a $table table has no values"
    }
    set rows {}
    foreach {outside row} [split [string range $body {*}$values] "\""] {
        if {$row eq ""} {
            continue
        }
        lappend rows "\"[join [lmap number [split $row ,] {format %.5f [expr {[string trim $number] + $shift}]}] ,]\""
    }
    set body [string replace $body {*}$values [join $rows ", "]]
    return [string replace $group $start $end $body]
}

proc timing_attribute {group name} {
    if {![regexp "\n\\s*$name : (\[^;\]+);" $group -> value]} {
        fail liberty "a timing group has no $name"
    }
    return [string trim $value "\" "]
}

# ----------------------------------------------------------------------------
# Corrected model
# ----------------------------------------------------------------------------

set in [open $raw]
set text [read $in]
close $in

# Pins are rewritten from the last to the first, so the offsets of the
# earlier ones hold
set pin_headers [regexp -all -inline -indices {\n\s*pin\("[^"]+"\)\s*\{} $text]
set done [dict create]
set early_arcs 0
foreach header [lreverse $pin_headers] {
    regexp {pin\("([^"]+)"\)} [string range $text {*}$header] -> port
    set pin_end [group_end $text [lindex $header 1]]
    set pin [string range $text [lindex $header 0] $pin_end]

    set timing_headers [regexp -all -inline -indices {\n\s*timing\(\)\s*\{} $pin]
    set checks {}
    foreach timing_header [lreverse $timing_headers] {
        set start [lindex $timing_header 0]
        set end [group_end $pin [lindex $timing_header 1]]
        set group [string range $pin $start $end]
        set type [timing_attribute $group timing_type]
        switch -regexp -matchvar match -- $type {
            {^(setup|hold)_(rising|falling)$} {
                lassign $match - check clock_edge
                if {$check in $checks} {
                    fail liberty "$port has more than one $check arc, which one correction cannot split"
                }
                lappend checks $check
                foreach transition {rise fall} {
                    if {![dict exists $shifts $port $check - $transition]} {
                        fail liberty "$port has a $check arc for a $transition that the flat block does not time"
                    }
                    set group [shift_table $group ${transition}_constraint [dict get $shifts $port $check - $transition]]
                    dict set done $port $check - $transition 1
                }
            }
            {^(rising|falling)_edge$} {
                set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
                set late $group
                set early $group
                foreach transition {rise fall} {
                    foreach kind {late early} {
                        if {![dict exists $shifts $port $kind $clock_edge $transition]} {
                            fail liberty "$port has an arc for a $transition that the flat block does not time ($kind)"
                        }
                        set $kind [shift_table [set $kind] cell_$transition [dict get $shifts $port $kind $clock_edge $transition]]
                        dict set done $port $kind $clock_edge $transition 1
                    }
                }

                # OpenSTA keeps one of two arcs that share pins and type, so
                # the early arc carries an sdf_cond of its own. The timer
                # takes the latest arc for setup and the earliest for hold.
                regsub "(\n\\s*)(timing_type : $type;)" $early "\\1\\2\\1sdf_cond : \"early\";" early
                set group "$late$early"
                incr early_arcs
            }
            {^(min|max)_clock_tree_path$} {
                # The clock pin's insertion delay stays as written
            }
            default {
                fail liberty "$port has a $type arc, which the correction does not cover"
            }
        }
        set pin [string replace $pin $start $end $group]
    }
    set text [string replace $text [lindex $header 0] $pin_end $pin]
}

# Every figure of the flat block must have moved an arc
set corrected 0
dict for {port kinds} $shifts {
    dict for {kind edges} $kinds {
        dict for {edge transitions} $edges {
            dict for {transition shift} $transitions {
                if {![dict exists $done $port $kind $edge $transition]} {
                    fail liberty "the model has no $kind arc of $port for a $transition"
                }
                incr corrected
            }
        }
    }
}

set name ${design}_$label.lib
set out [open $views/$name w]
puts -nonewline $out $text
close $out
puts "handoff_model: $name written, $corrected constraints and arcs corrected, $early_arcs early arcs added"
finish
