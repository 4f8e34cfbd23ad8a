===============================================================
Release 1.1: the FRAME_SATURATED ECO (E7 to E11, F10 to F12)
===============================================================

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

F10: sign-off of both releases
===============================

F10 ran ``make signoff-r10 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` beside the
ECO stage (38 min) and, once release 1.1's views were committed (c3318e4),
``make signoff-r11 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 FLOW_THREADS=8``,
which found every stage up to date. These are the two halves of ``make
signoff``, run as separate commands; no single ``make signoff`` was run
from the empty folder. Verdicts::

   SIGNOFF PASS gully_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gully_sched_r11 (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record
   FAIL  equiv  registers: 116 of 11407 registers' next states differ from the synthesised netlist
   PASS  frozen 7 of 7 (clock_tree: frozen.except allows 5 changes)
   PASS  goals  cells_added 22 (at most 100), nets_rerouted 1244 (at most 1500)

Release 1.0's recorded figures equal F8's. Every own check passed on
release 1.0. On release 1.1 every own check passed (idle_power_pct 14.20%,
stack_shapes, slvt_pct 10.32%, strap_share_pct, utilization_pct 52.0,
port_skew_ps 41.6 ps, scan_shift 8 of 8, reset_x, views_check) except
the floorplan check. In F10 it read release 1.0's chain list and failed on
the five new flops; with release 1.1's chain list (SCAN_CHAINS, added to
flow/check_floorplan.tcl after F10, run by hand with ``make check-floorplan``)
it passes 41 of 42 items and fails the balance of the core chains (1,566
against 1,563 flops), which the nearest-chain rule of the ECO gives.

The equivalence check pairs the final netlist's registers with those of the
patched synthesis. wrf_stuff's five total_bits flops carry no register name
in either netlist (_166150_ to _166154_ in release 1.0's, _165706_ to
_165710_ in the patched synthesis), the check pairs four of them, and
divisor and factor_shift[4:3] (28 registers) stay unmatched, so the 88
registers that they feed read as different. The patch does not change
wrf_stuff, and the rtl check proves the final netlist against the patched
RTL (6 of 6), so the final netlist does what the patched RTL says. This is
one attempt; it is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
   * - Setup func SS / TT / FF (ps)
     - +20.6 / +251.7 / +321.7
     - +14.3 / +251.2 / +321.7
   * - Setup shift SS / TT / FF (ps)
     - +977.7 / +1,042.6 / +1,080.8
     - +977.7 / +1,042.6 / +1,080.8
   * - Hold func and shift SS / TT / FF (ps)
     - +32.6 / +17.2 / +2.2
     - +32.4 / +19.6 / +9.7
   * - Port skew at SS, clock slew at TT (ps)
     - 41.5, 51.7
     - 41.6, 51.7
   * - Worst slew and capacitance at SS
     - 294 ps, 15.4 fF
     - 294 ps, 15.4 fF
   * - IR drop VDD / VSS
     - 1.32% / 1.33%
     - 1.32% / 1.33%
   * - Cells at synthesis, placed
     - 89,705, 91,859
     - 89,486 (patched synthesis), 91,881
   * - Mutants, with the extra benches
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path at SS is frame_start to play-out's period_high[24] in
both releases; the new inverter on frame_start's output costs it 6.3 ps.
Hold at FF rises from +2.2 ps because the ECO's hold list buffered
u_peel_ctrl.flag_rotate's SI (scan_in[5]).

Nets whose wires changed (``make r11-wire-diff``, flow/wire_diff.py on DEFs of
both final databases)::

   FIGURE nets_same 90381
   FIGURE nets_changed 1323
   FIGURE nets_removed 0
   FIGURE nets_added 22

The 1,323 include 85 clock nets whose geometry is kept but whose rule was
lifted for the route, so that they are written again as TAPER. The report
items are in runs/f10_r10_report_excerpt.txt and
runs/f10_r11_report_excerpt.txt, and runs/r11_layout.png is E9's routed
block with the 22 new cells marked (``make r11-picture``).

F10 did not run ``signoff run --release`` on release 1.1, since a release
run allows no open item. The runs below follow F10.

Equivalence and chain balance after F10 (E10, E10b, E11)
========================================================

The equivalence check pairs registers by instance name or output net name
before it pairs the rest by structure. Both netlists take Yosys's generated
names (_N_), which are numbered in writing order and shift between two
syntheses, so the same name means different things in the two netlists. In the
patched synthesis net ``_001146_`` is the output of total_bits flop
``_165706_``; in release 1.0's database it is the output of
``divisor[6]``. The pairing started from such coincidences.

Attempt 2 gives the patched synthesis's generated names a prefix of their own
(flow/distinct_names.py, ``r11s_N_``). The script changes nothing else and
checks its output by undoing the rename, which must give back the input byte
for byte. With it, equiv on E9's database (``--only equiv``, own --out) took
69 s and left 28 registers open. One total_bits flop on each side had no
partner (``r11s_165709_``, ``_166153_``), and divisor and factor_shift[4:3],
which it feeds, stayed unmatched::

   OPEN  equiv        5 of 6 items passed, 69 s
         fail registers: 28 of 11394 registers' next states differ from the synthesised netlist
         note: 1 registers of the synthesised netlist have no partner: r11s_165709_
         note: 1 registers of the final netlist have no partner: _166153_

Attempt 3 adds flow/register_map.py. It pairs each unnamed register of the
patched netlist with one of release 1.0's synthesized netlist. The signature
it compares holds no generated name: cell type, clock net, the named
registers and ports in the D cone, the named registers in the fan-out, and
the count of unnamed registers in each. A register pairs only if its
signature is unique in both netlists, and the paired instance takes the
released name. It pairs 15 of the 24 unnamed registers, the five total_bits
flops among them. It leaves nine alike registers to the check, which pairs
them itself. ``make r11-names`` runs both scripts, and files.synth of
gully_sched_r11.toml is their output. Synthesis itself is the release's,
unchanged. Equiv on E9's database::

   FAIL  equiv        6 of 7 items passed, 35 s
         fail pending/registers: nothing fails under the pending row gully_sched_r11:equiv:registers: remove the row

Every item of the check passed; only the stale pending row failed, and it
was removed. The pairs are proposals that equiv then proves. With two
total_bits pairs swapped by hand, the same run failed with 29 registers
different, ``_166150_`` and ``_166151_`` among them. Before attempt 3, a
one-off probe outside the project simulated the five total_bits pairs'
next-state cones of the two netlists on 1,280 random input vectors, and they
agreed. tests/names/run.sh (``make names-test``, in CI) runs both scripts on
two small netlists whose unnamed registers swap names, and it checks that
each script refuses a bad input.

The floorplan check's chain balance was tried twice more:

* E10, ``make r11`` with each new flop open only to the shortest chains of
  its clock port. The chains came out at 1,564 / 1,564 / 1,564 / 1,564 /
  1,564 / 1,563 / 1,564. But frame_flag and frame_saturated went ahead of
  wrf_stuff flops on fill_clk, 12 and 43 um away, whose scan inputs then
  missed hold by 60.4 and 50.4 ps and took 13 hold buffers (17 in all).
  The touched-net route (1,711 nets) ended with 577 markers between kept
  nets, VDD among them, and its retry stopped because VDD has no guides.
  The change was reverted.
* E10b, the patch step alone, with each flop open only to the shortest
  chains' flops of its own ungated clock. The nearest such flops were 113.3
  and 131.8 um away, and no chain among the shortest holds a flop of the
  holding register's gated clock, so the step stopped.

Moving released flops between chains was not tried. The balance stays in
signoff/pending.

E11 is the committed stage again in the same build folder after E10
(``make r11 FLOW_THREADS=8``). Its log equals E9's: 1,672 nets, one marker
between ``_055332_`` and ``_087296_``, a retry with 1,674 nets, 0 markers,
and final fast hold +9.67 ps.
In the same folder, ``make signoff-r11 FLOW_THREADS=8 SIGNOFF_JOBS=6`` on E11
ended "SIGNOFF PASS gully_sched_r11: 31 passed; not applicable: antenna,
levels, faults", with equiv 6 of 6 and the record check comparing F10's
figures (18 of 18). Every own check passed but the floorplan check's chain
balance. A ``signoff run signoff/gully_sched_r11.toml --release`` at 3 jobs
beside F11 ended "SIGNOFF PASS gully_sched_r11: 31 passed". These runs in
the working folder only tried the scripts out; F11 and F12 are the release
runs.

F11: make signoff from an empty build folder
============================================

F11 is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of 3d8f12f with build/ linked to an empty folder. It started at 11:11
and ended at 14:18 (3 h 07 min). Two commits were pulled into that
checkout before the ECO stage started (at 12:58):

* fd6b1d8 puts back E9's stitching rule in flow/eco_r11_patch.tcl;
* db778f2 adds the chain balance's pending row.

Neither changes the Makefile, which make had already read, and the ECO
stage's digest covers the script as it ran. Times:

* release 1.0's flow and its post-route ECO stage: 1 h 44 min;
* the patched synthesis and ``make r11-names``: 3 min;
* then the two halves side by side: release 1.0's checks ended at 13:30,
  and release 1.1's ECO stage took 37 min and its checks ended at 14:18.

The ECO stage's log equals E9's: 1,672 nets, one marker between
``_055332_`` and ``_087296_``, a retry with 1,674 nets, 0 markers, and
final fast hold +9.67 ps. ``make r11-names`` printed "15 of 24 unnamed
registers paired". Verdicts::

   SIGNOFF PASS gully_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gully_sched_r11: 30 passed; not applicable: antenna, levels, faults, record
   equiv      pass registers: 11395 of 11395 registers' next states proved equal to the synthesised netlist
   frozen     pass placement: 0 changes; clock_tree: frozen.except allows 5 changes
   goals      pass cells_added: 22 (at most 100); nets_rerouted: 1244 (at most 1500)

Every own check passed on release 1.0: idle_power_pct 14.17, stack_shapes,
slvt_pct 10.31, strap_share_pct, utilization_pct, port_skew_ps 41.5,
scan_shift, the floorplan check (core chains 1,563 or 1,564) and
views_check. On release 1.1 each passed too: idle_power_pct 14.20,
stack_shapes, slvt_pct 10.32, strap_share_pct, utilization_pct,
port_skew_ps 41.6, scan_shift 8 of 8 and views_check. The floorplan check
failed one item of 42, the chain balance (1,566 1,563 1,563 1,564 1,564
1,563 1,564), which is pending. That failure makes ``make signoff`` exit 1.
Every sign-off figure of both releases equals F10's (table above), and
the --record rows written to runs/signoff.csv left the file unchanged.
The report items are in runs/f11_r10_report_excerpt.txt and
runs/f11_r11_report_excerpt.txt.

F12: the release run of release 1.1
===================================

``signoff run signoff/gully_sched_r11.toml -j 12 --release --out
build/signoff/r11_release`` on F11's build, 14:30 to 15:00::

   SIGNOFF PASS gully_sched_r11: 31 passed; not applicable: antenna, levels, faults
   mutants    pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   record     pass 18 of 18

The mutant draw at a release counts the design's own bench alone. Its two
survivors are release 1.0's: the filling gate's enable held open, and the
row-update mutant of wrf_stuff, which tests/formal/wrf_row_amount.sby proves
unobservable. The report items are in
runs/f12_r11_release_report_excerpt.txt.
