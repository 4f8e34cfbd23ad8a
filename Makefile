# gully_sched: model, bench, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/gully_sched.toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

include flow/flow.mk

include flow/eco_r11.mk

include flow/eco_r12.mk

# The final database of release 1.0 is the post-route ECO's (flow/eco.mk),
# that of release 1.1 the ECO's of flow/eco_r11.mk.
FINAL_RESULTS = $(ECO_RESULTS)
VIEWS_RESULTS = $(FINAL_RESULTS)
include flow/views.mk

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: help model-test cases-check bench coverage reset-x mutants early check-place ci signoff

help:
	@echo "make ci          model tests, case check, reset simulation and the function checks beside the flow to global placement, then early sign-off and floorplan check"
	@echo "make bench       signoff --only lock,design,bench"
	@echo "make reset-x     four-state reset simulation under Icarus"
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

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(SIGNOFF_OUT)/coverage

RESET_X_OUT ?= build/reset_x
RESET_X_FLAGS ?=

reset-x:
	FLOW_HOME=$(FLOW_HOME) python3 checks/reset_x.py --out $(RESET_X_OUT) $(RESET_X_FLAGS)

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(SIGNOFF_OUT)/mutants

# CI
# The function checks run beside the flow, which stops at global placement.
# The CI machine's core count is not known, so we size for 15 cores: the
# flow's threads, one sign-off run's jobs and one single-threaded step.
.PHONY: ci-checks ci-flow function function-r11 eco-mutants ci-model-test ci-cases-check ci-reset-x ci-formal-wrf-row-amount ci-formal-swap-seen-reset ci-names-test

CI_CORES ?= 15
CI_JOBS = 3
CI_SIGNOFF_JOBS = $(shell jobs=$$(($(CI_CORES) - $(FLOW_THREADS) - 1)); echo $$((jobs > 0 ? jobs : 1)))
CI_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

timed = start=$$(date +%s); $(1); status=$$?; \
  echo "ci: $@ took $$(($$(date +%s) - start)) s, exit $$status"; exit $$status

ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-checks

ci-checks: early check-place function function-r11 eco-mutants ci-model-test ci-cases-check ci-reset-x ci-formal-wrf-row-amount \
  ci-formal-swap-seen-reset ci-names-test

ci-model-test ci-cases-check ci-reset-x ci-formal-wrf-row-amount ci-formal-swap-seen-reset ci-names-test: ci-%:
	$(call timed,$(MAKE) --no-print-directory $*)

# The patched sources are written here once, not in the proof's own make
# beside function-r11, which reads them.
ci-formal-swap-seen-reset: r11-sources

function:
	$(call timed,$(SIGNOFF) run $(CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function)

# Self-test of the renaming of release 1.1's files.synth (make r11-names)
.PHONY: names-test
names-test:
	bash tests/names/run.sh build/names_test

# Hand-placed mutants of the release 1.1 ECO
ECO_MUTANT_JOBS ?= 6

eco-mutants:
	$(call timed,python3 checks/eco_mutants.py -j $(ECO_MUTANT_JOBS) --out build/eco_mutants)

# Release 1.1's function checks on the patched sources
function-r11: r11-sources
	$(call timed,$(SIGNOFF) run $(R11_CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/r11_function)

# ORFS is handed several goals at once in each stage, and under a parallel
# make they would run side by side, so the flow gets a serial make.
ci-flow:
	$(call timed,$(MAKE) --no-print-directory -j1 gplace)

# Constraints and taps on the globally placed database
early: ci-flow
	$(call timed,$(SIGNOFF) run $(CONFIG) -j $(CI_SIGNOFF_JOBS) --early $(CI_ODB) --out $(SIGNOFF_OUT)/early)

# Cells reach their rows and leave the macro keep-outs only in detailed
# placement, so the keep-outs are judged in make signoff.
check-place: ci-flow
	$(call timed,$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(CI_ODB) PLACEMENT_STAGE=global)

# Everything, outside CI
# Release 1.0, release 1.1 (flow/eco_r11.mk) and release 1.2
# (flow/eco_r12.mk): for each, the hand-off views, the whole sign-off run,
# the idle power check on the same netlist and parasitics, and our own checks
# on its final database. Release 1.2's sign-off compares the committed views
# with its own. A failure anywhere fails the release's target, after every
# check has run. SIGNOFF_FLAGS=--record adds the runs to runs/signoff.csv.
IDLE_CONFIG := signoff/gully_sched_idle.toml
SIGNOFF_FLAGS ?=
R11_VIEWS = build/r11/views
R11_CHECKS = CHECK_GDS=$(R11_RESULTS)/6_final.gds CHECK_FINAL_ODB=$(R11_RESULTS)/6_final.odb \
  CHECK_CTS_ODB=$(R11_RESULTS)/6_final.odb CHECK_SPEF=$(R11_RESULTS)/6_final.spef \
  SCAN_NETLIST=$(R11_RESULTS)/6_final.v SCAN_CHAINS=$(R11_RESULTS)/scan_chains.txt SCAN_WORK=build/r11/scan \
  PLACED_ODB=$(R11_RESULTS)/6_final.odb VIEWS_RESULTS=$(R11_RESULTS) VIEWS_OUT=$(R11_VIEWS) \
  RESET_X_OUT=build/r11/reset_x RESET_X_FLAGS="$(addprefix --rtl-override $(R11_SOURCES)/rtl/,$(R11_RTL_CHANGED))"
R11_RTL_CHANGED = $(notdir $(RTL_FILES))
R12_VIEWS = build/r12/views
R12_CHECKS = CHECK_GDS=$(R12_RESULTS)/6_final.gds CHECK_FINAL_ODB=$(R12_RESULTS)/6_final.odb \
  CHECK_CTS_ODB=$(R12_RESULTS)/6_final.odb CHECK_SPEF=$(R12_RESULTS)/6_final.spef \
  SCAN_NETLIST=$(R12_RESULTS)/6_final.v SCAN_CHAINS=$(R12_RESULTS)/scan_chains.txt SCAN_WORK=build/r12/scan \
  PLACED_ODB=$(R12_RESULTS)/6_final.odb VIEWS_RESULTS=$(R12_RESULTS) VIEWS_OUT=$(R12_VIEWS) \
  RESET_X_OUT=build/r12/reset_x RESET_X_FLAGS="$(addprefix --rtl-override $(R11_SOURCES)/rtl/,$(R11_RTL_CHANGED))"
R10_CHECKS = CHECK_CTS_ODB=$(FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef

# make signoff builds every stage of the three releases in one serial make
# first, since a stage deletes its results as it starts and release 1.2
# starts from release 1.1's final database. It then runs the three
# releases' checks side by side, each with its own log, printed at the end,
# and takes its exit status from release 1.2 alone. SIGNOFF_SHARE_JOBS is
# each release's share of the sign-off jobs.
SIGNOFF_SHARE_JOBS ?= 5
.PHONY: signoff-r10 signoff-r11 signoff-r12 checks-r10 checks-r11 checks-r12

signoff:
	$(MAKE) --no-print-directory -j1 eco r11-names r11 r12
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(MAKE) --no-print-directory checks-r10 SIGNOFF_JOBS=$(SIGNOFF_SHARE_JOBS) > $(SIGNOFF_OUT)/signoff-r10.log 2>&1 & r10=$$!; \
	$(MAKE) --no-print-directory checks-r11 SIGNOFF_JOBS=$(SIGNOFF_SHARE_JOBS) > $(SIGNOFF_OUT)/signoff-r11.log 2>&1 & r11=$$!; \
	$(MAKE) --no-print-directory checks-r12 SIGNOFF_JOBS=$(SIGNOFF_SHARE_JOBS) > $(SIGNOFF_OUT)/signoff-r12.log 2>&1 || status=1; \
	wait $$r10; r10_status=$$?; wait $$r11; r11_status=$$?; \
	cat $(SIGNOFF_OUT)/signoff-r10.log $(SIGNOFF_OUT)/signoff-r11.log $(SIGNOFF_OUT)/signoff-r12.log; \
	echo "make signoff: release 1.0 exit $$r10_status, release 1.1 exit $$r11_status, release 1.2 exit $$status"; \
	exit $$status

signoff-r10: eco
	$(MAKE) --no-print-directory checks-r10

signoff-r11: r11
	$(MAKE) --no-print-directory checks-r11

signoff-r12: r12
	$(MAKE) --no-print-directory checks-r12

checks-r10:
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(SIGNOFF) run $(IDLE_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(SIGNOFF_OUT)/idle || status=1; \
	python3 checks/idle_power.py $(SIGNOFF_OUT)/full/report.json $(SIGNOFF_OUT)/idle/report.json || status=1; \
	for check in own-checks scan-shift reset-x check-floorplan views-check; do \
	  $(MAKE) --no-print-directory $$check $(R10_CHECKS) || status=1; \
	done; \
	exit $$status

# Release 1.1's chain balance is its listed miss (signoff/pending).
checks-r11:
	@status=0; \
	$(MAKE) --no-print-directory views $(R11_CHECKS) || status=1; \
	$(SIGNOFF) run $(R11_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r11_full || status=1; \
	$(SIGNOFF) run $(R11_IDLE_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(SIGNOFF_OUT)/r11_idle || status=1; \
	python3 checks/idle_power.py $(SIGNOFF_OUT)/r11_full/report.json $(SIGNOFF_OUT)/r11_idle/report.json || status=1; \
	for check in own-checks scan-shift reset-x check-floorplan views-check; do \
	  $(MAKE) --no-print-directory $$check $(R11_CHECKS) || status=1; \
	done; \
	exit $$status

checks-r12:
	@status=0; \
	$(MAKE) --no-print-directory views $(R12_CHECKS) || status=1; \
	$(SIGNOFF) run $(R12_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/r12_full || status=1; \
	$(SIGNOFF) run $(R12_IDLE_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(SIGNOFF_OUT)/r12_idle || status=1; \
	python3 checks/idle_power.py $(SIGNOFF_OUT)/r12_full/report.json $(SIGNOFF_OUT)/r12_idle/report.json || status=1; \
	for check in own-checks scan-shift reset-x check-floorplan views-check; do \
	  $(MAKE) --no-print-directory $$check $(R12_CHECKS) || status=1; \
	done; \
	exit $$status

# Own checks
# Each prints a FIGURE line and PASS or FAIL, and fails on a missing input.
# The clock skew check runs on the tree's database until a final one exists.
.PHONY: own-checks stack-shapes slvt-pct strap-share-pct utilization-pct port-skew-ps

PYTHON_EXE ?= python3
CHECK_GDS ?= $(FINAL_RESULTS)/6_final.gds
CHECK_FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
CHECK_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
CHECK_CTS_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CHECK_SPEF ?=
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

stack-shapes:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) checks/stack_shapes.py $(CHECK_GDS)

slvt-pct:
	ODB=$(CHECK_FINAL_ODB) $(CHECK_OPENROAD) checks/slvt_pct.tcl

strap-share-pct:
	ODB=$(CHECK_FINAL_ODB) $(CHECK_OPENROAD) checks/strap_share_pct.tcl

utilization-pct:
	ODB=$(CHECK_FLOORPLAN_ODB) $(CHECK_OPENROAD) checks/utilization_pct.tcl

# The slow corner's Liberty files are those that the flow settings name.
port-skew-ps:
	SLOW_LIB_FILES="$$(MAKEFLAGS= make -s --no-print-directory -f flow/config.mk -f $(FLOW_PLATFORM)/config.mk \
	  --eval 'slow-libs: ; @echo $$(SLOW_LIB_FILES)' slow-libs)" \
	  PLATFORM_DIR=$(FLOW_PLATFORM) ODB=$(CHECK_CTS_ODB) SPEF=$(CHECK_SPEF) \
	  $(CHECK_OPENROAD) checks/port_skew_ps.tcl

own-checks:
	@status=0; \
	for check in stack-shapes slvt-pct strap-share-pct utilization-pct port-skew-ps; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Scan
# SCAN_ODB runs the check on a netlist written from that database instead,
# for example $(PLACED_ODB) before a final netlist exists.
# Proof that the row-update mutant of wrf_stuff is unobservable
.PHONY: formal-wrf-row-amount
formal-wrf-row-amount:
	sby -f tests/formal/wrf_row_amount.sby -d build/formal/wrf_row_amount

# Proof that the swap_seen_reset_1 mutant of release 1.1 is equivalent.
# FORMAL_MUTANT=flag_reset_1, or another mutant of demand_acc in
# eco/mutants.toml, runs the same miter on that mutant, which must then fail.
FORMAL_MUTANT ?= swap_seen_reset_1

.PHONY: formal-swap-seen-reset
formal-swap-seen-reset: r11-sources
	python3 tests/formal/mutant_source.py $(FORMAL_MUTANT) --out build/formal/mutant/demand_acc_mutant.sv
	sby -f tests/formal/swap_seen_reset.sby -d build/formal/$(FORMAL_MUTANT)

.PHONY: scan-shift
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

# Each release's checks run side by side in make signoff, so each takes a
# work folder of its own.
SCAN_WORK ?= build/scan/run

scan-shift:
	python3 checks/scan_shift.py $(if $(SCAN_ODB),--odb $(SCAN_ODB),--netlist $(SCAN_NETLIST)) \
	  --chains $(SCAN_CHAINS) --work $(SCAN_WORK)
