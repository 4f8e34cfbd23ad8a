# Release 1.1: FRAME_SATURATED as an ECO on the routed database of release 1.0

R11_VARIANT = r11
R11_RESULTS = $(FLOW_WORK)/results/asap7/gully_sched/$(R11_VARIANT)
R11_SOURCES = build/r11/src
R11_DESIGN_JSON = $(R11_SOURCES)/design.json
R11_CONFIG := signoff/gully_sched_r11.toml
R11_IDLE_CONFIG := signoff/gully_sched_r11_idle.toml
ORFS_R11 = $(ORFS) FLOW_VARIANT=$(R11_VARIANT) DESIGN_JSON=$(abspath $(R11_DESIGN_JSON))

# Patched sources
R11_RELEASED_SOURCES = design.json $(shell find rtl tb model tests/cases -type f \
  -not -path '*__pycache__*' -not -path '*.pytest_cache*' | sort)

.PHONY: r11-sources r11-synth r11-names r11-netlist-check r11 r11-picture r11-wire-diff

r11-sources:
	$(FLOW_STAGE) r11_sources $(FLOW_STAMPS) $(R11_DESIGN_JSON) \
	  eco/apply.py $(sort $(wildcard eco/*.patch)) $(R11_RELEASED_SOURCES) -- \
	  python3 eco/apply.py --out $(R11_SOURCES)

# The release's synthesis script on the patched RTL, which alone it reads
r11-synth: r11-sources platform
	$(FLOW_STAGE) r11_yosys $(FLOW_STAMPS) $(R11_RESULTS)/1_2_yosys.v \
	  $(PLATFORM_STAMPS)/$(notdir $(FLOW_PLATFORM)) $(addprefix $(R11_SOURCES)/,$(RTL_FILES)) flow/config.mk \
	  flow/synth.tcl flow/sdffe_map.v -- \
	  $(ORFS_R11) do-yosys-canonicalize do-yosys

# files.synth of release 1.1: the same netlist with its generated names _N_
# renamed r11s_N_ (flow/distinct_names.py), so that no generated name of
# release 1.0's database, which means another net or cell there, pairs
# registers in the equiv check; then each unnamed register whose signature
# is unique in both netlists takes the name of its twin in release 1.0's
# synthesized netlist (flow/register_map.py). The equiv check proves every
# such pair.
R11_SYNTH = $(R11_RESULTS)/1_2_yosys_names.v
r11-names: r11-synth synth
	$(FLOW_STAGE) r11_names $(FLOW_STAMPS) $(R11_SYNTH) \
	  $(FLOW_STAMPS)/r11_yosys $(FLOW_STAMPS)/yosys flow/distinct_names.py flow/register_map.py -- \
	  sh -c "python3 flow/distinct_names.py --prefix r11s $(R11_RESULTS)/1_2_yosys.v $(R11_RESULTS)/1_2_yosys_distinct.v && \
	    python3 flow/register_map.py --prefix r11s $(FLOW_RESULTS)/1_2_yosys.v $(R11_RESULTS)/1_2_yosys_distinct.v \
	      $(R11_SYNTH) $(R11_RESULTS)/register_map.txt"

# The patched RTL against its own netlist, linked by the stock step, before
# any work on the database
r11-netlist-check: r11-names
	cp constraints/gully_sched.sdc $(R11_RESULTS)/1_2_yosys.sdc
	$(ORFS_R11) do-1_synth
	$(SIGNOFF) run $(R11_CONFIG) -j $(SIGNOFF_JOBS) --only rtl,equiv -D odb=$(R11_RESULTS)/1_synth.odb \
	  --out $(SIGNOFF_OUT)/r11_netlist

# The ECO stage
# Patch and place, hold endpoints timed on the patched database as sign-off
# times them (with the release's extracted wires, the new nets unrouted),
# hold buffers, legalization, the touched-net route, fill, then the stock
# final report and GDS of the variant. An earlier run's results go first.
R11_HOLD_MARGIN = 5
R11_HOLD_STEP = 10
R11_HOLD_CELL = BUFx2_ASAP7_75t_R
R11_HOLD_TARGETS = $(abspath $(R11_RESULTS))/6_0_r11_hold.txt
R11_FINAL_HOLD = $(abspath $(R11_RESULTS))/6_2_r11_hold.txt

R11_ENV = ECO_SOURCE=$(abspath $(ECO_RESULTS)) ECO_HOLD_STEP=$(R11_HOLD_STEP) \
  ECO_HOLD_CELL=$(R11_HOLD_CELL) ECO_HOLD_MARGIN=$(R11_HOLD_MARGIN) ECO_HOLD_TARGETS=$(R11_HOLD_TARGETS)
R11_HOLD_ENV = ECO_ODB=$(abspath $(R11_RESULTS))/6_0_r11_patched.odb \
  ECO_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef ECO_SDC=$(abspath constraints/gully_sched.sdc) \
  ECO_HOLD_MARGIN=$(R11_HOLD_MARGIN) ECO_TARGETS=$(R11_HOLD_TARGETS)
R11_FINAL_HOLD_ENV = ECO_ODB=$(abspath $(R11_RESULTS))/6_final.odb \
  ECO_SPEF=$(abspath $(R11_RESULTS))/6_final.spef ECO_SDC=$(abspath constraints/gully_sched.sdc) \
  ECO_HOLD_MARGIN=0 ECO_TARGETS=$(R11_FINAL_HOLD)
R11_ACCESS = $(R11_RESULTS)/6_1_r11_access.txt
R11_RETRY = $(R11_RESULTS)/6_1_r11.retry
r11_run = $(ORFS_R11) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) run

r11: eco r11-names
	$(FLOW_STAGE) r11 $(FLOW_STAMPS) $(R11_RESULTS)/6_final.gds \
	  $(FLOW_STAMPS)/eco $(FLOW_STAMPS)/r11_yosys $(FLOW_SETTINGS) flow/eco_r11_patch.tcl \
	  flow/eco_r11.tcl flow/eco_route_touched.tcl flow/eco_hold_targets.tcl flow/eco_r11.mk -- \
	  sh -c "rm -f $(addprefix $(R11_RESULTS)/,6_0_r11_patched.odb 6_1_fill.odb 6_final.odb 6_final.gds \
	      scan_chains.txt) $(R11_ACCESS) $(R11_RETRY) $(R11_HOLD_TARGETS) $(R11_FINAL_HOLD) && \
	    $(R11_ENV) $(call r11_run,eco_r11_patch,6_0_r11_patch) && \
	    $(R11_HOLD_ENV) $(call r11_run,eco_hold_targets,6_0_r11_hold) && \
	    { $(R11_ENV) $(call r11_run,eco_r11,6_1_r11_route) || \
	      { test -f $(R11_RETRY) && $(R11_ENV) $(call r11_run,eco_r11,6_1_r11_route_2); } || \
	      { test -f $(R11_RETRY) && $(R11_ENV) $(call r11_run,eco_r11,6_1_r11_route_3); }; } && \
	    $(ORFS_R11) do-6_report do-gds && \
	    $(R11_FINAL_HOLD_ENV) $(call r11_run,eco_hold_targets,6_2_r11_hold) && \
	    cat $(R11_FINAL_HOLD)"

# The routed block with the new cells marked
r11-picture:
	mkdir -p build/r11/picture
	LAYOUT_ODB=$(R11_RESULTS)/6_final.odb LAYOUT_BOXES=build/r11/picture/boxes.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/layout_image.tcl
	$(PYTHON_EXE) flow/layout_image.py build/r11/picture/boxes.txt runs/r11_layout.png \
	  $(R11_RESULTS)/6_final.odb $(R11_RESULTS)/6_1_r11_added.txt "cells added by the release 1.1 ECO"

# Nets whose wires the ECO changed, from DEFs of both final databases
r11-wire-diff:
	mkdir -p build/r11/wires
	for release in eco r11; do \
	  ODB=$(FLOW_WORK)/results/asap7/gully_sched/$$release/6_final.odb DEF=build/r11/wires/$$release.def \
	    openroad -no_init -no_splash -threads 1 -exit flow/write_def.tcl || exit 1; \
	done
	python3 flow/wire_diff.py build/r11/wires/eco.def build/r11/wires/r11.def --list build/r11/wires/changed.txt
