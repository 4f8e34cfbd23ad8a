# Post-route ECO of gully_sched (included by flow.mk)

# The ECO writes 6_1_fill.odb of a variant of its own, and the stock final
# report and GDS steps make that variant's 6_final.odb and 6_final.gds.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/gully_sched/$(ECO_VARIANT)

# Margins below the slow corner's slew and capacitance limits (percent) and
# above zero hold slack at the slow and the fast corner (ps). Hold endpoints
# come from one session for each corner that times them as sign-off does
# (flow/eco_hold_targets.tcl), and each gets one BUFx2 at the slowest
# threshold for every 10 ps it lacks at its worse corner (11.2 ps each at FF
# on R3's scan port paths).
ECO_SLEW_MARGIN = 10
ECO_CAP_MARGIN = 10
ECO_HOLD_MARGIN = 5
ECO_HOLD_STEP = 10
ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
ECO_HOLD_CORNERS = SLOW FAST
ECO_HOLD_TARGETS = $(foreach corner,$(ECO_HOLD_CORNERS),$(abspath $(ECO_RESULTS))/6_0_eco_hold_$(corner).txt)

# Clock-pin slew at the typical corner, where sign-off judges it against
# 60 ps: a clock buffer with a register clock pin over ECO_CLOCK_SLEW (ps)
# takes the next of these sizes (flow/eco_clock_slew.tcl). The margin is
# for the new cell's larger input and the new route; on W7's database the
# slew moved 0.4 ps between the routed and the ECO's database.
ECO_CLOCK_SLEW = 55
ECO_CLOCK_SIZES = x2 x3 x4 x5 x6f x8 x10 x12f x16f
ECO_CLOCK_RESIZE = $(abspath $(ECO_RESULTS))/6_0_eco_clock.txt

# SLVT cells with more setup slack than ECO_VT_SLACK (ps) at the slow corner
# take their LVT twin, and any on a path left under ECO_VT_FLOOR goes back.
# On release 1.2's routed database this kept 7,520 of 9,480 swaps, and
# setup at the slow corner went from +14.3 to +10.1 ps in the flow's timing.
ECO_VT_SLACK = 50
ECO_VT_FLOOR = 10

# Nets routed again: touched (the edited nets and those over new cells) or
# all (every net, from the global route's guides). A route of the touched
# nets alone stopped on pins without access far from the edits on R3's
# database (DRT-1231, runs E3 and E4), so every net is routed again, with
# the flow's own limit on the router's passes. With touched nets only,
# routing ended after the fifth pass, because the passes after it worked
# the stubborn tiles again at 33 GB and 9 minutes each on R2's database,
# over markers that they never cleared.
ECO_ROUTE = all
ECO_ROUTE_ITERATIONS = 64

ECO_ENV = ECO_SOURCE=$(abspath $(FLOW_RESULTS)) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_HOLD_STEP=$(ECO_HOLD_STEP) ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_TARGETS='$(ECO_HOLD_TARGETS)' \
  ECO_ROUTE=$(ECO_ROUTE) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
  ECO_VT_SLACK=$(ECO_VT_SLACK) ECO_VT_FLOOR=$(ECO_VT_FLOOR) FLOW_DIR=$(CURDIR)/flow \
  ECO_CLOCK_RESIZE=$(ECO_CLOCK_RESIZE)
ECO_HOLD_ENV = ECO_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
  ECO_SDC=$(abspath constraints/gully_sched.sdc) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_CLOCK_RESIZE=$(ECO_CLOCK_RESIZE)
ECO_CLOCK_ENV = ECO_ODB=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
  ECO_SDC=$(abspath constraints/gully_sched.sdc) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
  ECO_CLOCK_SIZES='$(ECO_CLOCK_SIZES)' ECO_CLOCK_RESIZE=$(ECO_CLOCK_RESIZE)

# The router can stop on a pin without access (DRT-1231). The stage then
# lists that pin's net and leaves a .retry file, and the next run routes the
# net again with the touched ones, up to two more runs.
ECO_ACCESS = $(ECO_RESULTS)/6_0_eco_access.txt
ECO_RETRY = $(ECO_RESULTS)/6_0_eco.retry
eco_run = $(ECO_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(1) run

.PHONY: eco

# An earlier run's results go first, so the report never reads an old
# 6_1_fill.odb.
eco: gds
	$(FLOW_STAGE) eco $(FLOW_STAMPS) $(ECO_RESULTS)/6_final.gds \
	  $(FLOW_STAMPS)/gds $(FLOW_SETTINGS) flow/eco.tcl flow/eco_clock_slew.tcl flow/eco_hold_targets.tcl \
	  flow/eco_leakage.tcl flow/eco.mk -- \
	  sh -c "rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds $(ECO_ACCESS) $(ECO_RETRY) $(ECO_HOLD_TARGETS) \
	      $(ECO_CLOCK_RESIZE) && \
	    mkdir -p $(ECO_RESULTS) && \
	    $(ECO_CLOCK_ENV) $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_clock_slew.tcl \
	      RUN_LOG_NAME_STEM=6_0_eco_clock run && \
	    $(foreach corner,$(ECO_HOLD_CORNERS),$(ECO_HOLD_ENV) ECO_CORNER=$(corner) \
	      ECO_TARGETS=$(abspath $(ECO_RESULTS))/6_0_eco_hold_$(corner).txt $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_hold_targets.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_$(corner) run && ) \
	    { $(call eco_run,6_0_eco) || \
	      { test -f $(ECO_RETRY) && $(call eco_run,6_0_eco_2); } || \
	      { test -f $(ECO_RETRY) && $(call eco_run,6_0_eco_3); }; } && \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds"
