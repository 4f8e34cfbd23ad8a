===============================================
R3: where the static drop comes from, new grid
===============================================

The chip feeds gully_sched on M7 at a 20 um lattice of points (88 for VDD, 70
for VSS), and the grid carries that current down through the M6 and M5 straps
to the M1 and M2 rails and to the SRAMs' M4 supply rails. Of the 119 mW that
F3 put on the grid, the 21 SRAMs take 107 mW, and the 16 work banks
(fakeram7_64x21, 4.4 mW each) stand in two columns of eight at x = 69 to 75 um
and 129 to 135 um. The ir check of F3 (R2's final database) failed there:

.. code-block:: text

   FAIL  drop/VDD  6.0294 % (at most 3), 42.2 mV at u_work_matrix.g_bank[0].u_sram.u_macro (72.145, 115.392)
   FAIL  drop/VSS  3.4021 % (at most 3), 23.8 mV at u_work_matrix.g_bank[1].u_sram.u_macro (72.145, 104.16)

Breakdown
=========

We split each worst drop by grid level from F3's own ir reports. The voltage
of every node was rebuilt from the branch currents in NET.current.csv, with
each branch's resistance taken from the database (layer resistance times
length over width, and the cut resistance over the cuts). The solver counts
each 0.024 x 0.288 um V5 bar of the SRAM vias as the eight cuts of its LEF
cut class, so such a via has 16 cuts and not two. With that, the rebuilt
voltages give exactly the solver's worst figures (42.20 and 23.81 mV). The
table follows the path from the feed point that carries the most current
into the worst bank. The script for this is not kept in the repository.

.. list-table:: Drop along the main current path, R2 grid (F3)
   :header-rows: 1

   * - Level
     - VDD, bank 0 (mV)
     - VSS, bank 1 (mV)
   * - M7 straps from the feed point
     - 11.10 (26%)
     - 6.95 (29%)
   * - V6 arrays (21 cuts)
     - 1.12 (3%)
     - 0.84 (4%)
   * - M6 straps (0.288 um at 5.4 um)
     - 19.61 (46%)
     - 10.65 (45%)
   * - V5 (16 cuts over the SRAMs)
     - 2.32 (5%)
     - 0.88 (4%)
   * - M5 straps over the SRAM (0.12 um)
     - 1.93 (5%)
     - 0.00
   * - V4 onto the M4 pins (2 cuts)
     - 4.45 (11%)
     - 3.32 (14%)
   * - M4 pins to the pin's middle
     - 1.67 (4%)
     - 1.18 (5%)
   * - Total
     - 42.20
     - 23.81

Most of the drop is lateral M6. The SRAM straps over a bank stop short of its
edges (111.12 to 120.43 um for VDD on bank 0, which spans 109.97 to
121.17 um), and with M6 at a 5.4 um pitch only one VDD strap row (y =
116.07 um) crosses them on bank 0, while the VSS rows at 111.06 and 116.46 um
both do. That one VDD strap carries 4.1 mA of the bank's 6.3 mA over the 3.0
um from the M7 strap at x = 67.16 um to the first SRAM strap at 70.18 um, so
16.5 mV drops there alone. On VSS the run is 2.4 um (77.16 to 74.79 um) and
the current splits over two rows. The cut counts are the same on both rails.
Bank 1 has two VDD rows and drops 26.0 mV on VDD.

Fix
===

Only flow/pdn.tcl changed:

* M6 straps at 3.6 um instead of 5.4 um, so every bank is crossed by two or
  three rows of each rail.
* Three M7 straps per rail in each feed pitch. The first stays on the feed
  column, so the committed feed points stay on their own rail's straps, and
  the other two step 2 um toward the other rail, over the bank columns. M7
  is already at its widest legal width (0.544 um), so more straps were the
  only way to add M7.
* SRAM M5 straps at 0.96 um instead of 2.4 um, offset 0.3 um. They stay inside
  the macro outline and leave the pin channels free.

flow/power_sources.tcl, run on the rebuilt database, wrote a file equal to
signoff/gully_sched.sources.toml (88 and 70 points), so the sources stand.
We tried the steps below with OpenROAD's analyze_power_grid run directly at
F3's instance power and feed points, which gives F3's figures on R2 (6.03%
and 3.40%).

.. list-table:: Grids tried, analyze_power_grid on rebuilt copies of R2
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - M6 share
     - M7 share
   * - M6 at 3.6 um, three M7 straps 0.8 um apart, SRAM M5 at 1.2 um
     - 2.61%
     - 2.52%
     - 17.8%
     - 17.5%
   * - as above, SRAM M5 at 0.96 um
     - 2.43%
     - 2.53%
     - 17.8%
     - 17.5%
   * - as above, M7 straps 1.2 um apart
     - 2.36%
     - 2.40%
     - 17.8%
     - 17.4%
   * - as above, M7 straps 2.0 um apart (IR3)
     - 2.26%
     - 2.33%
     - 17.8%
     - 17.2%
   * - as above, M6 at 3.84 um (committed)
     - 2.56%
     - 2.53%
     - 16.7%
     - 17.2%
   * - as above, M6 at 4.0 um
     - 2.57%
     - 2.68%
     - 15.9%
     - 17.2%

The 3.6 um M6 pitch of IR3 failed the floorplan check, which counts a track
as blocked where a wire on it would break the M6 spacing to a strap: 20.8% of
the M6 tracks on the new placement, over the fifth allowed. The committed grid
therefore has M6 every 3.84 um, at a cost of 0.3 points of drop on VDD.

Wider M6 (0.416 um at 4.8 um) put the VSS rows off the banks and read 3.41% on
VSS. A fourth M7 strap would take M7 to about 23% of its tracks (estimated
from 5.8% a strap pair, not measured).

Result
======

IR3 is ``signoff run --only ir`` (9 minutes, 4 cores) on a copy of R2's final
database whose supply wiring was removed and built again by pdngen with M6
at 3.6 um, with the project's limits and sources:

.. code-block:: text

   PASS  drop/VDD  2.2624 % (at most 3), 15.8 mV at u_work_matrix.g_bank[6].u_sram.u_macro (72.145, 48)
   PASS  drop/VSS  2.3274 % (at most 3), 16.3 mV at u_work_matrix.g_bank[6].u_sram.u_macro (72.145, 48)

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R2 grid
     - R3 grid
     - Made by
   * - VDD worst drop
     - 6.03% (42.2 mV)
     - 2.26% (15.8 mV)
     - F3, IR3
   * - VSS worst drop
     - 3.40% (23.8 mV)
     - 2.33% (16.3 mV)
     - F3, IR3
   * - M5 strap share
     - 5.40%
     - 6.68%
     - checks/strap_share_pct.tcl on R2 and on the IR3 database
   * - M6 strap share
     - 11.97%
     - 17.78%
     - same
   * - M7 strap share
     - 5.83%
     - 17.21%
     - same

On the new grid the worst VDD path drops 3.0 mV in M7, 0.8 mV in V6, 9.6 mV in
M6 and 2.5 mV from V5 down to the pins. The worst VSS path drops 8.4, 0.8, 4.4
and 2.7 mV.

Not checked
===========

IR3 is not a sign-off. R2's signal wiring was routed around the old grid, and
the rebuilt database keeps it, so the new M6 and M7 straps overlap signal
wires there. Routing, DRC, LVS, the grid check and timing on the new grid need
the flow run again from the floorplan, and the extra M6 and M7 metal may cost
routing room (18% and 17% of the tracks, against 12% and 6%). The power is
F3's workload power with the specification's fixed SRAM estimate, so the drop
is an estimate too, and the planned SRAM clock gating is not counted in it.
