=========================
gully_sched integration
=========================

The chip holds four copies of gully_sched, one per optical circuit plane.
Each copy is the same hardened block on the seven-metal stack (M1 to M7), and
the copies differ only in the strap on ``ring_node_id``. This note says what
the chip must provide around a copy and how far the views can be trusted.
The ports and their cycle behaviour are in the gully_sched interface document,
and the function in the gully_sched specification.

The figures below are release 1.0's, from release run F8, except where
another run is named. Releases 1.1, 1.2 and 2.0 keep its outline, pins,
views of the ports and power grid. Release 2.0, the idle power respin, is
the signed-off release, and the section Release 2.0 below gives what
changes for the chip, from its release run F17; its views are those of
commit 02a9524. The views committed under views/ now are the main branch's,
release 3.0 at core_clk 1.000 ns (run H8), which is not signed off, and the
section The 1 GHz views gives what changes against release 2.0. Figures
name the run that gave them.

Views
=====

``make views`` builds every view from the final database of the flow, with
one OpenROAD session a corner for the timing models. The abstract and the
two timing models are committed under views/, and the rest stays in
build/views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - build/views/gully_sched.gds
     - the final GDS, with no layer above M7
   * - LEF abstract
     - views/gully_sched.lef
     - size, signal pins on their edges, VDD and VSS pins on the M7 straps,
       obstructions over the whole block on M1 to M7
   * - Liberty, slow
     - views/gully_sched_ss.lib
     - timing model of the routed block at SS, func mode
   * - Liberty, fast
     - views/gully_sched_ff.lib
     - the same at FF
   * - Netlist
     - build/views/gully_sched.v
     - the final Verilog netlist, without fill and tap cells
   * - Parasitics
     - build/views/gully_sched_ss.spef, gully_sched_ff.spef
     - extracted from the final database. ASAP7 has one set of extraction
       rules, so both files are the same
   * - Constraints
     - build/views/gully_sched_func.sdc, gully_sched_shift.sdc
     - the block's constraints in each mode, resolved on the routed block at
       SS, where the port budgets take their reference register

``make views-check`` reads the views back and compares them with the
interface, the feed points and flat timing (see Timing with the views). On
F8's block it passes (F8).

Pins
====

Every signal pin is 24 nm wide and 84 nm deep, on a pitch of 0.096 um (two
routing tracks), and buses run in bit order from bit 0 at the lower
coordinate. Positions are in um from the lower left corner of the block,
at the pins' centres (release run F8).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge
   * - West
     - M4
     - ``rpt_valid``, ``rpt_src``, ``rpt_dst``, ``rpt_count``, ``rpt_ready``
     - y = 72.348 to 74.940
   * - West
     - M4
     - ``frm_sync``
     - y = 87.804
   * - East
     - M4
     - ``res_valid``, ``res_first``, ``res_last``, ``res_src``, ``res_dst``,
       ``res_count``, ``res_ready``
     - y = 47.484 to 50.748
   * - East
     - M4
     - ``cfg_load``, ``cfg_guard``, ``cfg_conn``, ``cfg_perm``
     - y = 73.788 to 92.316
   * - South
     - M5
     - ``ring_in_valid``, ``ring_in_data``, ``ring_node_id``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data``
     - x = 97.404 to 107.484 (``ring_clk`` at 102.684)
   * - North
     - M5
     - ``core_rst_n``, ``core_clk``, ``test_mode``, ``scan_en``
     - x = 104.988 to 105.276 (``core_clk`` at 105.084)
   * - North
     - M5
     - ``scan_in[k]`` and ``scan_out[k]``, side by side, west of the
       schedule store
     - ``scan_in[k]`` at x = 12.156, 33.756, 55.356, 77.052, 98.652,
       117.564, 139.164 and 160.764 for k = 0 to 7, ``scan_out[k]`` 0.096 um
       east of it

The block is 210.492 x 151.470 um (31,883 um2), with its core 2.16 um inside
each edge. The abstract obstructs M1 to M7 over the
whole block, since the block routes signals on M7 too, so the chip can route
over it only on M8 and M9.

Clocks
======

``core_clk`` runs at 850 MHz (1,176 ps) and ``ring_clk`` at 100 MHz, with no
phase relation between them. In scan shift both run at 100 MHz. Each has its
own tree inside the block, from its pin, and the chip must bring each clock
to its pin with a sharp edge. The mean insertion delay, from the pin to the
registers' clock pins, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS
     - TT
     - FF
   * - ``core_clk``
     - all (F8)
     - 440 ps
     - 322 ps
     - 256 ps
   * - ``ring_clk``
     - all (F8)
     - 202 ps
     - 143 ps
     - 111 ps

Each arrival is taken midway between the early and the late one, with the 5%
derates. The mean over all registers of a clock is the reference of the port
budgets (see Port timing). On ``core_clk`` the port register farthest from
the mean is 41.5 ps off it at SS, 38.0 ps at TT and 34.0 ps at FF (F8),
within the limit of 5% of the period (58.8 ps), and on ``ring_clk`` 6.4 ps at
SS. The timing models give the spread of the whole tree without derates as
clock tree path arcs.

Inside the block each SRAM is clocked through a clock gate on its chip
enable, and synthesis adds 23 clock gates on registers that share an enable,
17 on ``core_clk`` and 6 on ``ring_clk`` (R3; the netlist is unchanged since). They are open in scan test
(see Scan).

Port timing
===========

The outside delays that the block's constraints assume are counted from the
mean clock arrival at the block's registers, so the chip must meet them
against the mean insertion delays above (all registers), not against the
clock pin. Every signal port but the two clocks meets one buffer of its own,
fixed beside its pin before placement, and the buffer farthest from its pin
stands 4.72 um from it (``scan_out[7]``, the floorplan check on F8's final
database). Behind the buffer every port is registered.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay
   * - ``rpt_*`` (both directions)
     - west
     - ``core_clk``
     - 530 ps
   * - ``frm_sync``
     - west
     - ``core_clk``
     - 650 ps
   * - ``cfg_*``
     - east
     - ``core_clk``
     - 470 ps
   * - ``res_*`` (both directions)
     - east
     - ``core_clk``
     - 590 ps
   * - ``ring_*``, ``ring_node_id``
     - south
     - ``ring_clk``
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - north
     - ``core_clk`` (chain 7 ``ring_clk``)
     - 4 ns in shift, 500 ps otherwise

Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and every output
to drive 5 fF. The hold side of every budget is 0 ps.

Resets
======

Both resets are active low and may be asserted at any time, and each is
released through the block's own synchronizer, so the chip needs none. The
internal reset of a domain is asserted from the third rising edge of its clock
after the pin falls and released from the fourth rising edge after the
pin rises (one edge later if the rise comes too close to an edge). The pins
are bounded to 1,176 ps across the block and have no hold check. The two
resets are independent, and each can be used alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - First access after it
   * - ``core_rst_n``
     - every core unit: no configuration set, ``cfg_conn`` zero with
       ``cfg_guard`` high, ``res_valid`` low, the demand macros (a 256-cycle
       clear)
     - ``rpt_ready`` rises 257 cycles after the internal reset ends, and the
       first report offered then is taken. The ring sends the set again by
       itself, and frame syncs before it arrives are counted as skipped.
   * - ``ring_rst_n``
     - the ring registers, the committed set among them, and SET_VALID, so
       no more sets are sent and the core keeps running on the set it has
     - a word offered on the fifth rising edge of ``ring_clk`` after the pin
       rises is taken and answered. The ring master waits five ring cycles.

A core reset cuts a residual stream without ``res_last`` (``res_valid`` is
low from the third ``core_clk`` edge after the pin falls), and the ring keeps
forwarding and answering. A ring reset drops the word in the node and holds
``ring_out_valid`` low from the third ``ring_clk`` edge.

Frame timer
===========

``frm_sync`` is a one-cycle pulse, at least 5,000 ``core_clk`` cycles from the
previous one. The frame period must also cover the longest play-out, because
the next frame sync stops the play-out wherever it is. The gully_sched
specification gives that bound in Schedule store and play-out.

Register ring
=============

Each copy is one node of the chip's register ring. ``ring_in_valid`` and
``ring_in_data`` come from the previous node and ``ring_out_valid`` and
``ring_out_data`` go to the next, all on ``ring_clk``. A word is registered
at the input and at the output, so the next node takes it on the second
rising edge of ``ring_clk`` after this one took it, and a word may come in
every cycle. A read or write whose node field (bits 45:40) equals
``ring_node_id`` is answered in place, and every other word passes unchanged.

``ring_node_id`` is strapped on the chip, to a value of its own for each copy,
and must not change while the ring runs. It is constrained like a ring input
with 4 ns, so tie cells next to the south pins serve. Register NODE_ID (0x18)
reads the strap back, which is the quickest way to check the hook-up.

Software programs a copy by writing FRAME_SLOTS, MAX_CONFIGS, MIN_MATCH,
FLOOR_LOG2, GUARD_SLOTS and SLOT_CYCLES, then writing CTRL with COMMIT and
SET_VALID set (3). The copy takes the set from the next frame sync on, as long
as the COMMIT response left the ring at least 16 ring cycles before that frame
sync.

From release 1.1, STATUS (0x10) has a third bit. Bit 2, FRAME_SATURATED, is 1
when a counter of the demand set frozen at the latest frame sync reached
65,535, so firmware can tell which frame's demand was clipped and scale that
frame's residual accounting. Bit 0, SATURATED, keeps its meaning and stays set
until a core reset. The core renews bit 2 on the edge that ends cycle 2 of
every frame sync, and the ring copy follows within 10 ring cycles, so
a read 25 ring cycles or more after a frame sync returns the bit for the
frame that sync ended. A report taken in the frame-sync cycle counts for the
ending frame. Every other register reads as in release 1.0.

The ring keeps its status copy through a core reset. A STATUS read in the
first ring cycle after ``core_rst_n`` rises still returns the old bits 0 and
2, and reads taken from the tenth rising edge of ``ring_clk`` after the pin
rises return 0 in both. A ring reset clears the copy, so the first word
answered after it (the fifth ring edge) reads 0. The first status transfer
after a ring reset carries the core's status as it stood when the reset took
hold, and reads from the thirteenth ring edge after ``ring_rst_n`` rises
return the current values. Firmware that checks STATUS should wait ten ring
cycles after a core reset and thirteen after a ring reset.

Residual stream
===============

The receiver (the electrical packet scheduler) must keep to these rules:

* A beat is taken on a rising edge of ``core_clk`` where ``res_valid`` and
  ``res_ready`` are both high. While ``res_valid`` is high and ``res_ready``
  low, every other ``res_`` output holds.
* A stream starts with a beat that carries ``res_first`` and ends with the
  beat for pair (31, 31), which carries ``res_last``. Between them come the
  pairs with nonzero leftover in row-major order, each once. A frame that left
  nothing sends one beat (31, 31, 0) with both flags.
* ``res_ready`` may stay low for any time, but a stream whose last beat is
  not yet on the port when the next decomposition reaches its slack step is
  cut in cycle 262 of that decomposition. The beat on the port stays until it
  is taken, then a closing beat (31, 31, 0) with ``res_last`` follows.
* A core reset ends a stream without ``res_last``. The receiver must drop a
  stream whose ``res_last`` never came when the next ``res_first`` arrives.

Power
=====

The block has VDD and VSS pins on its M7 straps, 0.544 um wide from
the height of the core, with three straps of each rail in every 20 um. The VDD
straps stand on the feed columns at x = 7.16 + 20 i and 2 and 4 um east of
them, and the VSS straps 10 um east of the feed columns (x = 17.16 + 20 i)
and 2 and 4 um west of that. That makes 31 VDD straps and 30 VSS straps
(view check of F8). Below them M6 carries a VDD and
a VSS strap every 3.84 um (R3).

The chip's grid must feed each rail at the points of a 20 um square lattice
on the feed columns, VDD at (7.16 + 20 i, 7.16 + 20 j) and VSS at
(17.16 + 20 i, 17.16 + 20 j) um, 88 VDD and 70 VSS points in all, with vias
from M8 onto M7. The points are the ones that sign-off feeds, and the view
check finds every one of them on a pin shape of its rail (F8).

The specification allows the block 3% of the supply (21 mV of 0.7 V) of
static drop per rail, counted from these feed points, and the chip's own grid
drop comes on top of it. Release run F8 reads 1.32% (9.2 mV) on VDD and
1.33% (9.3 mV) on VSS, both in the western bank column, on the workload's
73.8 mW, so the block meets it on both rails.

Scan
====

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold the ``core_clk`` flops and chain 7 the ``ring_clk`` flops, so no chain
crosses clocks.

The tester clocks every pattern through the longest chain, which is 1,564
flops in releases 1.0 and 1.2 and 1,566 in release 1.1. Release 1.2 moves
two flops out of chain 0 (one to chain 1 and one to chain 2), so the chain
lengths and the order of chains 0 to 2 differ from release 1.1's.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.0 (F8)
     - Release 1.1 (F11)
     - Release 1.2 (F13, F15)
   * - 0
     - ``core_clk``
     - 1,563
     - 1,566
     - 1,564
   * - 1
     - ``core_clk``
     - 1,563
     - 1,563
     - 1,564
   * - 2
     - ``core_clk``
     - 1,563
     - 1,563
     - 1,564
   * - 3
     - ``core_clk``
     - 1,564
     - 1,564
     - 1,564
   * - 4
     - ``core_clk``
     - 1,563
     - 1,564
     - 1,564
   * - 5
     - ``core_clk``
     - 1,563
     - 1,563
     - 1,563
   * - 6
     - ``core_clk``
     - 1,564
     - 1,564
     - 1,564
   * - 7
     - ``ring_clk``
     - 418
     - 419
     - 419

The flow writes the order of each chain to scan_chains.txt beside its
results, and the chains are rebuilt by every run. For release 1.1 and 1.2
the ECO stages write it beside their own results (build/flow/results/
asap7/gully_sched/r11 and r12). ASAP7's scan flop has only
an inverted output, so each flop inverts the bit it passes on, and a pattern
comes out inverted after a chain with an odd number of flops.

A shift works as follows:

#. Hold ``core_rst_n`` and ``ring_rst_n`` high (released). In ``test_mode``
   the internal resets follow the pins, and the shift-mode timing assumes
   they stay released.
#. Set ``test_mode`` and ``scan_en`` to 1. Every clock gate is then open,
   the SRAM gates too, so a shift clocks every macro and leaves the SRAM
   contents undefined.
#. Run both clocks at 100 MHz at most. The shift constraints give the
   tester 4 ns of each cycle on every scan port.
#. Clock each chain for its length. The output of chain k follows the last
   flop on ``scan_out[k]``.

In functional operation the chip must tie ``test_mode`` and ``scan_en`` to 0.
``scan_out`` has no defined value outside scan test, and ``scan_in`` may be
tied.

Timing with the views
=====================

The timing models come from write_timing_model, which leaves out the
block's derates and its clock uncertainty. They are written without the
constraints' port driver and port load, so each output's pin capacitance is
the block's own wire to the port, and a top adds its load to it. Against flat
timing under those same conditions, with 5 fF at each output, their setup and
hold agree within 0.003 ps at every input, and their clock-to-output tables
lie within 0.53 ps at SS and FF (view check of F8), the largest on
``cfg_perm[17]``. Every output buffer stands beside its pin, so the top's
load sits at the end of a wire of a few um.

The models are therefore nominal. With the block's 5% derates and the
uncertainty, flat timing reads setup at an input up to 70.1 ps tighter at SS
and 55.1 ps at FF, and hold up to 38.9 ps at SS and 25.8 ps at FF (view
check of F8). Of that, 35 ps and 8 ps are the uncertainty, which the chip
applies itself. The rest (up to about 35 ps of setup and 31 ps of hold at
SS) is the block's own variation, which the models cannot carry. The chip can
plan with the views, but must sign off in flat timing with the netlist and
parasitics of each copy, where hold inside the block reads a few ps worse
than alone.
The block keeps 15 ps of hold margin in its flow for that reason.

Some views rest on estimates:

* The SRAMs have a typical view only. The block's constraints derate them by
  10% early and late, and the flat netlist carries that, but the models do
  not.
* The macros' power is the specification's fixed estimate per macro (2 mW for
  each 64 x 21, 4 mW for each 256 x 32 and 8 mW for the 64 x 256 store) plus
  what their Liberty files give. It is 63.8 of the 73.8 mW on the workload
  (F8), and the IR drop above rests on it. Each SRAM is clocked through a gate
  on its chip enable, so a macro draws its Liberty clock power only in cycles
  with its chip enable high.
* The models are for func mode only. Shift is timed at the block, and its
  constraints are in the shift SDC.

Open
====

The block is signed off at release 1.0 (release run F8, SIGNOFF PASS, with
every own check passing, and the release bars of F9). Hold at FF is +2.2 ps
at worst inside the block, on ``scan_in[5]``, and flat timing at the chip
reads hold inside the block a few ps worse than the block alone, so the chip
team should check that input's path in its flat timing.

Sign-off compares the committed views with a fresh build, so the views are
replaced when a later run changes the routed block, and the figures here
follow.

Release 2.0
===========

Release 2.0 keeps release 1.2's outline, pins, pin order and pin layers:
checks/lef_compare.py finds F17's abstract equal to release 1.2's in SIZE
and in every one of its 386 PIN sections. The chip's floorplan, feed points
and pin routing stay as they are. The function, the registers and the port
budgets are unchanged.

The clock tree is new, and it is deeper. The mean ``core_clk`` insertion
delay at SS (checks/port_skew_ps.tcl) is 515.8 ps on F17 against 440.5 ps in
release 1.2 (F15), and ``ring_clk``'s is 222.8 ps against 202.0 ps. At TT
and FF ``core_clk`` arrives at 368.4 and 284.1 ps on average (the clocks
check of F17). Since the port budgets count from the mean arrival, the
chip's timing against the block's constraints is unchanged, but every
Liberty arc that runs from the clock pin moves with the tree. The table
compares release 2.0's committed models with release 1.2's, at the smallest
load and slew (runs/lib_arcs.py):

.. list-table:: Liberty arcs of release 2.0 against release 1.2
   :header-rows: 1

   * - Arc
     - Arcs
     - Median change, SS
     - Largest change, SS
     - Median change, FF
   * - clock to output (``cfg_*``, ``res_*``, ``rpt_ready``, ``ring_out_*``)
     - 286
     - +157 ps
     - +290 ps (``cfg_perm[82]``)
     - +72 ps
   * - hold at the inputs
     - 92
     - +27 ps
     - +116 ps (``scan_in[5]``)
     - +10 ps
   * - setup at the inputs
     - 94
     - -25 ps (more time)
     - -133 ps (``core_rst_n``)
     - -10 ps

The scan chains are stitched again by the flow. On F17 chains 0 to 6 hold
1,563, 1,564, 1,564, 1,564, 1,564, 1,564 and 1,564 flops and chain 7 holds
419 (the floorplan check). Synthesis adds 27 clock gates where release 1.2
had 23, 21 on ``core_clk`` and 6 on ``ring_clk``, and like the others they
are open in scan test.

The 1 GHz views
===============

The main branch builds release 3.0, release 2.0's function at core_clk
1.000 ns, with the mends in the gully_sched specification. Its views come
from run H8 and are not signed off (see the README's Status). The outline,
pins, pin order and pin layers stay release 2.0's: H8's LEF abstract is byte
for byte release 2.0's. The external port budgets keep their values in
ps (the gully_sched interface document), so the chip's side of each port
path is unchanged and the block's side is 176 ps shorter.

The tree is shallower. The mean ``core_clk`` arrival at the port registers
is 459.6 ps at SS against 515.8 ps in release 2.0, and 328.9 and 255.3 ps at
TT and FF (the clocks check of H8); ``ring_clk``'s is
224.4 ps at SS. Hold at FF inside the block is +4.0 ps at worst, on
``scan_in[3]``, and the chip should check that input's path in its flat
timing. The table compares H8's committed models with
release 2.0's, at the smallest load and slew (runs/lib_arcs.py):

.. list-table:: Liberty arcs of the 1 GHz views (H8) against release 2.0
   :header-rows: 1

   * - Arc
     - Arcs
     - Median change, SS
     - Largest change, SS
     - Median change, FF
   * - clock to output (``cfg_*``, ``res_*``, ``rpt_ready``, ``ring_out_*``)
     - 286
     - -114 ps (earlier)
     - -249 ps (``cfg_perm[82]``)
     - -52 ps
   * - hold at the inputs
     - 92
     - -2 ps
     - -100 ps (``rpt_count[5]``)
     - -3 ps
   * - setup at the inputs
     - 94
     - +0 ps
     - +98 ps (``rpt_src[4]``, less time)
     - +3 ps

The scan chains of H8 hold 1,613 and six times 1,614 core flops (chains 0
to 6) and 419 ring flops (chain 7), by the floorplan check. Against flat
timing, H8's models agree within 0.002 ps in setup and hold at every input
and within 0.51 ps in clock-to-output at SS and FF (the view check of H8).
