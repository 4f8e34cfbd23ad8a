==========================================================
I2: idle power of release 1.2, and the cuts of release 2.0
==========================================================

Release 1.2 idles at 14.20% of the workload's standard-cell power (1.423 mW
against 10.024 mW at TT, F15). Release 2.0 aims at 10% and 0.95 mW with the
same function, bench, outline and pins. This record gives release 1.2's idle
window group by group, the cause of each large group, and the cuts that
follow from them, each judged on the clock tree's database first.

Release 1.2, group by group
===========================

The idle window of F15's sign-off power run (``r12_idle``), split by
checks/idle_breakdown.py with F15's final netlist:

.. code-block:: text

   python3 checks/idle_breakdown.py build/signoff/r12_idle/power/instances.tsv \
     build/flow/results/asap7/gully_sched/r12/6_final.v

.. list-table:: Release 1.2 (F15), idle window at TT, mW
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock buffers ahead of the gates (free trunks)
     - 145
     - 0.461
     - 0.265
     - 0.001
     - 0.727
   * - logic (leakage, fillers and decaps included)
     -
     - 0.003
     - 0.002
     - 0.160
     - 0.165
   * - free registers, u_playout
     - 109
     - 0.116
     - 0.000
     - 0.000
     - 0.116
   * - SRAM clock tree
     - 27
     - 0.034
     - 0.054
     - 0.000
     - 0.088
   * - free registers, u_peel_ctrl
     - 78
     - 0.083
     - 0.000
     - 0.000
     - 0.083
   * - clock buffers behind gates
     - 2,177
     - 0.030
     - 0.015
     - 0.015
     - 0.059
   * - free registers, u_demand_acc
     - 50
     - 0.053
     - 0.000
     - 0.000
     - 0.053
   * - free registers, u_ring_node (ring_clk)
     - 122
     - 0.015
     - 0.000
     - 0.000
     - 0.016
   * - free registers, crossings, resets, top, store
     - 41
     - 0.028
     - 0.000
     - 0.000
     - 0.028
   * - gated registers, all units
     - 10,974
     - 0.040
     - 0.002
     - 0.030
     - 0.072
   * - clock gates
     - 49
     - 0.013
     - 0.001
     - 0.000
     - 0.014
   * - cell power in the idle window
     -
     -
     -
     -
     - 1.423

Leakage by threshold is 0.147 mW in SLVT cells, 0.052 mW in LVT and
0.009 mW in RVT cells. The free registers are 400 flops, 261 on core_clk
and 139 on ring_clk. The 145 buffers ahead of the gates are 107 on the
core_clk trunk (0.699 mW) and 38 on the ring_clk trunk (0.028 mW).

The core_clk trunk of F15's database was traced from the pin to every free
register, clock gate and the SRAM tree's tap, with the idle power of each
cell and the arrivals at SS on the final parasitics:

* The free registers hang from a tree of their own (``core_clk_regs``): a
  chain of seven BUFx12 that takes the clock from 52 to 257 ps, two levels of
  BUFx8 and 32 leaf buffers, with 29 dummy loads. It reaches the play-out
  counters at the east edge, the report registers at the west edge, the peel
  controller in the middle and the crossings in the south-east.
* The 21 clock gates on the trunk itself sit by their registers, not at the
  pin: the tree builder moves a gate to its sinks. Their tree has 30 buffers,
  14 of them in delay chains that hold the shallow synthesis gates back to
  the deep unit gates (308 to 390 ps against 192 to 214 ps at the gate).
* A BUFx12 with almost no load still draws 5.6 uW at 850 MHz, 5.1 uW of it
  internal. The 28 delay cells draw 0.187 mW and the 29 dummy loads
  0.045 mW, a third of the trunk. The 41 buffers that fan out to the free
  registers draw 0.385 mW.
* Mean register arrival at SS is 471.5 ps over 10,951 register clock pins,
  415.7 to 495.6 ps at the free registers and 415.7 to 536.6 ps at the
  gated ones.

In u_playout, period_low, period_high, guard_low and guard_high load the
same products in every cycle. In u_peel_ctrl, the 16 scan addresses are
cleared in every cycle that is not a scan cycle, so they have no enable.
The report registers of u_demand_acc load under rpt_valid but were kept
off the synthesis gates by CLOCK_GATE_EXCLUDE, on the grounds that their
gate would stand at the north pin; F15's database shows that the tree
builder moves every gate to its registers.

The picture draws F15's core_clk tree, the free trunk in red, the SRAM tree
in orange and everything behind a gate in light blue, with the gates as
black squares and the free registers as green dots (flow/clock_tree_image.py):

.. image:: r12_clock_tree.png

Cuts, judged on the clock tree's database
=========================================

The sign-off power check extracts parasitics from routed wires only, so on
a clock tree database its power item stops at extraction ("extraction found
no routed net"). Its gate-level run of the database's netlist is done by
then, and flow/cts_power.tcl takes that run's pin activities into OpenSTA
at TT with placement parasitics and writes the instance table that
checks/idle_breakdown.py reads. On W0 this estimate reads 1.405 mW idle and
9.973 mW on the workload, against 1.423 and 10.024 mW that F15's sign-off
runs read on release 1.2's routed database. Timing at CTS is the flow's,
with both corners loaded and placement parasitics. Every run below is the
folded RTL at FLOW_THREADS=8 unless named otherwise.

* W0 is the folded RTL with release 1.2's flow settings.
* W1 loads the play-out products only when they can change: the guard
  products at a frame sync or in reset, since the set changes only then,
  and the period products in PRODUCT, since only PERIOD reads them. It
  clears the peel controller's scan addresses only in the cycle after a
  scan cycle, lets the report registers join the synthesis gates
  (CLOCK_GATE_EXCLUDE empty), and builds the tree with BUFx4 as the root
  buffer, which the tree builder also uses for every cell of its latency
  chains, and without dummy loads.
* W2 is W1 with the scan addresses in a block of their own under an
  explicit enable. In W1, synthesis kept all 96 address flops apart and
  free (141 free flops in u_peel_ctrl against 78), since the clear wrote
  through the sequencer's reset branch.
* W3 is W2 with a gate for every enable shared by 4 registers instead of 8,
  and BUFx2 as root buffer (FLOW_THREADS=7).

.. list-table:: Clock tree databases, power at TT (estimate) and timing
   :header-rows: 1

   * - Run
     - Free registers
     - Trunk cells, idle mW
     - Idle mW
     - Workload mW
     - Idle share
     - Setup SS, hold FF
     - Hold buffers
   * - W0
     - 400
     - 150, 0.741
     - 1.405
     - 9.973
     - 14.09%
     - +6.5, +14.9 ps
     - 2,683
   * - W1
     - 345
     - 118, 0.517
     - 1.079
     - 8.966
     - 12.03%
     - -0.2, +14.4 ps
     - 3,545
   * - W2
     - 249
     - 107, 0.379
     - 0.862
     - 8.826
     - 9.77%
     - +1.2, +14.8 ps
     - 4,336
   * - W3
     - 196
     - not estimated
     -
     -
     -
     - not timed
     - 5,606

W2 meets both idle goals at CTS, and its routed run is release 2.0's
candidate. W3 was stopped at CTS: with BUFx2 chains the tree builder put
103 delay cells in the tree, and the port registers on the free trunk came
123.6 ps after the mean arrival, of which post_cts.tcl could take out only
90.4 ps, leaving them 110 ps late against the 58.8 ps port skew limit.

What the cuts did, idle window of W2 against W0 (mW):

* The trunk fell from 0.741 to 0.379 mW. Its latency chains are 53 BUFx4
  (0.162 mW) where W0 had 38 BUFx12 (0.256 mW), and the free register
  tree went from 64 buffers of BUFx12 and BUFx8 (0.378 mW) to 18 BUFx8
  (0.108 mW) and 20 port balance buffers (0.020 mW), with no dummy loads.
* Free registers fell from 400 to 249: u_playout 109 to 17, u_peel_ctrl 78
  to 45 and u_demand_acc 50 to 24, together 0.252 to 0.093 mW.
* The workload fell too, from 9.973 to 8.826 mW, most of it in the clock
  buffers behind the gates (4.061 to 3.411 mW) with the dummy loads gone.
  Since the trunk and leakage draw the same in both windows, a smaller
  workload raises the idle share for the same idle power.

Seen and left:

* The mean register clock arrival grew from 503 ps (W0) to 612 ps (W2) in
  the flow's timing at CTS, and the hold repair at CTS inserted 4,336
  buffers against 2,683. Both come with the BUFx4 chains and the missing
  dummy loads. The release's insertion delay at SS is given in the
  integration notes.
* pre_cts.tcl still moves the unit and synthesis gates to the clock pins
  before the tree is built, and the tree builder moves them back to their
  registers. The step has no effect on the tree and was left as released.

W4: the routed build of W2's settings
=====================================

W4 is ``make eco FLOW_THREADS=8`` on W2's clock tree database and then
``make checks SIGNOFF_JOBS=12``, at 26c4bed, in a build folder that was
empty when W2 started. The post-route ECO added 3 hold buffers, and its
leakage recovery gave 6,767 SLVT cells their LVT twin and took 1,514 back
on paths under 10 ps. The whole route of 92,493 nets ended with 0 markers.

.. code-block:: text

   eco: 6767 SLVT cells with more than 50 ps of setup slack took their LVT twin, 1514 went back on paths under 10 ps, 0 kept SLVT (refused)
   eco: 92493 nets routed again, 0 markers left, 0 of them on routed nets
   SIGNOFF FAIL gully_sched (not signed off): 27 passed; failed: clocks, rebuilt, record; not applicable: frozen, antenna, levels, faults
   FIGURE idle_cell_power_mw 0.779
   FIGURE workload_cell_power_mw 8.701
   FIGURE idle_power_pct 8.95
   PASS idle_power_pct (specification's limit 15.0%, release goals 10.0% and 0.95 mW)

Both idle goals and the workload goal are met on the routed block. Setup is
+9.4, +266.9 and +347.1 ps at SS, TT and FF, hold +19.3, +10.1 and +3.9 ps,
in both modes, and the SLVT share fell from 10.32% to 2.38%.

.. list-table:: Idle window at TT, release 1.2 (F15) and W4, mW
   :header-rows: 1

   * - Group
     - Release 1.2
     - W4
   * - clock buffers ahead of the gates
     - 0.727 (145)
     - 0.371 (107)
   * - free registers, all units
     - 0.296 (400)
     - 0.141 (249)
   * - SRAM clock tree
     - 0.088
     - 0.085
   * - gated registers, clock buffers behind gates, clock gates
     - 0.145
     - 0.118
   * - logic, with fillers and decaps
     - 0.165
     - 0.063
   * - cell power in the idle window
     - 1.423
     - 0.779
   * - leakage in SLVT, LVT and RVT cells
     - 0.147, 0.052, 0.009
     - 0.034, 0.056, 0.009
   * - cell power on the workload
     - 10.024
     - 8.701
   * - idle share
     - 14.20%
     - 8.95%

Of the 107 buffers ahead of the gates in W4, 104 are on the core_clk trunk:
53 BUFx4 delay cells (0.161 mW), 10 BUFx12 and BUFx4 buffers to the gates
(0.082 mW), 18 BUFx8 of the free register tree (0.108 mW) and 20 BUFx4 port
balance buffers (0.018 mW). The free registers are 110 on core_clk and 139
on ring_clk.

The core_clk tree of release 2.0 is drawn below from F17's final database
(``make clock-tree-picture``), in the colours of release 1.2's picture. It
has the 22 leaf buffers of the free register tree that W4 lacks, and the
release's breakdown is given at the end of this record.

.. image:: r20_clock_tree.png

What W4 misses
==============

The clocks check fails, and so W4 is not release 2.0:

.. code-block:: text

   port_skew/func/SS/core_clk : 0.07141 ns (at most 0.0588), u_peel_ctrl.threshold_mask[20]$_SDFFE_PP0P_/CLK at 0.5877, mean 0.5163; 18 of 282 port registers over
   slew/func/TT : 193.88 ps (at most 60), u_peel_ctrl.state_q[0]$_SDFFE_PP0P_/CLK; 7 of 11374 pins over

Both come from the free register tree. With 110 sinks left, the tree
builder no longer clusters them (it clustered the 261 sinks of W0 into 32
leaf buffers), so each of its eight last BUFx8 drives its registers
directly. The net of ``clkbuf_3_3_0_core_clk_regs`` at (116, 80) reaches
eight flops from x = 110 to 158 um and y = 48 to 88 um, so its far pins see
194 ps of slew at TT and arrive 71 ps after the mean at SS. post_cts.tcl
balanced the port registers against the placement estimate (+43.7 ps at
worst), which the routed wires exceeded. The core_clk insertion delay at SS
is 516.3 ps, against 440.5 ps in F15, since the tree builder also uses
BUFx4 at the root of every tree, the gated ones included.

The rebuilt check fails because views/ still holds release 1.2's views,
which are committed again only from release 2.0's final routed build, and
the record check because runs/signoff.csv holds release 1.2's figures
until the release run records release 2.0's. These three items are listed
in signoff/pending.

W5: the tree builder's clustering flags
=======================================

W5 is W2 with the tree builder told to cluster the sinks of every tree, at
most 10 a cluster within 30 um (``-sink_clustering_size 10
-sink_clustering_max_diameter 30`` in CTS_ARGS), at 26c4bed with that change
alone, FLOW_THREADS=8. Its log prints "Register sinks will be clustered in
groups of up to 10 and with maximum cluster diameter of 30.0 um" for the
free register tree's 110 sinks, but no clustering result follows that line
for this tree, and its leaf nets are W2's, net for net (the net
clknet_3_3_0_core_clk_regs: the same BUFx8 at (116.1, 79.9) um driving the
same 8 registers). The tree builder's H-tree clusters a tree's sinks only
above 200 of them (min_clustering_sinks in OpenROAD's HTreeBuilder). In
release 1.2 (F15's tree log) the net core_clk_regs held 258 registers and
was clustered, into 32 clusters of up to 30 within 50 um; the gates of W1
and W2 left 110, under that bound. The flags changed only the other trees,
whose clusters the tree builder had sized by itself before.

.. list-table:: W5 against W2 on the clock tree's database
   :header-rows: 1

   * - Run
     - Trunk cells, idle mW
     - Idle mW
     - Workload mW
     - Idle share
     - Setup SS, hold FF
     - Hold buffers
     - Latest port register after balance
   * - W2
     - 107, 0.379
     - 0.862
     - 8.826
     - 9.77%
     - +1.2, +14.8 ps
     - 4,336
     - +43.7 ps
   * - W5
     - 106, 0.377
     - 0.860
     - 9.005
     - 9.55%
     - +2.1, +14.8 ps
     - 4,347
     - +42.2 ps

W5 keeps W2's idle power at CTS, with its workload 0.18 mW higher from the
other trees' smaller clusters. Its routed build ran through the ECO's GDS,
but its checks were not run, since its free register tree is W2's; its
setting is not in the flow.


W6 and W7: the free register tree's leaves split after the tree
===============================================================

Since the tree builder clusters no tree of 200 sinks or fewer, post_cts.tcl
now splits the free register tree's leaf nets itself, ahead of the trunk
delay step: the registers of each net under core_clk_regs are halved along
the longer side until a group holds at most FREE_LEAF_SINKS within
FREE_LEAF_SPAN um of half perimeter, and each group gets a buffer
(FREE_LEAF_BUFFER) at its centre by insert_buffer. Every register of the
tree so sits one buffer deeper, and the trunk delay step takes the extra
delay out again (2 of 4 delay cells in both runs). Both runs start from the
same placement as W5 (the flow through placement is unchanged since 26c4bed),
FLOW_THREADS=8.

* W6: groups of at most 12 within 24 um behind BUFx4: 28 leaf buffers.
* W7: groups of at most 16 within 36 um behind BUFx2: 22 leaf buffers. This
  is the setting committed to the flow.

.. list-table:: W6 and W7 on the clock tree's database (power at TT, estimate; arrivals at SS on placement parasitics)
   :header-rows: 1

   * - Run
     - Idle mW
     - Workload mW
     - Idle share
     - Setup SS after repair
     - Hold buffers
     - Free registers: latest against the mean, worst clock slew
   * - W4's tree (W2)
     - 0.862
     - 8.826
     - 9.77%
     - +1.2 ps
     - 4,336
     - +26.3 ps, 69.0 ps
   * - W6
     - 0.922
     - 8.886
     - 10.38%
     - +1.1 ps
     - 4,335
     - +36.3 ps, 34.6 ps
   * - W7
     - 0.896
     - 8.860
     - 10.11%
     - +2.8 ps
     - 4,333
     - +33.5 ps, 72.2 ps

The last column is from an OpenSTA session at SS on each clock tree
database with placement parasitics, over the 10,951 core_clk registers; it
reads the arrival of each free register against their mean. The leaf
buffers cost 0.060 mW (W6) and 0.034 mW (W7) of idle power at CTS, and
both runs miss the 10% goal there, by 0.38 and 0.11 points, while meeting
0.95 mW. Both were carried to routing all the same, since the share on W4's
routed database read 0.82 points below its CTS estimate (9.77% against
8.95%), and the clocks check decides only on routed wires. That departs
from the rule of judging at CTS first and is written down here for that
reason.

W6 routed
---------

``make eco FLOW_THREADS=8`` on W6's clock tree database, then ``make checks
SIGNOFF_JOBS=7`` (W7's checks ran beside it), in the build folder of W5's
clone, with W6's settings in its working tree. The post-route ECO added 29
hold buffers and gave 6,889 SLVT cells their LVT twin (1,491 back); the
route of 93,022 nets ended with 0 markers.

.. code-block:: text

   SIGNOFF OPEN gully_sched (not signed off): 27 passed; open: clocks, rebuilt, record
   fail port_skew/func/SS/core_clk: 0.095563 ns (at most 0.0588), u_playout.cfg_perm[123]$_SDFFE_PP0P_/CLK at 0.6455, mean 0.5499; 194 of 282 port registers over
   fail slew/func/TT: 75.998 ps (at most 60), u_peel_ctrl.threshold_mask[11]$_SDFFE_PP0P_/CLK; 3 of 11374 pins over
   fail port_skew/func/TT/core_clk: 0.063846 ns (at most 0.0588), u_playout.cfg_perm[123]$_SDFFE_PP0P_/CLK at 0.4569, mean 0.393; 88 of 282 port registers over

Setup is +2.5 ps at SS and hold +3.3 ps at FF; the workload's cell power
is 8.776 mW and the core_clk insertion delay at SS 549.9 ps. The clock
slew on the free register tree fell from 193.9 ps (W4) to 76.0 ps at TT,
on 3 pins against 7, but is still over the 60 ps limit, and the port skew
grew from 71.4 to 95.6 ps at SS. The late port registers are now on a
gated branch, not on the free tree. Against W4 on the same cell placement
(the buffers ahead of u_playout's output gate stand at the same places in
both), the three nets of the core_clk tree from delaybuf_33_core_clk to
clkbuf_leaf_0_core_clk carry 22.5, 17.8 and 18.2 fF at SS, where W4's carry
12.0, 7.2 and 8.5 fF, and so u_playout's gated registers come 72 ps later
(cfg_perm[126] at 686.2 ps against 613.7 ps, read in OpenSTA with each
run's sign-off SPEF). The router gave these nets longer wires in W6. Why
it did was not found. Ahead of routing, W6's netlist differs from W4's by
the 28 leaf buffers, one delay cell fewer on the free trunk, and the hold
buffers that the repair after the tree placed (4,335 against 4,336); the
free registers of u_peel_ctrl lie near these nets (x from 110 to 158 um).
The clock tree's timing at CTS, on placement parasitics, cannot show this.

W7 routed
---------

``make eco FLOW_THREADS=8`` on W7's clock tree database, then ``make checks
SIGNOFF_JOBS=7``, in a clone of 7a709db whose build folder held W5's
results through placement (restamped, since the flow through placement is
unchanged). The post-route ECO added 2 hold buffers; the route ended with
0 markers.

.. code-block:: text

   SIGNOFF FAIL gully_sched (not signed off): 27 passed; failed: clocks; open: rebuilt, record
   pass port_skew/func/SS/core_clk: 0.055614 ns (at most 0.0588), u_playout.cfg_perm[123]$_SDFFE_PP0P_/CLK at 0.5714, mean 0.5158; 0 of 282 port registers over
   fail slew/func/TT: 60.941 ps (at most 60), u_peel_ctrl.threshold_mask[13]$_SDFFE_PP0P_/CLK; 3 of 11374 pins over
   fail pending/port_skew/*: nothing fails under the pending row gully_sched:clocks:port_skew/*: remove the row

Port skew passes at every corner (55.6, 37.7 and 27.1 ps at SS, TT and
FF), and the clock slew on the free register tree is 60.9 ps at TT on 3
pins, 0.9 ps over the limit, behind one BUFx2 leaf buffer. Setup is +8.4,
+270.1 and +337.9 ps at SS, TT and FF, hold +18.7, +15.9 and +5.8 ps; the
workload's cell power is 8.722 mW and the core_clk insertion delay at SS
515.8 ps. The latest port register is on u_playout's gated branch, as in
W6, and there 3.2 ps inside the limit: W6 and W7 show that this branch's
routed arrival moves by about 70 ps between two routes of nearly the same
netlist, which no CTS estimate shows. The router is not held to that
branch's wires, so the margin is left to the route.

In the idle window W7 reads 0.801 mW against 8.722 mW on the workload
(9.18%), W6 0.850 mW against 8.776 mW (9.69%): both meet the goals routed,
and W7's idle figure stands 0.022 mW above W4's, with its 22 BUFx2 leaf
buffers. On W7 the own checks stack_shapes, slvt_pct (2.48%),
strap_share_pct, utilization_pct (51.8%) and port_skew_ps (55.6 ps) pass,
and scan_shift traced all 8 chains (1,563, six of 1,564, and 419 flops);
reset_x, check_floorplan, views_check and lef_compare had not finished on
W7 when this record was written, and W7's views were not committed, since
W7 is not release 2.0.

W8: clock buffers upsized in the post-route ECO
===============================================

W7's three slow clock pins are not on the free register tree. Traced in
OpenSTA on W7's final database, their net is clknet_1_1__leaf__087518_, a
leaf of the tree that the tree builder put behind one of u_peel_ctrl's
clock gates: a BUFx4 at (138.9, 57.0) um drives nine registers, five
exponent_q and threshold_mask[10] within 12 um of it and threshold_mask[7],
[11] and [13] about 20 um to the west. The "behind one BUFx2 leaf buffer"
of W7's record above is wrong, and W6's 76.0 ps is on the same net.

repair_design leaves clock nets alone, so the post-route ECO now upsizes
clock buffers (flow/eco_clock_slew.tcl). A session at TT, where sign-off
judges clock slew, reads the routed database with the flow's SPEF and
takes each clock buffer with a register clock pin over ECO_CLOCK_SLEW
(55 ps) to the next size. The hold session and the ECO apply the list
before they time or repair. The flow's extraction gives sign-off's figure
here: 60.94 ps on threshold_mask[13] on W7's ECO database, and 60.58 ps on
the database ahead of the ECO.

W8 is ``make eco FLOW_THREADS=8`` in W7's clone and build folder at
02a9524, so only the ECO stage ran again, then ``make checks
SIGNOFF_JOBS=6``. The stage's log::

   eco_clock_slew: round 1, clkbuf_1_1__f__087518_ BUFx4_ASAP7_75t_L to BUFx5_ASAP7_75t_L for u_peel_ctrl.threshold_mask[13]$_SDFFE_PP0P_/CLK at 60.58 ps
   eco_clock_slew: 1 clock buffers upsized, worst clock-pin slew 53.70 ps (u_peel_ctrl.threshold_mask[13]$_SDFFE_PP0P_/CLK)
   eco: 92534 nets routed again, 0 markers left, 0 of them on routed nets

and the sign-off run (runs/w8_report_excerpt.txt)::

   PASS  clocks       16 of 16 items passed, 1552 s
   FAIL  record       15 of 18 items passed, 0 s
   SIGNOFF FAIL gully_sched (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - W7
     - W8
   * - clock slew at TT, worst pin
     - 60.9 ps, 3 pins over
     - 53.6 ps, 0 pins over
   * - port skew at SS, core_clk
     - 55.6 ps
     - 55.6 ps
   * - setup at SS / TT / FF
     - +8.4 / +270.1 / +337.9 ps
     - +8.4 / +270.1 / +338.0 ps
   * - hold at SS / TT / FF
     - +18.7 / +15.9 / +5.8 ps
     - +18.8 / +15.9 / +5.8 ps
   * - idle against workload cell power
     - 0.801 against 8.722 mW (9.18%)
     - 0.801 against 8.722 mW (9.18%)

The record check fails only because runs/signoff.csv still holds release
1.2's figures. Every own check passes on W8: idle_power_pct 9.18%,
stack_shapes 0, slvt_pct 2.48%, strap_share_pct, utilization_pct 51.8%,
port_skew_ps 55.6 ps, scan_shift (8 of 8 chains), reset_x (11 outputs
known), the floorplan check (core chains of 1,563 and six of 1,564 flops),
views_check and lef_compare (SIZE and 386 pins equal to release 1.2's).
W8's views were committed at 02a9524 for the release run.

The routed arrival of u_playout's gated branch is W7's (55.6 ps of port
skew at SS, 3.2 ps inside the limit), since the ECO routes every net from
the global route's guides, which it keeps. Why W6's route gave that branch
about twice the wire capacitance was not found.

Release 2.0, group by group
===========================

The idle window of F17's sign-off power run, the release run of release
2.0 (runs/f17_release.rst), split as release 1.2's was above:

.. code-block:: text

   python3 checks/idle_breakdown.py build/signoff/idle/power/instances.tsv \
     build/flow/results/asap7/gully_sched/eco/6_final.v

.. list-table:: Idle window at TT, release 1.2 (F15), W4 and release 2.0 (F17), mW
   :header-rows: 1

   * - Group
     - Release 1.2
     - W4
     - Release 2.0
   * - clock buffers ahead of the gates
     - 0.727 (145)
     - 0.371 (107)
     - 0.395 (128)
   * - free registers, all units
     - 0.296 (400)
     - 0.141 (249)
     - 0.137 (249)
   * - SRAM clock tree
     - 0.088
     - 0.085
     - 0.085
   * - gated registers, clock buffers behind gates, clock gates
     - 0.145
     - 0.118
     - 0.118
   * - logic, with fillers and decaps
     - 0.165
     - 0.063
     - 0.064
   * - cell power in the idle window
     - 1.423
     - 0.779
     - 0.801
   * - leakage in SLVT, LVT and RVT cells
     - 0.147, 0.052, 0.009
     - 0.034, 0.056, 0.009
     - 0.035, 0.056, 0.009
   * - cell power on the workload
     - 10.024
     - 8.701
     - 8.722

The groups add up to 0.799 mW, and the report's total is 0.801 mW; the
difference is rounding of the groups. Against W4, release 2.0 has 21 more
buffers ahead of the gates: the 22 BUFx2 leaf buffers of the free register
tree, with one buffer fewer elsewhere ahead of the gates. They cost 0.024 mW of idle
power, and they bring the free registers' clock slew and the port skew
within their limits. Release 2.0 idles at 9.18% of the workload's cell
power, against 14.20% in release 1.2, and meets both goals (10% and
0.95 mW).
