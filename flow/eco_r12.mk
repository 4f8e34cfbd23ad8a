# Release 1.2: core scan chains rebalanced, metal-only, on release 1.1's database

R12_VARIANT = r12
R12_RESULTS = $(FLOW_WORK)/results/asap7/gully_sched/$(R12_VARIANT)
R12_CONFIG := signoff/gully_sched_r12.toml
R12_IDLE_CONFIG := signoff/gully_sched_r12_idle.toml
ORFS_R12 = $(ORFS) FLOW_VARIANT=$(R12_VARIANT) DESIGN_JSON=$(abspath $(R11_DESIGN_JSON))
r12_run = $(ORFS_R12) RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) run
R12_ENV = ECO_SOURCE=$(abspath $(R11_RESULTS)) ECO_SPEF=$(abspath $(R11_RESULTS))/6_final.spef \
  ECO_SDC=$(abspath constraints/gully_sched.sdc)

.PHONY: r12-restitch r12-screen r12-choose r12-selection r12 r12-hold r12-picture r12-wire-diff

# Moves chosen and applied on release 1.1's final database
r12-restitch:
	mkdir -p $(R12_RESULTS)
	$(R12_ENV) $(call r12_run,eco_r12_restitch,6_0_r12_restitch)

# Screen of the restitched connections, one session a corner and mode
R12_SCREENS = ff:func ff:merged ss:func ss:merged tt:func
R12_SCREEN_ENV = ECO_ODB=$(abspath $(R12_RESULTS))/6_0_r12_restitched.odb \
  ECO_SPEF=$(abspath $(R12_RESULTS))/6_0_r12_screen.spef ECO_SDC=$(abspath constraints/gully_sched.sdc) \
  R12_RESULTS=$(abspath $(R12_RESULTS)) R12_SOURCE=$(abspath $(R11_RESULTS))
r12_screen = R12_CORNER=$(word 1,$(subst :, ,$(1))) R12_MODE=$(word 2,$(subst :, ,$(1))) \
  R12_REPORT=$(abspath $(R12_RESULTS))/6_0_r12_screen_$(subst :,_,$(1)).txt $(R12_SCREEN_ENV) \
  $(call r12_run,eco_r12_screen,6_0_r12_screen_$(subst :,_,$(1))) > /dev/null

r12-screen:
	python3 flow/spef_drop_nets.py $(R11_RESULTS)/6_final.spef $(R12_RESULTS)/6_0_r12_changed.txt \
	  $(R12_RESULTS)/6_0_r12_screen.spef
	@status=0; pids=""; \
	$(foreach screen,$(R12_SCREENS),$(call r12_screen,$(screen)) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(foreach screen,$(R12_SCREENS),$(R12_RESULTS)/6_0_r12_screen_$(subst :,_,$(screen)).txt); \
	grep -h '^eco_r12_screen' $(FLOW_WORK)/logs/asap7/gully_sched/$(R12_VARIANT)/6_0_r12_screen_*.log; \
	exit $$status

# A screen that rejects a move sends the restitch to its next choice
R12_ATTEMPTS = 8
R12_REJECTED = $(R12_RESULTS)/6_0_r12_rejected.txt
r12-choose:
	rm -f $(R12_REJECTED)
	@for attempt in $$(seq $(R12_ATTEMPTS)); do \
	  before=$$(cat $(R12_REJECTED) 2>/dev/null | wc -l); \
	  $(MAKE) --no-print-directory r12-restitch && $(MAKE) --no-print-directory r12-screen && exit 0; \
	  after=$$(cat $(R12_REJECTED) 2>/dev/null | wc -l); \
	  test $$after -gt $$before || exit 1; \
	  echo "r12-choose: attempt $$attempt rejected"; \
	done; exit 1

# Kept nets at risk of DRT-1231 on release 1.1's final database, over the
# whole die and in the changed nets' windows
r12-selection:
	ECO_SOURCE=$(abspath $(R11_RESULTS)) $(call r12_run,eco_r12_selection,6_0_r12_selection)

# Hold through the rerouted nets with the final parasitics
R12_HOLDS = ff:func ff:merged ss:func ss:merged
r12_hold = R12_CORNER=$(word 1,$(subst :, ,$(1))) R12_MODE=$(word 2,$(subst :, ,$(1))) \
  R12_REPORT=$(abspath $(R12_RESULTS))/6_2_r12_hold_$(subst :,_,$(1)).txt \
  ECO_ODB=$(abspath $(R12_RESULTS))/6_final.odb ECO_SPEF=$(abspath $(R12_RESULTS))/6_final.spef \
  ECO_SDC=$(abspath constraints/gully_sched.sdc) R12_RESULTS=$(abspath $(R12_RESULTS)) \
  $(call r12_run,eco_r12_hold,6_2_r12_hold_$(subst :,_,$(1))) > /dev/null

r12-hold:
	@status=0; pids=""; \
	$(foreach hold,$(R12_HOLDS),$(call r12_hold,$(hold)) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^eco_r12_hold' $(FLOW_WORK)/logs/asap7/gully_sched/$(R12_VARIANT)/6_2_r12_hold_*.log; \
	exit $$status

# The ECO stage
# Choice and screen, the selection count, the route of the changed nets
# with every other wire kept, the stock final report and GDS of the
# variant, then hold through every rerouted net. An earlier run's results
# go first.
R12_RETRY = $(R12_RESULTS)/6_1_r12.retry
r12: r11
	$(FLOW_STAGE) r12 $(FLOW_STAMPS) $(R12_RESULTS)/6_final.gds \
	  $(FLOW_STAMPS)/r11 $(FLOW_SETTINGS) flow/eco_r12_restitch.tcl flow/eco_r12_screen.tcl \
	  flow/eco_r12_selection.tcl flow/eco_r12.tcl flow/eco_route_touched.tcl flow/eco_r12_hold.tcl \
	  flow/spef_drop_nets.py flow/eco_r12.mk -- \
	  sh -c "rm -rf $(R12_RESULTS) && mkdir -p $(R12_RESULTS) && \
	    $(MAKE) --no-print-directory r12-choose && \
	    $(MAKE) --no-print-directory r12-selection && \
	    { $(R12_ENV) $(call r12_run,eco_r12,6_1_r12_route) || \
	      { test -f $(R12_RETRY) && $(R12_ENV) $(call r12_run,eco_r12,6_1_r12_route_2); } || \
	      { test -f $(R12_RETRY) && $(R12_ENV) $(call r12_run,eco_r12,6_1_r12_route_3); }; } && \
	    $(ORFS_R12) do-6_report do-gds && \
	    $(MAKE) --no-print-directory r12-hold"

# The routed block with the cells of the restitched connections marked and
# joined by straight lines
r12-picture:
	mkdir -p build/r12/picture
	LAYOUT_ODB=$(R12_RESULTS)/6_final.odb LAYOUT_BOXES=build/r12/picture/boxes.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/layout_image.tcl
	MARKS_ODB=$(R12_RESULTS)/6_final.odb MARKS_FILE=build/r12/picture/marks.txt \
	  MARKS_CONNECTIONS=$(R12_RESULTS)/6_0_r12_connections.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/eco_r12_marks.tcl
	$(PYTHON_EXE) flow/layout_image.py build/r12/picture/boxes.txt runs/r12_layout.png \
	  $(R12_RESULTS)/6_final.odb build/r12/picture/marks.txt "scan connections changed by release 1.2"

# Nets whose wires the ECO changed, from DEFs of both final databases
r12-wire-diff:
	mkdir -p build/r12/wires
	for release in r11 r12; do \
	  ODB=$(FLOW_WORK)/results/asap7/gully_sched/$$release/6_final.odb DEF=build/r12/wires/$$release.def \
	    openroad -no_init -no_splash -threads 1 -exit flow/write_def.tcl || exit 1; \
	done
	python3 flow/wire_diff.py build/r12/wires/r11.def build/r12/wires/r12.def --list build/r12/wires/changed.txt
