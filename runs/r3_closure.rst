=====================================================
R3: the closure run, from the first attempts to GDS
=====================================================

R3 takes every fix for F3's open items into one floorplan run, built from a
clean clone by make alone. The items and their fixes:

.. list-table::
   :header-rows: 1

   * - F3 item
     - Cause
     - Fix in R3
   * - IR drop, VDD 6.03% and VSS 3.40%
     - one M6 strap fed each bank sideways from a single M7 strap
     - M6 every 3.84 um, three M7 straps of each rail in a feed pitch, SRAM
       straps every 0.96 um (r3_ir_breakdown.rst)
   * - Idle power 28.9%
     - free trunk, its 1,195 registers and the SRAM clock tree toggled
     - SRAM clock gates in the RTL, synthesis gates on the enabled registers
       of both free clocks (i1_idle_power.rst)
   * - Slew, 25 pins over 320 ps at SS
     - routed wires up to 1.32 times the global route's estimate
     - 25% slew and 20% capacitance margins in the repair after global
       routing (flow/pre_grt.tcl)
   * - Port buffers, 3 scan ports
     - chains stitched after the ports were buffered
     - flow/scan_stitch.tcl buffers every scan port that meets a flop
   * - Port register skew 66.1 ps
     - the stream unit's gated branch arrived early
     - port registers more than 20 ps early get a buffer on their clock pin
       (flow/post_cts.tcl)
   * - 2 M4 spacing markers
     - abutted stacked demand macros
     - two M4 tracks between stacked macros (flow/macro_place.tcl), held by
       the floorplan check

Attempts
========

Four attempts were stopped before detailed routing.

* R3a (commit 5a40184) placed with M6 every 3.6 um. The floorplan check
  counted 20.8% of the M6 tracks as blocked by the straps and their spacing,
  over the fifth allowed, so M6 went to 3.84 um (dcd592c).
* R3b (dcd592c) reached the clock tree. Sign-off's rtl check on its placed
  database failed: 2,574 registers' next states, 242 macro inputs and 10
  outputs differed from the RTL. The synthesis step's ``rename -wire`` was
  suspected and removed (131f43a).
* R3c (131f43a) failed the same way on its placed database. A clone built
  with the stock synthesis script (no synthesis gates) failed on 538
  registers of wrf_stuff (column_factor, multiply_b, total_bits,
  factor_shift) on its placed database. R2's own synthesized database reads
  the same 538, while R2's placed and final databases pass.
* R3d (23ca72c) had wrf_stuff's next state back on a ?: with a state_t cast
  and the residual queue entry built field by field in a variable. Its
  synthesized database still failed on 2,576 registers.

The larger misses (over 2,000 registers, 242 macro inputs and the residual
outputs) came with the concatenation and the field-by-field forms of the
residual queue write together with the synthesis gates. We judged each form
by the rtl check on its synthesized database, with the flow as committed:

.. list-table::
   :header-rows: 1

   * - Queue write
     - Icarus
     - rtl check, synthesized database
   * - concatenation (frozen RTL), R3c
     - reads it
     - 2,574 registers, 242 macro inputs, 10 outputs (placed database)
   * - beat_t variable filled field by field, R3d
     - reads it
     - 2,576 registers, 242 macro inputs, 10 outputs
   * - three arrays, one for each field
     - reads it
     - 2,555 registers, 242 macro inputs, 10 outputs
   * - positional pattern '{...}
     - reads it
     - 538 registers, as R2's synthesized database
   * - named pattern (before 630b522)
     - refuses it
     - not run

An editing slip in one trial wrote two of the three fields in every cycle;
that netlist passed the rtl check outright (6 of 6). It was never used, and
it shows how much the check's register matching depends on that queue. We
did not find why the forms differ. R3 uses the positional pattern
(7f0a2f9), and the rtl and equiv checks pass on R3's placed database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 50 s
   PASS  rtl          6 of 6 items passed, 181 s

The run
=======

R3 was built by make alone from a clean clone of 7f0a2f9 with
FLOW_THREADS=12 (``make gds``). Timing below is at the slow corner in the
flow's merged mode with its estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Area (um2)
     - Notes
   * - floorplan
     - +146.4
     - -18.9
     - 89,804
     - 14,963.5
     - 51.06% of the fixed core, 49 clock gates
   * - global placement
     - +59.3
     - -15.9
     - 91,087
     - 15,699.0
     - 16 scan port buffers
   * - detailed placement
     - -8.7
     - -11.1
     - 91,106
     - 15,701.9
     - floorplan check 41 of 41
   * - clock tree
     - +30.4
     - +36.9
     - 93,447
     - 16,134.9
     - 2,847 hold buffers; macros 391 to 400 ps, registers 493 ps mean;
       port skew 21.7 ps
   * - global route
     - +0.8
     - +14.6
     - 97,343
     - 16,441.9
     - no overflow; 242 buffers on 133 nets for the slew margin, 0 slew or
       capacitance misses by the estimate

On the clock tree the hold repair took 2,847 buffers, where a trial with the
macros clocked 20 ps after the registers took 6,684 (R3c). The global route
used 44% of M2, 35% of M3, 23% of M4, 13% of M5, 15% of M6 and 3% of M7,
with no overflow on any layer.

The detailed route (23.8 minutes at 12 threads) went from 36,994 markers
through 6,769, 5,567, 491, 74, 4, 3 and 3 to 0 in nine passes. R2 had stayed
at the 2 M4 markers of the abutted demand macros for all of its passes. The
whole ``make gds`` took 68 minutes.

Sign-off run F4
===============

F4 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in the same
clone at 2588c59 (the R3 views committed; no flow input changed, so every
stage was kept by its digest). The flow's final report read setup +13.6 ps
and hold +2.8 ps. The sign-off verdict was SIGNOFF FAIL, with 23 checks
passing:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
           fail hold/func/FF: -0.001422 ns (at least 0), scan_in[2] to u_wrf_stuff.column_total[16]$_SDFFE_PP0P_/SI; 1 of 23630 endpoints miss
           fail hold/shift/FF: -0.001422 ns (at least 0), scan_in[2] to u_wrf_stuff.column_total[16]$_SDFFE_PP0P_/SI; 1 of 23448 endpoints miss
   FAIL  electrical   13 of 16 items passed
           fail pending/slew/func/SS: nothing fails under the pending row gully_sched:electrical:slew/func/SS: remove the row

routing, ir, clocks and electrical failed only on their pending rows, whose
items now pass. The own checks gave idle_power_pct 13.86%, port_skew_ps
48.1 ps, stack_shapes 0, slvt_pct 10.32%, strap shares 6.67, 16.74 and
17.21%, scan shift 8 of 8 chains and reset X 11 outputs known, and failed
utilization_pct (51.3%) and the view check (24.1 ps clock-to-output at
ring_out_data[1] in the SS model).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R2, F3
     - R3, F4
   * - Setup WNS, func, SS / TT / FF (ps)
     - +19.6 / +258.1 / +329.4
     - +13.6 / +250.2 / +319.5
   * - Hold WNS, SS / TT / FF (ps)
     - +18.9 / +15.9 / +10.7
     - +29.8 / +16.7 / -1.4
   * - Slew at SS
     - 25 pins over, worst 358 ps
     - 0 over, worst 284 ps
   * - Scan ports without a buffer
     - 3
     - 0
   * - Port register skew, core_clk at SS
     - 66.1 ps
     - 48.1 ps
   * - Router markers
     - 2
     - 0
   * - IR drop, VDD / VSS
     - 6.03% / 3.40%
     - 1.36% / 1.34%
   * - Idle power
     - 28.9%
     - 13.86%
   * - Power on the workload (of it macros)
     - 118.9 mW (106.8)
     - 73.8 mW (63.8)
   * - DRC
     - 0, 25,067 stock-class markers
     - 0, 34,925 stock-class markers
   * - Cells at synthesis / placed
     - 92,069 / 92,806
     - 89,705 / 91,992
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The IR drop fell further than IR3's estimate (2.56%) because the SRAM gates
took 43 mW of macro clock power off the workload.

The hold miss is one scan input path whose flow-side hold read +2.8 ps or
more. The ECO stage, run on F4's database with its first margin of 5 ps,
found nothing to repair (its own hold read at least +6.2 ps), so its margin
went to 15 ps (38dd470), and make signoff ran it first (run E3).

E3: the ECO stage on R3
=======================

With the 15 ps margin the stage added 305 hold buffers and touched 609 nets,
and 723 untouched nets lay over the new or moved cells, so 1,332 nets were
to be routed again. The detailed router stopped twice on a pin without
access (net9978, then net9992), and the stage's retries routed those nets
too. The third run went from 6,917 to 286 markers and then stopped again:

.. code-block:: text

   eco: 1334 nets to route
   [INFO DRT-0199]   Number of violations = 6917.
   [INFO DRT-0199]   Number of violations = 286.
   [ERROR DRT-1231] Pin u_wrf_stuff.column_factor\[11\]\[11\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_sched_store.buffer_data\[112\]$_DFFE_PP_/D does not have access point

That was the stage's last retry, so make signoff stopped before the sign-off
run. The ECO stage went back out of make signoff (make eco still runs it),
and the final database stays R3's own. The hold miss of F4 stands in
signoff/pending after three attempts (the flow's own repair with its 15 ps
margin, the ECO at 5 ps and the ECO at 15 ps). A fourth attempt would give
the hold buffers room away from the routed M2 of their neighbours, or route
every wire of the touched region again with its guides; neither was tried.

The fourth attempt found the cause of the gap between the stage's hold and
sign-off's, timed the endpoints as sign-off does, and routed every net again
(E4 and E5, e4_eco.rst). Sign-off run F5 and the clean run F7 then passed
with hold at FF +5.6 ps (f7_signoff.rst).
