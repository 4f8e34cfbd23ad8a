===================================
I1: idle power, from 28.9% to 13.9%
===================================

The idle window is the quiet part of the bench's idle run (reports stopped,
one configuration held and playing, from idle_start_ns to idle_end_ns), and
its standard-cell power is judged against the workload's by
checks/idle_power.py, at most 15%. F2 and F3 on R2 read 28.9% (3.50 mW
against 12.11 mW). checks/idle_breakdown.py splits the idle run's instance
table (power/instances.tsv of the sign-off power check) into groups, using
the final netlist to tell a register or clock buffer behind a gate from one
ahead of the gates.

.. code-block:: text

   python3 checks/idle_breakdown.py build/signoff/idle/power/instances.tsv \
     build/flow/results/asap7/gully_sched/base/6_final.v

Idle window by group, mW (TT, the sign-off power check's corner):

.. list-table::
   :header-rows: 1

   * - Group
     - R2, F3 idle run
     - R3, F4 idle run
   * - clock buffers ahead of the gates
     - 1.598 (327 buffers)
     - 0.690 (134 buffers)
   * - SRAM clock tree
     - 0.350 (17 buffers)
     - 0.091 (27 buffers)
   * - free registers, peel_ctrl
     - 0.569 (532)
     - 0.083 (78)
   * - free registers, sched_store
     - 0.235 (220)
     - 0.001 (1)
   * - free registers, playout
     - 0.213 (197)
     - 0.116 (109)
   * - free registers, cdc_status and cdc_set
     - 0.231 (382)
     - 0.020 (30)
   * - free registers, demand_acc
     - 0.050 (47)
     - 0.050 (47)
   * - free registers, ring_node
     - 0.029 (229)
     - 0.016 (122)
   * - gated registers, all units
     - 0.027
     - 0.072
   * - clock buffers behind gates
     - 0.013
     - 0.063
   * - clock gates
     - 0.001 (5)
     - 0.014 (49)
   * - logic
     - 0.177
     - 0.163
   * - cell power in the idle window
     - 3.501
     - 1.388
   * - cell power on the workload
     - 12.11
     - 10.02
   * - idle_power_pct
     - 28.9%
     - 13.86%

Leakage in the idle window is 0.19 mW (R2) and 0.21 mW (R3), most of it in
SLVT cells (0.147 mW in R3).

Cause
=====

Almost all of R2's idle power was clock power on the free ``core_clk``
trunk: the buffers ahead of the unit gates and the about 1,200 registers on
that trunk, whose clock pins toggle every cycle though their enables stay low
(the store's write buffer, the peel controller's configuration registers,
the status and set copies of the crossings). The SRAM clock tree toggled
every cycle too, with every macro clock pin behind it.

Fix
===

* RTL (commit 3dd5be6): each SRAM wrapper clocks its macro through a clock
  gate on the macro's chip enable. This also takes the macros' Liberty clock
  power off the workload: the power check's macro power fell from 106.8 mW
  (F3) to 63.8 mW (F4), and the whole block's from 118.9 to 73.8 mW.
* Synthesis (flow/synth.tcl, 2055f1f): one ICGx1 for each enable that at
  least 8 registers of ``core_clk`` or ``ring_clk`` share, 23 gates in R3,
  with the synchronous reset folded into the enable. The report input
  registers stay ungated (their enable comes from the west pins). 258
  registers stay on the free ``core_clk`` trunk.

The remaining idle power is the trunk's 134 buffers ahead of the gates
(0.69 mW), the play-out counters that must run while a configuration plays,
the report input registers and leakage. The workload's cell power fell too
(12.11 to 10.02 mW), since the gated registers idle for much of the workload.

Not checked
===========

The window and the workload are the bench's, with the typical corner's
Liberty power and the specification's per-macro estimates; the ratio is an
estimate in the same sense. The mutant with the filling gate's enable held
open is caught only by the extra clock-watch bench, which a release's mutant
draw does not run.
