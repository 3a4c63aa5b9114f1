# ============================================================================
# eco.tcl : one-corner timing repair on the routed database
# ============================================================================

# Like the tree stage's repair, each repair step loads one corner, with
# parasitics extracted from the routed wires: setup, slew and hold at SS in
# the functional mode, hold at FF in the functional mode, hold at FF and then
# hold and slew at SS in shift mode. A repair step takes up the wires of the
# nets it touches and leaves them unrouted, and the route step lays every
# signal wire again from a new global route.
#
# The extraction runs in a session of its own (flow/extract.tcl), which
# writes a SPEF and never the database: extract_parasitics drops the
# router's patch shapes from the wires it reads, and run 24's ECO, which
# extracted and then wrote its database, failed the routing, DRC and LVS
# checks for it. No session here extracts.
#
# A net that an earlier step left without wires is timed on a placement
# estimate, and so is every net a repair changes. Run 27's ECO timed them
# with no wire at all, and its output port buffer's input net (252 um
# between its pins) reached 411 ps of slew at SS after the route.
#
# A route step that lays only the nets the repairs took up and keeps every
# other wire stopped in run 27 after 37 minutes, in the router's third
# pass, with DRT-1231 (no access point) on the SE pin of a scan flop whose
# net and neighbours the repairs had not touched. Every wire is therefore
# laid again, and the repairs keep margins for the new wires (flow.mk:
# FLOW_ECO_MARGIN, FLOW_ECO_LONG_MARGIN, FLOW_ECO_SLEW_MARGIN and
# FLOW_ECO_MAX_WIRE, with the figures they rest on).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The layers and adjustment of the flow's own global route (the platform's
# FASTROUTE_TCL, as the floorplan stage reads it), so that clock nets stay
# on M4 and above as in the first route
set step $::env(ECO_STEP)
if {$step eq "route"} {
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    remove_fillers
    puts "eco: wires of $cleared nets taken up"

    source $::env(FASTROUTE_TCL)
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt \
        -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args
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

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The ports step changes only the netlist's structure and times nothing
if {$step ne "ports"} {
    # Placement estimates first; the SPEF then takes the place of every routed
    # net's. It goes in ahead of the SDC, whose port budgets are taken from the
    # mean clock arrival while it is read, as sign-off reads them.
    estimate_parasitics -placement
    read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

    source [file dirname $::env(PROJECT_SDC)]/read_mode.tcl
    if {$step in {shift shift_ff}} {
        ::nubrel::read_mode shift
    } else {
        ::nubrel::read_mode func
    }
    set_dont_use $::env(DONT_USE_CELLS)

    puts "eco: $step step, before"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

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

# Hold endpoints whose wires run long (the SRAM macros' inputs and the
# registers behind the input ports) move furthest when every wire is laid
# again, and keep a larger margin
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
    foreach path [find_timing_paths -path_delay min -from [get_ports {ing_* div_sync}] \
        -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    return $ends
}

proc repair_hold_all {} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set margin $::env(ECO_LONG_MARGIN)
    set ends [long_endpoints $margin]
    puts "eco: [llength $ends] SRAM input and input port endpoints under $margin ps of hold slack"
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

    # Output ports driven straight by a register get a buffer. The scan
    # chains are stitched onto scan_out after the flow's port buffering.
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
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
        set buffer [odb::dbInst_create $block $port_buffer $name]
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block ${name}_net]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        incr port_buffers
    }
    global_connect
    puts "eco: $port_buffers output port buffers"
} elseif {$step eq "setup"} {
    repair_design {*}$design_args
    repair_timing -setup -repair_tns 100 -verbose

    # Sign-off judges hold at SS as well
    repair_hold_all
} else {
    repair_design {*}$design_args
    repair_hold_all
}
detailed_placement

# The wires of every net on a new, moved or resized cell are taken up, so
# that the router lays them again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets to route again"

# The nets a later step finds without wires are timed there on placement
# estimates
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$step ne "ports"} {
    puts "eco: $step step, after (touched nets on placement estimates)"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
