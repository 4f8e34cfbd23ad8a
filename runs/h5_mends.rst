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
     - 89,158 (14,786 um2)
   * - utilization at floorplan
     - 51.8%
     - 51.7%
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
