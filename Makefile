# ============================================================================
# Makefile : Nubrel-TAE build, test and sign-off targets
# ============================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench unit divider xcheck coefficients signoff signoff-early clean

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

# Sign-off: the flow ends at placement, so the layout checks stand open
signoff: place
	signoff run signoff/nubrel_tae.toml

signoff-early: place
	signoff run signoff/nubrel_tae.toml --early build/flow/results/asap7/nubrel_tae/base/3_3_place_gp.odb --out build/signoff/early

clean:
	rm -rf build/flow build/signoff build/ci

include flow.mk
