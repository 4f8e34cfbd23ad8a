# gully_sched: model, bench, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/gully_sched.toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

include flow/flow.mk

# CI judges the globally placed database, with the scan chains stitched
GPLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: help model-test cases-check bench mutants early early-gplace check-gplace ci signoff

help:
	@echo "make ci          model tests, case check, bench and mutants, flow to global placement, early sign-off, floorplan check"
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

early-gplace: gplace
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(GPLACED_ODB) --out $(SIGNOFF_OUT)/early_gplace

check-gplace: gplace
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(GPLACED_ODB)

ci: model-test cases-check bench mutants early-gplace check-gplace

# Everything, outside CI
signoff: gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full
