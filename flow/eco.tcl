# ============================================================================
# eco.tcl : one-corner repair and incremental route of the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/constraints/read_mode.tcl
source $project_dir/flow/macro_band.tcl
set_thread_count $::env(NUM_CORES)

set step    $::env(ECO_STEP)
set input   $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set changes $::env(RESULTS_DIR)/$::env(ECO_CHANGES)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Detailed route of the nets that the repair steps took up, on the guides
# their incremental global routes left. Every other wire, the clock nets
# among them, stays as the first route laid it.

# The instance and pin that a DRT-1231 message names, as inst/pin
proc access_pin {message} {
    set block [ord::get_db_block]
    foreach word [regexp -all -inline {[^\s(),]+} $message] {
        set slash [string last / $word]
        if {$slash < 0} {
            continue
        }
        set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
    }
    return NULL
}

# What the ECO changed within a micron of a pin, from the steps' change list
proc changes_near {iterm changes} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set box  [[$iterm getInst] getBBox]
    set near {}
    set file [open $changes]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] != 7} {
            continue
        }
        lassign $line change_step name master x y dx dy
        if {$x + $dx > [$box xMin] - $dbu && $x < [$box xMax] + $dbu
            && $y + $dy > [$box yMin] - $dbu && $y < [$box yMax] + $dbu} {
            lappend near "$change_step $name $master"
        }
    }
    close $file
    return $near
}

if {$step eq "route"} {
    read_db $input
    set block [ord::get_db_block]
    set wire_compare_procs 1
    source $project_dir/scripts/wire_compare.tcl
    set before [::nubrel::wire_shapes $block]

    if {[::nubrel::unwired_nets] == 0} {
        puts "eco: no net to route, the database is written unchanged"
        write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
        exit
    }

    # The scan-enable nets are laid again with the touched nets. Kept, they
    # stopped the router at an untouched scan flop's SE pin without an access
    # point three times (run 27, and twice in run 33, one with no ECO cell
    # within a micron). Case analysis holds scan_en in each mode, so their
    # wires time no path.
    set enable_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SE"
                && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbWire_destroy [$net getWire]
                incr enable_nets
                break
            }
        }
    }
    puts "eco: $enable_nets scan-enable nets taken up"

    set unrouted [::nubrel::unwired_nets]
    puts "eco: [expr {[dict size $before] - $enable_nets}] nets keep their wires, $unrouted to route"

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -drc_report_iter_step 5 -verbose 1]

    # A pin that the router finds without an access point stops it
    # (DRT-1231). The pin's net is taken up too and the route tried again,
    # with what the ECO placed beside the pin printed as the cause.
    # The error's own text need not name the pin, so the router's log is
    # read as well.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set lines [lsearch -all -inline [split "$log\n$message" "\n"] *DRT-1231*]
        set iterm [access_pin [join $lines " "]]
        if {$attempt == 3 || [llength $lines] == 0 || $iterm eq "NULL"} {
            error "eco: detailed route failed: $message"
        }
        set name [$iterm getName]
        puts "eco: DRT-1231 at $name, attempt $attempt"
        foreach near [changes_near $iterm $changes] {
            puts "eco:   changed within 1 um: $near"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco:   wires of [$net getName] taken up"
        }
    }

    for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
        if {![check_antennas]} {
            break
        }
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    if {![design_is_routed]} {
        error "eco: the route step left nets unrouted"
    }

    # Wires the route laid again, counted as scripts/wire_compare.tcl counts
    puts "eco: [::nubrel::kept_line [::nubrel::compare_wires $before $block]]"

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The ports step changes only the netlist's structure and times nothing.
# The functional steps leave scan_en free, so that they time the chains.
if {$step eq "ports"} {
    ::nubrel::load_timing $input "" ""
} else {
    set mode [expr {$step in {shift shift_ff} ? "shift" : "func"}]
    ::nubrel::load_timing $input $::env(RESULTS_DIR)/$::env(ECO_SPEF) $mode -unwired -free_scan_en
    set_dont_use $::env(DONT_USE_CELLS)

    puts "eco: $step step, before"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
set block [ord::get_db_block]

# The global route of the first route's guides, to which each edit below
# is added
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# Slew: a margin under the limit and a longest wire, for the new route
set design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) \
    -max_wire_length $::env(ECO_MAX_WIRE)]

# repair_design leaves a net alone while case analysis holds its driver
# at a constant, and each mode holds scan_mode so. Run 40's setup step
# left the select pins of the clock mux at 329 ps of slew on the
# estimate behind scan_mode's new port buffer while it mended 59 other
# pins. The design repair therefore runs with scan_mode free, and the
# mode's value is set again after it.
# mode_value: scan_mode's value in the step's mode, 0 in func, 1 in shift
proc repair_design_all {mode_value args} {
    unset_case_analysis [get_ports scan_mode]
    repair_design {*}$args
    set_case_analysis $mode_value [get_ports scan_mode]
}

# Hold endpoints whose new wires move furthest keep a larger margin: the
# SRAM macros' inputs, the registers behind the data and scan input ports,
# and scan inputs whose launching flop hangs on another leaf clock net
# (runs/eco_margins.rst). The ports' paths are searched from the ports:
# a search filtered from every input, scan_en among them, had not ended
# after 15 minutes in shift mode. The scan inputs come from one search of
# every endpoint.
proc leaf_net {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {$clock_pin eq ""} {
        return ""
    }
    return [get_full_name [get_nets -of_objects $clock_pin]]
}

proc long_endpoints {margin} {
    set sram_pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
        -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend sram_pins $pin
        }
    }

    # A search frees the path ends of the one before, so each is read out
    # before the next
    set ends {}
    foreach path [find_timing_paths -path_delay min -to $sram_pins -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -path_delay min -from [get_ports {ing_* div_sync scan_in*}] \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[catch {get_property $end lib_pin_name} name] || $name ne "SI"} {
            continue
        }
        set start [get_property $path startpoint]
        if {[get_ports -quiet [get_full_name $start]] ne ""} {
            continue
        }
        if {[get_full_name [get_nets -of_objects $start]] ne [leaf_net $end]} {
            lappend ends $end
        }
    }
    return [lsort -unique $ends]
}

proc repair_hold_all {} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set margin $::env(ECO_LONG_MARGIN)
    set ends [long_endpoints $margin]
    puts "eco: [llength $ends] long endpoints under $margin ps of hold slack"

    # The resizer's hold repair of one endpoint, a command of its own Tcl
    # namespace outside the documented set. Arguments: pin, setup and hold
    # margins (s), whether setup may fail, the share of cells it may add
    # as buffers, and passes.
    foreach pin $ends {
        rsz::repair_hold_pin $pin 0.0 [sta::time_ui_sta $margin] 0 0.2 10
    }
    set left [llength [long_endpoints $margin]]
    puts "eco: $left of them left under $margin ps"
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {$step eq "ports"} {

    # A port buffer inside the core at its port's pin
    proc port_buffer_at {name bterm} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
        set pin [$bterm getBBox]
        $buffer setLocation \
            [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}] \
            [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
        $buffer setPlacementStatus PLACED
        return $buffer
    }

    # Output ports driven straight by a register get a buffer. The scan
    # chains are stitched onto scan_out after the flow's port buffering.
    set dbu [$block getDbUnitsPerMicron]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set name eco_port_buffer_$port_buffers
        set buffer [port_buffer_at $name $bterm]
        set port_net [odb::dbNet_create $block ${name}_net]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        incr port_buffers
    }

    # Input ports whose net runs straight to its loads over more than
    # ECO_MAX_WIRE um of span get a buffer at the port, clock ports aside.
    # The flow's port buffering skips an input under case analysis
    # (scan_mode) and comes before the scan inputs are stitched. Run 39's
    # first route laid scan_mode, 168 um of span, over about 420 um round
    # congestion, and the clock mux's select pins read 384 ps of slew at SS
    # against 320, which the ECO's repair_design left. With the buffer in
    # place, and scan_mode free of case analysis (repair_design_all), the
    # repair steps split the buffer's net.
    set input_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set pin [$bterm getBBox]
        set x0 [$pin xMin]; set x1 [$pin xMax]; set y0 [$pin yMin]; set y1 [$pin yMax]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
            set box [[$iterm getInst] getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
        if {$buffered || [llength [$net getITerms]] == 0 || $span <= $::env(ECO_MAX_WIRE)} {
            continue
        }
        set name eco_input_buffer_$input_buffers
        set buffer [port_buffer_at $name $bterm]
        # The port keeps its net, whose name is the port's: a netlist
        # names a port's net after the port, so a buffer that drove the old
        # net would drive the port itself (run 40's sign-off structure
        # check: scan_mode and four scan inputs with two drivers, the
        # buffers' inputs undriven). The loads move to a new net.
        set load_net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $load_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $load_net
        puts [format "eco: input port [$bterm getName] spans %.1f um, buffered" $span]
        incr input_buffers
    }
    global_connect
    puts "eco: $port_buffers output port buffers, $input_buffers input port buffers"
} elseif {$step eq "setup"} {
    repair_design_all [expr {$mode eq "shift"}] {*}$design_args
    repair_timing -setup -repair_tns 100 -verbose

    # Sign-off judges hold at SS as well
    repair_hold_all
} else {
    repair_design_all [expr {$mode eq "shift"}] {*}$design_args
    repair_hold_all
}

# New cells at the north ports lie over the macro band
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend new_cells $inst
    }
}
puts "eco: [::nubrel::move_off_macros $new_cells] new cells moved off the macros"

# Every cell that the repairs neither added nor resized stays on its site,
# so that its pins keep their access points and its nets their wires. A
# new buffer that finds no free site among them (DPL-0036, five hold
# buffers at once in the development run) frees the cells around it, first
# within 5 um and then within 20 um, and the legaliser runs again.
set dbu [$block getDbUnitsPerMicron]
set locked [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        dict set locked $name $inst
    }
}
foreach radius {5 20 -1} {
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$radius < 0} {
        error "eco: detailed placement failed: $message"
    }
    set stuck [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log]
    set freed 0
    foreach {match name} $stuck {
        set box [[$block findInst $name] getBBox]
        puts "eco:   $name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) um"
        set reach [expr {$radius * $dbu}]
        dict for {other inst} $locked {
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach
                && [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
                $inst setPlacementStatus PLACED
                dict unset locked $other
                incr freed
            }
        }
    }
    puts "eco: [expr {[llength $stuck] / 2}] cells without a site, $freed cells within $radius um freed"
}
dict for {name inst} $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, moved or resized cell are taken up, and
# the global route lays their guides again. Each change is listed for the
# route step.
set touched [dict create]
set changed 0
set file [open $changes [expr {$step eq "ports" ? "w" : "a"}]]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] $master]} {
        continue
    }
    incr changed
    set box [$inst getBBox]
    puts $file [list $step $name $master [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
close $file
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets to route again"

global_route -end_incremental
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The touched nets are timed on placement estimates until the route step
if {$step ne "ports"} {
    puts "eco: $step step, after"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
