# ============================================================================
# handoff_timing.tcl : numeric SDC of one mode and corner
# ============================================================================

# openroad passes no arguments to a script, so the inputs come by
# environment variables
set script_name handoff_timing
set project_dir [file normalize [file join [file dirname [info script]] ..]]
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
# Mean clock arrival
# ----------------------------------------------------------------------------

# The committed SDC names a reference register near the mean while it is
# read, and the timer then adds that register's derated arrival. The
# numbers here hold the mean arrival of all registers of the clock.
set written $work/${mode}_${label}_written.sdc
write_sdc -no_timestamp -digits 3 $written
set in [open $written]
set lines {}
foreach line [split [string map [list "\\\n" " "] [read $in]] "\n"] {
    lappend lines [regsub -all {\s+} [string trim $line] " "]
}
close $in

set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -clock_fall)?(?: -rise| -fall)?) -(min|max) -add_delay(?: -reference_pin \[get_pins \{[^\}]*\}\])? \[get_ports \{([^\}]+)\}\]$}

set delays {}
set mean [dict create]
foreach line $lines {
    if {![string match set_*put_delay* $line]} {
        continue
    }
    if {![regexp $delay_pattern $line -> direction budget clock flags side port]} {
        fail sdc "unparsed port delay in the written SDC: $line"
    }
    if {![dict exists $mean $clock]} {
        set arrival [mean_clock_arrival $clock]
        if {$arrival == 0.0} {
            fail sdc "$clock reaches no register, so its mean arrival is unknown"
        }
        dict set mean $clock $arrival
    }
    set arrival [dict get $mean $clock]
    if {$direction eq "input"} {
        set value [expr {$budget + $arrival}]
    } else {
        set value [expr {$budget - $arrival}]
    }
    lappend delays [list $direction $clock [string trim $flags] $side [format %.3f $value] $port]
}
if {![llength $delays]} {
    fail sdc "the written SDC holds no port delay"
}
dict for {clock arrival} $mean {
    puts [format "handoff_timing: %s %s, mean arrival of %s at its registers %.3f ps" $mode $label $clock $arrival]
}

# ----------------------------------------------------------------------------
# Clocks of the neighbours
# ----------------------------------------------------------------------------

# A budget against a generated clock would also take that clock's source
# latency up to its gate, which differs from tap to tap and between timers.
# The neighbours' divided clock is therefore a virtual clock with the same
# waveform and uncertainty, and the budget holds the whole mean arrival.
set external [dict create]
set external_lines {}
foreach line $lines {
    if {![regexp {^create_generated_clock -name (\S+) } $line -> clock] || ![dict exists $mean $clock]} {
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

proc mean_lines {file} {
    global mean
    puts $file "# Mean clock arrival at the block's registers, which every port budget"
    puts $file "# counts from, in ps:"
    dict for {clock arrival} $mean {
        puts $file [format "#   %-10s %9.3f" $clock $arrival]
    }
}

set name ${design}_${mode}_$label.sdc
set sdc [open $views/$name w]
banner $sdc $name "$mode mode at [string toupper $label], for the top"
puts $sdc ""
puts $sdc "# Written from constraints/$mode.sdc and the final database. Times in ps,"
puts $sdc "# loads in fF."
puts $sdc ""
mean_lines $sdc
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
# registers are clocked by a generated clock. write_timing_model does not
# apply the derates, so they are left out and the model holds the corner's
# nominal delays. No uncertainty goes in, since the top adds its own. Ports
# under an exception get no arc.
set port_clocks {}
set generated [dict create]
set uncertainty_lines {}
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
    }
}

set clock_ports {}
foreach clock $port_clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set model_generation [open $work/model_generation_$label.sdc w]
foreach clock $port_clocks {
    foreach line $lines {
        if {[regexp "^create_clock -name $clock " $line]} {
            puts $model_generation $line
        }
    }
    puts $model_generation "set_propagated_clock \[get_clocks {$clock}\]"
}
foreach line $lines {
    if {[regexp {^(set_logic_dc|set_case_analysis|set_load|set_input_transition) } $line]} {
        puts $model_generation $line
    }
}

# A driving cell would put its delay into the setup and hold of each input,
# and the top adds its own driver again. The ports take the transition that
# the SDC's driver gives at this corner instead.
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} {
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
mean_lines $sdc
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
puts $sdc "# The model holds the corner's nominal delays. These derates reach its arcs"
puts $sdc "# to the outputs, but not its setup and hold constraints."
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
