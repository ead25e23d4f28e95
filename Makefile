# ============================================================================
# Makefile    build, test and sign-off of the calibration engine
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/cal_engine.toml
BUILD        := build
PLACED_ODB    = build/flow/results/sky130hd/cal_engine/base/3_place.odb

.PHONY: all ci model-test vectors tables unit lanes reset-count signoff-quick early \
        placed-checks signoff clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and generated files
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

tables:
	$(PYTHON) scripts/gen_nco_table.py
	$(PYTHON) scripts/gen_phasor_table.py

# ----------------------------------------------------------------------------
# Unit benches and lane-count builds
# ----------------------------------------------------------------------------

unit:
	$(PYTHON) tests/unit/ddc/run_ddc.py
	$(PYTHON) tests/unit/gram/run_gram.py
	$(PYTHON) tests/unit/solver/run_solver.py

lanes:
	bash scripts/run_lanes.sh

reset-count:
	$(PYTHON) tests/reset_count/run_reset_count.py

# ----------------------------------------------------------------------------
# Flow and own checks
# ----------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk

# Own checks that the placed trial can answer
PLACED_NETLIST = build/flow/results/sky130hd/cal_engine/base/3_place.v

placed-checks: place
	echo "read_db $(PLACED_ODB); write_verilog $(PLACED_NETLIST)" | openroad -no_init -exit
	$(MAKE) --no-print-directory gated-flops GATED_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory handover HANDOVER_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory checks-bad SCAN_NETLIST=$(PLACED_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-quick:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_quick

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

# Every stage from synthesis to GDS, then the command and the own checks on
# the final layout. Every part runs even after a failure, and the target
# fails at the end if any part failed. The hand-off views come before the
# own checks, so that the clock report reads the SPEF that make handoff
# extracts for each corner: run F10's make signoff ran the clock report
# first, on the placement estimate, and read core_clk at 3.17 to 3.97 ns
# where the extracted parasitics give 3.05 to 5.34 ns (record F10).
FINAL_DEF = build/flow/results/sky130hd/cal_engine/base/6_final.def
SIGNOFF_CLOCK_SPEF = $(foreach c,$(HANDOFF_CORNERS),$(c)=$(HANDOFF_DIR)/cal_engine_$(c).spef)

signoff: finish
	status=0; \
	$(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory checks CLOCK_SPEF="$(SIGNOFF_CLOCK_SPEF)" || status=1; \
	$(MAKE) --no-print-directory checks-bad SCAN_NETLIST=build/flow/results/sky130hd/cal_engine/base/6_final.v || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) $(FLOW_CHECK_LEFS) --targets flow/floorplan_targets.json \
	    --config flow/config.mk --pending signoff/pending --report build/flow/checks/floorplan_final.txt || status=1; \
	$(MAKE) --no-print-directory floorplan-check-fails || status=1; \
	exit $$status

ci: model-test signoff-quick place floorplan-check-fails placed-checks early

clean:
	rm -rf $(BUILD)/*
