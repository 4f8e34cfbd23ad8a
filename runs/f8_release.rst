============================================
F8 and F9: release 1.0, SIGNOFF PASS
============================================

F8 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` in the working checkout, with build/ a link to a fresh,
empty folder, started at e007c0d (the outline at 52% and the port buffers at
their pins, runs/r5_outline.rst). It built every stage from committed files
and ran the whole sign-off, the idle power run and every own check. The
lock check applies in the working checkout, and passed. No stage was
restamped by hand.

R5, a build of the same commit in a clone, ran ahead of it on the same
machine, and its views were committed (538c7b8) before F8 reached its
own views; F8's sign-off compared its views with them and found them equal
(rebuilt, 3 of 3). The views are the only files that differ between
e007c0d and 538c7b8, and no stage reads them. F8's netlists equal R5's
(SHA-1 of base/6_final.v 133d7bfb10e2, eco/6_final.v 6c97261eea1b). Both
runs and a CI run shared the 15 cores for most of the time (load 16 to
24), so F8 took 4 h 55 min of wall time at most 17.8 GB (largest process, ``/usr/bin/time -v``), against 1 h 59 min for F7
on a quiet machine.

Verdicts::

   SIGNOFF PASS gully_sched: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS idle_power_pct (14.17%), stack_shapes, slvt_pct, strap_share_pct, utilization_pct (52.0),
        port_skew_ps, scan_shift, reset_x, check_floorplan (42 of 42), views_check
   SIGNOFF PASS gully_sched: 30 passed; not applicable: frozen, antenna, levels, faults   (F9, --release)

The sign-off report's items are in runs/f8_report_excerpt.txt.

The post-route ECO stage found one endpoint under its 5 ps margin in the
fast-corner session, ``u_peel_ctrl.scan_index_q[1]`` SI at -3.6 ps, put one
hold buffer ahead of it and routed every net again, with 0 markers left.

F7 against F8
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - F7 (old outline)
     - F8 (release)
   * - Setup, func, SS / TT / FF
     - +11.7 / +250.5 / +320.7 ps
     - +20.6 / +251.7 / +321.7 ps
   * - Setup, shift, SS / TT / FF
     - +981.1 / +1,045.6 / +1,082.4 ps
     - +977.7 / +1,042.6 / +1,080.8 ps
   * - Hold, SS / TT / FF
     - +29.9 / +18.8 / +5.6 ps
     - +32.6 / +17.2 / +2.2 ps
   * - Worst hold at FF
     - u_wrf_stuff.s1_count[2] D
     - scan_in[5] to u_peel_ctrl.flag_rotate SI
   * - Slew and capacitance at SS
     - 286 ps, 12.8 fF
     - 294 ps, 15.4 fF
   * - Port register skew at SS
     - 48.0 ps
     - 41.5 ps
   * - Clock slew at TT
     - 39.8 ps
     - 51.7 ps
   * - IR drop, VDD and VSS
     - 1.36%, 1.34%
     - 1.32%, 1.33%
   * - Idle power
     - 13.85%
     - 14.17%
   * - SLVT share
     - 10.31%
     - 10.31%
   * - Strap share M5, M6, M7
     - 6.67, 16.74, 17.21%
     - 7.23, 16.90, 17.04%
   * - utilization_pct
     - 51.3% (fail, pending)
     - 52.0%
   * - Die
     - 211.896 x 152.550 um, 32,325 um2
     - 210.492 x 151.470 um, 31,883 um2
   * - Port buffer farthest from its pin
     - 60 um (ring_out_data)
     - 4.72 um (scan_out[7]), final database
   * - View check, clock-to-output against flat timing
     - 3.0 ps at SS, 4.1 ps at FF
     - 0.53 ps at SS and FF

Port paths
==========

The worst setup path at TT and FF is a ``core_clk`` port path in both runs,
``res_ready`` to ``u_res_stream.read_pointer[3]``, and it gained 1.2 and 1.0
ps. The worst output setup at SS is ``rpt_ready`` at +339 ps. Hold at FF is
now worst on a scan input, ``scan_in[5]`` to the SI of
``u_peel_ctrl.flag_rotate``, at +2.2 ps, where F7's worst hold at FF was
+5.6 ps on an internal path. The scan pins moved west of the schedule store
in the same change, so this loss of at least 3.4 ps on that input cannot be
set apart from the pin move. F7's database is not kept, and its report gives
only the worst path of each check, so no other port path can be compared.

F9: the release bars
====================

F9 is ``signoff run signoff/gully_sched.toml --release -j 12 --out
build/signoff/release`` on F8's build at 538c7b8, with runs/signoff.csv as
F8 wrote it. It ended::

   SIGNOFF PASS gully_sched: 30 passed; not applicable: frozen, antenna, levels, faults

Against F8 it judged three things more (runs/f9_report_excerpt.txt):

* Mutants and coverage count the design's own bench alone, without the two
  extra benches. Mutants: 28 of 30 caught over all modules (bar 85%) and 20 of
  20 in control logic (bar 70%), where F8 with the extra benches caught 29 of
  30. The survivors are the row-update mutant of wrf_stuff (proved equivalent
  by tests/formal/wrf_row_amount.sby, which sign-off does not read) and the
  filling gate's enable held open. That one only clocks the idle filling
  unit, whose registers keep their own enables, so no port shows it, and the
  clock probes that catch it cannot move into the design's own bench: with
  tb/clock_watch.sv in the bench, sign-off's design check failed with
  "bench/inside: 5 places where the bench reaches inside the design". It
  stays a listed survivor. Coverage: 100% of lines and branches by the own
  bench alone.
* The record check compared 16 of F8's figures with runs/signoff.csv and
  found every one within 2% (18 of 18 items).
* The lock check passed, as in F8, since both ran in the working checkout.

Nothing was open: signoff/pending is empty.
