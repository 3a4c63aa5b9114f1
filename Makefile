# ============================================================================
# Makefile : Nubrel-TAE build, test and sign-off targets
# ============================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench unit divider xcheck xcheck-final scan physical physical-cases coefficients signoff signoff-early clean

all: bench place

# Landing checks
ci:
	scripts/ci.sh

# Function
coefficients:
	python3 scripts/farrow_coefficients.py

bench:
	tb/run_bench.sh

divider:
	tests/divider/run.sh

xcheck: synth
	tests/xcheck/run.sh

unit:
	for unit in config_regs tracker correlator farrow_engine; do tests/unit/run_unit.sh $$unit || exit 1; done
	tests/unit/align_buffer_run.sh

# Checks of the final database
FINAL = build/flow/results/asap7/nubrel_tae/base

xcheck-final: final
	tests/xcheck/run.sh $(FINAL)/6_final.odb

scan: final
	tests/scan/run.sh $(FINAL)/6_final.odb

# Divider simulation on the final netlist. DIVIDER_NETLIST given on the
# command line names another netlist, without the flow.
.PHONY: divider-final
DIVIDER_NETLIST = $(FINAL)/6_final.v

divider-final: $(if $(filter command line,$(origin DIVIDER_NETLIST)),,final)
	tests/divider/run.sh --netlist $(DIVIDER_NETLIST)

physical: final
	scripts/physical_checks.sh $(FINAL)/2_floorplan.odb $(FINAL)/6_final.odb \
		$(FINAL)/6_final.spef build/signoff/physical

# The physical checks on their bad inputs, each of which must fail
physical-cases: final
	scripts/physical_checks.sh --cases $(FINAL)/2_floorplan.odb $(FINAL)/6_final.odb \
		$(FINAL)/6_final.spef build/signoff/physical_cases

# Hand-off views of the final database and their read-back. HANDOFF_RESULTS
# given on the command line names another results folder, without the flow.
.PHONY: handoff handoff-cases
HANDOFF_RESULTS = $(FINAL)

handoff: $(if $(filter command line,$(origin HANDOFF_RESULTS)),,final)
	scripts/handoff.sh $(HANDOFF_RESULTS) build/handoff

# The read-back on its bad inputs, each of which must fail
handoff-cases:
	scripts/handoff.sh --cases build/handoff

# Power and area breakdown of the final and placed databases, with the
# workload activity of each netlist. POWER_RESULTS given on the command line
# names another results folder, without the flow.
.PHONY: power-breakdown power-cases
POWER_RESULTS = $(FINAL)

power-breakdown: $(if $(filter command line,$(origin POWER_RESULTS)),,final)
	scripts/power_breakdown.sh $(POWER_RESULTS) build/power

# The breakdown on its bad inputs, each of which must fail
power-cases: $(if $(filter command line,$(origin POWER_RESULTS)),,final)
	scripts/power_breakdown.sh --cases $(POWER_RESULTS) build/power_cases

# Sign-off: the flow to GDS, the sign-off command and the project's checks
signoff: final
	scripts/signoff.sh

signoff-early: place
	signoff run signoff/nubrel_tae.toml --early build/flow/results/asap7/nubrel_tae/base/3_3_place_gp.odb --out build/signoff/early

clean:
	rm -rf build/flow build/signoff build/ci

include flow.mk
