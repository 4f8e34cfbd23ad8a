=========================================
P1: placement with the mode fix
=========================================

P1 ran ``make place`` at 6 threads on the RTL of commit d87b831 (LANES = 8)
with the constraints of commit bd25f5a (the reset bypass off in merged mode,
scan ports at 500 ps outside shift) and the flow of commit 25c5404, plus the
``global_connect`` at the end of the stitch hook. Clocks are ideal at this
stage. Timing is at the slow corner with scan flops, clock gates, 5% derates
and 35 ps of setup uncertainty.

.. code-block:: text

   detailedplace__timing__setup__ws -10.0921
   detailedplace__timing__setup__tns -20.456
   detailedplace__timing__hold__ws -9.6196
   core_clk period_min = 1186.09 fmax = 843.10
   Design area 15769 um^2 55% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - D2
     - P1
   * - Setup WNS (ps)
     - -41.2
     - -10.1
   * - Setup TNS (ps)
     - -343.6
     - -20.5
   * - Worst path
     - core_rst_n through the test bypass
     - bank 0 output to the remainder adder in ``wrf_stuff``

The worst endpoints are now three bits of ``u_wrf_stuff.even_data_lo`` and
``even_data_hi``, at the end of the remainder pass's read-modify-write: the
64x21 macro's output (240 ps with its derate) goes through the 16-bank select
and the 21-bit add into a register. This is within the -59 ps that the
placement stage allows. If the clock tree takes the margin, the read data can
be registered before the add, which costs one cycle for each of at most 63
remainder steps. Hold at the SRAM inputs (-9.6 ps before the tree) is left to
the repair after clock tree synthesis.

The layout picture shows the two demand columns on the west edge, the bank
columns with the lanes between them, the store in the north-east corner with
play-out below it, and the ring node at the south edge. The flag and
matching array do not sit between the bank columns as planned but in a band
along the north edge above them, and the filling logic fills the space round
the demand macros and below the banks. Timing meets all the same, but the
scan path from the banks to the flags is longer than planned. A region for
the peel group was tried next (run X1).

The floorplan check on this database failed on 7,834 repair and legalization
buffers whose VDD and VSS pins were on no net, since ORFS connects supplies
only in its final report. Commit 3caf98f adds ``global_connect`` after
detailed placement.
