# Route fix of gully_sched, after the post-route ECO (included by flow.mk)

# Routing markers that sign-off's routing check finds on the ECO's database,
# where the router reported none, are mended by routing the nets that
# flow/route_fix_nets.txt lists again (flow/route_fix.tcl), in a variant of
# its own. Its 6_final.odb and 6_final.gds are the final database.
FIX_VARIANT = fix
FIX_RESULTS = $(FLOW_WORK)/results/asap7/gully_sched/$(FIX_VARIANT)
FIX_NETS = flow/route_fix_nets.txt
FIX_ROUTE_ITERATIONS = 64

# A net with a pin that the router finds no access to is listed for the
# next run (flow/route_fix.tcl), up to two more runs.
FIX_ACCESS = $(FIX_RESULTS)/6_0_route_fix_access.txt
FIX_RETRY = $(FIX_RESULTS)/6_0_route_fix.retry
fix_run = FIX_SOURCE=$(abspath $(ECO_RESULTS)) FIX_NETS=$(abspath $(FIX_NETS)) \
  FIX_ROUTE_ITERATIONS=$(FIX_ROUTE_ITERATIONS) $(ORFS) FLOW_VARIANT=$(FIX_VARIANT) \
  RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=$(1) run

.PHONY: fix

fix: eco
	$(FLOW_STAGE) fix $(FLOW_STAMPS) $(FIX_RESULTS)/6_final.gds \
	  $(FLOW_STAMPS)/eco flow/route_fix.tcl $(FIX_NETS) flow/route_fix.mk -- \
	  sh -c "rm -f $(FIX_RESULTS)/6_1_fill.odb $(FIX_RESULTS)/6_final.gds $(FIX_ACCESS) $(FIX_RETRY) && \
	    mkdir -p $(FIX_RESULTS) && \
	    { $(call fix_run,6_0_route_fix) || \
	      { test -f $(FIX_RETRY) && $(call fix_run,6_0_route_fix_2); } || \
	      { test -f $(FIX_RETRY) && $(call fix_run,6_0_route_fix_3); }; } && \
	    $(ORFS) FLOW_VARIANT=$(FIX_VARIANT) do-6_report do-gds"
