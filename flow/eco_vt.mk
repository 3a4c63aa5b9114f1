# ============================================================================
# eco_vt.mk : the VT-swap step after the ECO's route
# ============================================================================

# Hold misses that the ECO's route leaves are mended by giving buffers on
# the failing paths the RVT twin of their cell, without a new route
# (flow/eco_vt.tcl). The step sits between the ECO and the final stage. It
# is kept in a makefile of its own, included by the Makefile after
# flow.mk, because the ECO's fingerprint covers flow.mk: the release
# run 29 had routed its ECO when the step was written, and an edit of
# flow.mk would have laid every wire again.

FLOW_VT_INPUTS = $(addprefix $(FLOW_ROOT)/,flow/eco_vt.tcl flow/eco_vt.mk)
FLOW_VT_PASSES = 5

$(FLOW_STAMPS)/eco_vt.sum: $(FLOW_STAMPS)/eco.sum FORCE
	$(call flow_fingerprint,$@,$< $(FLOW_VT_INPUTS),1d,$(FLOW_VT_PASSES))

# flow_vt_step: step, corner, input, output
define flow_vt_step
	$(FLOW_RUN) CORNER=$(2) RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_10_eco_vt_$(1) \
		ECO_VT_STEP=$(1) ECO_VT_INPUT=$(3) ECO_VT_OUTPUT=$(4) ECO_VT_SPEF=5_10_eco_vt.spef \
		ECO_VT_LIST=5_10_eco_vt_cells.txt ECO_VT_PASSES=$(FLOW_VT_PASSES)
endef

$(FLOW_STAMPS)/eco_vt.done: $(FLOW_STAMPS)/eco_vt.sum $(FLOW_STAMPS)/eco.done
	rm -f $(FLOW_RESULTS)/5_10_eco_vt*
	$(call flow_extract,5_9_eco_route.odb,5_10_eco_vt)
	$(call flow_vt_step,shift,BC,5_9_eco_route.odb,5_10_eco_vt_shift.odb)
	test -s $(FLOW_RESULTS)/5_10_eco_vt_shift.odb
	$(call flow_vt_step,func,BC,5_10_eco_vt_shift.odb,5_10_eco_vt.odb)
	test -s $(FLOW_RESULTS)/5_10_eco_vt.odb
	$(call flow_vt_step,check_func,WC,5_10_eco_vt.odb,)
	$(call flow_vt_step,check_shift,WC,5_10_eco_vt.odb,)
	cp $(FLOW_RESULTS)/5_10_eco_vt.odb $(FLOW_RESULTS)/5_route.odb
	cp $< $@

# The final stage reads 5_route.odb, which this step writes last
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/eco_vt.done

.PHONY: eco-vt
eco-vt: $(FLOW_STAMPS)/eco_vt.done
