# ============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/nubrel_tae/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/nubrel_tae/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FLOW_CORES   := 12

# Replaces the platform's list, which has no way to add to it. DFFHQx4 has
# no scan twin, so synthesis must map every register to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(LAGS),LAGS=$(LAGS))

FLOW_OPENROAD = openroad -no_init -no_splash -exit
PYTHON_EXE   ?= python3

comma := ,

.PHONY: synth floorplan global-place place cts cts-tree global-route route eco final place-report check-floorplan extract-cases flow-clean FORCE

synth:        $(FLOW_STAMPS)/synth.done
floorplan:    $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place:        $(FLOW_STAMPS)/place.done
cts:          $(FLOW_STAMPS)/cts.done
cts-tree:     $(FLOW_STAMPS)/tree.done
global-route: $(FLOW_STAMPS)/global_route.done
route:        $(FLOW_STAMPS)/route.done
eco:          $(FLOW_STAMPS)/eco.done
final:        $(FLOW_STAMPS)/final.done

# ----------------------------------------------------------------------------
# Input fingerprints
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date.
# Each fingerprint holds the previous stage's, so a change flows downstream.
# Each stage reads its own section of config.mk.
FLOW_CONFIG           = $(FLOW_ROOT)/flow/config.mk
FLOW_SYNTH_INPUTS     = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(addprefix $(FLOW_ROOT)/flow/,synth.tcl abc_area.script)
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/constraints/,func.sdc flow.sdc) \
	$(addprefix $(FLOW_ROOT)/flow/,geometry.tcl pins.tcl \
	scan_swap.tcl floorplan.tcl tapcell.tcl pdn.tcl)
FLOW_PLACE_INPUTS     = $(FLOW_ROOT)/flow/scan_stitch.tcl
FLOW_TREE_INPUTS      = $(addprefix $(FLOW_ROOT)/flow/,clock_tree.tcl macro_band.tcl parasitics.tcl)
FLOW_REORDER_INPUTS   = $(FLOW_ROOT)/flow/scan_reorder.tcl
FLOW_REPAIR_INPUTS    = $(addprefix $(FLOW_ROOT)/,flow/clock_repair.tcl constraints/read_mode.tcl)
FLOW_ECO_INPUTS       = $(addprefix $(FLOW_ROOT)/,flow/eco.tcl flow/macro_band.tcl flow/extract.tcl \
	scripts/wire_compare.tcl constraints/shift.sdc)

# Parasitics of a routed database for the ECO step that follows, in a
# session that writes only the SPEF (flow/extract.tcl says why)
define flow_extract
	$(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=$(2)_extract \
		EXTRACT_INPUT=$(1) EXTRACT_SPEF=$(2).spef
	test -s $(FLOW_RESULTS)/$(2).spef
endef

define flow_fingerprint
	@mkdir -p $(FLOW_STAMPS)
	@{ cat $(2); sed -n '$(3)' $(FLOW_CONFIG); echo "$(4)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(FLOW_STAMPS)/synth.sum: FORCE
	$(call flow_fingerprint,$@,$(FLOW_SYNTH_INPUTS),1$(comma)/^# Floorplan$$/p,$(FLOW_DONT_USE) $(LAGS) \
		$(shell grep -m1 -- -period $(FLOW_ROOT)/constraints/func.sdc))

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_STAMPS)/synth.sum FORCE
	$(call flow_fingerprint,$@,$< $(FLOW_FLOORPLAN_INPUTS),/^# Floorplan$$/$(comma)/^# Placement$$/p)

$(FLOW_STAMPS)/place.sum: $(FLOW_STAMPS)/floorplan.sum FORCE
	$(call flow_fingerprint,$@,$< $(FLOW_PLACE_INPUTS),/^# Placement$$/$(comma)/^# Clock tree$$/p)

$(FLOW_STAMPS)/tree.sum: $(FLOW_STAMPS)/place.sum FORCE
	$(call flow_fingerprint,$@,$< $(FLOW_TREE_INPUTS),/^# Clock tree$$/$(comma)/^# Routing$$/p)

$(FLOW_STAMPS)/reorder.sum: $(FLOW_STAMPS)/tree.sum FORCE
	$(call flow_fingerprint,$@,$< $(FLOW_REORDER_INPUTS),1d)

$(FLOW_STAMPS)/cts_setup.sum: $(FLOW_STAMPS)/reorder.sum FORCE
	$(call flow_fingerprint,$@,$< $(FLOW_REPAIR_INPUTS),1d)

$(FLOW_STAMPS)/cts.sum: $(FLOW_STAMPS)/cts_setup.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/route.sum: $(FLOW_STAMPS)/cts.sum FORCE
	$(call flow_fingerprint,$@,$<,/^# Routing$$/$(comma)/^# ECO$$/p)

$(FLOW_STAMPS)/eco_ports.sum: $(FLOW_STAMPS)/route.sum FORCE
	$(call flow_fingerprint,$@,$< $(FLOW_ECO_INPUTS),/^# ECO$$/$(comma)/^# Reports$$/p)

$(FLOW_STAMPS)/eco_setup.sum: $(FLOW_STAMPS)/eco_ports.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/eco_hold.sum: $(FLOW_STAMPS)/eco_setup.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/eco_shift_ff.sum: $(FLOW_STAMPS)/eco_hold.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/eco_shift.sum: $(FLOW_STAMPS)/eco_shift_ff.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/eco.sum: $(FLOW_STAMPS)/eco_shift.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/closing_hold.sum: $(FLOW_STAMPS)/eco.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/closing_shift.sum: $(FLOW_STAMPS)/closing_hold.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/closing.sum: $(FLOW_STAMPS)/closing_shift.sum FORCE
	$(call flow_fingerprint,$@,$<,1d)

$(FLOW_STAMPS)/final.sum: $(FLOW_STAMPS)/closing.sum FORCE
	$(call flow_fingerprint,$@,$<,/^# Reports$$/$(comma)$$p)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum
	rm -f $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# The floorplan reads the committed SDC afresh, so a constraint change does
# not repeat synthesis
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/synth.done
	cp $(FLOW_ROOT)/constraints/func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(FLOW_ORFS) do-floorplan
	cp $< $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/place.sum $(FLOW_STAMPS)/floorplan.done
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sum $(FLOW_STAMPS)/global_place.done
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

# The tree stage is the project's script, run in the flow's environment.
# The flow's makefile runs its recipes with pipefail, so a session that
# stops on an error fails its step although its log goes through tee; each
# step also tests that its database was written. Each step loads one corner: the tree and setup at SS, hold at FF. Each
# step restarts from the database of the one before it.
FLOW_RUN = $(FLOW_ORFS) CORNERS= run

$(FLOW_STAMPS)/tree.done: $(FLOW_STAMPS)/tree.sum $(FLOW_STAMPS)/place.done
	rm -f $(FLOW_RESULTS)/4_*
	$(FLOW_RUN) CORNER=WC RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts_tree
	test -s $(FLOW_RESULTS)/4_1_cts_tree.odb
	cp $< $@

$(FLOW_STAMPS)/reorder.done: $(FLOW_STAMPS)/reorder.sum $(FLOW_STAMPS)/tree.done
	rm -f $(FLOW_RESULTS)/4_1_scan_reorder.odb
	$(FLOW_RUN) CORNER=WC RUN_SCRIPT=$(FLOW_ROOT)/flow/scan_reorder.tcl RUN_LOG_NAME_STEM=4_1_scan_reorder \
		REORDER_INPUT=4_1_cts_tree.odb REORDER_OUTPUT=4_1_scan_reorder.odb
	test -s $(FLOW_RESULTS)/4_1_scan_reorder.odb
	cp $< $@

$(FLOW_STAMPS)/cts_setup.done: $(FLOW_STAMPS)/cts_setup.sum $(FLOW_STAMPS)/reorder.done
	rm -f $(FLOW_RESULTS)/4_2_cts_setup.odb
	$(FLOW_RUN) CORNER=WC RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_setup \
		REPAIR_STEP=setup REPAIR_INPUT=4_1_scan_reorder.odb REPAIR_OUTPUT=4_2_cts_setup.odb
	test -s $(FLOW_RESULTS)/4_2_cts_setup.odb
	cp $< $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sum $(FLOW_STAMPS)/cts_setup.done
	rm -f $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc
	$(FLOW_RUN) CORNER=BC RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_repair.tcl RUN_LOG_NAME_STEM=4_3_cts_hold \
		REPAIR_STEP=hold REPAIR_INPUT=4_2_cts_setup.odb REPAIR_OUTPUT=4_cts.odb REPAIR_SDC=4_cts.sdc
	test -s $(FLOW_RESULTS)/4_cts.odb && test -s $(FLOW_RESULTS)/4_cts.sdc
	cp $< $@

$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/route.sum $(FLOW_STAMPS)/cts.done
	$(FLOW_ORFS) do-5_1_grt
	cp $< $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.sum $(FLOW_STAMPS)/global_route.done
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# The ECO on the routed database: a buffer at every output port that a
# register drives; repair steps, each timed on a SPEF extracted from its
# input: setup, slew and hold at SS and then hold at FF in the functional
# mode, hold at FF and then hold and slew at SS in shift mode; and a route
# step that lays the wires of the nets the repairs touched and keeps every
# other. The functional steps also time the chains (flow.sdc frees
# scan_en), so the shift steps are left with scan_en itself and the ports,
# whose budgets count from scan_clk in that mode. Run 27 repaired shift
# mode at SS alone and missed hold by 16.9 ps at FF and 7.7 ps at TT at
# the ing_iq registers. The port buffers go in ahead of the first
# extraction, in a step of their own, because a net rewired in a session
# that holds its extracted parasitics stops the repairs there (EST-0104).
# The closing round's route (below) takes the place of the routed database.
FLOW_ECO_CHANGES = 5_eco_changes.txt

# flow_eco_step: result stem, input database, corner, step
define flow_eco_step
	rm -f $(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1).spef
	$(call flow_extract,$(2),$(1))
	$(FLOW_RUN) CORNER=$(3) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) \
		ECO_STEP=$(4) ECO_SPEF=$(1).spef ECO_CHANGES=$(FLOW_ECO_CHANGES) \
		ECO_INPUT=$(2) ECO_OUTPUT=$(1).odb
	test -s $(FLOW_RESULTS)/$(1).odb
endef

# flow_eco_route: result stem, input database
define flow_eco_route
	rm -f $(FLOW_RESULTS)/$(1).odb
	$(FLOW_RUN) CORNER=WC RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) \
		ECO_STEP=route ECO_CHANGES=$(FLOW_ECO_CHANGES) ECO_INPUT=$(2) ECO_OUTPUT=$(1).odb
	test -s $(FLOW_RESULTS)/$(1).odb
endef

$(FLOW_STAMPS)/eco_ports.done: $(FLOW_STAMPS)/eco_ports.sum $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_RESULTS)/5_4_eco_ports.odb $(FLOW_RESULTS)/$(FLOW_ECO_CHANGES)
	$(FLOW_RUN) CORNER=WC RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_ports \
		ECO_STEP=ports ECO_CHANGES=$(FLOW_ECO_CHANGES) \
		ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_ports.odb
	test -s $(FLOW_RESULTS)/5_4_eco_ports.odb
	cp $< $@

$(FLOW_STAMPS)/eco_setup.done: $(FLOW_STAMPS)/eco_setup.sum $(FLOW_STAMPS)/eco_ports.done
	$(call flow_eco_step,5_5_eco_setup,5_4_eco_ports.odb,WC,setup)
	cp $< $@

$(FLOW_STAMPS)/eco_hold.done: $(FLOW_STAMPS)/eco_hold.sum $(FLOW_STAMPS)/eco_setup.done
	$(call flow_eco_step,5_6_eco_hold,5_5_eco_setup.odb,BC,hold)
	cp $< $@

$(FLOW_STAMPS)/eco_shift_ff.done: $(FLOW_STAMPS)/eco_shift_ff.sum $(FLOW_STAMPS)/eco_hold.done
	$(call flow_eco_step,5_7_eco_shift_ff,5_6_eco_hold.odb,BC,shift_ff)
	cp $< $@

$(FLOW_STAMPS)/eco_shift.done: $(FLOW_STAMPS)/eco_shift.sum $(FLOW_STAMPS)/eco_shift_ff.done
	$(call flow_eco_step,5_8_eco_shift,5_7_eco_shift_ff.odb,WC,shift)
	cp $< $@

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.sum $(FLOW_STAMPS)/eco_shift.done
	$(call flow_eco_route,5_9_eco_route,5_8_eco_shift.odb)
	cp $< $@

# Closing round: hold at FF in both modes once more, on the ECO's routed
# database and its own extraction, and a route of what that touched. An
# ECO step times a long port net with the coupling of its neighbours'
# wires, which later steps and the route take up or lay again. Run 33's
# ing_iq[121] net had 19.4 fF in the extraction of its shift-mode FF step
# (+18.2 ps) and 8.9 fF after the route, where it signed off at -16.7 ps.
# A round that changes nothing routes nothing.
$(FLOW_STAMPS)/closing_hold.done: $(FLOW_STAMPS)/closing_hold.sum $(FLOW_STAMPS)/eco.done
	$(call flow_eco_step,5_10_closing_hold,5_9_eco_route.odb,BC,hold)
	cp $< $@

$(FLOW_STAMPS)/closing_shift.done: $(FLOW_STAMPS)/closing_shift.sum $(FLOW_STAMPS)/closing_hold.done
	$(call flow_eco_step,5_11_closing_shift,5_10_closing_hold.odb,BC,shift_ff)
	cp $< $@

$(FLOW_STAMPS)/closing.done: $(FLOW_STAMPS)/closing.sum $(FLOW_STAMPS)/closing_shift.done
	$(call flow_eco_route,5_12_closing_route,5_11_closing_shift.odb)
	cp $(FLOW_RESULTS)/5_12_closing_route.odb $(FLOW_RESULTS)/5_route.odb
	cp $< $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.sum $(FLOW_STAMPS)/closing.done
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_ORFS) do-gds
	cp $< $@

# ----------------------------------------------------------------------------
# Results at placement
# ----------------------------------------------------------------------------

place-report: place
	mkdir -p $(FLOW_WORK)/place_report
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl \
		RUN_LOG_NAME_STEM=place_report FLOW_REPORT_DIR=$(FLOW_WORK)/place_report
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/render_place.py $(FLOW_WORK)/place_report

# Keep-outs hold only once placement is legal, so the check reads the
# detailed placement
check-floorplan: place
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb \
	CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	CHECK_SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt \
		$(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# flow/extract.tcl on its bad inputs, each of which must fail with the
# message its line names and leave no SPEF. A session that passes, fails
# without that message or reports any other error fails the case.
EXTRACT_CASES = $(FLOW_ROOT)/tests/cases/extract_cases.txt

extract-cases: place
	@mkdir -p $(FLOW_WORK)/extract_cases
	@cases=0; missed=0; \
	while read -r input expected; do \
		case $$input in ''|'#'*) continue ;; esac; \
		cases=$$((cases + 1)); \
		log=$(FLOW_WORK)/extract_cases/$${input%.odb}.log; \
		rm -f $(FLOW_RESULTS)/extract_case.spef; \
		if [ -z "$$expected" ]; then \
			echo "extract-cases: $$input names no expected message"; \
			missed=$$((missed + 1)); \
			continue; \
		elif $(FLOW_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=extract_case \
			EXTRACT_INPUT=$$input EXTRACT_SPEF=extract_case.spef < /dev/null > $$log 2>&1; then \
			result="passed, a failure expected"; \
		elif [ -e $(FLOW_RESULTS)/extract_case.spef ]; then \
			result="left a SPEF"; \
		elif ! grep -qF -- "$$expected" $$log; then \
			result="failed without \"$$expected\""; \
		elif grep -E '^(\[ERROR |Error: )' $$log | grep -vqF -- "$$expected"; then \
			result="failed with another error: $$(grep -E '^(\[ERROR |Error: )' $$log \
				| grep -vF -- "$$expected" | head -n 1)"; \
		else \
			echo "extract-cases: $$input fails with \"$$expected\" as expected"; \
			continue; \
		fi; \
		missed=$$((missed + 1)); \
		echo "extract-cases: $$input $$result (log $$log)"; \
	done < $(EXTRACT_CASES); \
	rm -f $(FLOW_RESULTS)/extract_case.spef; \
	echo "extract-cases: $$((cases - missed)) of $$cases cases rejected as expected"; \
	[ $$cases -gt 0 ] && [ $$missed -eq 0 ]

flow-clean:
	rm -rf $(FLOW_WORK)
