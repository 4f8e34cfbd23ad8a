=====================================
D1 and D2: bringing up the flow
=====================================

The flow through detailed placement was first run on the full RTL in a
development folder while the constraints were still changing. Both runs use
the merged mode of constraints/gully_sched.sdc, which times func with scan_en
and test_mode left free.

D1 (RTL of commit eeb68a3, LANES = 16, scan ports budgeted 4 ns with a
four-cycle multicycle path outside shift) closed setup at placement:

.. code-block:: text

   worst slack max 33.44
   core_clk period_min = 1142.56 fmax = 875.22
   Startpoint: u_wrf_stuff.wm_we[11]$_SDFF_PP0_
   Endpoint: u_work_matrix.g_bank[11].u_sram.u_macro
                                   -10.29   slack (VIOLATED)     (hold, before the tree)

D2 (commit d87b831, LANES = 8, same constraints) missed by 41 ps:

.. code-block:: text

   tns max -343.56
   wns max -41.22
   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: g_lane[2].u_lane.flag_clear[3]$_SDFFE_PP0P_
   Path Group: path delay

The worst path ran from the core reset pin through the reset synchronizer's
test bypass (test_mode free in merged mode) into a lane's synchronous reset,
under the 1176 ps bound on the reset inputs. No sign-off mode has that path:
func holds test_mode at 0, and in shift the tester holds both resets
released. The constraints now say so by case analysis (commit bd25f5a), and
merged mode sets test_mode to 0.

Two more faults of the early constraints were found here. The multicycle
path on the scan ports had no proof, so the ports now get 500 ps outside
shift, which fits in one cycle. The scan path budget of 4 ns had also made
global placement's timing-driven mode see a worst slack of -4 ns all along
(``GPL-0106 Timing-driven: worst slack -4e-09``), so that mode had worked on
a path that means nothing.

D2's floorplan figures, which the later runs keep:

.. list-table::
   :header-rows: 1

   * - Item
     - D2
   * - Cells after placement
     - 91,843, of which 8.2% SLVT
   * - Core
     - 201.258 x 143.640 um (aspect 1.401), utilization 52.05% at floorplan
   * - Bank column centres
     - x = 72.145 and 132.139 um, 15 and 21 nm from their feed midpoints
   * - Strap share
     - M5 7.3%, M6 13.9%, M7 6.2% of the tracks
   * - Scan chains
     - 7 on core_clk of 1,560 or 1,561 flops, 1 on ring_clk of 418

``signoff run --early`` on D2's database with the constraints of commit
bd25f5a gives SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing.
