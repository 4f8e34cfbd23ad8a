===========================================
F2 and F3: sign-off after the playout fix
===========================================

F2 repeated F1's whole run (``-j 10 --record``) on the same database after
commit 768cd8d, which put playout's phase updates back into the ?: form with
a cast. F3 ran once more with signoff/pending written, so that the verdict
weighs the open items.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 804 s
   FAIL  electrical   10 of 13 items passed, 261 s
   FAIL  clocks       15 of 16 items passed, 608 s
   FAIL  ir           0 of 2 items passed, 841 s
   FAIL  routing      6 of 7 items passed, 866 s
   SIGNOFF FAIL gully_sched (not signed off): 24 passed; failed: routing, ir, clocks, electrical

The rtl check now passes, and the other figures equal F1's, since the layout
is the same. The pending list was written a minute after F2 started, and F2's
verdict did not count it. F3 (``-j 14``, 12 minutes) did:

.. code-block:: text

   OPEN  clocks       15 of 16 items passed, 459 s
   OPEN  ir           0 of 2 items passed, 611 s
   OPEN  routing      6 of 7 items passed, 695 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN gully_sched (not signed off): 25 passed; open: routing, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks on R2's final database, GDS, netlist and parasitics:

.. code-block:: text

   FIGURE stack_shapes 0
   FIGURE slvt_pct 8.71
   FIGURE strap_share_M5_pct 5.40
   FIGURE strap_share_M6_pct 11.97
   FIGURE strap_share_M7_pct 5.83
   FIGURE utilization_pct 52.0
   FIGURE port_skew_ps 66.1
   FAIL port_skew_ps: core_clk 66.1 ps over 58.8 ps
   FIGURE scan_chains_ok 8
   PASS scan_shift
   RESET-X PASS: 11 outputs known in 1200 core and 150 ring cycles after reset
   FIGURE idle_cell_power_mw 3.501
   FIGURE workload_cell_power_mw 12.109
   FIGURE idle_power_pct 28.91
   FAIL idle_power_pct: 28.91% is above 15.0%

The idle figure comes from the sign-off power check run twice on the same
netlist and parasitics, once on the workload and once on the idle run's quiet
window (signoff/gully_sched_idle.toml, 16,031 to 21,911 ns). The idle window
draws 110.2 mW in all, of which the macros take 106.7 mW, since their power is
the specification's fixed estimate per macro plus Liberty's. Of the 3.50 mW of
cell power, most is the clock: the free trunk and its 1,195 registers, the
SRAM clock tree, which has no gate, and the ring domain.
