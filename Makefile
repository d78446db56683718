# ---------------------------------------------------------------------------
#  Makefile          build, check and sign off bdm_chip
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

CONFIG       := signoff/bdm_chip.toml
RESULTS      := build/flow/results/ihp-sg13g2/bdm_chip/base
NUM_CORES    ?= 8
export NUM_CORES

.PHONY: help
help:
	@echo "make ci          checks that CI runs on every change"
	@echo "make model       regenerate the test vectors in tests/cases"
	@echo "make synth|floorplan|gpl|place|cts|grt|route|finish   flow up to that stage"
	@echo "make signoff     every stage to GDS, then the whole sign-off and own checks"

# ---------------------------------------------------------------------------
#  Model and vectors
# ---------------------------------------------------------------------------

.PHONY: model test-model
model:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q tests/test_model.py

# ---------------------------------------------------------------------------
#  RTL checks
# ---------------------------------------------------------------------------

.PHONY: bench four-state
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

four-state:
	scripts/four_state.sh build/four_state +samples=120
	! scripts/four_state.sh build/four_state_no_reset +samples=2 +skip_reset > /dev/null

# ---------------------------------------------------------------------------
#  Flow
# ---------------------------------------------------------------------------

FLOW_STAGES := synth floorplan gpl place cts grt route finish

.PHONY: $(FLOW_STAGES)
$(FLOW_STAGES):
	scripts/flow_stage.sh $@

.PHONY: early check-floorplan
early: gpl
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-floorplan: gpl
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_3_place_gp.odb \
	  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
#  Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci.sh test-model four-state bench gpl early check-floorplan

# ---------------------------------------------------------------------------
#  Sign-off
# ---------------------------------------------------------------------------

# Every stage to the GDS, the whole sign-off, then the project's own
# checks of the final database and of sign-off's current files.
.PHONY: signoff signoff-run current-density scan-final check-gds
signoff:
	scripts/ci.sh finish check-gds signoff-run current-density scan-final four-state

check-gds: finish
	$(PYTHON_EXE) scripts/check_gds_corner.py $(RESULTS)/6_final.gds --odb $(RESULTS)/6_final.odb

signoff-run: finish
	signoff run $(CONFIG)

current-density:
	python3 scripts/current_density.py build/signoff/bdm_chip

scan-final: finish
	scripts/scan_shift.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt build/scan/final
