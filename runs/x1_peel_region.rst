==========================================
X1: a region for the peel array (failed)
==========================================

P1 placed the flag and matching array in a band along the north edge, not
between the bank columns as planned. X1 tried to hold it there: an inclusive
region between the bank columns, 12 um in from each column for the lanes
(x = 86.90 to 117.38 um, y = 29.09 to 118.91 um), holding the 1,447
registers of ``u_flag_array`` and ``u_match_array``. It ran ``make place`` at 6
threads on commit 53c51c6 with that addition to flow/place_blockages.tcl, in a
scratch work tree.

.. code-block:: text

   place_blockages: peel array region 86.90 29.09 117.38 118.91, 1447 registers
   [WARNING GPL-0302] Target density 0.5800 is too low for the available free area.
   [WARNING DPL-0008] Region placement check failed (136).
    u_flag_array.flags\[491\]$_SDFFE_PP0P_
   [ERROR DPL-0033] detailed placement checks failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - X1
   * - Setup WNS after global placement (ps)
     - -6.4
     - -154.0
   * - Setup TNS after global placement (ps)
     - -12.1
     - -1,532.5
   * - Detailed placement
     - legal
     - 136 flag registers left outside the region

The region shares its area with every other cell, so it filled up and the
legalizer could not bring all of the flags into it. Worse, timing lost
150 ps: the flags feed the matching logic, whose gates carry no unit name
after flattening and so stayed where they were, and the peel controller and
the lanes pull on them from both sides. The array's north band is where the
placer balances those pulls. The region was not kept. A later attempt needs
the matching logic in the same group (by hierarchical synthesis or by
collecting the fan-out cones of the flags), and a region sized for it.
