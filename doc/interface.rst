=======================
gully_sched interface
=======================

This document gives what is seen at the ports of gully_sched, cycle by cycle,
and the outcome wherever two requests can meet on one address or resource.
The function behind the ports, the register table and the arithmetic are in
the gully_sched specification. Cycles are ``core_clk`` cycles unless stated,
and the cycle in which ``frm_sync`` is high is cycle 0.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - After reset
     - Meaning
   * - ``rpt_valid``
     - in
     - 1
     - core
     - west
     -
     - a report is offered
   * - ``rpt_src``
     - in
     - 5
     - core
     - west
     -
     - source port
   * - ``rpt_dst``
     - in
     - 5
     - core
     - west
     -
     - destination port
   * - ``rpt_count``
     - in
     - 16
     - core
     - west
     -
     - cells to add
   * - ``rpt_ready``
     - out
     - 1
     - core
     - west
     - 0
     - a report can be taken in this cycle
   * - ``frm_sync``
     - in
     - 1
     - core
     - west
     -
     - frame boundary, a one-cycle pulse
   * - ``cfg_load``
     - out
     - 1
     - core
     - east
     - 0
     - a new configuration is on ``cfg_conn`` and ``cfg_perm``
   * - ``cfg_guard``
     - out
     - 1
     - core
     - east
     - 1
     - the plane is reconfiguring, no traffic
   * - ``cfg_conn``
     - out
     - 32
     - core
     - east
     - 0
     - bit i: source i is connected
   * - ``cfg_perm``
     - out
     - 160
     - core
     - east
     - 0
     - bits 5i + 4 to 5i: destination of source i (0 when not connected)
   * - ``res_valid``
     - out
     - 1
     - core
     - east
     - 0
     - a residual beat is offered
   * - ``res_first``
     - out
     - 1
     - core
     - east
     - 0
     - first beat of a stream
   * - ``res_last``
     - out
     - 1
     - core
     - east
     - 0
     - last beat of a stream
   * - ``res_src``
     - out
     - 5
     - core
     - east
     - 0
     - source of the beat
   * - ``res_dst``
     - out
     - 5
     - core
     - east
     - 0
     - destination of the beat
   * - ``res_count``
     - out
     - 21
     - core
     - east
     - 0
     - leftover cells
   * - ``res_ready``
     - in
     - 1
     - core
     - east
     -
     - the packet scheduler takes the beat
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - south
     -
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - south
     -
     - ring word
   * - ``ring_node_id``
     - in
     - 6
     - static
     - south
     -
     - this node's number, tied on the chip
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - south
     - 0
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - south
     - 0
     - ring word
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     -
     - 100 MHz ring clock
   * - ``ring_rst_n``
     - in
     - 1
     -
     - south
     -
     - ring domain reset, active low
   * - ``core_clk``
     - in
     - 1
     -
     - north
     -
     - core clock, 1 GHz or 850 MHz by speed grade
   * - ``core_rst_n``
     - in
     - 1
     -
     - north
     -
     - core domain reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - north
     -
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - north
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - north
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - north
     -
     - scan chain outputs

Every port is registered next to its pin. The outside delays, against the
mean clock arrival at the port registers, are 530 ps for the reports (and
``rpt_ready``), 650 ps for ``frm_sync``, 470 ps for the configuration outputs,
590 ps for the residual stream (and ``res_ready``) and 4 ns for the ring. The
scan ports carry no data in functional operation and have 4 ns in shift mode.
Every input is driven as by a BUFx2_ASAP7_75t_R cell and every output drives
5 fF.

Reports
=======

A report is taken on a rising edge where ``rpt_valid`` and ``rpt_ready`` are
both high. ``rpt_ready`` is low in the cycle after every taken report, during
a core reset and the 256-cycle clear after it, and while the active set is
being cleared after an overrun. ``rpt_valid`` may stay high, and the fields
may change, while ``rpt_ready`` is low.

Frame sync
==========

``frm_sync`` high on a rising edge is a frame boundary. It must be low in the
next cycle and frame syncs must be at least 5,000 cycles apart in normal
operation. A closer frame sync is an overrun if a decomposition is running
(see below), and is otherwise taken as a normal boundary.

Configuration outputs
=====================

``cfg_load`` is high for exactly one cycle at each load, and ``cfg_conn`` and
``cfg_perm`` take their new values in that cycle and hold until the next
load. The first load of a frame is in cycle 4. Load c + 1 follows load c after
max(4, (GUARD_SLOTS + w) x SLOT_CYCLES) cycles, and ``cfg_guard`` is high in
the first GUARD_SLOTS x SLOT_CYCLES cycles of each configuration, counting the
load cycle. After the last configuration, and after the same spacing, a
closing load sets ``cfg_conn`` and ``cfg_perm`` to zero with ``cfg_guard`` low.
For example, with GUARD_SLOTS = 2, SLOT_CYCLES = 3 and weights 10 and 1, the
loads fall in cycles 4, 40 and 49, and ``cfg_guard`` is high in cycles 4 to 9
and 40 to 45.

Residual stream
===============

A beat is taken on a rising edge where ``res_valid`` and ``res_ready`` are
both high. While ``res_valid`` is high and ``res_ready`` low, every other
``res_`` output holds. A stream starts with ``res_first`` and ends with a beat
for pair (31, 31) that carries ``res_last``. Between them come the pairs with
nonzero leftover in row-major order, each once. ``res_ready`` may stay low for
any time.

Register ring
=============

A ring word is taken on a rising edge of ``ring_clk`` where ``ring_in_valid``
is high. The word, or its response, is on ``ring_out_valid`` and
``ring_out_data`` from the next rising edge, so the next node takes it on the
second. A word may come in every cycle. The format, the registers and
their reset values are in the specification (Register ring and Registers).
Writes take effect in the cycle the response leaves.

Where requests meet
===================

Report in the frame-sync cycle
   A report taken in cycle 0 belongs to the ending frame and is part of its
   decomposition. A report taken in cycle 1 belongs to the new frame. Cycle 0
   and cycle 1 cannot both take a report, since ``rpt_ready`` is low after a
   taken report.

Saturation at a frame sync
   A report taken in cycle 0 that saturates a counter sets FRAME_SATURATED
   for the ending frame, from cycle 3. One taken in cycle 1 sets it for the
   next frame only, so it reads 1 from cycle 3 of the next frame sync. A frame
   whose set saw no saturation reads 0 from cycle 3, even after a saturated
   one. An overrun or a skipped frame renews the bit like any other frame
   sync, from the set that was frozen.

Two reports to one word
   Reports to the two counters of one word, or to one counter, taken two
   cycles apart (the closest allowed) add up exactly, since the second read
   sees the first write. A sum above 65,535 stays at 65,535 and sets
   SATURATED.

Overrun at each step
   A frame sync during any step of a decomposition, from its sums to the store
   write of its last configuration and the completion cycle, has the same
   outcome: OVERRUNS counts one, the abandoned half of the store is not
   played, the play-out restarts the last complete schedule (or keeps the
   reset state if there is none) in cycle 4, the newly frozen set is
   decomposed, and the abandoned set becomes active. An overrun up to cycle
   551 of the abandoned decomposition clears that set anew, and ``rpt_ready``
   is low from cycle 1 until it is clear (at most 260 cycles). From cycle 552
   to 807 the set's background clear goes on instead, and ``rpt_ready`` is
   low from cycle 1 and high again in cycle 809 of the abandoned
   decomposition. An overrun from cycle 808 on leaves ``rpt_ready`` high.
   With no slack (L = 0 in the specification's Filling, which includes
   F = 0) each of these cycles is 22 earlier: 529, 530 to 785, 787 and 786. A
   schedule that completes in cycle 0 or later counts as not complete. A frame
   sync during a residual stream, or during the play-out, is not an overrun.

Two overruns close together
   When a set that is still being cleared is frozen, it is not decomposed and
   SKIPPED counts one, and ``rpt_ready`` stays low until both sets are clear.
   A set that newly needs clearing joins the running clear, so both end
   together. For example, after frame syncs in cycles A, B, C and D, each 20
   to 200 cycles after the one before, ``rpt_ready`` is high again by cycle
   C + 261.

Ring write at a frame sync
   The core uses, from each frame sync, the newest complete set captured by the
   end of cycle 0. A COMMIT whose response left the ring 16 or more ring
   cycles before the frame sync is used at that frame sync. One closer to it
   is used at that frame sync or at the next one, and the order is free. The
   core never sees part of a commit.

Residual stream meeting the next filling
   A stream whose last beat is not yet on the port when the next
   decomposition reaches its slack step is cut in cycle 262 of that
   decomposition. The beat on the port, if any, stays until it is taken, then
   a closing beat (31, 31, 0) with ``res_last`` follows, and RES_CUTS counts
   one. Entries not yet sent are dropped.

Schedule store read and write
   The play-out's read and a decomposition's write can fall in one cycle. The
   read goes first and the write follows in a later cycle. Neither output
   timing nor schedule content depends on it.

Core reset in mid-transfer
   A report in its read-modify-write is lost, which does not matter because the
   counters are cleared. A residual stream stops without ``res_last``:
   ``res_valid`` is low from the third ``core_clk`` edge after ``core_rst_n``
   falls. The configuration outputs return to ``cfg_conn`` zero and
   ``cfg_guard`` high on that edge. A register transfer in flight is finished
   by the ring side after the reset, and the core takes the set again once the
   next transfer arrives. The ring keeps forwarding and answering.

Status read after a core reset
   The ring keeps its last status copy through a core reset, so a STATUS read
   in the first ring cycle after ``core_rst_n`` rises returns the old
   SATURATED and FRAME_SATURATED. The core's status handshake waits 33 cycles
   after its internal reset ends and then sends the status as it stands, with
   bits 0 and 2 at 0, which reaches the ring copy within four ring cycles of
   the request. At the specified
   clocks every read taken on the tenth rising edge of ``ring_clk`` after
   ``core_rst_n`` rises, or later, returns 0 in bits 0 and 2.

Ring reset in mid-transfer
   A word in the node is dropped, ``ring_out_valid`` is low from the third
   ``ring_clk`` edge after ``ring_rst_n`` falls, and the registers return to
   their reset values. A set transfer already requested when the reset takes
   hold on that edge completes within a few core cycles, and the core keeps
   that set. The status copies return to 0 with the rest, and a STATUS read
   in the first word answered after the reset returns 0. The first status transfer after
   the reset carries the core's status as it stood when the reset took hold.
   Every read taken on the thirteenth rising edge of ``ring_clk`` after
   ``ring_rst_n`` rises, or later, returns the current values.

First cycle after each reset
   The internal reset of a domain is released from the fourth rising edge of
   its clock after the pin rises (one edge later if the rise comes too close
   to an edge). For the core, ``rpt_ready`` rises 257 cycles after that (the
   256-cycle clear, then the ready register) even when a frame sync falls in
   the clear, and the first report offered then is taken. A frame sync in the
   first cycle after the core reset ends is taken as a boundary and counted as
   skipped, since no set has been received yet. For the ring, a word offered
   on the fifth rising edge after ``ring_rst_n`` rises is taken and answered.
   Words on earlier edges are dropped, so the ring master waits five ring
   cycles.
