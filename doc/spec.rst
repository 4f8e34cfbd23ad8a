=========================
gully_sched specification
=========================

gully_sched is the frame scheduler of one optical circuit plane. During a frame
it counts the demand that the VOQ aggregator reports for each of the 32 x 32
source and destination pairs. At the next frame boundary it fills that matrix
up to the frame length by weighted rate filling, then peels it into at most 32
weighted permutations with a wrapped wavefront arbiter. The permutations are
played to the optical driver during the following frame, and the demand that
is left over is streamed to the electrical packet scheduler. The chip holds
four copies, one per plane, so the block is built once and has no per-copy
parameter. Configuration and status registers sit on the chip's register ring.

The filling is the weighted rate filling algorithm of "Enhanced
Birkhoff-von Neumann decomposition algorithm for input queued switches"
(Section 3), in integer slots. The matching is the wrapped wavefront arbiter
as described in "Backlog Aware Low Complexity Schedulers for Input Queued
Packet Switches" (Section 4.1), with the first wave rotated from one matching
to the next.

The block is one flat level, ``gully_sched``, on ASAP7 with the metal stack cut
to M1 to M7, for a core clock of 1 GHz. Release 2.0 and the releases before
it are the 850 MHz grade of the same function (Speed grades).

The RTL is frozen. A change to it from here on needs a reason from a report,
a review or a failing test, and its commit names that reason.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Memories
     - Function
   * - ``demand_acc``
     - core
     - 4 x fakeram7_256x32
     - report intake, saturating read-modify-write of 16-bit counters, set clear
   * - ``wrf_stuff``
     - core
     - none
     - row and column sums, slacks, reciprocal, filling, remainder placement,
       filling recomputation for the residual
   * - ``work_matrix``
     - core
     - 16 x fakeram7_64x21
     - bank ports and their arbitration, flag scan reads, residual readout
   * - ``flag_array``
     - core
     - none
     - 1,024 flags stored start-relative
   * - ``match_array``
     - core
     - none
     - 32 x 32 wrapped wavefront arbiter, unrolled in wave order
   * - ``peel_lane`` (x LANES)
     - core
     - none
     - read, local minimum, subtract, write back, flag refresh
   * - ``min_tree``
     - core
     - none
     - minimum over the lanes, cap to the frame's remaining slots
   * - ``peel_ctrl``
     - core
     - none
     - frame sequencing, threshold, start wave, stop rules
   * - ``sched_store``
     - core
     - 1 x fakeram7_64x256
     - two halves of 32 configurations
   * - ``playout``
     - core
     - none
     - guard and hold timing, configuration outputs
   * - ``res_stream``
     - core
     - none
     - residual readout on valid/ready
   * - ``ring_node``
     - ring
     - none
     - ring forwarding, configuration registers, status copies
   * - ``cdc_handshake``
     - both
     - none
     - four-phase request and acknowledge for register transfers

Wrappers stand between the logic and every cell that is not inferred:
``sram_256x32``, ``sram_64x21``, ``sram_64x256``, ``clock_gate`` (an
ICGx1 cell with its test enable on ``scan_en``), ``sync_2ff`` and
``reset_sync``. The kit ships no behavioural model of
fakeram7_64x256, and its other fakeram models OR a write into the old word, so
the project has its own models of all three macros. They write the new word,
return the old word on a read in the cycle of a write to the same address, and
return unknown data after a clock edge with the chip enable low. Each SRAM
wrapper clocks its macro through a ``clock_gate`` enabled by the chip enable,
so the macro sees an edge only in a cycle that accesses it and holds its last
read word in between. The logic uses a read word only in the cycle
after its access.

LANES is the sizing parameter of the top level. It may be 16 (one lane per
bank) or 8 (one lane per two banks, four more cycles a peel as built). It is 8,
chosen after the first synthesis (run S1 in the run records), because a lane
is only about 760 cells and the design is far above the planned size either
way.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``core_clk``
     - clock
     - 1 GHz (1000 ps) in ``func``, 100 MHz in ``shift``
   * - ``ring_clk``
     - clock
     - 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - reset
     - active low, asserted asynchronously, released through a synchronizer
       in the ``core_clk`` domain
   * - ``ring_rst_n``
     - reset
     - the same for the ``ring_clk`` domain
   * - ``func``
     - mode
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - mode
     - ``test_mode`` = 1, ``scan_en`` = 1, both clocks at 100 MHz

Each reset pin goes through ``reset_sync``: two flops with an asynchronous
clear, then two plain flops. The plain flops make the assertion of the
internal reset synchronous too, so that every flop of a domain sees the
reset on the same clock edge. Without them a reset pin that falls just before
an edge reaches the synchronous-reset flops at different times and can leave,
for example, a raised handshake request next to cleared data. Every other flop
uses this internal reset synchronously, so it can become an ASAP7 scan flop (no
scan flop has an asynchronous clear). In ``test_mode`` the internal reset
follows the raw pin.

The internal reset of a domain is asserted from the third rising edge after
its pin falls, and released from the fourth rising edge after its pin rises. A
port of that domain takes its first transfer on the fifth rising edge after
the pin rises (``ring_in_valid``) or later (``rpt_ready`` rises only after the
clear below).

Every unit clock gate is forced open while its domain's internal reset is
asserted, since every flop resets synchronously and a closed gate would keep
its old state. The gates that synthesis adds on ``core_clk`` and ``ring_clk``
open in reset too, because the reset is part of their enables. The SRAM clock
gates have no reset term. Every chip enable comes from registers that reset
to idle, so no macro is accessed during reset, and the macros have no state
that a reset edge would clear.

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Grade
     - Releases
     - ``core_clk`` in ``func``
     - Bound on the reset and crossing paths
   * - 850 MHz
     - 1.0 to 2.0
     - 1176 ps
     - 1176 ps
   * - 1 GHz
     - 3.0
     - 1000 ps
     - 1000 ps

Both grades have the same ports, registers, cycle behaviour at every port
and the same bench. Every other target is the same for both: the port
budgets are absolute (reports and ``rpt_ready`` 530 ps, ``frm_sync`` 650
ps, configuration 470 ps, residual 590 ps, ring ports 4 ns, each counted
from the mean clock arrival at the registers), the port registers lie
within 5% of the period of that mean (50.0 ps at 1 GHz), ``ring_clk`` and
scan shift run at 100 MHz, at most 35% of cells are SLVT, idle
standard-cell power is at most 15% of the workload's, and a frame's
decomposition ends within 4,000 cycles of its frame sync. The peel
iteration bound (17 cycles with 16 lanes, 19 with 8) is in cycles and holds
for both grades.

A frame of 4,000 cycles lasts 4.0 us at 1 GHz against 4.7 us at 850 MHz.

Frame timeline
==============

A frame begins with ``frm_sync``, a one-cycle pulse from the chip's frame
timer. We number the cycle in which ``frm_sync`` is high as cycle 0. In that
frame sync the block does the following at once:

#. The two demand sets swap. The set that collected reports during the ending
   frame is frozen, and the other set becomes active.
#. The newest complete configuration set received from the ring becomes the
   frame's set, used by the decomposition started now and by the play-out
   that starts now.
#. The play-out starts the last complete schedule.
#. A decomposition of the frozen set starts, unless a rule below skips it.

The decomposition of frame N's demand therefore runs during frame N + 1, and
its schedule is played during frame N + 2. Frame syncs must be at least 5,000
cycles apart. The decomposition is bounded at 4,000 cycles from its frame sync.

Demand accumulation
===================

The four 256x32 macros form two sets of two. Set 0 is macros 0 and 1, set 1 is
macros 2 and 3. In a set, the first macro holds rows (sources) 0 to 15 and the
second rows 16 to 31. The word address is ``{src[3:0], dst[4:1]}`` and a
word holds the counters of the even destination in bits 15:0 and of the odd
destination in bits 31:16.

A report is taken on a rising edge where ``rpt_valid`` and ``rpt_ready`` are
both high. It is read in the next cycle and written back one cycle later,
added and saturated at 65,535. ``rpt_ready`` is low in the cycle after each
accepted report, so reports arrive at most every second cycle, and a following
report to the same word reads the updated value. A report with a count of 0 is
taken and changes nothing. A counter that reaches 65,535 sets the sticky
status bit SATURATED.

A report taken in the frame-sync cycle belongs to the frame that is ending.
Its write lands in cycle 2, and the sums start in cycle 3, so the sums always
see it.

FRAME_SATURATED (STATUS bit 2, from release 1.1) says whether the demand of
the frame that just ended was clipped. It is 1 when a counter of the set
frozen at the latest frame sync reached 65,535 while that set collected
reports, and 0 when none did. The event is the one that sets SATURATED, so a
single report whose sum is exactly 65,535 sets it too. An in-frame flag
collects the event for every write to the collecting set. On the rising edge
that ends cycle 2 the flag, together with the write of a cycle-0 report that
lands in cycle 2, is copied into FRAME_SATURATED, and the flag starts again
for the new frame. The bit therefore changes only on that edge and holds for
the whole frame. Every frame sync freezes a set, whether it is then
decomposed, abandoned by an overrun or skipped, so the bit is renewed at every
frame sync. A core reset clears the bit and the flag.

.. list-table::
   :header-rows: 1

   * - Report taken in
     - Its write lands in
     - Counted in FRAME_SATURATED from cycle 3 of
   * - cycle 0 of frame sync N
     - the set frozen at N (cycle 2)
     - frame sync N
   * - cycle 1 of frame sync N, or later
     - the set active from N
     - frame sync N + 1

After a core reset the four macros are cleared in parallel (256 cycles), and
``rpt_ready`` stays low until the clear is done. A frozen set is cleared in the
background after the filling has read it, or at once if it is not decomposed.
If a set becomes active before its clear is done, ``rpt_ready`` is already low
in cycle 1 and stays low until the clear is done. This needs the ``frm_sync``
pin itself in the logic in front of the ``rpt_ready`` register. A set that
needs clearing while the other set's clear runs joins that clear and the
address starts again, so both clears end together. A clear request for a set
whose clear is already running leaves the clear and its address as they are.

Filling
=======

Notation: ``d[i][j]`` is the demand of source i to destination j (16 bits),
``F`` the frame's service slots (21 bits, guards not counted), ``R[i]`` and
``C[j]`` the row and column sums (21 bits each, since 32 x 65,535 is below
2^21).

The arithmetic is exact as follows, and the reference model does the same:

.. code-block:: text

   p[i] = max(F - R[i], 0)                  row slack
   q[j] = max(F - C[j], 0)                  column slack
   L    = max(sum p, sum q)                 total slack, below 2^26
   n    = bit length of L                   2^(n-1) <= L < 2^n
   r    = floor(2^(n+20) / L)               reciprocal, 2^20 <= r <= 2^21
   f[j] = floor(q[j] * r / 2^(n-1))         column factor, at most 2^21
   g[i][j] = floor(p[i] * f[j] / 2^21)      filling
   e[i][j] = d[i][j] + g[i][j]              filled entry, 21 bits

The reciprocal is formed by a serial restoring divider of 2^46 by L shifted
left until bit 25 is its top bit, which gives the same quotient. With L = 0
(no slack, or F = 0) every ``f[j]`` and ``g[i][j]`` is 0 and the matrix is used
as it is.

Every rounding goes down, so ``g[i][j] <= p[i] * q[j] / L`` and no row or
column can exceed F. Each ``g[i][j]`` is at most 4 below that exact value.
Because the row or the column side of the slack equals L, one of the two
remainders below is at most 128 at every entry.

For example, with F = 2148, one configuration allowed, and each diagonal pair
reporting 100 cells, every slack is 2048, L = 65,536, n = 17, r = 2^21 and
f[j] = 2^21 x 2048 / 2^16 = 65,536, so g = 2048 x 65,536 / 2^21 = 64 at every
entry, and the diagonal becomes 164 and the rest 64.

Remainder placement
-------------------

During the filling the row remainders ``u[i] = p[i] - sum_j g[i][j]`` and the
column remainders ``v[j] = q[j] - sum_i g[i][j]`` are kept. A north-west
corner pass then places them:

.. code-block:: text

   i = 0, j = 0
   while i < 32 and j < 32:
       a = min(u[i], v[j])
       if a > 0: e[i][j] += a, and (i, j, a) is added to the remainder list
       u[i] -= a, v[j] -= a
       if u[i] == 0: i += 1  else: j += 1

The pass takes at most 63 steps, since every step exhausts a row or a
column, and each amount is at most 128 (8 bits). A step takes four cycles:
the bank read, a cycle that registers the read word, the add and the write.
The register keeps the macro's access time and the 16-bank select out of the
adder's cycle. An admissible frame then sums
to exactly F in every row and column. An oversubscribed row or column gets no
slack, and the cap on the weights below keeps its schedule inside the frame.
The remainder list (at most 63 entries of source, destination and amount)
lies on a staircase path that moves only right or down, so it is met in the
same order by a row-major walk. It is kept for the residual stream, together
with ``p[i]`` and ``f[j]``.

Write order
-----------

Two demand words are read a cycle, one from each macro of the frozen set, so
four entries arrive a cycle. The working matrix has 16 banks of 64 x 21 bits.
Bank b holds rows 2b and 2b + 1, at word address ``{row[0], col[4:0]}``.
Within each destination pair the filling reads rows in the order
0, 2, ..., 14, 1, 3, ..., 15 (and 16 upwards in the second macro alike) and
delays each word's odd-destination entry by one cycle. Every bank then takes
at most one write a cycle. The working matrix checks, by an assertion, that
no bank is given two accesses in one cycle.

Threshold and peeling
=====================

The largest filled entry M is taken over the matrix after the remainder
placement. The first threshold is

.. code-block:: text

   T0 = max(floor, largest power of two at or below M)

where the floor is ``2^FLOOR_LOG2``. A frame whose demand is all zero (every
row sum is 0), or whose F is 0, ends after the filling, by cycle 813, with an
empty schedule, runs no matching and leaves the start wave where it was. The
filling alone is never scheduled. Starting at the floor when M is below it means that nothing is flagged, the first matching is empty
at the floor and the frame ends with an empty schedule, which is what the
floor is for.

A flag is set where the residual is at or above T. A peel runs as follows:

#. The matching array reads the flags and grants a maximal matching.
#. If the matching is empty, or has fewer pairs than MIN_MATCH, and T is above
   the floor, it is dropped, T halves and the flags are scanned again. An
   empty matching at the floor ends the frame, and a non-empty one at the
   floor is accepted.
#. An accepted matching is read by the lanes. The weight w is the smallest
   matched residual, capped at F minus the slots already scheduled. w is
   subtracted from every matched residual and written back, and the matched
   flags are refreshed against T.
#. The configuration (connections, permutation and w) is written to the
   schedule store.

The frame ends after MAX_CONFIGS configurations, when the scheduled slots
reach F, or when the matching at the floor is empty. The start wave advances
by one after every matching, accepted or dropped, and after the empty matching
at the floor that ends the frame. It is reset only by the core reset, so it
carries from frame to frame.

Wavefront matching
------------------

Flags are stored start-relative. Row i's flag at relative position k is the
flag of column ``(s + k - i) mod 32``, where s is the start wave. Wave k is
then the 32 cells (i, k), which lie in distinct rows and distinct columns, so
the array is a fixed chain of 32 waves with no combinational loop. A cell
grants if its flag is set and its row and column are still free. The row
signal passes from (i, k) to (i, k + 1) and the column signal from (i, k) to
(i + 1 mod 32, k + 1). A granted cell (i, k) is mapped back to column
``(s + k - i) mod 32`` by a 5-bit add. The array runs eight waves a cycle and
is registered after every eighth wave.

Advancing the start wave rotates every flag row by one place: the new flag at
position k is the old one at k + 1. The flag scan reads the banks in the same
relative order. Bank b gives one row a cycle, so the scan writes the even rows
of a flag position in one cycle and the odd rows in the next, 64 cycles in
all. The scan compares all 16 banks at once whatever LANES is.

Peel pipeline
-------------

The peel loop, from the start of a matching to refreshed flags, is bounded at
17 cycles with 16 lanes and 19 with 8. The block is built with 8 lanes. Lane l
serves rows 4l to 4l + 3 in banks 2l and 2l + 1, and bank b holds rows 2b and
2b + 1, so a lane reads one row from each of its banks at once:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1 to 4
     - matching array, eight waves a cycle
   * - 5
     - pair count and accept decision, addresses of the even rows registered
       at the lanes (both banks)
   * - 6
     - reads of the even rows, addresses of the odd rows registered
   * - 7
     - even rows' words registered, reads of the odd rows
   * - 8
     - minimum of the two even rows in each lane, odd rows' words registered
   * - 9
     - minimum with the two odd rows
   * - 10 and 11
     - minimum over 8 lanes, registered halfway, with the cap in the second
       level
   * - 12
     - w registered at the lanes and in the store word
   * - 13
     - w + T registered at the lanes, store write requested
   * - 14 to 17
     - remaining slots reduced by w, then subtract and write back one row a
       cycle, new flags compared with w + T
   * - 18
     - last row written, flags rotated

The words are registered before the minimum, because at 1 GHz the SRAM's
read and a 21-bit compare do not fit in one cycle. A residual falls below T
exactly when the word before the subtract is below w + T, so the flag compare
needs neither the difference nor the threshold mask. The even rows are read
before the accept decision is known, and the rest of the sequence is dropped
if it is refused. ``make peel-bound-runs`` measures every peel of the bench
runs against the bound (tb/peel_bound.sv).

Decomposition budget
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - sums over the frozen set, two words a cycle, from cycle 3
     - 260
   * - slacks, total and reciprocal
     - 40
   * - column factors
     - 12
   * - filling, written to the working banks
     - 265
   * - remainder placement, 63 steps at most, four cycles each
     - 253
   * - first flag scan
     - 70
   * - 32 accepted peels
     - 544
   * - 20 threshold halvings, each a matching and a scan
     - 1,520
   * - worst case
     - 2,964

As built, the sums read the frozen set in cycles 3 to 258, the slack step
starts in cycle 261, the filling reads the set again in cycles 295 to 550
(273 to 528 when L = 0, which skips the divider), and the filling with its
remainder placement is done by cycle 812 at the latest (790 when L = 0).
A peel takes 18 cycles with 8 lanes (16 with 16 lanes, which is not built),
and a threshold halving with its scan takes 72 cycles.

The bench measures the slowest frame of its workload as ``frame_cycles``
(cycles from ``frm_sync`` to the first residual beat), which must stay at or
below 4,000.

Schedule store and play-out
===========================

The schedule store is one 64 x 256 macro holding two halves of 32
configurations at address ``{half, index[4:0]}``. A word holds the permutation
in bits 159:0 (five bits a source, source i in bits 5i + 4 to 5i), the
connection mask in bits 191:160 and w in bits 212:192. The rest is 0. Each
decomposition writes the half that does not hold the last complete schedule.
A schedule is complete from the cycle after its last store write, or after its
end decision when it is empty.

The play-out starts in every frame sync. It plays the schedule completed
since the previous frame sync, else the last complete schedule again, else
nothing. Playing a schedule of n configurations works as follows, where
G = GUARD_SLOTS, S = SLOT_CYCLES and w is each configuration's weight:

* Configuration 0 is loaded in cycle 4 after ``frm_sync``: ``cfg_load`` is high
  for that cycle and ``cfg_conn`` and ``cfg_perm`` change to the new values in
  it and hold until the next load.
* ``cfg_guard`` is high for the first G x S cycles of each configuration,
  counting the load cycle.
* Configuration c + 1 is loaded max(4, (G + w) x S) cycles after
  configuration c.
* After the last configuration the same spacing follows, then a closing load
  with ``cfg_conn`` and ``cfg_perm`` all zero and ``cfg_guard`` low. The
  outputs then hold until the next frame sync.
* An empty schedule plays as the closing load alone, in cycle 4.
* The next frame sync stops the play-out wherever it is. A load due in cycle 1
  after that frame sync still happens, and none due in cycle 2 or 3 does.
  ``cfg_conn``, ``cfg_perm`` and ``cfg_guard`` hold from cycle 2 until the new
  load in cycle 4.

Because the next frame sync stops the play-out, the frame period must cover
the longest play-out. The next frame's first load in cycle 4 makes up for the
four cycles before configuration 0, so a play-out needs the sum of its
spacings. With every weight at least 1 and the weights summing to at most F,
every schedule is played in full when the frame period is at least

.. code-block:: text

   (FRAME_SLOTS + MAX_CONFIGS x GUARD_SLOTS) x SLOT_CYCLES
      + MAX_CONFIGS x max(0, 4 - (GUARD_SLOTS + 1) x SLOT_CYCLES)

cycles. The second term covers configurations whose spacing is raised to 4
cycles. For example, with the reset values G = 0 and S = 1, MAX_CONFIGS = 32
and F = 5,000, the period must be at least 5,096 cycles. A shorter period can
leave the last configurations of a schedule unloaded or cut short, while the
residual stream counts their slots as served.

When nothing is to be played (after a core reset, until the first complete
schedule) there is no load and ``cfg_conn`` is all zero with ``cfg_guard``
high.

The play-out reads the store ahead of each load and has priority over the
decomposition's writes, which wait for the next free cycle. A load is never
delayed by a write.

Residual stream
===============

When a decomposition ends, the leftover demand of each pair is streamed to
the packet scheduler. Stuffing is not demand, so the stream subtracts the
filling again:

.. code-block:: text

   leftover[i][j] = max(residual[i][j] - g[i][j] - a[i][j], 0)

where ``a[i][j]`` is the amount placed at (i, j) by the remainder pass, or 0.
The filling ``g[i][j]`` is computed again at readout from the kept ``p[i]`` and
``f[j]``.

The walk visits the pairs in row-major order (source, then destination), at
most one pair a cycle, and at most eight pairs with a beat in any ten cycles.
While the receiver keeps up, a stream of 1,024 beats sends its last beat 1,277
cycles after its first. A beat is sent for every pair with
nonzero leftover, and always for pair (31, 31), which carries ``res_last``.
The first beat carries ``res_first``. So a frame that left nothing sends one
beat (31, 31, 0) with both flags. A beat is taken on a rising edge where
``res_valid`` and ``res_ready`` are both high, and the beat's fields hold
while ``res_valid`` is high and ``res_ready`` is low.

The next frame's slack step needs the registers that hold ``p[i]`` and
``f[j]``, and the filling after it writes the banks. A stream that has not sent
its last beat when the next decomposition reaches its slack step is cut in
cycle 262 of that decomposition. A stream whose last beat is already on the
port is not cut. A beat already offered stays until it is taken, then a
closing beat (31, 31, 0) with ``res_last`` is sent, and the RES_CUTS counter
counts the stream. Every cut stream gets its own closing beat, in order, and
a stream cut before its first beat gets one with both ``res_first`` and
``res_last``. So while the receiver stalls across several frames, each cut
stream still ends with its own ``res_last`` and is counted. A core reset cuts
a stream without ``res_last``, and the receiver drops such a stream when the
next ``res_first`` comes.

Register ring
=============

The chip's registers sit on a daisy chain of nodes in ``ring_clk``. A ring
word is 48 bits with ``ring_in_valid``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - op
     - 1 write, 2 read, 3 response, 0 reserved
   * - 45:40
     - node
     - target node, compared with ``ring_node_id``
   * - 39:32
     - addr
     - register address
   * - 31:0
     - data
     - write data, or read data in a response

A word is registered at the input and again at the output, so the next node
takes it on the second rising edge of ``ring_clk`` after this node took it. A
write or read whose node field equals ``ring_node_id`` is answered in place:
it leaves as a response (op 3) with the same node and address and, as data,
the register's value after the write (for a write, the value held after
clamping). Every other word passes unchanged. An idle cycle (valid low) passes as idle. A word of op 0 passes
unchanged.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
     - Range and meaning
   * - 0x00
     - CTRL
     - RW
     - 1:0
     - 0
     - bit 0 SET_VALID, bit 1 COMMIT (write 1, reads 0)
   * - 0x01
     - FRAME_SLOTS
     - RW
     - 20:0
     - 2048
     - F, 0 to 2,097,151
   * - 0x02
     - MAX_CONFIGS
     - RW
     - 5:0
     - 32
     - 1 to 32, clamped
   * - 0x03
     - MIN_MATCH
     - RW
     - 5:0
     - 1
     - 1 to 32, clamped
   * - 0x04
     - FLOOR_LOG2
     - RW
     - 4:0
     - 0
     - 0 to 20, clamped; the floor is 2^FLOOR_LOG2
   * - 0x05
     - GUARD_SLOTS
     - RW
     - 15:0
     - 0
     - guard slots before each configuration
   * - 0x06
     - SLOT_CYCLES
     - RW
     - 7:0
     - 1
     - core cycles a slot, 1 to 255, clamped
   * - 0x10
     - STATUS
     - RO
     - 2:0
     - 0
     - bit 0 SATURATED (sticky until core reset), bit 1 SET_TAKEN (1 once the
       core has received a configuration set since its reset), bit 2
       FRAME_SATURATED (the set frozen at the latest frame sync saturated)
   * - 0x11
     - FRAMES
     - RO
     - 15:0
     - 0
     - decompositions completed, wraps
   * - 0x12
     - OVERRUNS
     - RO
     - 15:0
     - 0
     - frame syncs during a decomposition, wraps
   * - 0x13
     - SKIPPED
     - RO
     - 15:0
     - 0
     - frames not decomposed, wraps
   * - 0x14
     - RES_CUTS
     - RO
     - 15:0
     - 0
     - residual streams cut, wraps
   * - 0x15
     - LAST_SCHEDULE
     - RO
     - 28:0
     - 0
     - bits 5:0 configurations, bits 28:8 scheduled slots, of the last
       complete schedule
   * - 0x16
     - LAST_CYCLES
     - RO
     - 15:0
     - 0
     - cycles from frame sync to the end of the last decomposition. A frame
       sync in cycle LAST_CYCLES would have been an overrun, and one in the
       next cycle finds the schedule complete
   * - 0x17
     - START_WAVE
     - RO
     - 4:0
     - 0
     - the start wave s
   * - 0x18
     - NODE_ID
     - RO
     - 5:0
     - pin
     - ``ring_node_id``

A write to a read-only or unmapped address changes nothing, and such a read
returns 0. A ranged field takes the value in its range nearest to the whole
32-bit value written, taken as unsigned (0 becomes 1 for MAX_CONFIGS,
MIN_MATCH and SLOT_CYCLES, 40, 64 or 0x80000000 becomes 32, FLOOR_LOG2 of 25
becomes 20). FRAME_SLOTS and GUARD_SLOTS keep the low bits of the written
value.

Registers 0x01 to 0x06 are staging registers. Writing CTRL with COMMIT set
copies all six into the committed set in one ring cycle, so the core only ever
sees a whole set, the old one or the new one. A change of several values takes
effect together once software commits it. SET_VALID (bit 0) is written by
software and cleared by a ring reset. The ring side sends the committed set to
the core again and again through a four-phase handshake while SET_VALID is
on. Each transfer takes a snapshot of the committed set when it raises its
request and holds it until the acknowledge, so a commit during a transfer is
carried by the next one.

The core keeps the newest complete set it received and uses it from the next
frame sync. It starts no decomposition until it has received one set since its
own reset, and a frame sync before that is counted as skipped. STATUS and the
counters are copied to the ring the same way in the other direction, so away
from a reset a read returns a copy at most 10 ring cycles old.

The status transfer is one 115-bit word. Bits 113:0 carry the fields of
release 1.0 in their released places (SATURATED in bit 0, SET_TAKEN in bit 1,
FRAMES from bit 2 up to START_WAVE in bits 113:109), and FRAME_SATURATED is
appended as bit 114. A read of STATUS returns bits 114, 1 and 0 of the word as
its bits 2, 1 and 0, and every other read is as in release 1.0.

Errors and mode changes
=======================

Overrun
   A frame sync that arrives before the decomposition has finished is an
   overrun. The frame in progress is abandoned, its half of the store is not
   played, the play-out repeats the last complete schedule, the sets still
   swap, OVERRUNS counts it, and the newly frozen set is decomposed. The
   abandoned set becomes active, and ``rpt_ready`` is low until its clear is
   done (the interface document gives the cycles).
   A schedule whose completion falls in the frame-sync cycle or later is not
   complete at that frame sync, so that frame sync is an overrun.

Skipped frame
   A set that is frozen while its clear is still running received no reports.
   It finishes its clear, is not decomposed, and SKIPPED counts the frame. A
   clear whose last write falls in the cycle in which the sets swap (the
   cycle after the frame sync) is done, so that set is decomposed. A
   frame sync before the first configuration set since the core reset is
   skipped the same way.

Saturation
   A counter that reaches 65,535 stays there and sets SATURATED. It also
   sets the in-frame flag, and so FRAME_SATURATED for the frame whose set it
   was collected in.

Residual back-pressure
   ``res_ready`` low stalls the stream. The decomposition of the next frame is
   never held up by it, and cuts the stream at its slack step.

Core reset alone
   Every core unit returns to reset: start wave 0, no set received,
   ``cfg_conn`` all zero with ``cfg_guard`` high, ``res_valid`` low, an
   unterminated stream, and ``rpt_ready`` low until the 256-cycle clear. The
   ring keeps forwarding and answering from its own registers, and the core
   gets the set again within 16 ring cycles after its internal reset ends.
   Status copies on the ring keep their last values until the core sends new
   ones, so a read soon after the reset returns the old SATURATED and
   FRAME_SATURATED (the interface document gives the cycles).

Ring reset alone
   The ring registers return to their reset values and SET_VALID is cleared,
   so no more sets are sent. The committed set returns to the reset values
   too, so SET_VALID written alone after the reset sends those. A set
   transfer already requested when the reset takes hold completes, and the
   core keeps that set and runs on it. The first status transfer after the
   reset carries the core's status as it stood when the reset took hold (the
   interface document gives the cycles). ``ring_out_valid`` is low during the
   reset and words that come in are dropped. The ring master waits five ring
   cycles after releasing ``ring_rst_n`` before it sends the next word.

Floorplan and clocking
======================

The outline is a 1.4:1 rectangle at 52% starting utilization, cells and macros
over the core. The macros cover 3,948 um2 (4 x 8.36 x 42.0, 16 x 5.51 x 11.2
and 33.25 x 46.8 um). The floorplan script derives the outline from the
synthesized netlist, counting each flop at the area of the scan flop that
replaces it after the floorplan, and prints the derivation; the core it
gives is fixed in the flow settings, so that the committed feed points and
views hold. The netlist as built, with the synthesis clock gates (netlist
SHA-1 45d90ba2f630), has 11,840.6 um2 of cells with scan, so the core is
(11,840.6 + 3,948.0) / 0.52 = 30,363 um2, which at 1.4:1 is 206.17 x 147.27
um, snapped to 206.172 x 147.150 um on the 0.054 um site and the 0.27 um row
(52.04%). A margin of 2.16 um on each side keeps the core corner on the M4
and M5 track grids, so the die is 210.492 x 151.470 um (31,883 um2), under
the locked ceiling of 32,400 um2. The outline first derived at RTL freeze,
207.576 x 148.230 um of core from 12,052.5 um2 of cells (run R2 in the run
records), was used up to run F7; the clock gates that the idle power check
called for then took the enable logic out of 1,246 registers, and that netlist
filled 51.3% of it. The plan's 169 x 121 um assumed 6,500 um2 of cells.

The data flows west to east. Coordinates below are in um from the die's
lower left corner.

* The four demand macros stand near the west edge in two columns of two, pins
  facing east (mirrored), set 0 in the western column at x = 8.64 and set 1
  at x = 27.00, with a 10 um channel between the columns for the first
  column's pins. The band of 6.5 um west of them holds the report registers
  beside their pins. Rows 0 to 15 sit above rows 16 to 31, from y = 33.696 to
  117.792, centred on the core, with two M4 tracks (0.096 um) between the
  two macros of a column. Abutted, the upper macro's lowest pin stood closer
  to the lower macro's edge than the M4 spacing allows.
* ``wrf_stuff`` sits between the demand macros and the working banks.
* The 16 working banks stand in two columns of eight, banks 0 to 7 on the
  left and 8 to 15 on the right.
  Banks are stacked on a pitch of 11.328 um (11.2 um rounded up to whole M4
  tracks of 0.048 um, so every bank's pins stay on track, plus the same gap
  of two tracks), so a column is 7 x 11.328 + 11.2 = 90.496 um tall, from
  y = 30.480 to 120.976. The left
  column is mirrored so that both columns face each other with their pins.
  The column centres are x = 72.145 and 132.139, each midway between a VDD
  and a VSS feed column (72.16 and 132.16, snapped to the site grid). Lanes
  0 to 3 sit between the columns and lanes 4 to 7 east of the right column,
  with the minimum tree among the eastern lanes.
* The flag and matching array is placed in a band along the north edge, above
  the bank columns, from about x = 88 to 164 and y = 104 up to the core's top
  edge. The placer puts it there because the matching logic, the peel
  controller and the lanes pull on the flags from both sides, and setup is
  met with it there (run F3). An inclusive region between the bank columns
  was tried in run X1 and is not used. It shared its area with every
  other cell, so the legalizer left 136 flag registers outside it, and setup
  after global placement lost about 150 ps, because the matching gates carry
  no unit name after flattening and stayed outside the region.
* The schedule store is in the north-east corner with its pins facing west,
  at x = 175.068 to 208.318 and y = 102.480 to 149.280, and ``playout`` and
  ``res_stream`` fill the band below it, beside the east pins.
* ``ring_node`` sits at the south edge by its pins.

Pins are grouped by interface: 29 on the west edge, 229 on the east, 106 on
the south and 20 on the north, on M4 on the west and east edges and M5 on
the north and south edges. The eight pairs of scan pins share the north edge
west of the schedule store. Every signal port but the two clocks has a buffer
of its own, fixed on the free sites nearest its pin before global placement,
so that the wire between pin and buffer is a few um and the wire to the logic
is inside the block's own timing.

The power grid uses M1 and M2 rails, vertical M5, horizontal M6 and vertical
M7 straps, each layer's straps covering at most a fifth of its tracks, and M5
straps over every SRAM to reach its M4 pins:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Share of the tracks (strap_share_pct, R2 with this grid)
   * - M1, M2
     - 18 nm rails on every row (0.54 um pitch)
     -
   * - M5
     - 0.12 um, a VDD and a VSS strap every 5.4 um
     - 6.7%
   * - M6
     - 0.288 um, a VDD and a VSS strap every 3.84 um
     - 16.7%
   * - M7
     - 0.544 um, three straps of each rail in every 20 um: VDD on the feed
       columns and 2 and 4 um east of them, VSS 10 um east of the feed
       columns and 2 and 4 um west of that
     - 17.2%
   * - M5 over each SRAM
     - 0.12 um every 0.96 um, joining its M4 rails to the M6 straps
     -

The first grid (M6 every 5.4 um, one M7 strap of each rail in every 20 um,
SRAM straps every 2.4 um) dropped 6.0% on VDD at bank 0 in sign-off run F3.
Almost half of that drop was in the single M6 strap that carried a bank's
current sideways from the M7 strap to the bank's own M5 straps, and another
quarter in the M7 strap itself. The closer M6 straps give every bank at least
two straps of each rail, and the extra M7 straps stand over the bank columns
(runs/r3_ir_breakdown.rst).

The chip's grid feeds each rail at points on the block's M7 straps, on a 20 um
square grid with VSS offset by half a pitch in both directions, and these are
the sign-off feed points. VDD points lie at (7.16 + 20 i, 7.16 + 20 j) and VSS
points at (17.16 + 20 i, 17.16 + 20 j), 88 VDD and 70 VSS points, of which
6 VDD and 4 VSS points fall over the schedule store. A bank column draws about 23 mA a rail
from a strip 5.5 um wide, and about 10 mA for each feed point at a 40 um
pitch already costs 17 to 21 mV of the 21 mV allowed (3% of 0.7 V), which is
why the pitch is 20 um. The feed points are written by flow/power_sources.tcl
from the floorplan into the sign-off configuration.

The ``core_clk`` tree starts at the north pin. Every clock gate but the SRAM
gates stands beside its clock's pin, so each gated branch grows from the root
and arrives within a gate delay of the free trunk. These are the fill, peel
and stream gates, the output gates of ``playout`` and ``res_stream``, which
open only for a new configuration, or while a residual beat is offered or
waiting, and the 23 gates that
synthesis puts on the registers of ``core_clk`` and ``ring_clk`` that load
under a shared enable (flow/synth.tcl, groups of at least 8 registers, 17 on
``core_clk`` and 6 on ``ring_clk``). The
report input registers load whenever ``rpt_ready`` is high, so their gate's
enable comes from a register and ``rpt_valid`` reaches no clock gate, which
would leave its 530 ps input budget too little room at 1 GHz. With the
synthesis gates only the frame-sync register, some play-out registers and a
few state registers hang on the free ``core_clk`` trunk. The six ``ring_clk`` gates
stand at the south pin, where ``ring_clk`` has its own small tree.

Each SRAM gate stands beside its macro's clock pin and drives the pin through
a BUFx12 of its own, because the ICGx1 would take 189 ps to drive the 25 fF
pin alone. The gates stay off the tree builder's view and get a tree of their
own after it, a BUFx12 root and one BUFx12 for each column of macros, fed four
delay buffers ahead of the free trunk. The macros are so clocked about 95 ps
before the registers (391 to 400 ps against a register mean of 493 ps at the
slow corner after R3's tree). An early macro clock costs setup only on the
macro inputs, which have over 400 ps to spare, and saves the hold buffers
that a late one needs at every macro input (about 6,700 in a trial with the
macros 20 ps late, 2,847 in R3). The tree builder delays the free trunk to
the deepest gated branch, and the flow then takes delay buffers out of it
until the port registers on it sit at the mean arrival, and buffers the clock
pins of port registers more than 20 ps early against the mean. After R3's
tree the port registers lie within 21.7 ps of the mean.

The block is idle while no report is offered, no frame sync or ring word
arrives, the residual stream of the last decomposition has ended and the
play-out holds one configuration with no load due. From the 100th cycle of an
idle period to its end, no unit clock gate passes a rising edge. This covers
the fill, peel and stream gates and the output gates of ``playout`` and
``res_stream``. In the same period each SRAM clock pin rises only in a cycle
in which that macro's chip enable is high. The testbench checks both rules in
its idle run, built with its clock probes, over a window of 5,000 cycles that
starts about 1,000 cycles after the last residual beat. The unit gates are
watched in RTL simulation only, because the netlists keep no clock gate cell
by name.

Test
====

There are 8 scan chains, ordered by placement. Chains 0 to 6 hold the
``core_clk`` flops and chain 7 the ``ring_clk`` flops, so no chain crosses
clocks. Only the reset synchronizers' first two stages stay off the chains,
and no chain ends on a synchronizer's first stage. Clock gates are open while
``scan_en`` is high, the SRAM gates too, so shift writes the macros at random
and leaves their contents undefined. The scan ports stand in the RTL with ``scan_out`` tied
low, and the flow stitches the chains after placement. In the netlist each
``scan_out`` follows the last flop of its chain in every mode, so it has no
defined value outside scan test.
