======================================
T1: a first look at the clock tree
======================================

T1 ran ``make cts`` at 8 threads on P2's placed database (commit 53c51c6),
with the stock tree settings of flow/config.mk and the POST_CTS hook that
reads the constraints again against the built tree and repairs. It is a look
ahead, not a closed stage: the SRAM clock pins were still on the tree builder's
macro net, and the chains were stitched without regard to the gated branches.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1195 sinks.
   [INFO CTS-0010]  Clock net "fill_clk" has 6156 sinks.
   [INFO CTS-0010]  Clock net "g_lane\[0\].u_lane.clk" has 2926 sinks.
       final |  2 |  342 |  33 | 17 | 44 | +0.0% | -36.897 | 0.0 | -157.3 | 7 | u_wrf_stuff.even_data_lo\[19\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  0 | 11738 |  0 | +5.3% | 15.004 | 0.000 | u_wrf_stuff.sum_high[9]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 11738 hold buffers.

The stage report (4_cts_final.rpt) shows the slack from before the hook's
repair, as the ORFS notes warn: setup WNS -156 ps and hold WNS -540 ps, with
428 ps of setup skew between ``frame_start`` (559 ps of insertion delay) and
the filling unit's clock gate (166 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (placed)
     - T1 (after the tree and repair)
   * - Setup WNS (ps)
     - -10.1
     - -36.9 (7 endpoints)
   * - Hold WNS (ps)
     - -9.6
     - +15.0 (margin met)
   * - Hold buffers
     - 0
     - 11,738 (+5.3% area)

What it tells the next stage:

* The worst setup path is still the remainder pass's read of a bank through
  the 16-bank select and the adder. Registering the read data before the add
  costs one cycle for each of at most 63 remainder steps and removes it.
* Most hold buffers sit on scan paths from one gated branch to another
  (``SI`` pins), because the chains are ordered by place alone and the gated
  branches arrive hundreds of picoseconds apart. Ordering each chain by
  clock-gate domain, and balancing the gated branches against the free trunk,
  should cut both the buffers and the skew.
* The insertion delay of 559 ps is well above the 300 ps that the ORFS notes
  give for a BUFx12 tree on M5, so the clock wire RC and buffer list need the
  settings those notes describe.
