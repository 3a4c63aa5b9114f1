# ============================================================================
# handoff_timing.tcl : numeric SDC of one mode and corner
# ============================================================================

# openroad passes no arguments to a script, so the inputs come by
# environment variables
set script_name handoff_timing
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/scripts/verdict.tcl
source $project_dir/scripts/handoff_ports.tcl

require_env {HANDOFF_DB HANDOFF_SPEF HANDOFF_MODE HANDOFF_CORNER HANDOFF_VIEWS HANDOFF_WORK}
require_files [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)]

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_VIEWS)
set work   $::env(HANDOFF_WORK)
if {$mode ni {func shift}} {
    fail inputs "HANDOFF_MODE is $mode, func or shift expected"
}
lassign [corner_libraries $corner] label library_variable
set_thread_count 2

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------

# The list is kept for the read-back in sta, which has no flow environment
set library_list [open $work/libraries_$label.txt w]
foreach library $::env($library_variable) {
    read_liberty $library
    puts $library_list $library
}
close $library_list

read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Committed constraints
# ----------------------------------------------------------------------------

# flow.sdc lets the rising edge through the always-enabled clock gates,
# which the top's timer needs in either mode (constraints/read_mode.tcl).
# In the functional mode it also frees scan_en, which is held at 0 again.
source $project_dir/constraints/read_mode.tcl
::nubrel::read_mode $mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Committed slack
# ----------------------------------------------------------------------------

# The committed SDC counts each budget from the register that at_mean_arrival
# names. The timer adds that register's clock arrival, and takes credit for
# the clock path that the register shares with the block's end of a port's
# path (common path pessimism removal). The slack at every port as sign-off
# times it is taken with and without that credit, and the netlist must give
# the first again under the hand-off SDC.
if {![info exists ::sta_crpr_enabled]} {
    fail sdc "the timer has no sta_crpr_enabled"
}
proc port_slacks {} {
    set slacks [dict create]
    foreach port [get_ports *] {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}
write_port_figures $work/committed_${mode}_$label.txt
set with_credit [port_slacks]
set ::sta_crpr_enabled 0
set without_credit [port_slacks]
set ::sta_crpr_enabled 1

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------

proc written_lines {path digits} {
    write_sdc -no_timestamp -digits $digits $path
    set in [open $path]
    set lines {}
    foreach line [split [string map [list "\\\n" " "] [read $in]] "\n"] {
        lappend lines [regsub -all {\s+} [string trim $line] " "]
    }
    close $in
    return $lines
}

# Times to 0.001 ps, and the derates with the digits of their products
# (0.6745)
set written $work/${mode}_${label}_written.sdc
set derates [lsearch -all -inline [written_lines $work/${mode}_${label}_derates.sdc 6] set_timing_derate*]
set lines [concat [lsearch -all -inline -not [written_lines $written 3] set_timing_derate*] $derates]

set uncertainty [dict create]
foreach line $lines {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\w+)$} $line -> check value clock]} {
        dict set uncertainty $clock $check $value
    }
}

# The latest or earliest arrival at a port from a rising clock edge, over
# both transitions. An output counts from every clock that launches into
# it, as a chain end of clk_div2 does into a budget against clk_fs.
proc port_arrival {port side clock} {
    set pin [sta::get_port_pin [get_ports $port]]
    set arrivals {}
    foreach transition {rise fall} {
        set arrival [edge_arrival $pin $transition $side $clock ^]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$arrivals]
}

# An input's number is the arrival that the timer gives it, less the credit
# of its worst path. An output's is the one that gives its worst path
# sign-off's slack against a virtual clock, from the latest or earliest
# arrival, the period and the uncertainty. A port without a timed path
# counts from the reference register, late for -max and early for -min at
# an input, and the other way round at an output, where it captures.
set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -clock_fall)?(?: -rise| -fall)?) -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]*)\}\])? \[get_ports \{([^\}]+)\}\]$}

set delays {}
set references [dict create]
set credits [dict create]
set untimed 0
foreach line $lines {
    if {![string match set_*put_delay* $line]} {
        continue
    }
    if {![regexp $delay_pattern $line -> direction budget clock flags side reference port]} {
        fail sdc "unparsed port delay in the written SDC: $line"
    }
    if {$reference eq "" || $flags ne ""} {
        fail sdc "$port has no reference register on the rising edge of $clock: $line"
    }
    if {![dict exists $references $reference]} {
        set pin [get_pins $reference]
        set early [edge_arrival $pin rise min $clock ^]
        set late  [edge_arrival $pin rise max $clock ^]
        if {$early eq "" || $late eq ""} {
            fail sdc "$clock does not reach its reference register $reference"
        }
        dict set references $reference [list $clock $early $late]
    }
    lassign [dict get $references $reference] - early late

    set index [expr {$side eq "max" ? 0 : 1}]
    set slack [lindex [dict get $with_credit $port] $index]
    set slack_without [lindex [dict get $without_credit $port] $index]
    set arrival [port_arrival $port $side [expr {$direction eq "input" ? $clock : "*"}]]
    set timed [expr {$arrival ne "" && [slack_text $slack] ne "INF" && [slack_text $slack_without] ne "INF"}]
    if {$direction eq "input"} {
        if {!$timed} {
            set value [expr {$budget + ($side eq "max" ? $late : $early)}]
        } elseif {$side eq "max"} {
            set value [expr {$arrival + $slack_without - $slack}]
        } else {
            set value [expr {$arrival + $slack - $slack_without}]
        }
    } else {
        if {!$timed} {
            set value [expr {$budget - ($side eq "max" ? $early : $late)}]
        } elseif {$side eq "max"} {
            set period [sta::time_sta_ui [[get_clocks $clock] period]]
            set margin [expr {[dict exists $uncertainty $clock setup] ? [dict get $uncertainty $clock setup] : 0.0}]
            set value [expr {$period - $margin - $arrival - $slack}]
        } else {
            set margin [expr {[dict exists $uncertainty $clock hold] ? [dict get $uncertainty $clock hold] : 0.0}]
            set value [expr {$slack - $arrival + $margin}]
        }
    }
    if {$timed} {
        set group "[regsub {\[\d+\]$} $port ""] [expr {$side eq "max" ? "setup" : "hold"}]"
        set credit [expr {$slack - $slack_without}]
        if {![dict exists $credits $group] || $credit > [dict get $credits $group]} {
            dict set credits $group $credit
        }
    } else {
        incr untimed
    }
    lappend delays [list $direction $clock "" $side [format %.3f $value] $port]
}
if {![llength $delays]} {
    fail sdc "the written SDC holds no port delay"
}
set reference_clocks [dict create]
dict for {pin reference} $references {
    lassign $reference clock early late
    dict set reference_clocks $clock 1
    puts [format "handoff_timing: %s %s, %s counts from %s, early %.3f ps, late %.3f ps" \
        $mode $label $clock $pin $early $late]
}
dict for {group credit} $credits {
    if {$credit > 0.0005} {
        puts [format "handoff_timing: %s %s, %-22s sign-off's credit for the shared clock path up to %.3f ps" \
            $mode $label $group $credit]
    }
}
puts "handoff_timing: $mode $label, [expr {[llength $delays] - $untimed}] port delays from the timed slack, $untimed without a timed path"

# ----------------------------------------------------------------------------
# Clocks of the neighbours
# ----------------------------------------------------------------------------

# A budget against a generated clock would also take that clock's source
# latency up to its gate, which differs from tap to tap and between timers.
# The neighbours' divided clock is therefore a virtual clock with the same
# waveform and uncertainty, and the budget holds the reference register's
# whole arrival.
set external [dict create]
set external_lines {}
foreach line $lines {
    if {![regexp {^create_generated_clock -name (\S+) } $line -> clock] || ![dict exists $reference_clocks $clock]} {
        continue
    }
    set object [get_clocks $clock]
    dict set external $clock ${clock}_external
    lappend external_lines [format "create_clock -name %s -period %.3f -waveform {%s}" ${clock}_external \
        [sta::time_sta_ui [$object period]] [join [lmap edge [$object waveform] {format %.3f [sta::time_sta_ui $edge]}]]]
    foreach other $lines {
        if {[regexp "^set_clock_uncertainty (-setup|-hold) (\\S+) $clock\$" $other -> check value]} {
            lappend external_lines "set_clock_uncertainty $check $value ${clock}_external"
        }
    }
}
set delays [lmap delay $delays {
    lassign $delay direction clock
    if {[dict exists $external $clock]} {
        lset delay 1 [dict get $external $clock]
    }
    set delay
}]

# ----------------------------------------------------------------------------
# Port delay lines
# ----------------------------------------------------------------------------

# Ports with the same budget go on one line, and a bus whose bits all share
# it is written as one pattern
set bus_width [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
        dict incr bus_width $base
    }
}

proc port_pattern {ports} {
    global bus_width
    set bits [dict create]
    set names {}
    foreach port $ports {
        if {[regexp {^(.+)\[\d+\]$} $port -> base]} {
            dict lappend bits $base $port
        } else {
            lappend names $port
        }
    }
    dict for {base members} $bits {
        if {[llength $members] == [dict get $bus_width $base]} {
            lappend names "$base\[*\]"
        } else {
            lappend names {*}[lsort -dictionary $members]
        }
    }
    return [lsort -dictionary $names]
}

set groups [dict create]
foreach delay $delays {
    lassign $delay direction clock flags side value port
    dict lappend groups [list $direction $clock $flags $side $value] $port
}

set width 0
foreach key [dict keys $groups] {
    lassign $key direction clock flags side
    set width [expr {max($width, [string length "$direction [join [concat -clock $clock $flags -$side]]"])}]
}
set delay_lines {}
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
    lassign $key direction clock flags side value
    set options [format "%-${width}s" "$direction [join [concat -clock $clock $flags -$side]]"]
    lappend delay_lines [format "set_%s %9s \[get_ports {%s}\]" \
        [regsub { } $options {_delay }] $value [join [port_pattern [dict get $groups $key]]]]
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

proc banner {file name description} {
    puts $file "# [string repeat = 76]"
    puts $file "# $name : $description"
    puts $file "# [string repeat = 76]"
}

proc title {file text} {
    puts $file ""
    puts $file "# [string repeat - 76]"
    puts $file "# $text"
    puts $file "# [string repeat - 76]"
}

proc reference_lines {file} {
    global references
    puts $file "# Every port budget counts from a reference register's clock arrival. The"
    puts $file "# numbers give each port the slack of the committed SDC, with the timer's"
    puts $file "# credit for the clock path that the register shares with the block's end"
    puts $file "# of the port's path. The registers, with their arrivals in ps:"
    puts $file "#"
    puts $file [format "#   %-10s %9s %9s  %s" clock early late register]
    dict for {pin reference} $references {
        lassign $reference clock early late
        puts $file [format "#   %-10s %9.3f %9.3f  %s" $clock $early $late $pin]
    }
}

set name ${design}_${mode}_$label.sdc
set sdc [open $views/$name w]
banner $sdc $name "$mode mode at [string toupper $label], for the top"
puts $sdc ""
puts $sdc "# Written from constraints/$mode.sdc and the final database. Times in ps,"
puts $sdc "# loads in fF."
puts $sdc ""
reference_lines $sdc
title $sdc "Clocks, mode and environment"
puts $sdc ""
set explained 0
foreach line $lines {
    if {$line eq "" || [string match #* $line] || [string match set_*put_delay* $line]} {
        continue
    }
    if {[string match set_logic_dc* $line] && !$explained} {
        puts $sdc "# The enables of the always-enabled clock gates are tied high, on which"
        puts $sdc "# OpenSTA takes the gate's fall-only arc and leaves the registers behind"
        puts $sdc "# it untimed. An unknown enable keeps the full arc."
        set explained 1
    }
    puts $sdc $line
}
if {[llength $external_lines]} {
    title $sdc "Clocks of the neighbours"
    puts $sdc ""
    puts $sdc "# Each rises with the block's own divided clock of the same name"
    foreach line $external_lines {
        puts $sdc $line
    }
}
title $sdc "Port budgets"
puts $sdc ""
foreach line $delay_lines {
    puts $sdc $line
}
close $sdc
puts "handoff_timing: $name written, [llength $delays] port delays"

if {$mode ne "func"} {
    exit 0
}

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------

# The timing model is written with clk_fs alone, propagated through the
# divider's gates, because write_timing_model leaves out every port whose
# registers are clocked by a generated clock. write_timing_model sets the
# derates aside and counts a port's driving cell into every arc, the clock
# port's into all of them, so the model is written at nominal delays from
# transitions alone and corrected afterwards on the flat timing
# (handoff_model.tcl). No uncertainty goes in, since the top adds its own.
# Ports under an exception get no arc.
set port_clocks {}
set generated [dict create]
set uncertainty_lines {}
set derate_lines {}
set exception_ports {}
set case_ports {}
set environment_lines {}
foreach line $lines {
    if {[regexp {^create_clock -name (\S+)} $line -> clock]} {
        lappend port_clocks $clock
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> clock master]} {
        dict set generated $clock $master
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\w+)$} $line -> check value clock]} {
        lappend uncertainty_lines [list $check $value $clock $line]
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path).*-from \[get_ports \{([^\}]+)\}\]} $line -> - port]} {
        if {$port ni $exception_ports} {
            lappend exception_ports $port
        }
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> port]} {
        lappend case_ports $port
        lappend environment_lines $line
    } elseif {[regexp {^set_(driving_cell|load|input_transition) } $line]} {
        lappend environment_lines $line
    } elseif {[string match set_timing_derate* $line]} {
        lappend derate_lines $line
    }
}

set clock_ports {}
foreach clock $port_clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# The SDC's clocks of the ports, propagated
proc write_port_clocks {channel clocks lines} {
    foreach clock $clocks {
        foreach line $lines {
            if {[regexp "^create_clock -name $clock " $line]} {
                puts $channel $line
            }
        }
        puts $channel "set_propagated_clock \[get_clocks {$clock}\]"
    }
}

set model_generation [open $work/model_generation_$label.sdc w]
write_port_clocks $model_generation $port_clocks $lines
foreach line $lines {
    if {[regexp {^(set_logic_dc|set_case_analysis|set_load|set_input_transition) } $line]} {
        puts $model_generation $line
    }
}

# The ports, the clocks too, take the transition that the SDC's driver
# gives at this corner instead of the driver
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $model_generation [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" \
                $edge $side [get_property $port slew_${side}_$edge] [get_full_name $port]]
        }
    }
}
foreach port $exception_ports {
    puts $model_generation "set_false_path -from \[get_ports {$port}\]"
}
close $model_generation

# ----------------------------------------------------------------------------
# Reference environment of the model
# ----------------------------------------------------------------------------

# Read after the model is written, on the flat block and on the model in a
# harness alike: the SDC's drivers and derates, and every input with an arc
# delayed by 0 against clk_fs. The two give the figures that correct the
# model port by port.
set reference [open $work/model_reference_$label.sdc w]
write_port_clocks $reference $port_clocks $lines
foreach line [concat $environment_lines $derate_lines] {
    puts $reference $line
}
set reference_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && $name ni [concat $clock_ports $case_ports $exception_ports]} {
        lappend reference_ports $name
    }
}
puts $reference "set_input_delay 0 -clock \[get_clocks {[lindex $port_clocks 0]}\] \[get_ports {$reference_ports}\]"
close $reference

# Ports that the model leaves without arcs, for the read-back
set exclusions [open $work/model_exclusions_$label.txt w]
foreach port $clock_ports {
    puts $exclusions "$port clock input"
}
foreach port $case_ports {
    puts $exclusions "$port held constant in the functional mode"
}
foreach port $exception_ports {
    puts $exclusions "$port asynchronous, bounded by the netlist view's set_max_delay"
}
close $exclusions

# ----------------------------------------------------------------------------
# Constraints for the model at the top
# ----------------------------------------------------------------------------

# The model relates every port to clk_fs. The transfers between clk_fs and
# the neighbours' divided clocks get a multicycle of the division ratio,
# because a divided clock rises on every Nth clk_fs edge at the port. The
# block's derates apply to the model's arcs as to any cell.

set name ${design}_model_$label.sdc
set sdc [open $views/$name w]
banner $sdc $name "model constraints at [string toupper $label], for the top"
puts $sdc ""
puts $sdc "# Constraints for ${design}_$label.lib, the functional mode's timing model,"
puts $sdc "# with the ports of the block as the ports of the design. Times in ps, loads"
puts $sdc "# in fF."
puts $sdc ""
reference_lines $sdc
title $sdc "Clocks"
puts $sdc ""
foreach clock $port_clocks {
    foreach line $lines {
        if {[regexp "^create_clock -name $clock " $line]} {
            puts $sdc $line
        }
    }
}
foreach uncertainty $uncertainty_lines {
    lassign $uncertainty check value clock line
    if {$clock in $port_clocks} {
        puts $sdc $line
    }
}
foreach clock $port_clocks {
    puts $sdc "set_propagated_clock \[get_clocks {$clock}\]"
}
foreach line $external_lines {
    puts $sdc $line
}

# The model captures at clk_fs, so the neighbours' uncertainty is set on
# the transfer
dict for {clock virtual} $external {
    set master [dict get $generated $clock]
    foreach uncertainty $uncertainty_lines {
        lassign $uncertainty check value other
        if {$other eq $clock} {
            puts $sdc "set_clock_uncertainty -$check $value -from \[get_clocks {$virtual}\] -to \[get_clocks {$master}\]"
        }
    }
}
title $sdc "Divided-clock transfers"
puts $sdc ""
dict for {clock virtual} $external {
    set master [dict get $generated $clock]
    set ratio [expr {round([[get_clocks $clock] period] / [[get_clocks $master] period])}]
    set from_clock "-from \[get_clocks {$virtual}\] -to \[get_clocks {$master}\]"
    set to_clock   "-from \[get_clocks {$master}\] -to \[get_clocks {$virtual}\]"
    puts $sdc "set_multicycle_path $ratio -setup -end $from_clock"
    puts $sdc "set_multicycle_path [expr {$ratio - 1}] -hold -end $from_clock"
    puts $sdc "set_multicycle_path $ratio -setup -start $to_clock"
    puts $sdc "set_multicycle_path [expr {$ratio - 1}] -hold -start $to_clock"
}
title $sdc "Mode, derates and environment"
puts $sdc ""
foreach line $environment_lines {
    puts $sdc $line
}
puts $sdc ""
puts $sdc "# The model's setup and hold constraints carry the block's on-chip variation."
puts $sdc "# Its arcs to the outputs, a late one for setup and an early one for hold,"
puts $sdc "# reach the block's flat arrivals with these derates."
foreach line $lines {
    if {[regexp {^set_timing_derate -(early|late) \S+$} $line]} {
        puts $sdc $line
    }
}
title $sdc "Port budgets"
puts $sdc ""
puts $sdc "# [join $exception_ports {, }] has no arc in the model. Its bound stands in"
puts $sdc "# ${design}_func_$label.sdc and holds on the netlist."
puts $sdc ""
foreach line $delay_lines {
    puts $sdc $line
}
close $sdc
puts "handoff_timing: $name written"
