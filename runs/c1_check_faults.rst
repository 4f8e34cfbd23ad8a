==========================================
C1: the floorplan check on bad databases
==========================================

flow/check_floorplan.tcl must fail on a database that misses a target. It was
run on three damaged copies of placed databases, made in a scratch folder
from runs D2 and P1:

.. list-table::
   :header-rows: 1

   * - Damage
     - Items that failed
   * - bank 3 moved 3 um east, ``rpt_valid`` moved to the north edge
     - bank columns, bank column on the feed lattice, macro keep-outs (215
       cells inside), pin sides
   * - bank 1 moved onto bank 0
     - macros on the grid, macros overlapping (bank 0 and bank 1), macro
       keep-outs (73 cells)
   * - none, but the database of run D2 as the flow left it
     - supply pins connected (7,834 buffers with VDD and VSS on no net)
   * - a placed database missing
     - input missing or unreadable

Each run exited with status 1 and the line ``N passed, M failed``. The third
case was a real fault of the flow, fixed in commit 3caf98f. A feed-point file
left from an older outline also failed (VDD points off the straps) until
``make power-sources`` wrote it again.
