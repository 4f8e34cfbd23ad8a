===========================================================
Release 1.2: core scan chains rebalanced, metal-only (E12, F13, F14)
===========================================================

Release 1.1 left the seven core chains at 1,566, 1,563, 1,563, 1,564, 1,564,
1,563 and 1,564 flops, and the floorplan check's balance rule (at most one
flop between the longest and the shortest core chain) failed on it. Release
1.2 moves two released flops out of chain 0 on release 1.1's routed
database, changing only scan connections (``make r12``, flow/eco_r12.mk).
The stage chooses the moves and screens them (flow/eco_r12_restitch.tcl,
flow/eco_r12_screen.tcl), counts the kept nets that the touched-net route
would take up (flow/eco_r12_selection.tcl), routes the changed nets with
every other wire kept (flow/eco_r12.tcl and flow/eco_route_touched.tcl),
writes the stock final report and GDS of the variant, and times hold
through every rerouted net with the extracted parasitics
(flow/eco_r12_hold.tcl).

E12 is the stage's first run, in the working checkout on release 1.1's
database as E11 built it (the stage ran 17:02 to 17:32 at FLOW_THREADS = 8).
F13 is the release run and F14 the ``--release`` run; their sections follow.

The moves
=========

Chains 0, 1 and 2 are vertical strips side by side (chain 0 spans x = 3 to
52 um, chain 1 x = 51 to 82 um, chain 2 x = 82 to 106 um). Chain 0's tail
meets chain 1's head in the north-west of the filling unit, so one flop goes
from the end of chain 0 to the start of chain 1. The second has to cross
chain 1's strip: the nearest pair of flops of chains 0 and 2 is 30.6 um
apart. Only two flops change chain, the fewest that take chain 0 to 1,564.

The restitch ranks the candidates by the clock arrivals at FF of each new
hop's launching and capturing flop (a hop keeps its hold when the launching
clock arrives no earlier), and the screen then times each candidate. The
first choice put row_slack[0][12] at the head of chain 1, behind
``scan_in[1]``'s hold buffer, and the screen rejected it::

   eco_r12_screen: ff func rejects first:u_wrf_stuff.row_slack[0][12]$_DFFE_PP_@1.0
                   hold ff func u_wrf_stuff.row_slack[0][12]$_DFFE_PP_/SI 9.55 ps

The second choice puts it behind chain 1's first flop instead, so that no
chain's head or last flop changes and no new port register appears (MO-1).
Its screen passed in every corner and mode. The moves:

.. list-table::
   :header-rows: 1

   * - Flop
     - From
     - To
   * - u_wrf_stuff.row_slack[0][12]
     - chain 0, 1,565th of 1,566
     - chain 1, second, after row_slack[11][20]
   * - u_wrf_stuff.row_state[22][2]
     - chain 0, in the middle
     - chain 2, 314th, after demand_s3[36]

Chain lengths, from the chain lists that the floorplan check reads:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 (ring)
   * - Release 1.1
     - 1,566
     - 1,563
     - 1,563
     - 1,564
     - 1,564
     - 1,563
     - 1,564
     - 419
   * - Release 1.2
     - 1,564
     - 1,564
     - 1,564
     - 1,564
     - 1,564
     - 1,563
     - 1,564
     - 419

Changed connections
===================

Six connections change, on six nets (``_002417_``, ``_003336_``,
``_003436_``, ``_004496_``, ``_005390_`` and ``net11411``). The length is
from cell centre to cell centre; the longest released hop is 127.4 um. Hold
before the route is the screen's (release 1.1's extracted parasitics, the
changed nets without wires), and after it the hold session's with the final
extracted parasitics (func; merged mode gave the same figures).

.. list-table::
   :header-rows: 1

   * - Driver
     - Load (SI)
     - Length
     - Hold FF before / after
     - Hold SS before / after
   * - row_slack[5][12]/QN
     - row_slack[1][12] (chain 0 closes)
     - 1.5 um
     - +17.9 / +19.7 ps
     - +44.1 / +47.1 ps
   * - row_slack[11][20]/QN
     - row_slack[0][12]
     - 7.7 um
     - +11.5 / +15.9 ps
     - +34.7 / +43.1 ps
   * - row_slack[0][12]/QN
     - row_slack[10][20]
     - 8.5 um
     - +14.5 / +17.9 ps
     - +37.2 / +43.3 ps
   * - row_state[29][4]/QN
     - row_slack[21][2] (chain 0 closes)
     - 4.9 um
     - +13.6 / +17.6 ps
     - +34.4 / +42.4 ps
   * - hold11412/Y
     - row_state[22][2]
     - 41.9 um
     - +26.6 / +36.7 ps
     - +61.0 / +83.1 ps
   * - row_state[22][2]/QN
     - demand_s2[22]
     - 43.5 um
     - +14.6 / +33.9 ps
     - +36.2 / +70.0 ps

The hold buffer hold11412 stays on chain 2's hop out of demand_s3[36]: it
fed demand_s2[22] before and now feeds row_state[22][2]. At TT the
screen's worst hold was +19.5 ps. Setup at SS in func through every changed
driver, with each changed net loaded by a wire of its pins' spread, was at
least +221.4 ps (row_state[29][4]/QN), and the screen found no slew or
capacitance violation (MO-5).

The route
=========

The selection of kept nets at risk of DRT-1231, run on release 1.1's final
database before the route, counts 1,524 nets over the whole die and 48 in
the windows of the first three passes that hold one of the six changed nets
(MO-3)::

   eco_r12_selection: 1524 kept nets at risk over the whole die, 48 in the windows of 6 changed nets

The route session found the same 48 with the new guides, routed 54 nets and
converged without a retry::

   eco_route: 54 nets to route, 91629 kept nets with wires
   eco_route: 54 nets routed, 0 markers left (0 on routed nets), 0 kept nets
              with other wires (besides 85 whose rule was lifted), 0 kept nets
              without wires, 0 nets unrouted

No filler was removed or placed again. Hold through each of the 37 rerouted
nets that lie on a hold path, with the final extracted parasitics::

   eco_r12_hold: ff func 37 rerouted nets on hold paths, worst 15.92 ps, design worst 9.67 ps
   eco_r12_hold: ff merged 37 rerouted nets on hold paths, worst 15.92 ps, design worst 9.67 ps
   eco_r12_hold: ss func 37 rerouted nets on hold paths, worst 42.41 ps, design worst 32.44 ps
   eco_r12_hold: ss merged 37 rerouted nets on hold paths, worst 42.41 ps, design worst 32.44 ps

Comparing the DEFs of both final databases (``make r12-wire-diff``) finds 26
nets whose wiring changed, none added or removed; the other rerouted nets
came back with the same wires.

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so the screen and the hold session use the flow's merged mode (scan
enable free, test_mode at 0) in place of shift. It times the same scan
paths with the same clock arrivals; sign-off times shift itself.

.. figure:: r12_layout.png

   E12's routed database, drawn by ``make r12-picture``: the cells on the
   six changed connections are drawn 1.5 um larger than they are, and each
   connection is a straight red line from driver to load. The pair in the
   north-west is the first move and its chain 0 hop, the long line south of
   it the second move's hops to chain 2.
