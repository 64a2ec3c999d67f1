# tudela-wfbp

SHELL := /bin/bash
SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_CORES ?= 8
# Extra arguments for the two full sign-off runs of 'make signoff' (--record writes the result into runs/signoff.csv)
SIGNOFF_ARGS ?=

include flow/flow.mk
include flow/checks.mk
include flow/views.mk

.PHONY: all test cases model-test four-state clock-gates crossing-order check-bumps check-bumps-fault bench early test-lanes signoff pictures

all: wfbp_top-final

# What CI runs
test: model-test four-state clock-gates crossing-order check-tech check-tech-fault check-bumps check-bumps-fault bench ci-flow check-floorplan check-floorplan-fault early
	@echo "test: every step passed"

# Reference model and its cases
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Four-state reset check and its planted fault
four-state:
	tests/four_state/run.sh
	tests/four_state/fault.sh

# STATUS fields that cross together read in an order that keeps their meaning, with every crossing path
# at either end of its bound, and the check fails on a planted fault
crossing-order:
	tests/crossing_order/run.sh
	tests/crossing_order/fault.sh

# Architectural clock gates close while their units are idle, and the check fails on two planted faults
clock-gates:
	tests/clock_gates/run.sh
	tests/clock_gates/fault.sh

# The top's bump source points in the sign-off configuration against the script that generates them for the die
TOP_DIE_UM ?= 446.580 419.088
check-bumps:
	$(PYTHON) scripts/bump_sources.py $(TOP_DIE_UM) --check signoff/wfbp_top.toml

# The same check on a copy with one point moved by 1 um must fail
check-bumps-fault:
	@mkdir -p build/checks
	sed '0,/\["M9", 7.54, 28.50\]/s//["M9", 8.54, 28.50]/' signoff/wfbp_top.toml > build/checks/bumps_fault.toml
	@if $(PYTHON) scripts/bump_sources.py $(TOP_DIE_UM) --check build/checks/bumps_fault.toml; then \
	    echo "check-bumps-fault: a moved bump point was not caught"; exit 1; \
	else echo "check-bumps-fault: the moved point was caught, as it should be"; fi

# Testbench, mutants and configuration at both levels
bench:
	$(SIGNOFF) run signoff/wfbp_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench_wfbp_part
	$(SIGNOFF) run signoff/wfbp_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench_wfbp_top

# Constraints and taps before routing
early: build/wfbp_part/3_global_place.odb build/wfbp_top/synth.v
	$(SIGNOFF) run signoff/wfbp_part.toml -j $(SIGNOFF_CORES) --early build/wfbp_part/3_global_place.odb --out build/signoff/early_wfbp_part
	$(SIGNOFF) run signoff/wfbp_top.toml -j $(SIGNOFF_CORES) --early build/wfbp_top/synth.v -D part_views=build/wfbp_part/abstract --out build/signoff/early_wfbp_top

# Full sign-off of both levels from a clean checkout
# Every check runs; the target fails if any of them does
signoff: wfbp_part-final wfbp_top-final
	status=0; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) run signoff/wfbp_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/wfbp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	tests/lanes/run.sh || status=1; \
	exit $$status

# Throughput against lane count (outside the sign-off bench, which can't override parameters)
test-lanes:
	tests/lanes/run.sh

# Layout pictures of the placed levels, from their databases
PICTURE_STAGE ?= 3_place
PICTURE_LEVELS ?= wfbp_part wfbp_top
pictures:
	@mkdir -p $(FLOW_BUILD)/pictures
	for level in $(PICTURE_LEVELS); do \
	    LEVEL=$$level LEVEL_DIR=$(FLOW_BUILD)/$$level DATABASE=$(FLOW_BUILD)/$$level/$(PICTURE_STAGE).odb \
	        BOXES=$(FLOW_BUILD)/pictures/$$level.boxes TECH_DIR=$(TECH_DIR) FLOW_DIR=$(FLOW_DIR) \
	        $(OPENROAD) -no_init -no_splash -exit scripts/layout_boxes.tcl > $(FLOW_BUILD)/pictures/$$level.log 2>&1 || exit 1; \
	    $${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW_BUILD)/pictures/$$level.boxes runs/$${level}_$(PICTURE_STAGE).png 800 || exit 1; \
	done
