=====================================================
H5: the demand-set clear and cut-stream mends, routed
=====================================================

H5 lays out the RTL with three mends and one timing change, at core_clk
1.000 ns. It ran as ``make eco FLOW_THREADS=8`` in a worktree held at
c3a3098, in a build folder that held only the platform from an earlier start
at 255d2d6 (same inputs), so every stage from synthesis on ran in H5.

* **Demand-set clear.** Every clear request set the shared clear address back
  to 0, also when the set asking was already being cleared. A set that is
  frozen while its clear runs is released at once as skipped, and that
  release asks for its clear again, so after a core reset with a frame sync
  in the clear rpt_ready rose in R + k + 259 instead of R + 257, and after
  close overruns 283 to 357 cycles after C. The address now starts again only
  when a set that is not clearing joins, and a clear that writes its last
  address in that cycle ends there.
* **Closing beats.** res_stream held one owed closing beat. A second cut
  while it waited behind a held beat wrote its res_first into that beat, so
  two streams shared one closing beat. A cut in the cycle that the owed beat
  was taken lost the second stream's beat altogether. closing_owed now
  counts the closing beats behind the next one.
* **Utilization in CI.** The CI floorplan check passed within one point of
  52%, and now holds the target's band of 51.5 to 52.5%.
* **fill_read.** H4's 14 routed misses (-18.8 ps) ran from frz_re through the
  filling operand selects. The selects now take a register of their own.

The defect bench (tb/defect_tb.sv, ``make defect-bench``) fails on 5dfce00,
before the mends, and passes on c3a3098 at 1.000 and 1.176 ns.

The first form of the owed count
================================

The first start (255d2d6, then 3386acb) chose the count's next value with
res_ready. Timed in OpenSTA at SS on its placement, before the tree and any
timing repair, res_ready reached the count through nine gates, because
synthesis folded the select into the count's adder:

.. code-block:: text

   -42.8 res_ready -> u_res_stream.closing_owed[11]$_SDFFE_PP0P_/D
   -41.1 res_ready -> u_res_stream.closing_owed[13]$_SDFFE_PP0P_/D
   ...   13 endpoints, all closing_owed but frame_saturated (-24.4 ps)

The run was stopped there. In c3a3098 a cut always adds to the count, and a
beat moved up to the next closing beat is taken off one cycle later
(owed_moved), so only closing, closing_first and owed_moved take res_ready,
each through one select. On H5's placement res_ready has +106.9 ps under the
same conditions.

Results
=======

Figures from the flow's logs, except where OpenSTA is named (func mode at SS,
one corner, the flow's parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - H4 (f3fbdcf, 74ffab0)
     - H5 (c3a3098)
   * - cells at synthesis
     - 88,509
     - 89,137 (14,786 um2)
   * - utilization at floorplan
     - 51.8%
     - 52.0%
   * - setup after the tree and its repair (flow)
     - +1.25 ps
     - +0.29 ps
   * - hold buffers after the tree
     - 5,139
     - 5,419
   * - port register skew after the tree (port_skew_ps)
     -
     - 17.6 ps, mean insertion 511.0 ps
   * - global route overflow, setup after its repair
     - 0, +0.71 ps
     - 0, +0.05 ps (652 more hold buffers)
   * - port register skew on global-route parasitics (post_grt.tcl)
     - 22.5 ps
     - 18.4 ps
   * - detailed route markers
     - 0
     - 0
   * - routed setup before the ECO (OpenSTA)
     - -18.8 ps, 14 endpoints
     - +11.1 ps, 0 endpoints
   * - ports before the ECO (OpenSTA): frm_sync, res_ready, rpt_valid
     -
     - +86.9, +34.5, +149.9 ps

The post-route ECO began at setup +11.1 ps and hold -3.4 ps. It added 4 hold
buffers and gave 4,857 SLVT cells with more than 50 ps of setup slack their
LVT twin, 163 of which went back on paths under 10 ps. It then routed every
net again.

Sign-off
========

The first sign-off run on H5 (``make checks`` in the same worktree, after the
views of this database were committed in 4650131) passed 24 checks, with
every timing, clock, electrical, placement, routing, power grid, DRC and LVS
check among them. Setup at SS is +9.5 ps in func mode, hold at FF +1.6 ps,
and the core_clk port registers lie within 31.4 ps of their mean arrival of
460.5 ps at SS (release 2.0: 55.6 ps about 515.8 ps). It failed three
checks:

* gatesim: the locked bench's frame_saturated run fails on both netlists
  exactly as on the RTL. Those two items joined the pending list with the
  bench row's cause.
* rtl: 454 of 11,897 registers' next states differed from the RTL, all in
  u_wrf_stuff behind total_bits, while all 278 outputs were proved equal.
  Yosys's fsm pass takes total_bits for a state machine, since it only ever
  loads constants, and recodes it one-hot in 27 registers named
  total_bits[0] to [26], so the RTL's five bits meet netlist registers of
  another meaning. total_bits is now listed under [[retimed]].
* record: eight figures moved from release 2.0's recorded run, among them
  the period itself (1.176 to 1.000 ns) and cell power (8.722 to 10.621 mW).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  gatesim      22 of 24 items passed
   FAIL  rtl          5 of 6 items passed
   FAIL  record       11 of 19 items passed
   SIGNOFF FAIL gully_sched (not signed off): 24 passed; failed: gatesim, rtl, record;
     open: bench, coverage, mutants; not applicable: frozen, antenna, levels, faults

The second run (``signoff run signoff/gully_sched.toml --record`` on the
same build, in a worktree held at 303e17f, with total_bits under
[[retimed]] and the gate-level frame_saturated items pending) wrote H5's
figures to runs/signoff.csv and ended with rtl alone failing
(runs/h5_report_excerpt.txt):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
         fail registers: 449 of 11892 registers' next states differ from the RTL:
         u_wrf_stuff.column_factor[10][0], ... and 444 more
   SIGNOFF FAIL gully_sched (not signed off): 24 passed; failed: rtl;
     open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

With total_bits listed, its five bits have no partner and no longer fail.
The 330 column factor bits (those at indices 1 to 15) and the 44 operand bits
of multiplier lanes 1 and 3 (multiply_b[22] to [43] and [66] to [87]) still
differ, and the check notes that no listed register reaches the operand
bits, so they must be proved. The failing set points at synthesis: the
filling reads an even and an odd column factor in one cycle, and yosys's
memory_share widens column_factor to 16 words of 44 bits. The netlist's
column_factor[k] then holds the RTL's entries 2k (bits 0 to 21) and 2k + 1
(bits 22 to 43), as its register names show (indices 0 to 15, bits 0 to
43). Paired by name, entries 1 to 15 meet registers of another meaning,
entry 0 alone agrees, and the odd lanes, which read odd entries, follow.
Yosys widens release 2.0's wrf_stuff the same way when it is synthesized
alone, and release 2.0 passed the rtl check (F17), so what differs between
the two runs was not found.

Listed under [[retimed]] as well, column_factor stopped the rtl check
(``--only rtl``) with an error:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 337 s
         error run: nothing behind [[retimed]] changed in the random cycles
         (u_wrf_stuff.divisor[0], u_wrf_stuff.divisor[10], u_wrf_stuff.divisor[11] and 28 more)

since the check's random cycles reach no filling, and the listing was
dropped. All 278 outputs are proved equal to the RTL, equiv proves the final
netlist equal to the synthesized one, and gatesim passes every bench run on
both netlists but frame_saturated. Keeping column_factor out of the memory
passes (as registers, for instance with a mem2reg attribute) needs a new
synthesis and layout, which was not run.

Idle power
==========

The idle check (checks/idle_power.py) reads 1.387 mW in the idle window
against 10.621 mW on the workload, 13.06%. That is under the specification's
15% but over release 3.0's goals of 12% and 1.25 mW, so the check fails. By
checks/idle_breakdown.py, the clock buffers ahead of the gates take 0.776 mW
(166 cells) against 0.395 mW (128) in release 2.0. The period alone would
give about 0.46 mW. The rest comes with the fixed BUFx12 feeds to the port
gates, the large gates and the free trunk's port registers, which hold the
port skew by construction (post_cts.tcl). A smaller feed buffer, or feeds
only where the skew needs them, would have to be judged on another layout,
which was not run.
