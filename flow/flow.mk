# Physical flow of gully_sched, from the derived platform to placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_WORK ?= build/flow
FLOW_PLATFORM ?= build/platform/asap7_m7
DESIGN_JSON ?= design.json

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/gully_sched/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
PLATFORM_STAMPS = $(dir $(FLOW_PLATFORM))stamps
FLOW_STAGE = flow/stage.sh

# The platform's config.mk sets DONT_USE_CELLS itself, so ours goes on the
# command line. DFFHQx4 has no scan twin, and without it Yosys maps to the
# DFFHQN flops that scan_replace.tcl swaps.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  PLATFORM_DIR=$(abspath $(FLOW_PLATFORM)) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# A stage's command is part of its digest, so flow.mk itself is no input.
FLOW_SETTINGS = flow/config.mk flow/layer_rc.tcl constraints/gully_sched.sdc

# Stages
.PHONY: platform synth floorplan gplace place cts grt route gds

platform:
	$(FLOW_STAGE) $(notdir $(FLOW_PLATFORM)) $(PLATFORM_STAMPS) $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  flow/make_platform.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/config.mk -- \
	  python3 flow/make_platform.py $(FLOW_PLATFORM)

# Yosys needs only the RTL and the settings. The constraints join the
# netlist in a second step, so an SDC edit does not cost a synthesis.
synth: platform
	$(FLOW_STAGE) yosys $(FLOW_STAMPS) $(FLOW_RESULTS)/1_2_yosys.v \
	  $(PLATFORM_STAMPS)/$(notdir $(FLOW_PLATFORM)) $(DESIGN_JSON) $(RTL_FILES) flow/config.mk \
	  flow/synth.tcl flow/sdffe_map.v -- \
	  $(ORFS) do-yosys-canonicalize do-yosys
	$(FLOW_STAGE) synth $(FLOW_STAMPS) $(FLOW_RESULTS)/1_synth.odb \
	  $(FLOW_STAMPS)/yosys $(FLOW_SETTINGS) -- \
	  sh -c "cp constraints/gully_sched.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth"

floorplan: synth
	$(FLOW_STAGE) floorplan $(FLOW_STAMPS) $(FLOW_RESULTS)/2_floorplan.odb \
	  $(FLOW_STAMPS)/synth $(FLOW_SETTINGS) flow/floorplan.tcl flow/io_pins.tcl \
	  flow/scan_replace.tcl flow/macro_place.tcl flow/pdn.tcl -- \
	  $(ORFS) do-floorplan

# Global placement ends with the scan chains stitched (POST_GLOBAL_PLACE_TCL)
gplace: floorplan
	$(FLOW_STAGE) gplace $(FLOW_STAMPS) $(FLOW_RESULTS)/3_3_place_gp.odb \
	  $(FLOW_STAMPS)/floorplan $(FLOW_SETTINGS) flow/pre_global_place.tcl flow/place_blockages.tcl \
	  flow/port_buffers.tcl flow/post_global_place.tcl flow/scan_stitch.tcl -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: gplace
	$(FLOW_STAGE) place $(FLOW_STAMPS) $(FLOW_RESULTS)/3_place.odb \
	  $(FLOW_STAMPS)/gplace $(FLOW_SETTINGS) flow/supply_connect.tcl -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, routing and GDS, outside CI
cts: place
	$(FLOW_STAGE) cts $(FLOW_STAMPS) $(FLOW_RESULTS)/4_cts.odb \
	  $(FLOW_STAMPS)/place $(FLOW_SETTINGS) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl -- \
	  $(ORFS) do-cts

# Global routing is a stage of its own, so that congestion and timing are
# judged there before the long detailed route.
grt: cts
	$(FLOW_STAGE) grt $(FLOW_STAMPS) $(FLOW_RESULTS)/5_1_grt.odb \
	  $(FLOW_STAMPS)/cts $(FLOW_SETTINGS) flow/route.mk flow/pre_grt.tcl flow/post_grt.tcl -- \
	  $(ORFS) do-5_1_grt

route: grt
	$(FLOW_STAGE) route $(FLOW_STAMPS) $(FLOW_RESULTS)/5_route.odb \
	  $(FLOW_STAMPS)/grt $(FLOW_SETTINGS) flow/route.mk -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

gds: route
	$(FLOW_STAGE) gds $(FLOW_STAMPS) $(FLOW_RESULTS)/6_final.gds \
	  $(FLOW_STAMPS)/route $(FLOW_SETTINGS) flow/route.mk -- \
	  $(ORFS) do-finish do-gds

# Checks and generated files
.PHONY: check-floorplan power-sources picture

# PLACED_ODB picks the stage to check; CI checks the globally placed one.
check-floorplan:
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_PLATFORM=$(FLOW_PLATFORM) PLACED_ODB=$(PLACED_ODB) SCAN_CHAINS=$(SCAN_CHAINS) \
	  FLOORPLAN_ODB=$(CHECK_FLOORPLAN_INPUT) openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# The same check on a copy of the floorplan filled to 52.8%, inside the old
# band of one point and outside the target's, must fail on utilization.
.PHONY: check-floorplan-bad
CHECK_FLOORPLAN_INPUT ?=
OVERFILL_PCT ?= 52.8
OVERFILL_OUT ?= build/overfill

check-floorplan-bad:
	mkdir -p $(OVERFILL_OUT)
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb OVERFILL_ODB=$(OVERFILL_OUT)/2_floorplan.odb OVERFILL_PCT=$(OVERFILL_PCT) \
	  openroad -no_init -no_splash -exit checks/overfill_floorplan.tcl > $(OVERFILL_OUT)/overfill.log 2>&1 \
	  || { cat $(OVERFILL_OUT)/overfill.log; echo "CHECK-FLOORPLAN-BAD FAIL: no overfilled copy"; exit 1; }
	@grep overfill: $(OVERFILL_OUT)/overfill.log
	@status=0; $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_INPUT=$(OVERFILL_OUT)/2_floorplan.odb \
	  > $(OVERFILL_OUT)/check.log 2>&1 || status=$$?; \
	grep "utilization at floorplan" $(OVERFILL_OUT)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL utilization at floorplan" $(OVERFILL_OUT)/check.log; then \
	  echo "CHECK-FLOORPLAN-BAD PASS: the check failed the floorplan filled to $(OVERFILL_PCT)%"; \
	else \
	  echo "CHECK-FLOORPLAN-BAD FAIL: the check did not fail utilization on the overfilled copy (exit $$status), see $(OVERFILL_OUT)/check.log"; exit 1; \
	fi

# The README's floorplan picture, from a placed or final database that is
# already built
PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb
PICTURE_WORK ?= build/picture
PICTURE ?= runs/floorplan.png

picture:
	mkdir -p $(PICTURE_WORK)
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=$(PICTURE_WORK)/boxes.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/layout_image.tcl
	$(PYTHON_EXE) flow/layout_image.py $(PICTURE_WORK)/boxes.txt $(PICTURE) $(PICTURE_ODB)

# The core_clk tree of a routed database: free trunk, SRAM tree and gated
# branches told apart
TREE_PICTURE_ODB ?= $(FINAL_RESULTS)/6_final.odb
TREE_PICTURE ?= runs/r20_clock_tree.png

.PHONY: clock-tree-picture
clock-tree-picture:
	$(PYTHON_EXE) flow/clock_tree_image.py $(TREE_PICTURE_ODB) $(TREE_PICTURE)

# The feed points are committed, so they are written again by hand after
# a floorplan change.
power-sources: floorplan
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/gully_sched.sources.toml \
	  FEED_PITCH=$$(sed -n 's/^export FEED_PITCH = //p' flow/config.mk) \
	  FEED_OFFSET=$$(sed -n 's/^export FEED_OFFSET = //p' flow/config.mk) \
	  openroad -no_init -no_splash -exit flow/power_sources.tcl

# Post-route ECO on the routed database (make eco), outside make signoff
include flow/eco.mk
include flow/route_fix.mk
