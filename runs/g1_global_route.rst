=====================================
G1 and G2: the first global routes
=====================================

G1 routed R1 globally (P3 with tree T3), and G2 routed R2 (P4 with tree T5,
the SRAM tree and trunk trim of flow/post_cts.tcl), each with ``make grt`` at
8 threads and the platform's 25% layer adjustment. Neither overflowed.

.. code-block:: text

   G2  M2              721515        316354           43.85%             0 /  0 /  0
   G2  M3              977131        346478           35.46%             0 /  0 /  0
   G2  Total          4295178        988338           23.01%             0 /  0 /  0
   G2  [INFO GRT-0018] Total wirelength: 732801 um
   G2  global route report_wns    wns max -0.86

G1 ended at -53.1 ps after the stage's repair. Its worst paths start at
``frame_start`` on the free trunk, where one leaf buffer took 166 ps because
T3's SRAM branches hung on the net above it:

.. code-block:: text

   79.45  529.62 ^ clkbuf_4_0_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
  166.09  695.71 ^ clkbuf_leaf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)

G2 has no such leaf, since the macros have a tree of their own, and the
repair at global route brought setup to -0.86 ps and hold to its 15 ps margin
with 277 more buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1 (R1)
     - G2 (R2)
   * - Overflow
     - 0
     - 0
   * - M2 / M3 use
     - 48.5% / 39.9%
     - 43.9% / 35.5%
   * - Wire length (um)
     - 766,243
     - 732,801
   * - Setup WNS after repair (ps)
     - -53.1
     - -0.9
   * - Setup TNS (ps)
     - -1,502
     - -0.9
   * - Cells
     - 102,615
     - 98,123
   * - Hold buffers at the tree, then at global route
     - 5,945, then 1
     - 2,728, then 277
   * - Stage time (min)
     - 32
     - 14

Both went on to detailed routing: G2 with timing met to within a picosecond,
G1 as a fallback at -53 ps.
