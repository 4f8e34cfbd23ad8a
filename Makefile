# gully_sched: model, bench, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/gully_sched.toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

include flow/flow.mk

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: help model-test cases-check bench mutants early check-place ci signoff

help:
	@echo "make ci          model tests, case check, bench and mutants, flow through detailed placement, early sign-off, floorplan check"
	@echo "make bench       signoff --only lock,design,bench"
	@echo "make place       flow through detailed placement (NUM_CORES via FLOW_THREADS, default 8)"
	@echo "make signoff     the whole flow to GDS and the whole sign-off run"

# Model and cases
model-test:
	python3 -m pytest -q model

cases-check:
	python3 tests/cases/gen_cases.py --check

# Function
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(SIGNOFF_OUT)/mutants

# Constraints and taps on a placed database
early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# Keep-outs and legal rows only hold after detailed placement, so CI checks
# that database.
check-place: place
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(PLACED_ODB)

ci: model-test cases-check bench mutants early check-place

# Everything, outside CI
signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full
