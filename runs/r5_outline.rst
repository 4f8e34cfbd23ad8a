=======================================================
R5: the outline at 52% of the netlist, port buffers fixed
=======================================================

The outline used up to F7 was derived at RTL freeze from the frozen netlist,
and the synthesis clock gates that the idle power check called for later
took the enable logic out of 1,246 registers. That netlist filled 51.3% of
the old core (utilization_pct on F7). The core is now derived again from the
netlist that synthesizes today, with the same recipe (scan flop areas, 52%,
1.4:1, snapped to the 0.054 um site and the 0.27 um row), which
flow/floorplan.tcl prints at every floorplan::

   Floorplan: derived core 206.172 x 147.150 um at 52% and 1.4:1
   Floorplan: cells 11840.6 um2, macros 3948.0 um2, core 206.172 x 147.150 um (aspect 1.401), utilization 52.04%

The die is 210.492 x 151.470 um (31,883 um2, under the ceiling of 32,400
um2). Macros, pins, grid and blockages follow by query, and the feed points
come out the same as before (``make power-sources`` wrote no change). The
RTL and the netlist are unchanged (netlist SHA-1 45d90ba2f630).

The same commit puts the port buffers beside their pins. On F7's block, 21
output buffers of ``ring_out_data`` stood 48 to 60 um from their pins, since
the stock flow buffers the ports and leaves the buffers to the placer. Now
flow/port_buffers.tcl buffers the ports in the hook before global placement
and fixes each buffer on the free sites nearest its pin. Two runs went wrong
on the way:

* P5 (exploratory, to the clock tree): buffer_ports ran before the flow's
  dont-use list was set and took HB3xp67, and two inputs (``rpt_valid`` and
  ``test_mode``) were left without a buffer. The hook now sets the list first
  and buffers those two by hand.
* The pins of scan chain 7 stood over the schedule store, and their buffers
  landed 24 um away, below it. The scan pins now share the north edge west
  of the store.

R5 is the build of the fixed commit e007c0d in a clone at FLOW_THREADS=12,
through the ECO stage and the views. It ran beside the clean sign-off run F8
of the same commit, whose stages it equals, and its views were committed
for F8 to compare against.

::

   port_buffers: buffer_ports buffered 364 ports, 2 more by hand (rpt_valid, test_mode)
   port_buffers: 366 buffers fixed beside their pins, worst 2.98 um from its pin (rpt_count[1])
   scan_stitch: 16 scan ports buffered
   PASS port buffers beside their pins: 382 ports, worst 4.60 um (scan_out[7]), limit 6.0 um
   42 passed, 0 failed, 0 skipped   (flow/check_floorplan.tcl on the placed database)

Against R3
==========

Setup is at the slow corner in the flow's merged mode with its own
estimates, and hold at the worse of the two corners, both as the flow's
metrics give them (ideal clocks before the tree).

.. list-table::
   :header-rows: 1

   * - Stage
     - R3 setup / hold (ps)
     - R5 setup / hold (ps)
     - R3 cells
     - R5 cells
   * - global placement
     - +59.3 / -15.9
     - +38.9 / -14.9
     - 91,087
     - 91,102
   * - detailed placement
     - -8.7 / -11.1
     - +60.2 / -10.8
     - 91,106
     - 91,133
   * - global route
     - +0.8 / +14.6
     - +0.5 / +14.6
     - 97,343
     - 97,186

After the tree, the hook's repair met setup and put 2,784 hold buffers in
(R3: 2,847), and the port register balance left the latest port register
18.3 ps after the mean (R3: 21.7 ps of port skew). The global route has no
overflow on any layer, with M2 at 43.7%, M3 36.9%, M4 21.8%, M5 14.5%, M6
14.1% and M7 2.4% (R3: 44, 35, 23, 13, 15 and 3%). The hold repair after
global routing took 609 buffers and 533 seconds; its log sits at -30.4 ps
on one scan input for most of that time while it mends the other
endpoints, and it ends at +15.0 ps with the margin.
