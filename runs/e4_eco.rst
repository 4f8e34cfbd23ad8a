=====================================================
E4 and E5: the hold ECO on R3, timed as sign-off does
=====================================================

Sign-off run F4 on R3 missed hold at FF by 1.4 ps on one path, scan_in[2]
to the SI pin of u_wrf_stuff.column_total[16], in func and shift. The ECO
stage's own timing read the same path at +6.2 ps, so at a 5 ps margin it
found nothing, and at 15 ps it added 305 buffers on paths that sign-off did
not need (E3). These two runs find why the two timings differ, repair only
what sign-off sees, and route the result.

Why the stage read the ports' hold 7.6 ps high
==============================================

The port budgets are counted from the mean clock arrival at the registers:
the constraints call ``at_mean_arrival``, which names the register whose
arrival is nearest the mean as the input delay's reference pin. With both
corners loaded, as the flow and the ECO stage have them, that register is
the one nearest the mean over both corners at once. Sign-off times one corner
in a session, and at FF it picks another register. The scan input paths start at
that reference, so on R3 they read 7.6 ps higher with both corners loaded.

A session that loads only the fast corner and reads the constraints afresh
in func mode (flow/eco_hold_targets.tcl) reproduces sign-off's list::

   u_wrf_stuff.column_total[16]$_SDFFE_PP0P_/SI  -1.42   (F4: -1.4)
   u_peel_ctrl.scan_index_q[2]$_SDFFE_PP0P_/SI    2.75   (F4: +2.8)
   u_wrf_stuff.s1_count[2]$_DFF_P_/D              6.22   (F4: +6.2)
   u_wrf_stuff.row_amount_hi[16]$_DFFE_PP_/SI     7.02   (F4: +7.0)
   u_wrf_stuff.row_amount_hi[0]$_DFFE_PP_/SI      7.80   (F4: +7.8)

Shift mode cannot be timed the same way in OpenROAD. With scan_en held at 1,
OpenSTA passes no edge through a clock gate's test enable, so the gated
registers drop out of the mean and the reference moves again: that session
read -12.3 ps on scan_in[5], where sign-off read +2.8 ps in both modes. On
R3, sign-off's fast-corner hold paths are the same in func and shift, since
the scan inputs keep their hold checks with scan_en at 0, so func mode
serves for both.

The stage now runs that session first and writes the endpoints below 5 ps
to 6_0_eco_hold.txt. The ECO session puts a chain of BUFx2 at the slowest
threshold ahead of each listed pin, one for every 10 ps that the endpoint
lacks of the margin, instead of ``repair_timing -hold``. On R3 that is two
buffers, one ahead of each of the first two endpoints, and four nets
touched.

E4: routing the touched nets
============================

With four touched nets and four untouched ones over the new cells, the
detailed route stopped in its first pass on a pin far from either buffer::

   [ERROR DRT-1231] Pin u_wrf_stuff.row_state\[7\]\[2\]$_DFFE_PP_/SE does not have access point

The retry routed that pin's net (net9978, a scan-enable net of 41 SE pins at
x 19 to 39 um, y 117 to 127 um) again with the others, and stopped on the
next one::

   [ERROR DRT-1231] Pin u_wrf_stuff.partial_2\[62\]$_DFF_P_/SE does not have access point

That is the sequence of E3, which had 305 buffers, so it does not depend on
the edit. The pins lie 50 to 130 um from the new cells, the pin access step
reported no pin without an access point (``#stdCellPinNoAp = 0``), and the
error comes from a routing worker in a region with nothing to route. E4 was
stopped after the second try.

E5: every net routed again
==========================

The stage's route now takes every net (``ECO_ROUTE = all``): each loses its
wires and keeps the global route's guides, so the detailed route starts as
the flow's own did, with its limit of 64 passes. The touched-net route stays
in the stage as ``ECO_ROUTE = touched`` for a database where it works.

E5 ran the stage on R3 from a clean clone (FLOW_THREADS = 12, with a flow
run beside it on the same machine). The first session listed the same two
endpoints, the ECO session added one buffer ahead of each, and the router
took the flow's own course to a clean result::

   eco: u_wrf_stuff.column_total[16]$_SDFFE_PP0P_/SI at -1.42 ps gets 1 hold buffers
   eco: u_peel_ctrl.scan_index_q[2]$_SDFFE_PP0P_/SI at 2.75 ps gets 1 hold buffers
   eco: every net is routed again, 91817 nets
   eco: 91817 nets routed again, 0 markers left, 0 of them on routed nets

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - R3 (flow)
     - 36,994
     - 6,769
     - 5,567
     - 491
     - 74
     - 4
     - 3
     - 3
     - 0
   * - E5
     - 36,831
     - 6,981
     - 5,685
     - 446
     - 79
     - 12
     - 2
     - 2
     - 0

The detailed route took 23 min 25 s and the whole stage, with its final
report and GDS, 38 minutes.

.. list-table:: R3 before and after E5
   :header-rows: 1

   * - Figure
     - R3
     - R3 with E5
   * - Hold at FF, func, timed as sign-off does
     - -1.42 ps (column_total[16] SI)
     - +5.60 ps (s1_count[2] D)
   * - The two buffered endpoints
     - -1.42 and +2.75 ps
     - over 10 ps
   * - Setup at SS, flow's final report
     - +13.6 ps
     - +11.7 ps
   * - Hold, flow's final report (both corners loaded)
     - +2.8 ps
     - +2.2 ps
   * - Router markers
     - 0
     - 0

Routing every net again moved setup at SS by 1.9 ps in the flow's report.
The sign-off figures of the result are in the run table (F5).
