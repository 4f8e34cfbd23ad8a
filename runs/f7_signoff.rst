==================================================
F7: the clean run, SIGNOFF PASS (with R4 and F6)
==================================================

F7 is one ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` in a fresh clone of ebd8c5a with an empty build folder on
a new machine (15 cores, 47 GB). It built every stage from committed files:
synthesis, floorplan, placement, clock tree, global and detailed route, the
final report and GDS, the post-route ECO stage, the hand-off views, then the
whole sign-off, the idle power run and our own checks. CI ran beside it for
its first 15 minutes. The make took 1 h 59 min 8 s of wall time at most
17.0 GB (``/usr/bin/time -v``). Its flow report and netlists equal those of
R3, R4 and E5 (SHA-1 of the netlists)::

   0fa323044a40  base/6_final.v   (R3, R4 and F7)
   71e582b2da60  eco/6_final.v    (E5, R4 and F7)
   finish__timing__setup__ws 13.6132, finish__timing__hold__ws 2.79868 (R3, R4, F7)

The views that F7 built equal the committed ones (byte for byte, and the
sign-off's rebuilt check: 0 entries differ), so the commit F7 ran is the
design as signed off. Sign-off's lines::

   SIGNOFF PASS gully_sched: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PARTIAL gully_sched_idle (not signed off): 1 passed; ...  (the idle power run, power only)
   FAIL utilization_pct: 51.3% of the 207.576 x 148.230 um core (21 macros), target 52% (51.5 to 52.5)

Every other own check printed PASS (idle_power_pct, stack_shapes, slvt_pct,
strap_share_pct, port_skew_ps, scan_shift, the floorplan check,
views_check); make ended with status 2 from utilization_pct alone. The lock
check reads as not applicable in a clone outside the project tree, where the
lock it compares against is not beside it; in the working checkout
``signoff run signoff/gully_sched.toml --only lock`` passes (2 of 2).

Earlier builds of the same design
=================================

R4 is a fresh clone of b16ef15 built by ``make eco FLOW_THREADS=12`` with an
empty build folder. It took 89 minutes to the GDS and 41 more for the ECO
stage (7,844 s, at most 17.4 GB), with run E5 and the start of sign-off run
F5 on the same machine. The committed views (df74988) were built from it.
Sign-off run F6 then ran in that clone at df74988; the machine was shut
down as it ended, before its verdict and figures were read, so F6 decides
nothing and its figures are not quoted.

F5 is the same sign-off on R3 with E5 in an older clean clone, at 305bcbe.
It ended SIGNOFF PASS, but its view check failed, because that clone's
build folder kept a model SDC from before the port load was taken out of
the models (fixed in a0e72d2). Its other figures equal F7's.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - F4 (R3)
     - F7 (clean make signoff, ECO included)
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - Setup, func, SS / TT / FF
     - +13.6 / +250.2 / +319.5 ps
     - +11.7 / +250.5 / +320.7 ps
   * - Hold, func and shift, SS / TT / FF
     - +29.8 / +16.7 / -1.4 ps
     - +29.9 / +18.8 / +5.6 ps
   * - Worst hold at FF
     - scan_in[2] to u_wrf_stuff.column_total[16] SI
     - u_wrf_stuff.s1_count[2] D
   * - Slew at SS
     - 0 pins over, 284 ps
     - 0 pins over, 286 ps
   * - Port register skew at SS
     - 48.1 ps
     - 48.0 ps
   * - Router markers, DRC judged
     - 0, 0
     - 0, 0
   * - IR drop, VDD and VSS
     - 1.36%, 1.34%
     - 1.36%, 1.34%
   * - Idle power
     - 13.86%
     - 13.85%
   * - View check, clock-to-output against flat timing
     - 24.1 ps at SS (fail)
     - 3.0 ps at SS, 4.1 ps at FF
   * - Placed cells
     - 91,992
     - 91,994
   * - utilization_pct
     - 51.3% (fail, pending)
     - 51.3% (fail, pending)

What was not run
================

``signoff run --release`` was not run. utilization_pct stays in the pending
list as a conflict between the outline fixed at RTL freeze and the smaller
netlist after the clock gating.
