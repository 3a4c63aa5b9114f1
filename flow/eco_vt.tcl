# ============================================================================
# eco_vt.tcl : hold misses left after the ECO's route, mended by VT swap
# ============================================================================

# The ECO's route lays every wire again, and a hold path can still come out
# a few ps short (run 29: -3.1 ps at FF in shift mode, scan_in[0] into a
# Farrow flop's SI through one LVT buffer). This step mends such misses on
# the routed database without touching a wire: a buffer or inverter on the
# failing path takes the RVT twin of its LVT or SLVT cell, which the kit
# draws with the same outline and the same pin shapes, so every wire and
# via stays valid and no route is needed. The wires are unchanged, so the
# ECO route's SPEF holds for every session here.
#
# Steps, by ECO_VT_STEP:
#   shift, func  at FF (CORNER=BC): swap on the failing hold paths of the
#                mode, up to ECO_VT_PASSES passes; the swapped cells are
#                appended to ECO_VT_LIST
#   check_func, check_shift
#                at SS (CORNER=WC): setup and hold of the mode with the
#                swaps; a swapped cell on a setup miss fails the step (one
#                mode a session, since OpenSTA keeps a port's input delays
#                from the first mode read)
# ECO_VT_INPUT, ECO_VT_OUTPUT and ECO_VT_SPEF are names in RESULTS_DIR.

foreach name {ECO_VT_STEP ECO_VT_INPUT ECO_VT_SPEF ECO_VT_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco_vt: $name is not set"
        exit 1
    }
}
set step $::env(ECO_VT_STEP)
if {$step ni {shift func check_func check_shift}} {
    puts "eco_vt: no step $step"
    exit 1
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_VT_INPUT)
read_spef $::env(RESULTS_DIR)/$::env(ECO_VT_SPEF)
set block [ord::get_db_block]
source [file dirname $::env(PROJECT_SDC)]/read_mode.tcl
set list_file $::env(RESULTS_DIR)/$::env(ECO_VT_LIST)

# ----------------------------------------------------------------------------
# Check at SS
# ----------------------------------------------------------------------------

if {[regexp {^check_(.*)$} $step -> mode]} {
    set swapped {}
    if {[file readable $list_file]} {
        set file [open $list_file]
        set swapped [split [string trim [read $file]] "\n"]
        close $file
    }
    set failed 0
    foreach mode [list $mode] {
        ::nubrel::read_mode $mode
        if {$mode eq "func"} {
            # as sign-off times the functional mode
            set_case_analysis 0 [get_ports scan_en]
        }
        foreach name $swapped {
            if {$name eq ""} {
                continue
            }
            foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
                set setup [get_property $pin slack_max]
                set hold  [get_property $pin slack_min]
                puts [format "eco_vt: %-5s SS %-40s setup %8.1f hold %8.1f" $mode \
                    [get_full_name $pin] $setup $hold]
                if {$setup < 0} {
                    incr failed
                }
            }
        }
        puts "eco_vt: $mode at SS, worst setup [sta::format_time [sta::worst_slack_cmd max] 1],\
            worst hold [sta::format_time [sta::worst_slack_cmd min] 1]"
    }
    puts "eco_vt: [llength $swapped] cells swapped, $failed of their pins miss setup at SS in $mode"
    exit [expr {$failed ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Swap at FF
# ----------------------------------------------------------------------------

::nubrel::read_mode $step
if {$step eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# The RVT twin of a master, if the kit draws it with the same outline and
# pins; otherwise NULL
proc twin_of {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> stem]} {
        return NULL
    }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
        || [$twin getHeight] != [$master getHeight]} {
        return NULL
    }
    foreach term [$master getMTerms] {
        set other [$twin findMTerm [$term getName]]
        if {$other eq "NULL" || [shapes $term] ne [shapes $other]} {
            return NULL
        }
    }
    return $twin
}

proc shapes {term} {
    set out {}
    foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
            lappend out [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $out
}

puts "eco_vt: $step at FF, worst hold before [sta::format_time [sta::worst_slack_cmd min] 2] ps"
set swapped {}
for {set pass 0} {$pass < $::env(ECO_VT_PASSES)} {incr pass} {
    # A search frees the path ends of the one before, so the cells are
    # read out first
    set cells {}
    set ends 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 \
        -group_path_count 10000 -endpoint_path_count 1] {
        incr ends
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match {BUF*} [get_property $cell ref_name]]
                || [string match {INV*} [get_property $cell ref_name]]} {
                lappend cells [get_full_name $cell]
            }
        }
    }
    if {$ends == 0} {
        break
    }
    set done 0
    foreach name [lsort -unique $cells] {
        set inst [$block findInst $name]
        set twin [twin_of [$inst getMaster]]
        if {$twin eq "NULL"} {
            continue
        }
        puts "eco_vt: $name [[$inst getMaster] getName] -> [$twin getName]"
        replace_cell $name [$twin getName]
        lappend swapped $name
        incr done
    }
    puts "eco_vt: pass $pass, $ends endpoints under 0 ps, $done cells swapped"
    if {$done == 0} {
        break
    }
}
puts "eco_vt: $step at FF, worst hold after [sta::format_time [sta::worst_slack_cmd min] 2] ps,\
    worst setup [sta::format_time [sta::worst_slack_cmd max] 2] ps"

set file [open $list_file a]
foreach name $swapped {
    puts $file $name
}
close $file

# The swaps keep every outline, so placement and wires stand as they were
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_VT_OUTPUT)
