# ============================================================================
# eco.tcl : one-corner timing repair on the routed database
# ============================================================================

# Like the tree stage's repair, each round loads one corner, with
# parasitics extracted from the routed wires. Slew and capacitance are
# mended in every round, then hold (or setup) at that round's corner.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PROJECT_FLOW_DIR)/flow_timing.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Output ports driven straight by a register get a buffer. The scan chains
# are stitched onto scan_out after the flow's port buffering.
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
    set buffer [odb::dbInst_create $block $port_buffer eco_port_buffer_$port_buffers]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block eco_port_buffer_${port_buffers}_net]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr port_buffers
}
global_connect
puts "eco: $port_buffers output port buffers"

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design
if {$::env(ECO_STEP) eq "setup"} {
    repair_timing -setup -repair_tns 100 -verbose
} else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
detailed_placement

# The wires of every net on a new, moved or resized cell are taken up, so
# that the router lays them again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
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
puts "eco: [dict size $touched] nets to route again"

# On run 11's routed database the incremental global router stopped with
# congestion (GRT-0116) for 59 touched nets, so the congestion is allowed
# and left to the detailed router. No ECO round has yet run past this point.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

# A net that shares its name with a cell cannot be written as Verilog. The
# H-tree stage of runs 8 to 11 named its nets after their drivers.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco: $renamed nets renamed"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
