===========================================
P3 and P4: placement after the last RTL steps
===========================================

P3 placed the netlist with the registered bank read in the remainder pass
(commit b119996, 91,197 cells at synthesis) and the chains ordered by gate
domain (e9d362b), in the outline of P2. P4 placed the frozen RTL (630b522,
whose only changes from P3's are forms that Icarus reads) in the outline that
the floorplan now derives with each flop counted at its scan twin's area
(65105bb). P3 went on as run R1 and P4 as run R2. Both ran ``make place`` at
7 or 8 threads, in about 27 minutes.

.. code-block:: text

   P3  detailedplace__timing__setup__ws -1.72262
   P3  detailedplace__design__instance__utilization 0.545265
   P4  Floorplan: cells 12052.5 um2, macros 3948.0 um2, core 207.576 x 148.230 um (aspect 1.400), utilization 52.00%
   P4  detailedplace__timing__setup__ws 28.0401
   P4  detailedplace__timing__hold__ws -9.83173

P2's worst path, the remainder pass's bank read through the 16-bank select
into the adder, is gone in both. In P2 the outline was sized from the netlist
before the scan swap, so the scan flops raised the floorplan's utilization to
54.9% (checks/utilization_pct.tcl on P3's floorplan). P4's outline holds 52.0%
with scan, and its placement met setup with 28 ps to spare.

The chains of P4 each run through two to five gate domains:

.. code-block:: text

   scan_stitch: chain 0, core_clk, 1563 flops in 2 gate domains, ...
   scan_stitch: chain 5, core_clk, 1563 flops in 5 gate domains, ...
   scan_stitch: chain 7, ring_clk, 418 flops in 1 gate domains, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
     - P4
   * - Cells at synthesis
     - 90,936
     - 91,197
     - 91,176
   * - Core (um)
     - 201.258 x 143.640
     - 201.474 x 143.910
     - 207.576 x 148.230
   * - Utilization with scan at floorplan
     - 54.9%
     - 54.9%
     - 52.0%
   * - Setup WNS placed (ps)
     - -10.1
     - -1.7
     - +28.0
   * - Hold WNS placed (ps)
     - -9.6
     - -6.7
     - -9.8

The floorplan check's trace from a chain's last flop to its ``scan_out``
followed only one buffer branch, and failed chains 1, 3 and 4 of P4, whose
last QN also drives logic through a buffer. It now searches every branch and
passes 39 of 39 on P4.
