====================================================
E2: a post-route ECO that routes the nets it touched
====================================================

The ECO stage (flow/eco.tcl, target ``eco`` in flow/eco.mk) mends R2's routed
database in place. It reads the base variant's 6_final.odb with the final
report's SPEF for both corners, buffers the three scan ports that meet a flop
directly, runs ``repair_design`` with a 10% slew and capacitance margin and
``repair_timing`` with a 5 ps hold margin, and legalizes the new and resized
cells with every other cell locked. A net is touched when its pins changed or
one of its cells was resized or moved, or when its wires run over a new or
moved cell (M1 and V1 anywhere on the cell, M2 over one of its pins). Only
touched nets lose their wires
(``odb::dbWire_destroy``), get new guides from ``global_route
-start_incremental`` and ``-end_incremental``, and go to ``detailed_route``.
Fill and ``global_connect`` follow, and the stage writes 6_1_fill.odb of the
variant ``eco``, from which the stock final report and GDS steps make that
variant's 6_final.odb and 6_final.gds.

We start from 6_final.odb rather than 5_route.odb. Both hold the same wires
(density fill is off, and the finish stage only adds ``global_connect``), but
6_final.odb is the database that the final report's SPEF was extracted from,
and the metal-only ECO recipe for ORFS starts from it and hands a new
6_1_fill.odb to the final report.

Why E1 did not route
====================

Every net of a routed database still carries its global-route guides: 92,605
of R2's 92,605 signal nets have them. The detailed router takes each net with
a guide as one to route, so E1's track assignment laid out all of them again
on top of their own wires, as many as R2's first route did::

   R2 route   [INFO DRT-0184] Done with 406536 vertical wires in 8 frboxes and 282841 horizontal wires in 6 frboxes.
   E1         [INFO DRT-0184] Done with 406586 vertical wires in 8 frboxes and 282877 horizontal wires in 6 frboxes.
   E2.4       [INFO DRT-0184] Done with 511 vertical wires in 8 frboxes and 429 horizontal wires in 6 frboxes.

The fix is to keep the guides for the global router, which needs them as its
map of the routed design, and to clear them on every untouched net once
``-end_incremental`` has run. The router then sees 61 nets to route and
treats the other wires as fixed.

Three more traps showed up on the way:

* ``detailed_route`` stopped with DRT-1231 on an SE pin of an untouched
  scan-enable net (net10798 in E2.1, net10839 in E2.2). The SE pin of
  SDFHx1 is an M2 bar across the whole cell. By the time the error is raised,
  the router has taken every wire out of the database. E2.1 caught the error
  and routed again in the same session, and its result held the 60 routed
  nets and no other wire at all. The stage therefore lists such a net in
  6_0_eco_access.txt and fails, and the ``eco`` target runs it up to twice
  more, each time from the routed database, with the listed nets routed again
  as touched ones.
* The 30 clock nets with a non-default rule (double spacing, widths as the
  defaults) come back from the router with the rule written onto their M1 and
  M2 stubs, which R2 routed without it. The wires keep their points, but the
  router then counts 74 spacing markers between those stubs and the rails
  that it cannot clear (E2.4). Its stubborn passes over them took 9 minutes
  and 33 GB each in E2.3. The stage lifts the rule from untouched nets during
  the route and puts it back afterwards, and routing stops after the fifth
  pass (E2.5: 490, 28, 14, 4, 4 markers).
* Two new cells were legalized under M2 wires of untouched nets: wire14065
  (BUFx2) under _010175_ and the port buffer of scan_out[0] under _044721_.
  The router cannot reach their pins without a short, and it moves no net
  that has no guide. In E2.5, ``-end_incremental`` gave no guide to the two
  untouched nets after their guides had been cleared, so a second round
  would have left them unrouted and was stopped. The stage fails when a
  marker touches a routed net.

Wires over new cells
====================

The two shorts come from the legalizer, which knows nothing of the routed
wires above the rows. The stage now looks for them before the wires are
destroyed. It decodes the wire of every untouched signal net
(``odb::dbWireDecoder``) into boxes on M1, V1 and M2, and compares them with
the new, resized and moved cells: the whole cell for M1 and V1, each signal
pin for M2. A net that overlaps is added to the touched ones, loses its
wire, and has one pin reconnected so that ``-end_incremental`` gives it a
guide. It is then routed with the rest in the same single pass, and nothing
has to be found again from the router's markers.

On R2 the search takes about half a minute and finds 77 nets over the 27
new or moved cells, among them both nets of E2.5's shorts::

   eco: 59 nets touched, 23 cells added
   eco: 77 untouched nets over 27 new or moved cells are routed again: _000117_ ... _010175_ ... _044721_ ...
   eco: net10798 is routed again for its pin access
   eco: net10839 is routed again for its pin access
   eco: 138 nets to route

Only two of them shorted in E2.5, and the others are taken along because
the test is coarse (a pin's bounding box, a via as a 40 nm square). We
accept that, because routing them again costs little next to the router's
pin access, which runs over the whole block either way. Three
clock leaf nets are among them, so they keep their non-default rule and
are routed with it. E2.6 converged in the router's fourth pass::

   [INFO DRT-0199]   Number of violations = 1253.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   eco: 138 nets routed again, 2 markers left, 0 of them on routed nets

The two markers left are R2's own metal spacing markers on M4 at the
demand SRAMs (u_demand_acc.g_ram[1] and g_ram[3]), the same as in R2's
final report. Of the 92,648 nets that R2 had, 92,535 keep exactly the
wires they had, 113 were routed again and 23 nets are new.

Results
=======

E2.4 ran with the rule still on the clock nets, E2.5 with it lifted, both
on 4 threads. E2.6 is the stage as it now stands, on 3 threads, from a
fresh copy of R2 with the two pin access nets of E2.1 and E2.2 already
listed. All three took the same edits (3 port buffers, 19 buffers and 4
resized cells from ``repair_design``, 1 hold buffer, 23 cells in all). The
figures after the ECO come from the final databases of E2.4 and E2.6,
extracted with the platform's RCX rules and read for the slow and the fast
corner by an OpenROAD script of our own, and the port skew by
checks/port_skew_ps.tcl on E2.4's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2 (F3)
     - E2.4 and E2.5
     - E2.6
   * - Router markers
     - 2 (M4, demand macros)
     - 4 in E2.5: the same 2 and 2 M2 shorts
     - 2, the same as R2's
   * - Slew pins over 320 ps at SS
     - 25
     - 1
     - 1
   * - Worst slew at SS
     - 358.2 ps (_171210_/A2)
     - 321.9 ps (_166648_/A1)
     - 321.9 ps (_166648_/A1)
   * - Ports meeting a flop
     - 3
     - 0
     - 0
   * - Setup at SS
     - +19.6 ps
     - +19.6 ps
     - +17.1 ps
   * - Hold at FF
     - +10.7 ps
     - +10.7 ps
     - +9.7 ps
   * - Port skew, core_clk at SS
     - 66.1 ps
     - 66.1 ps (not addressed)
     - not measured
   * - Nets routed again
     - all (92,605)
     - 61 (59 touched, 2 for pin access)
     - 138 (59 touched, 77 over new cells, 2 for pin access)
   * - Run time
     - 48 min for R2's detailed route alone, on 8 threads
     - 22 min to the end of routing (6 of them pin access), 29 min with the
       final report and GDS; 12 to 16 min more for each DRT-1231 restart
     - 26 min to the end of routing (9 of them pin access, 14 detailed
       route), 33 min with the final report and GDS

In E2.4, 68 of R2's nets came back with other wires: the 38 touched nets
that existed before and the 30 clock nets with the rewritten rule. In E2.6
the 113 nets that differ are all nets that were routed again, so lifting
the rule during the route and restoring it afterwards leaves the other
clock wires as they were. The worst setup and hold endpoints are the same
as R2's (u_peel_ctrl.st_wr_data[206] and u_cdc_status.hold[55]). Setup lost
2.5 ps and hold 1.0 ps in E2.6, which we put down to the nets routed again
around the new cells, clock leaves among them.

The slew pin left over is on _044951_, whose driver (_110997_, NOR2x1) and
pins ``repair_design`` left as they were. It fell from 349.7 ps to 321.9 ps
without a change of its own, so the margin did not reach it.

Sign-off's electrical group, run on E2.4's 6_final.odb and 6_final.gds
through a copy of the configuration, passed 11 of 13 items::

   FAIL  electrical   11 of 13 items passed, 269 s
           fail slew/func/SS: 1 pins over; worst _166648_/A1 0.3219 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _166648_/A1 0.3219 ns (at most 0.32)

The port buffer item passes, and so do capacitance and the other corners.
On E2.6's 6_final.odb and 6_final.gds, the electrical group gave the same
result (11 of 13 items, the same pin), and the routing group found no
short and only R2's two markers::

   FAIL  routing      6 of 7 items passed, 772 s
           fail rules/Metal_Spacing/M4: 2 in violations.txt: inst:u_demand_acc.g_ram[1].u_sram.u_macro
             and u_demand_acc.g_ram[0].u_sram.rdata[0] at 16.988 76.296 um, inst:u_demand_acc.g_ram[3].u_sram.u_macro
             and u_demand_acc.g_ram[2].u_sram.rdata[0] at 35.348 76.296 um

What was not checked
====================

* The stage has not run through make. E2.6 ran eco.tcl as it stands
  through the stock flow's ``run`` target, followed by ``do-6_report`` and
  ``do-gds``, as the ``eco`` target does, but with the two pin access nets
  listed by hand beforehand. The ``eco`` target's loop of runs over
  DRT-1231 was seen to list a net and fail (E2.2), but was never run
  through.
* The two nets without pin access (net10798, net10839) are not among the
  nets found over new cells, so the search does not explain them, and a
  run from scratch still needs the restart.
* The search was checked on E2.4's database, where it finds _010175_ over
  wire14065, but it only knows M1, V1 and M2. A new cell whose pin is
  blocked from above in another way would still show up as a marker on a
  routed net, and the stage fails on it.
* The slew pin at _166648_/A1 (1.9 ps over) and the port skew remain.
* The drc and lvs groups of sign-off, which judge the GDS, were not run on
  any ECO result, nor was the whole of sign-off.
