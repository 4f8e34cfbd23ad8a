# gully_sched: model, bench, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/gully_sched.toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff

include flow/flow.mk

# The final database is the route fix's, after the post-route ECO
# (flow/eco.mk)
FINAL_RESULTS = $(FIX_RESULTS)
VIEWS_RESULTS = $(FINAL_RESULTS)
include flow/views.mk

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: help model-test cases-check bench coverage reset-x mutants early check-place ci signoff

help:
	@echo "make ci          model tests, case check, reset simulation and the function checks beside the flow to global placement, then early sign-off and floorplan check"
	@echo "make bench       signoff --only lock,design,bench"
	@echo "make reset-x     four-state reset simulation under Icarus"
	@echo "make peel-bound  peel loop length against its bound on one bench case (peel-bound-bad, peel-bound-runs)"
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

# Coverage and mutants with the bench at 1.176 ns (signoff/gully_sched_1176.toml)
STANDIN_CONFIG := signoff/gully_sched_1176.toml
STANDIN_PERIOD_NS := 1.176
STANDIN_CHECKS := coverage,mutants

build/design_1176.json: design.json
	mkdir -p build
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); \
	  clock.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' design.json $(STANDIN_PERIOD_NS) $@

.PHONY: standin-function
standin-function: build/design_1176.json
	$(SIGNOFF) run $(STANDIN_CONFIG) -j $(SIGNOFF_JOBS) --only $(STANDIN_CHECKS) --out $(SIGNOFF_OUT)/standin

# CI
# The function checks run beside the flow, which stops at global placement.
# The CI machine's core count is not known, so we size for 15 cores: the
# flow's threads, one sign-off run's jobs and one single-threaded step.
.PHONY: ci-checks ci-flow function hand-mutants ci-model-test ci-cases-check ci-reset-x ci-formal-wrf-row-amount ci-formal-swap-seen-reset \
  ci-peel-bound ci-standin ci-defect-bench

CI_CORES ?= 15
CI_JOBS = 3
CI_SIGNOFF_JOBS = $(shell jobs=$$(($(CI_CORES) - $(FLOW_THREADS) - 1)); echo $$((jobs > 0 ? jobs : 1)))
CI_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FUNCTION_CHECKS = lock,design,bench

timed = start=$$(date +%s); $(1); status=$$?; \
  echo "ci: $@ took $$(($$(date +%s) - start)) s, exit $$status"; exit $$status

ci:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-checks

ci-checks: early check-place function ci-standin hand-mutants ci-model-test ci-cases-check ci-reset-x ci-formal-wrf-row-amount \
  ci-formal-swap-seen-reset ci-peel-bound ci-defect-bench

ci-model-test ci-cases-check ci-reset-x ci-formal-wrf-row-amount ci-formal-swap-seen-reset ci-defect-bench: ci-%:
	$(call timed,$(MAKE) --no-print-directory $*)

ci-standin: build/design_1176.json
	$(call timed,$(SIGNOFF) run $(STANDIN_CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(STANDIN_CHECKS) --out $(SIGNOFF_OUT)/standin)

# The bad bound first, then every bench run at the specification's bound
ci-peel-bound:
	$(call timed,$(MAKE) --no-print-directory peel-bound-bad && $(MAKE) --no-print-directory peel-bound-runs)

function:
	$(call timed,$(SIGNOFF) run $(CONFIG) -j $(CI_SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function)

# Peel loop bound
# The bench under Verilator with tb/peel_bound.sv around it. peel-bound runs
# one case at the specification's bound and must pass. peel-bound-bad sets
# the bound one below the longest peel of that run and must see the checker
# fail. peel-bound-runs takes the runs of design.json's bench, less those
# that peel no frame, since a run without a peel fails the checker. The
# frame_saturated run peels nothing, because its frames have F = 0 or are
# overrun 400 cycles after their frame sync, before the first scan.
.PHONY: peel-bound peel-bound-bad peel-bound-runs

PEEL_BOUND_OUT ?= build/peel_bound
PEEL_BOUND_BENCH = $(PEEL_BOUND_OUT)/obj/bench +verilator+seed+1
PEEL_BOUND_PERIOD = +period_ns=1.0
PEEL_BOUND_CASE = +test=directed +case=tests/cases/directed.txt $(PEEL_BOUND_PERIOD)
PEEL_BOUND_NO_PEEL = +test=frame_saturated
SRAM_MODELS = $(wildcard sim/fakeram7_*.sv)

# Only the clock gate cell is taken from the two-state models, as in
# checks/hand_mutants.py, since Verilator reads that file's header comment
# as a malformed pragma.
$(PEEL_BOUND_OUT)/obj/bench: $(RTL_FILES) $(SRAM_MODELS) checks/seq_models.v tb/gully_sched_tb.sv tb/peel_bound.sv
	mkdir -p $(PEEL_BOUND_OUT)
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' checks/seq_models.v > $(PEEL_BOUND_OUT)/cells.v
	MAKEFLAGS= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  --Mdir $(PEEL_BOUND_OUT)/obj --prefix Vbench --top-module peel_bench -o bench \
	  $(SRAM_MODELS) $(PEEL_BOUND_OUT)/cells.v $(RTL_FILES) tb/gully_sched_tb.sv tb/peel_bound.sv \
	  > $(PEEL_BOUND_OUT)/build.log 2>&1 || { tail -20 $(PEEL_BOUND_OUT)/build.log; exit 1; }

peel-bound: $(PEEL_BOUND_OUT)/obj/bench
	@log=$(PEEL_BOUND_OUT)/good.log; \
	$(PEEL_BOUND_BENCH) $(PEEL_BOUND_CASE) > $$log 2>&1; status=$$?; \
	grep -E '^BENCH|^peel_bound|%Error|%Fatal' $$log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '%Error|%Fatal' $$log; then \
	  echo "PEEL-BOUND PASS"; \
	else \
	  echo "PEEL-BOUND FAIL: exit $$status, see $$log"; exit 1; \
	fi

peel-bound-bad: peel-bound
	@longest=$$(sed -n 's/^peel_bound: .* longest \([0-9]*\) cycles.*/\1/p' $(PEEL_BOUND_OUT)/good.log); \
	bound=$$((longest - 1)); log=$(PEEL_BOUND_OUT)/bad.log; \
	$(PEEL_BOUND_BENCH) $(PEEL_BOUND_CASE) +peel_bound=$$bound > $$log 2>&1; status=$$?; \
	grep -E '^BENCH|peel_bound|%Error|%Fatal' $$log; \
	if [ $$status -ne 0 ] && grep -q "peel_bound: peel of $$longest cycles .* over the bound of $$bound" $$log; then \
	  echo "PEEL-BOUND-BAD PASS: the checker failed the run at bound $$bound"; \
	else \
	  echo "PEEL-BOUND-BAD FAIL: the run at bound $$bound did not fail on the checker (exit $$status), see $$log"; exit 1; \
	fi

peel-bound-runs: $(PEEL_BOUND_OUT)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	  status=0; number=0; \
	  while read -r plusargs; do \
	    number=$$((number + 1)); log=$(PEEL_BOUND_OUT)/run$$number.log; \
	    case " $$plusargs " in \
	      *" $(PEEL_BOUND_NO_PEEL) "*) echo "NOT RUN $$plusargs: no frame is peeled"; continue ;; \
	    esac; \
	    $(PEEL_BOUND_BENCH) $$plusargs $(PEEL_BOUND_PERIOD) > $$log 2>&1; code=$$?; \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '%Error|%Fatal' $$log; then \
	      verdict=PASS; \
	    else \
	      verdict=FAIL; status=1; \
	    fi; \
	    echo "$$verdict $$plusargs: $$(grep -m1 -E '^peel_bound|BENCH FAIL|%Error|%Fatal' $$log)"; \
	  done; \
	  echo "peel-bound-runs: exit $$status"; exit $$status; }

# Defect bench at 1.000 ns
# signoff runs extra benches only in coverage and mutants, which wait on
# frame_saturated at 1.000 ns, so defect_tb also runs here at that period.
.PHONY: defect-bench
DEFECT_OUT ?= build/defect_bench
DEFECT_TESTS = clear_restart close_syncs cut_closing cut_closing_sweep

$(DEFECT_OUT)/obj/defect: $(RTL_FILES) $(SRAM_MODELS) checks/seq_models.v tb/defect_tb.sv
	mkdir -p $(DEFECT_OUT)
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' checks/seq_models.v > $(DEFECT_OUT)/cells.v
	MAKEFLAGS= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(DEFECT_OUT)/obj --prefix Vdefect --top-module defect_tb -o defect \
	  $(SRAM_MODELS) $(DEFECT_OUT)/cells.v $(RTL_FILES) tb/defect_tb.sv \
	  > $(DEFECT_OUT)/build.log 2>&1 || { tail -20 $(DEFECT_OUT)/build.log; exit 1; }

defect-bench: $(DEFECT_OUT)/obj/defect
	@status=0; \
	for test in $(DEFECT_TESTS); do \
	  log=$(DEFECT_OUT)/$$test.log; \
	  $(DEFECT_OUT)/obj/defect +test=$$test +period_ns=1.0 > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error|%Fatal' $$log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test: $$(grep -m1 -E 'BENCH FAIL|%Error|%Fatal' $$log), see $$log"; status=1; \
	  fi; \
	done; \
	echo "defect-bench: exit $$status"; exit $$status

# Hand-placed mutants of the FRAME_SATURATED logic
HAND_MUTANT_JOBS ?= 6

# At 1.176 ns, where every bench run passes (signoff/gully_sched_1176.toml)
hand-mutants:
	$(call timed,python3 checks/hand_mutants.py -j $(HAND_MUTANT_JOBS) --period-ns $(STANDIN_PERIOD_NS) --out build/hand_mutants)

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
	$(call timed,$(MAKE) --no-print-directory check-floorplan-bad PLACED_ODB=$(CI_ODB) PLACEMENT_STAGE=global)

# Everything, outside CI
# The flow to GDS with its post-route ECO, the hand-off views, the whole
# sign-off run, the idle power check on the same netlist and parasitics,
# and our own checks on the final database. The sign-off run compares the
# committed views with the ones just built. A failure anywhere fails the
# target, after every check has run. SIGNOFF_FLAGS=--record adds the run to
# runs/signoff.csv.
IDLE_CONFIG := signoff/gully_sched_idle.toml
SIGNOFF_FLAGS ?=
FINAL_CHECKS = CHECK_CTS_ODB=$(FINAL_RESULTS)/6_final.odb CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef

.PHONY: checks

signoff:
	$(MAKE) --no-print-directory -j1 fix
	$(MAKE) --no-print-directory checks

checks:
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(SIGNOFF) run $(IDLE_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(SIGNOFF_OUT)/idle || status=1; \
	python3 checks/idle_power.py $(SIGNOFF_OUT)/full/report.json $(SIGNOFF_OUT)/idle/report.json || status=1; \
	$(MAKE) --no-print-directory standin-function || status=1; \
	$(MAKE) --no-print-directory peel-bound-runs || status=1; \
	$(MAKE) --no-print-directory defect-bench || status=1; \
	for check in own-checks scan-shift reset-x check-floorplan views-check lef-compare; do \
	  $(MAKE) --no-print-directory $$check $(FINAL_CHECKS) || status=1; \
	done; \
	echo "make checks: exit $$status"; \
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

# Proof that the swap_seen_reset_1 mutant of demand_acc is equivalent.
# FORMAL_MUTANT=flag_reset_1, or another mutant of demand_acc in
# tests/mutants/frame_saturated.toml, runs the same miter on that mutant,
# which must then fail.
FORMAL_MUTANT ?= swap_seen_reset_1

.PHONY: formal-swap-seen-reset
formal-swap-seen-reset:
	python3 tests/formal/mutant_source.py $(FORMAL_MUTANT) --out build/formal/mutant/demand_acc_mutant.sv
	sby -f tests/formal/swap_seen_reset.sby -d build/formal/$(FORMAL_MUTANT)

.PHONY: scan-shift
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

SCAN_WORK ?= build/scan/run

scan-shift:
	python3 checks/scan_shift.py $(if $(SCAN_ODB),--odb $(SCAN_ODB),--netlist $(SCAN_NETLIST)) \
	  --chains $(SCAN_CHAINS) --work $(SCAN_WORK)
