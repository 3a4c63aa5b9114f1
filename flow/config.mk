# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for nubrel_tae
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME            = nubrel_tae
export DESIGN_NICKNAME        = nubrel_tae
export PLATFORM               = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE               = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND     = slang

ifneq ($(LAGS),)
export VERILOG_TOP_PARAMS     = LAGS $(LAGS)
endif

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

MACRO_NAMES                   = fakeram7_256x34 fakeram_256x64
export ADDITIONAL_LEFS        = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map and ABC inside synth give slow multipliers at this size
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Maps each unit on its own, so that ABC keeps the clk_fs logic fast
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl

# Units whose worst setup slack at SS was 400 ps or more in release 1.1
# are mapped for area. The Farrow engine, egress and clock root keep the
# delay mapping, and so does align_buffer: mapped for area, its slot
# address path to clk_div2 fell from +399 to +13 ps at the tree stage.
export SYNTH_AREA_UNITS       = capture config_regs correlator ingress reset_sync tracker
export SYNTH_AREA_SCRIPT      = $(FLOW_DIR)/abc_area.script

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 4:1, with cells and macros filling 54% of the core at the start
export DIE_AREA               = 0 0 313.20 78.30
export CORE_AREA              = 1.08 1.08 312.12 77.22
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

export PRE_FLOORPLAN_TCL      = $(PROJECT_DIR)/constraints/flow.sdc
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree stage and the ECO are the project's own scripts, which read
# these
export PROJECT_SDC            = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SHIFT_SDC      = $(PROJECT_DIR)/constraints/shift.sdc
export PROJECT_FLOW_SDC       = $(PROJECT_DIR)/constraints/flow.sdc

# Clock wires estimated on M5, where the trees are routed, and M8 and M9
# given the extraction rules' resistance so that the drop analysis runs
export LAYER_PARASITICS_FILE  = $(FLOW_DIR)/parasitics.tcl

# Hold is repaired before routing on estimated wires, so a small margin
# stands for their difference to the extracted ones, and the ECO closes the
# rest on the routed database. No endpoint keeps a larger margin here; the
# SRAM inputs, the input ports and the other long endpoints keep theirs in
# the ECO (the ECO section below).
export HOLD_SLACK_MARGIN      = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# No repair after global routing: with both corners loaded it would chase
# hold misses of the divided clocks that do not exist. The last misses are
# mended on the routed database, one corner at a time.
export SKIP_INCREMENTAL_REPAIR      = 1

export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Margins of the ECO's repairs on the routed block, in ps over the SDC's
# uncertainty and in % under the slew limit. The repairs time new nets on
# placement estimates, and the route step lays only those, so each margin
# covers how far a new wire moves a figure. Run 27 laid every wire again
# and moved hold at FF by -2.0 ps at the 1st percentile and by up to
# -11.8 ps at the SRAM inputs and behind the input ports, and slew on nets
# over 100 um by up to 75 % (runs/eco_margins.rst). Those endpoint classes,
# with the scan inputs launched from another leaf clock net (-7.7 ps on
# run 27), keep ECO_LONG_MARGIN, and every net over ECO_MAX_WIRE um is
# buffered.
export ECO_HOLD_MARGIN        = 5
export ECO_LONG_MARGIN        = 15
export ECO_SLEW_MARGIN        = 25
export ECO_MAX_WIRE           = 100

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The stock metrics add about four minutes a run, and place-report gives
# what is judged at placement
export SKIP_REPORT_METRICS    = 1
