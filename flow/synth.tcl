# ============================================================================
# synth.tcl : synthesis mapped unit by unit, written flat
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# ABC relaxes every path of a module to the longest one in it. Mapped as one
# module, the Farrow adders were relaxed to the depth of the clk_div4 logic
# and became 33-stage ripple carries that miss clk_fs by 105 ps. Each unit
# under the top is therefore mapped on its own and flattened afterwards.
set units [tee -q -s result.string select -list-mod $::env(DESIGN_NAME)/c:* %M]
setattr -mod -set keep_hierarchy 1 {*}$units

# ----------------------------------------------------------------------------
# Farrow carry-save words
# ----------------------------------------------------------------------------

# The group_sum and group_carry arrays come from the frontend as memories.
# In the coarse pass opt_mem drops a carry's constant LSB lane and
# opt_mem_widen packs the words into one, so the mapped flops took names
# one bit and one word away from the RTL's and the rtl check failed. The
# arrays are mapped to flops here, word by word as written.
memory_collect {farrow_subfilter$*}
memory_map {farrow_subfilter$*}

# ----------------------------------------------------------------------------
# Coarse and fine synthesis
# ----------------------------------------------------------------------------

set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -run :fine {*}$::env(SYNTH_ARGS) -extra-map $kogge_stone
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) -extra-map $kogge_stone

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ----------------------------------------------------------------------------
# Registers and logic
# ----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# SLVT is left to timing repair, which spends it only where slack is short,
# to keep it under 28% of the cells
set speed_units [list $::env(DESIGN_NAME)]
set area_units  {}
foreach unit $units {
    set module [lindex [split [string trimleft $unit \\] {$}] 0]
    set pattern [string map {[ ? ] ?} $unit]
    if {$module in $::env(SYNTH_AREA_UNITS)} {
        lappend area_units $pattern
    } else {
        lappend speed_units $pattern
    }
}
abc {*}$abc_args -dont_use *_ASAP7_75t_SL {*}$speed_units

# Units whose every path has room are mapped for area. Mapped for delay,
# they carried the Farrow engine's cell mix at a quarter of its clock.
set area_args [lreplace $abc_args 1 1 $::env(SYNTH_AREA_SCRIPT)]
abc {*}$area_args -dont_use *_ASAP7_75t_SL {*}$area_units

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
