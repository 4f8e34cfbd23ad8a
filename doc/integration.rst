=========================
gully_sched integration
=========================

The chip holds four copies of gully_sched, one per optical circuit plane.
Each copy is the same hardened block, and the copies differ only in the strap
on ``ring_node_id``. This note lists what the chip must provide around a copy.
The ports and their cycle behaviour are in the gully_sched interface document,
and the function in the gully_sched specification.

Clocks and resets
=================

``core_clk`` runs at 850 MHz and ``ring_clk`` at 100 MHz, with no phase
relation between them. In scan shift both run at 100 MHz. The two resets are
active low and may be asserted at any time. Each is released through the
block's own synchronizer, so the chip needs no synchronizer of its own. The
ring master must wait five ``ring_clk`` cycles after it releases
``ring_rst_n`` before it sends the next word. While the tester shifts, it must
hold both resets released, since the block's timing in shift mode assumes so.

Frame timer
===========

``frm_sync`` is a one-cycle pulse, at least 5,000 ``core_clk`` cycles from the
previous one. The frame period must cover FRAME_SLOTS slots plus MAX_CONFIGS
guards of GUARD_SLOTS slots, all times SLOT_CYCLES, because the next frame
sync stops the play-out wherever it is.

Register ring
=============

Software programs a copy by writing FRAME_SLOTS, MAX_CONFIGS, MIN_MATCH,
FLOOR_LOG2, GUARD_SLOTS and SLOT_CYCLES, then writing CTRL with COMMIT and
SET_VALID set (3). The copy takes the set from the next frame sync on, as long
as the COMMIT response left the ring at least 16 ring cycles before that frame
sync. A ring reset clears SET_VALID but leaves the core running on its set.
After a core reset the ring sends the set again by itself.

Port timing
===========

The outside delays that the block's constraints assume, counted from the mean
clock arrival at the port registers, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside delay
   * - ``rpt_*`` (both directions)
     - west
     - 530 ps
   * - ``frm_sync``
     - west
     - 650 ps
   * - ``cfg_*``
     - east
     - 470 ps
   * - ``res_*`` (both directions)
     - east
     - 590 ps
   * - ``ring_*``, ``ring_node_id``
     - south
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - north
     - 4 ns in shift, 500 ps otherwise

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and every output
to drive 5 fF.

Power
=====

The block uses M1 to M7 only. The chip feeds VDD and VSS at points on the
block's M7 straps, on a 20 um square lattice with VSS half a pitch off in both
directions, as listed in the block's sign-off configuration. The static drop
allowed inside the block is 3% of the supply per rail, and it adds to the
drop of the chip's own grid.

Scan
====

Eight chains, 0 to 6 on ``core_clk`` and 7 on ``ring_clk``, from
``scan_in[k]`` to ``scan_out[k]``. ASAP7's scan flop has only an inverted
output, so each flop inverts the bit it passes on, and a pattern comes out
inverted when the chain has an odd number of flops.
The chain lengths and order are written by the flow to scan_chains.txt beside
the placed database.
