==========================================
S1 and S2: first synthesis and lane count
==========================================

S1 is the first synthesis of the full RTL (commit eeb68a3, LANES = 16) with
the flow's settings (``make synth``: Yosys with read_slang, no adder map, ABC
speed script, LVT, RVT and SLVT cells). S2 is the same at LANES = 8 (commit
d87b831).

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Cells
     - Flops
     - Area (um2, macros included)
   * - S1
     - 16
     - 93,780
     - 11,761
     - 15,248
   * - S2
     - 8
     - 91,984
     - 11,345
     - 15,001

A lane is about 760 generic cells, so 8 lanes come nearest the 50,000 placed
cells of the specification, and LANES is 8 from commit d87b831 on. A peel then
takes 18 cycles against the bound of 19.

Both counts lie far above the plan's estimate of 44,000 cells and 7,500 flops,
and close to the planned size of 100,000 in the locked limits. A synthesis of
each unit alone with Yosys's generic cells (S1's RTL) shows where they go:

.. list-table::
   :header-rows: 1

   * - Unit
     - Generic cells
   * - ``wrf_stuff``
     - 35,698 (5,963 flops)
   * - ``match_array``
     - 6,901
   * - ``flag_array``
     - 4,843
   * - ``min_tree``
     - 3,868
   * - ``playout``
     - 2,714
   * - ``work_matrix``
     - 1,916
   * - ``peel_ctrl``
     - 1,848
   * - ``demand_acc``
     - 1,580
   * - ``res_stream``
     - 1,544
   * - ``ring_node``
     - 874
   * - ``peel_lane`` (one of 16)
     - 762
   * - ``sched_store``
     - 456

The filling unit holds the row and column state (four arrays of 32 words of
21 or 22 bits with indexed access), four pipelined 21 x 22 multipliers with
their barrel shifters, and the remainder list of up to 63 placements kept for
the residual stream. That is about 40% of the design, where the plan counted
far less. The lane count cannot bring the design near 50,000 cells, and this
stays an open point against the specification's estimate.
