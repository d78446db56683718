# ---------------------------------------------------------------------------
#  Makefile          build, check and sign off bdm_chip
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

CONFIG       := signoff/bdm_chip.toml
RESULTS      := build/flow/results/ihp-sg13g2/bdm_chip/base
# The final database and GDS come from the ECO stage on the routed one.
FINAL        := build/flow/results/ihp-sg13g2/bdm_chip/eco
NUM_CORES    ?= 8
export NUM_CORES

.PHONY: help
help:
	@echo "make ci          checks that CI runs on every change"
	@echo "make model       regenerate the test vectors in tests/cases"
	@echo "make synth|floorplan|gpl|place|cts|grt|route|finish|eco   flow up to that stage"
	@echo "make signoff     every stage to GDS, then the whole sign-off and own checks"
	@echo "make views       hand-off views of the final database into build/views"
	@echo "make drc-extra   drc of the final GDS with the kit's extra rules"
	@echo "make pad-map     regenerates doc/pad_map.rst from the final DEF"
	@echo "make probe-sgb-bins  the timing run at 36 and at 17 Doppler bins"
	@echo "make probe-chan-accuracy  channelizer outputs against the specification's bound"
	@echo "make probe-rand-reset  the register run from random power-up values"
	@echo "make probe-spi-reset  an SPI frame held open across the reset release"
	@echo "make probe-weak-burst  a weak burst beside a strong one at 768-sample bits"
	@echo "make probe-slow-bursts  whole FGB messages at 512 and 768-sample bits"
	@echo "make measure-fgb-accuracy  the FGB rows of the record accuracy table"
	@echo "make measure-sgb-accuracy  the SGB rows of the record accuracy table"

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

# CI builds the flow only to detailed placement, so these runs name the
# variant base, whose netlist that build has.
.PHONY: bench four-state
bench:
	signoff run $(CONFIG) -D variant=base --only lock,design,bench,coverage,mutants --out build/signoff/bench

four-state:
	scripts/four_state.sh build/four_state +samples=120
	! scripts/four_state.sh build/four_state_no_reset +samples=2 +skip_reset > /dev/null

# The timing run at 17 Doppler bins, where each group is swept twice: the
# SGB start must still come within a quarter chip (specification, Reports).
# The run with the committed 36 bins comes first, so that a failure of the
# second is the design's and not the probe's.
.PHONY: probe-sgb-bins
probe-sgb-bins:
	scripts/probe_sgb_bins.sh build/probe_sgb 36
	scripts/probe_sgb_bins.sh build/probe_sgb 17

# The channelizer alone on DC, tone and noise inputs, every output within
# the specification's 12.5 LSB of its real-valued formula.
.PHONY: probe-chan-accuracy
probe-chan-accuracy:
	python3 scripts/probe_chan_accuracy.py build/probe_chan

# The register run from all zeros, all ones and eight random starts of
# every register and memory, as on silicon after power-up.
.PHONY: probe-rand-reset
probe-rand-reset:
	scripts/probe_rand_reset.sh build/probe_rand 8

# A write frame whose spi_cs_n is low across the release of rst_n, after
# 1, 2 or 3 clk_core edges during the reset. Every such frame must be
# discarded. The runs with no edge are the limit that the integration
# notes give (section Reset), and are only printed.
SPI_RESET_EDGES ?= 1 2 3
.PHONY: probe-spi-reset
probe-spi-reset:
	scripts/probe_spi_reset.sh build/probe_spi_reset $(SPI_RESET_EDGES)

# A burst 10.5 dB under a modulated one, 16 channels away, at the
# standard 768-sample bits: both must hold a context within the carrier
# detector's latency after the weak burst's first sample.
.PHONY: probe-weak-burst
probe-weak-burst:
	scripts/probe_weak_burst.sh build/probe_weak_burst

# Whole FGB messages at the standard 768-sample bits, each case its own
# run and PROBE_JOBS runs side by side: lone bursts stamped within 26
# samples, and a weak burst beside a strong one with both records exact.
.PHONY: probe-slow-bursts
probe-slow-bursts:
	scripts/probe_slow_bursts.sh build/probe_slow_bursts

# The FGB rows of the accuracy table (specification, Demodulator), about
# a million samples on the RTL bench. With its bench build it takes about
# 17 minutes at three runs side by side, so it stays out of CI.
.PHONY: measure-fgb-accuracy
measure-fgb-accuracy:
	python3 scripts/measure_fgb_accuracy.py build/measure_fgb --jobs 3

# The SGB rows of the same table, and the row of FGB bursts with an SGB
# burst, on the same scratch bench: about two million samples, 24 minutes
# at three runs side by side after the bench build, so outside CI.
.PHONY: measure-sgb-accuracy
measure-sgb-accuracy:
	python3 scripts/measure_sgb_accuracy.py build/measure_sgb --jobs 3

# ---------------------------------------------------------------------------
#  Flow
# ---------------------------------------------------------------------------

FLOW_STAGES := synth floorplan gpl place cts grt route finish eco

.PHONY: $(FLOW_STAGES)
$(FLOW_STAGES):
	scripts/flow_stage.sh $@

.PHONY: early check-floorplan
early: gpl
	signoff run $(CONFIG) -D variant=base --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# The floorplan check reads the legal placement: global placement may
# leave a cell overlapping a placement blockage (two repair buffers sat
# in the kept-out corner's edge after global placement, and outside it
# once legalized).
check-floorplan: place
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

# ---------------------------------------------------------------------------
#  Continuous integration
# ---------------------------------------------------------------------------

# Steps of one quoted group run side by side; a group starts when the
# one before it has ended.
.PHONY: ci
ci:
	scripts/ci.sh "test-model test-layers test-pad-map test-current-density four-state synth" "bench place probe-sgb-bins probe-chan-accuracy probe-rand-reset probe-spi-reset probe-weak-burst probe-slow-bursts" "early check-floorplan"

# ---------------------------------------------------------------------------
#  Sign-off
# ---------------------------------------------------------------------------

# Every stage to the GDS, the whole sign-off, then the project's own
# checks of the final database and of sign-off's current files.
.PHONY: signoff signoff-run current-density scan-final check-gds check-layers test-layers
signoff:
	CI_STOP_ON_FAILURE=1 scripts/ci.sh "eco four-state" "check-gds check-layers signoff-run scan-final" "current-density drop-map"

check-gds: eco
	$(PYTHON_EXE) scripts/check_gds_corner.py $(FINAL)/6_final.gds --odb $(FINAL)/6_final.odb

# Stands in for sign-off's routing top_layer item, which counts the bond
# pads' ports (see signoff/pending).
check-layers: eco test-layers
	python3 scripts/check_signal_layers.py $(FINAL)/6_final.def --top Metal5

test-layers:
	python3 scripts/check_signal_layers.py tests/layers/good.def
	! python3 scripts/check_signal_layers.py tests/layers/bad.def > /dev/null

# SIGNOFF_ARGS=--record rewrites runs/signoff.csv from the run's figures.
SIGNOFF_ARGS ?=
signoff-run: eco
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

current-density: test-current-density
	python3 scripts/current_density.py build/signoff/bdm_chip

# The bad run must fail on its rail span, not for want of a file.
.PHONY: test-current-density
test-current-density:
	python3 scripts/current_density.py tests/current_density/good --nets VSS
	! python3 scripts/current_density.py tests/current_density/bad --nets VSS > /dev/null
	(python3 scripts/current_density.py tests/current_density/bad --nets VSS || true) | grep -x "FAIL Metal1-rail"

# The kit's extra DRC rules, which the whole run leaves out at this size
.PHONY: drc-extra
drc-extra: eco
	signoff run signoff/bdm_chip_extra.toml --only drc --out build/signoff/drc_extra

# Drop maps of the whole run's voltage files
.PHONY: drop-map
drop-map:
	python3 scripts/drop_map.py build/signoff/bdm_chip VDD build/signoff/bdm_chip/ir/VDD_drop.png
	python3 scripts/drop_map.py build/signoff/bdm_chip VSS build/signoff/bdm_chip/ir/VSS_drop.png

scan-final: eco
	scripts/scan_shift.sh $(FINAL)/6_final.odb $(FINAL)/scan_chains.txt build/scan/final

# The pad map is generated from the final DEF and committed in doc/.
.PHONY: pad-map test-pad-map
pad-map: eco
	python3 scripts/pad_map.py $(FINAL)/6_final.def

# The bad DEF must fail on its mismatches (exit 1), not for want of a
# LEF (exit 2).
test-pad-map:
	rc=0; python3 scripts/pad_map.py tests/cases/pad_map_bad.def --check-only > /dev/null || rc=$$?; test $$rc -eq 1

# Hand-off views of the ECO stage's final database, which make eco
# builds. No flow stage is run from here.
.PHONY: views
views:
	scripts/views.sh $(FINAL) build/views
	scripts/views_readback.sh build/views
