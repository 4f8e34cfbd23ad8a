=====================================================
Release 1.1: the FRAME_SATURATED ECO (E7 to E9, F10)
=====================================================

Release 1.1 adds STATUS bit 2, FRAME_SATURATED, by script on the routed
database of release 1.0. Every run below is in one working checkout with
build/ a link to a folder that was empty when ``make eco FLOW_THREADS=12``
started at 03:33. That make rebuilt release 1.0 from committed files in
1 h 58 min, and its netlists equal the release's (SHA-1 of base/6_final.v
133d7bfb10e2, eco/6_final.v 6c97261eea1b). The ECO stage (flow/eco_r11.mk,
``make r11``) then ran three times on that database.

The patched RTL was judged against its own netlist first, with the netlist
linked by the stock synthesis step (``make r11-netlist-check``)::

   PASS  equiv        6 of 6 items passed, 41 s
   PASS  rtl          6 of 6 items passed, 275 s

The ECO runs
============

E7 patched, placed, timed hold on the patched database, put in four hold
buffers and routed 1,679 nets (52 touched, 53 kept nets over the new cells
and 1,574 kept nets at risk of DRT-1231). The route ended with one marker
between two kept nets that the router's later passes had ripped up
(``_055332_`` and ``_087296_``), so the stage listed them and ran the route
again with 1,681 nets, which ended with 0 markers. Its final report read the
SPEF with 2,086 warnings: the new nets had the names of the new cells, so
the reader took their nodes for pins of those cells, and the new registers
had been stored without the database's escapes before brackets. Sign-off's
netlist reader refused the netlist for the same name clash. The patch now
gives each net a name of its own and stores register names escaped.

E8 ran the same steps with those names, again with one retry of the route
for the same two kept nets, and ended with 0 markers and no SPEF warning
(45 min at FLOW_THREADS = 8). Its sign-off missed setup into two of the new
registers and slew on FRAME_SATURATED's long net::

   FAIL  slack   setup/func/SS: -0.071853 ns, u_demand_acc.report_count[2]$_DFFE_PP_/QN to
                 u_demand_acc.frame_saturated$_SDFFE_PP0P_/D; 2 of 23642 endpoints miss
   FAIL  electrical   slew/func/SS: 3 pins over; worst eco11_hold_14713/A 0.3399 ns,
                 eco11_frame_saturated_mux/B2 0.3393 ns (at most 0.32)

The event's terms come late from the saturating adders, where SATURATED
itself keeps about 20 ps, and E8 put four x1 gates in the standard
threshold behind them (OR5, OR2, then AND3 or AO22 and AND2). The fix puts
the in-frame flag into the event's OR, so each next state is one gate beyond
it (AND3 for the flag, AO33 for FRAME_SATURATED), all in SLVT at x2, and
drives FRAME_SATURATED's net, which runs from demand_acc to the holding
register beside the ring node, with an INVx4.

E9 is the stage as committed (c3fb4e3), 37 min at FLOW_THREADS = 8. Before
it, a first restart of the stage at FLOW_THREADS = 12 began release 1.0's
post-route ECO stage again, because the thread count is part of a stage's
command, and that stage deletes its GDS as it starts. It was stopped, its
GDS copied back from the stage's own merged GDS (6_1_merged.gds, the file the
stage copies to 6_final.gds), and the stage restamped with STAGE_RESTAMP=1
at FLOW_THREADS = 8, the count its results were built at. E9's log::

   eco_r11: 19 cells added
   eco_r11: 45 nets with new or changed pins
   eco_hold_targets: 2 endpoints below 5 ps at the fast corner
   eco_r11: u_cdc_status.hold[114]$_DFFE_PP_/D at -12.11 ps gets 2 hold buffers
   eco_r11: u_peel_ctrl.flag_rotate$_SDFF_PP0_/SI at 2.20 ps gets 1 hold buffers
   eco_route: 49 touched nets, 48 kept nets over 22 new cells
   eco_route: 1575 kept nets at risk of DRT-1231 in 331502 contacts with pins
   eco_route: 1 markers between kept nets (_055332_ _087296_), listed
   eco_route: 1674 nets routed, 0 markers left (0 on routed nets), 0 kept nets
              with other wires (besides 85 whose rule was lifted), 0 kept nets
              without wires, 0 nets unrouted
   eco_hold_targets: 0 endpoints below 0 ps at the fast corner, worst hold 9.67 ps

The hold target on hold[114] comes from its new D net, which the hold
session times without wires; the one on flag_rotate's SI is release 1.0's
worst fast-corner hold path (+2.20 ps from scan_in[5]).

RESULT_F10
