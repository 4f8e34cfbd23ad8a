======================================================================
Release 1.2: core scan chains rebalanced, metal-only (E12, F13 to F16)
======================================================================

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
F13 is the first release run and F14 its ``--release`` run. F15 repeats the
release run with each release's scan_shift in a work folder of its own, and
F16 is its ``--release`` run. Their sections follow.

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

Sign-off of E12
===============

``make checks-r12 SIGNOFF_JOBS=7`` on E12's database, beside the start of
F13, ended::

   SIGNOFF FAIL gully_sched_r12 (not signed off): 29 passed; failed: frozen, record; not applicable: antenna, levels, faults
   FAIL  frozen   7 of 8 items passed
         fail logic: 6 changes: u_wrf_stuff.demand_s2[22] (its cell or an input differs), ...
   PASS  goals    7 of 7 items passed
   ERROR record   runs/signoff.csv has no row for gully_sched_r12

The logic check reads a changed scan input as a changed input, so the six
flops whose SI the restitch rewires are now listed under [frozen] except
with their reason, and ``--only frozen`` then passed 9 of 9 ("logic:
frozen.except allows 6 changes"). The record check needs a recording run,
which F13 is. Its figures: cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 22 (goal at most 1,000), and every slack equal
to release 1.1's in F11 (setup func SS +14.3 ps, hold FF +9.7 ps). Every
own check passed, the floorplan check's core chain balance included
("lengths 1564 1564 1564 1564 1564 1563 1564"), with port_skew_ps 41.6 ps,
idle_power_pct 14.20%, slvt_pct 10.32% and scan_shift 8 of 8.

F13: the release run
====================

F13 is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone held at 6fa52bd for the whole run, with build/ a link to an empty
folder. It started at 17:55 and ended at 22:25 (4 h 30 min). The serial
make built release 1.0 to its post-route ECO stage (done at 19:58), release
1.1's patched sources, synthesis, names and ECO stage (20:47), and release
1.2's stage (21:18), then ran the three releases' checks side by side with
five sign-off jobs each.

Release 1.0's and 1.1's final netlists and release 1.1's chain list equal
F11's (SHA-1 of base/6_final.v 133d7bfb10e2, eco/6_final.v 6c97261eea1b,
r11/6_final.v 53c83c94f3e8), and release 1.1's route stage logged the same
selection (1,575 kept nets at risk over the whole die), the same retry and
1,674 nets routed. Release 1.2's stage logged what E12 did, line for line in
the choice, screen, selection, route and hold, and its netlist, chain list
and views equal E12's (r12/6_final.v 7db5cd9cee80; the three committed
views byte for byte).

Verdicts::

   SIGNOFF PASS gully_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gully_sched_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gully_sched_r12: 30 passed; not applicable: antenna, levels, faults, record
   make signoff: release 1.0 exit 0, release 1.1 exit 2, release 1.2 exit 1

Release 1.2's sign-off judged the frozen check 9 of 9 (base_layers and
logic kept, the six rewired flops listed), the goals 7 of 7 (cells_added,
cells_removed, cells_resized and cells_moved 0, nets_rerouted 22) and the
committed views equal to the ones it built. Every own check passed on
release 1.0. On releases 1.1 and 1.2 every own check passed but scan_shift,
and release 1.1's chain balance failed as listed. On release 1.2 the
floorplan check passed 42 of 42, the chain balance included ("lengths 1564
1564 1564 1564 1564 1563 1564"), with idle_power_pct 14.20%, slvt_pct
10.32%, utilization_pct 52.0, port_skew_ps 41.6 ps, reset_x and views_check
passing.

scan_shift failed on releases 1.1 and 1.2 because both compiled their
Verilator models in one work folder (build/scan/run) at the same time, and
the compiler crashed on files that the other run was rewriting::

   FAIL scan_shift: verilator failed with 2, see /var/cache/gully/c/scan/run/verilator.log
   c++: internal compiler error: Segmentation fault signal terminated program cc1plus

Release 1.0's scan_shift, which ran earlier, passed. The Makefile now gives
each release's scan_shift a work folder of its own (SCAN_WORK). Run again
by hand on F13's build with those folders, both pass::

   scan_shift: 104 s in all   PASS scan_shift   (release 1.1, build/r11/scan)
   scan_shift: 108 s in all   PASS scan_shift   (release 1.2, build/r12/scan)

So F13's ``make signoff`` exited 1, for this race alone. A ``make signoff``
from an empty build folder with the fix was not run, since it takes four
and a half hours; it is listed in signoff/pending.

The report items are in runs/f13_r10_report_excerpt.txt,
runs/f13_r11_report_excerpt.txt and runs/f13_r12_report_excerpt.txt.

Worst slack in each mode and corner, before (release 1.1, F11 and F13) and
after (release 1.2, F13), from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup func SS / TT / FF
     - +14.3 / +251.2 / +321.7 ps
     - +14.3 / +251.2 / +321.7 ps
   * - Setup shift SS / TT / FF
     - +977.7 / +1,042.6 / +1,080.8 ps
     - +977.7 / +1,042.6 / +1,080.8 ps
   * - Hold func and shift SS / TT / FF
     - +32.4 / +19.6 / +9.7 ps
     - +32.4 / +19.6 / +9.7 ps
   * - Port register skew (port_skew_ps)
     - 41.6 ps
     - 41.6 ps
   * - nets_rerouted
     - 1,244 (from release 1.0)
     - 22 (from release 1.1)

No worst path moved: the changed connections are scan hops with at least
+15.9 ps of hold, and the changed drivers have over 200 ps of setup.

F14: the release bars
=====================

F14 is ``signoff run signoff/gully_sched_r12.toml -j 8 --release`` on F13's
build, started once release 1.2's recording run had written its figures
(22:11, 29 min)::

   SIGNOFF PASS gully_sched_r12: 31 passed; not applicable: antenna, levels, faults
   PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught
                      control: 100 % (at least 70), 20 of 20 caught
   PASS  record       18 of 18 items passed

The two surviving mutants are release 1.0's (the filling unit's gate enable
and the row-update amount, which tests/formal/wrf_row_amount.sby proves
equivalent). The report items are in runs/f14_r12_release_report_excerpt.txt.
runs/signoff.csv gains release 1.2's rows from F13, and release 1.0's and
1.1's rows are unchanged.

F15: the release run with a scan_shift folder for each release
==============================================================

F15 is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone held at 262bd00 for the whole run, with build/ a link to an empty
folder on a machine that held no earlier build. It started at 23:23 and
ended at 03:03 (3 h 40 min). From the stage stamps: release 1.0 reached
GDS at 00:27 and its post-route ECO at 01:05, release 1.1's patched
sources, synthesis and names were done at 01:08 and its ECO stage at 01:44,
and release 1.2's stage at 02:07. The three releases' checks then ran side
by side with five sign-off jobs each, from 02:07 to 03:03.

The four final netlists equal F13's and F11's (SHA-1 of base/6_final.v
133d7bfb10e2, eco/6_final.v 6c97261eea1b, r11/6_final.v 53c83c94f3e8,
r12/6_final.v 7db5cd9cee80). Release 1.1's route stage logged the same
selection (1,575 kept nets at risk), the same retry (one marker between the
kept nets ``_055332_`` and ``_087296_``) and 1,674 nets routed. Release
1.2's stage logged what E12 and F13 did: the first choice rejected at
9.55 ps of hold at FF, the second passing in all five screen sessions,
1,524 kept nets at risk over the whole die and 48 in the changed nets'
windows, 54 nets routed with 0 markers, and hold through the 37 rerouted
nets on hold paths at least +15.92 ps at FF and +42.41 ps at SS, in func
and in merged mode.

Verdicts and the make's last line::

   SIGNOFF PASS gully_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gully_sched_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gully_sched_r12: 30 passed; not applicable: antenna, levels, faults, record
   make signoff: release 1.0 exit 0, release 1.1 exit 2, release 1.2 exit 0

``make signoff`` exited 0. Release 1.2's sign-off judged the frozen check 9
of 9, the goals met (cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 22) and the committed views equal to the ones
it built (rebuilt 3 of 3). Every own check passed on releases 1.0 and 1.2.
On release 1.1 every own check passed but the listed chain balance
("FAIL core chains balanced: lengths 1566 1563 1563 1564 1564 1563 1564",
41 of 42), which is why its checks exited 2. scan_shift ran in each
release's own work folder and passed on all three (8 of 8 chains; 82, 84
and 87 s). On release 1.2 the floorplan check passed 42 of 42 ("PASS core
chains balanced: lengths 1564 1564 1564 1564 1564 1563 1564"), with
idle_power_pct 14.20%, slvt_pct 10.32%, utilization_pct 52.0, port_skew_ps
41.6 ps, stack_shapes 0, reset_x (11 outputs known) and views_check passing.

Worst slack from sign-off equals F13's in every mode and corner, for each
release: release 1.2 setup func +14.3 / +251.2 / +321.7 ps and shift
+977.7 / +1,042.6 / +1,080.8 ps at SS / TT / FF, hold +32.4 / +19.6 /
+9.7 ps; release 1.0 setup +20.6 ps at SS and hold +2.2 ps at FF. The
recording run wrote runs/signoff.csv again with the same content as the
committed file. The report items are in runs/f15_r10_report_excerpt.txt,
runs/f15_r11_report_excerpt.txt and runs/f15_r12_report_excerpt.txt; apart
from the build folder's path they equal F13's, line for line.

F16: the release bars on F15's build
====================================

F16 is ``signoff run signoff/gully_sched_r12.toml -j 8 --release`` in F15's
clone, started once release 1.2's recording run had written its figures
(02:49 to 03:14, 24 min, beside the other releases' checks)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gully_sched_r12: 31 passed; not applicable: antenna, levels, faults

and from its report::

   mutants    pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage   pass lines: 100 % (at least 90), 1139 of 1139 covered
   coverage   pass branches: 100 % (at least 90), 563 of 563 covered

The survivors are F14's, release 1.0's two (the filling unit's gate enable
and the row-update amount). The report items are in
runs/f16_r12_release_report_excerpt.txt and equal F14's apart from the
build folder's path.
