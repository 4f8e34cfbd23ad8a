===========================================
T2 to T5: the clock tree with its SRAM hooks
===========================================

T2 to T4 built the clock tree on placement P3 (commit ea8d7b8 and later, 91,197
cells at synthesis, setup WNS -1.7 ps placed), each with ``make cts`` at 8 threads
or, for T4, in a scratch work folder at 6. All three move the five unit clock
gates to the ``core_clk`` pin (flow/pre_cts.tcl) and take the 21 SRAM clock pins
off the tree before ``clock_tree_synthesis``. They differ in how the macros are
clocked afterwards (flow/post_cts.tcl).

T2: each macro on the nearest register leaf
===========================================

T2 gave each macro a BUFx4 beside its clock pin, driven from the net above the
nearest leaf buffer of the free trunk. The repair after the tree stopped at
-82.3 ps on the lanes' reads of the work banks:

.. code-block:: text

   17   57.6  73.0   50.1  450.5 ^ clkbuf_4_0_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
    1   26.4  96.3  188.3  638.8 ^ clkbuf_sram_u_work_matrix_g_bank_5__u_sram_u_macro/Y (BUFx4_ASAP7_75t_L)
               73.6    7.8  646.6 ^ u_work_matrix.g_bank[5].u_sram.u_macro/clk (fakeram7_64x21)
   ...
                           -82.4   slack (VIOLATED)

The macro's clock pin takes 25 fF, which a BUFx4 drives in 188 ps, and eight
macros hung on one net of the trunk.

T3: a BUFx12 each, two to a net
===============================

T3 used a BUFx12 for each macro and at most two on a net above a leaf. Setup
after the repair was met, but the long branches to the far macros slowed the
nets they hung on. A leaf buffer on such a net took 142 ps, so the report
registers of the demand unit, which sit on it, were clocked 117 ps after the
mean arrival (checks/port_skew_ps.tcl, limit 58.8 ps).

T4: a tree of their own
=======================

T4 built the macros a tree of three BUFx12 levels from the free trunk's root
net: a root beside the trunk's first buffer, a buffer for each column of
macros and one for every two macros of a column. The macros then arrive at
455 to 479 ps (slow corner), against a register mean of 464 ps, and the
register tree carries no macro load.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - T3
     - T4
     - T5 (R2)
   * - Setup WNS after the repair (ps)
     - -82.3
     - +0.1
     - +0.1
     - +0.2
   * - Hold buffers
     - 8,239
     - 5,945
     - 3,348
     - 2,728
   * - Port register skew, core_clk (ps)
     -
     - 116.8
     - 76.3
     - 57.1
   * - ``frame_start`` insertion delay (ps)
     - 624
     - 597
     - 564
     -

The tree builder's latency balancing still puts six delay buffers (about 140
ps) ahead of the free trunk, to match the deepest gated branch, so the port
registers on the free trunk stay 59 to 62 ps after the mean in T4. The hook now
measures that offset after the tree and takes delay buffers out of the trunk
until those registers sit at the mean. On T4's database two of the six came
out (50 ps), and the port register skew fell to 41.6 ps, which passes. That
step was tried on T4's database in a session of its own.

T5 is the tree of run R2, on placement P4 with the hook as committed in
65105bb. The free trunk's port registers came out 14.9 ps after the mean,
one of four delay buffers came out, and the port register skew was 57.1 ps
against the limit of 58.8 ps:

.. code-block:: text

   post_cts: 37 port registers on the free trunk, 14.9 ps after the mean of 10947 registers
   post_cts: 1 of 4 delay buffers taken out of the free trunk, about 25.9 ps
   core_clk: mean 445.6 ps over 10947 registers, 283 port registers, largest 57.1 ps at u_demand_acc.rpt_ready$_SDFF_PP0_/CLK, limit 58.8 ps

The repair then met setup (+0.2 ps) with 2,728 hold buffers.

The tree builder also warned that ``-balance_levels`` is obsolete (CTS-0132),
so flow/cts.mk no longer sets CTS_ARGS.

Hold buffers fell from 11,738 in T1 to 3,348 in T4 and 2,728 in T5. Ordering the chains by
gate domain (flow/scan_stitch.tcl) and keeping the macros off the register
tree account for most of the drop.
