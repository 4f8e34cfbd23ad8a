# gully_sched

gully_sched is the frame scheduler of one optical circuit plane. It counts the
demand that the VOQ aggregator reports for each of 32 x 32 port pairs, fills
the matrix up to the frame length by weighted rate filling, and peels it into
at most 32 weighted permutations with a 32 x 32 wrapped wavefront arbiter. The
permutations are played to the optical driver in the next frame, and the
leftover demand is streamed to the electrical packet scheduler. Configuration
and status registers sit on the chip's register ring. The block is one flat
level on ASAP7 with the metal stack cut to M1 to M7, built for 850 MHz, with
21 SRAM macros.

![Placed floorplan of release run F8: macros, units and the M6 and M7 straps](runs/floorplan.png)

The picture is the placed database of release run F8, drawn by
flow/layout_image.py and flow/layout_image.tcl (`make picture`). Cells are
coloured by the unit in their name, and each gate that lost its unit name in
flattening takes the unit of most of the cells it shares a net with. The four
demand macros stand at the west edge, the two columns of eight work banks in
the middle, and the schedule store in the north-east corner. The flag and
matching array fills a band along the north edge, the peel lanes sit between
and east of the bank columns, and the filling unit (wrf_stuff) fills most of
the rest. The thin lines are the power straps, horizontal on M6 and vertical
on M7 (three straps of each rail in every 20 um).

## Status

Release 1.2 rebalances the core scan chains of release 1.1, which the
tester shifts through the longest chain. It is a metal-only ECO on release
1.1's routed database: two flops move out of chain 0, one to chain 1 and
one to chain 2, and only scan connections change. No cell is added,
removed, moved or resized, the fillers stay, and the function, RTL, bench
and synthesis are release 1.1's (flow/eco_r12.mk, runs/r12_release.rst).
The seven core chains go from 1,566, 1,563, 1,563, 1,564, 1,564, 1,563 and
1,564 flops to six of 1,564 and one of 1,563.

Release 1.2 is **signed off** at commit 262bd00, with every own check
passing. The commit after it adds the run records. The release runs:

* F15, `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` in a clone held
  at 262bd00, from an empty build folder (3 h 40 min), exit 0. It rebuilt
  releases 1.0 and 1.1 with netlists equal to F11's and F13's, then release
  1.2's stage, whose netlist, chain list and views equal E12's and F13's,
  and ran the three releases' checks side by side: "SIGNOFF PASS
  gully_sched: 28 passed", "SIGNOFF PASS gully_sched_r11: 29 passed" and
  "SIGNOFF PASS gully_sched_r12: 30 passed; not applicable: antenna,
  levels, faults, record", and "make signoff: release 1.0 exit 0, release
  1.1 exit 2, release 1.2 exit 0". Release 1.2's frozen check kept base
  layers and logic with only the six rewired flops listed, its goals were
  met (0 cells added, removed, resized or moved; 22 nets rerouted against
  at most 1,000), and every own check passed, the floorplan check's chain
  balance ("lengths 1564 1564 1564 1564 1564 1563 1564") and scan_shift
  (8 of 8 chains) included. Release 1.1's checks exit 2 for its listed
  chain balance alone.
* F16, `signoff run signoff/gully_sched_r12.toml --release` on F15's
  build (24 min): "SIGNOFF PASS gully_sched_r12: 31 passed; not
  applicable: antenna, levels, faults", with mutants 28 of 30 and 20 of 20
  by the own bench alone, coverage 100% of lines and branches, and record
  18 of 18 (F15's recorded figures).

F13 (clone held at 6fa52bd, 4 h 30 min) signed off the three releases with
the same verdicts and figures, and F14 (`--release` on its build) passed
with 31. F13's `make signoff` exited 1, though: releases 1.1 and 1.2 ran
scan_shift side by side in one work folder and the compiler crashed. Since
262bd00 each release's scan_shift has a work folder of its own (SCAN_WORK
in the Makefile), and F15 passed it on all three.

![Routed block of release 1.2 (E12) with the six changed scan connections marked in red](runs/r12_layout.png)

The picture is E12's routed database, drawn by `make r12-picture`. The
cells of the six changed connections are drawn 1.5 um larger than they are
and each connection is a straight line from driver to load. Both moves lie
in the filling unit in the west half: the first where chain 0 ends and
chain 1 starts, the second across chain 1's strip into chain 2.

Release 1.1 adds STATUS bit 2, FRAME_SATURATED, which says whether the
demand set frozen at the latest frame sync saturated a counter. It is a
functional ECO on the routed database of release 1.0: the RTL, model, bench
and case changes are patches under eco/ that make applies to a copy under
build/r11/src, and flow/eco_r11.mk and flow/eco_r11_patch.tcl add the logic
to release 1.0's final database by script (runs/r11_release.rst).

Release 1.1 is **signed off** at commit db778f2 (design, flow and views;
the views are those of c3318e4, which F11 rebuilt equal). The commit after
it adds the run records. The release runs:

* F11, `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` from an empty
  build folder (3 h 07 min). It rebuilt release 1.0 and its ECO stage from
  committed files, then release 1.1's patched netlist and ECO stage, and ran
  the whole sign-off, the idle power run and every own check on both:
  "SIGNOFF PASS gully_sched: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record" and "SIGNOFF PASS gully_sched_r11: 30
  passed; not applicable: antenna, levels, faults, record". The make began
  at 3d8f12f. Two commits were pulled into its checkout before the ECO
  stage ran: fd6b1d8, E9's stitching rule back in flow/eco_r11_patch.tcl,
  and db778f2, a pending row.
* F12, `signoff run signoff/gully_sched_r11.toml --release` on F11's build:
  "SIGNOFF PASS gully_sched_r11: 31 passed; not applicable: antenna,
  levels, faults".

Every own check passed on both releases but one item on release 1.1. The
floorplan check's rule that the seven core scan chains differ by at most one
flop fails there (1,566 against 1,563), because the three new demand_acc
registers join chain 0, the nearest chain of their clock. It stays in
signoff/pending as release 1.1's listed miss (see Closed and open), and
release 1.2 rebalances the chains.

![Routed block of release 1.1 (E9) with the 22 cells that the ECO added marked in red](runs/r11_layout.png)

The picture is E9's routed database, drawn by `make r11-picture` in the
style of the floorplan picture above, with the cells that the ECO added
drawn 1.5 um larger than they are. They sit in the demand unit at the west
edge, beside the status handshake south of the centre, and at the ring node
and the peel controller.

Release 1.0 is commit 538c7b8 (design, flow and views); its views are in
that commit. It was signed off by F8 (`make signoff` from an empty build
folder) and F9 (`signoff run --release`), and F10 and F11 signed it off
again:

* F8, `make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`,
  which built every stage from committed files and ran the whole sign-off,
  the idle power run and every own check: "SIGNOFF PASS gully_sched: 29
  passed; not applicable: frozen, antenna, levels, faults, record", and every
  own check printed PASS.
* F9, `signoff run signoff/gully_sched.toml --release` on F8's build:
  "SIGNOFF PASS gully_sched: 30 passed; not applicable: frozen, antenna,
  levels, faults".
* F10 rebuilt release 1.0 from an empty build folder (`make eco`, netlists
  equal to F8's) and ran `make signoff-r10 SIGNOFF_FLAGS=--record`:
  "SIGNOFF PASS gully_sched: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record", every own check PASS. Release 1.0's
  configuration no longer compares views, which now belong to release 1.1.
* F11 (`make signoff`, above) gave release 1.0 the same verdict and
  figures, every own check PASS.

F10 ran `make signoff` as its two halves in one build folder, and F11 ran
it as one command from an empty folder (runs/r11_release.rst says what ran
when). Signed off are every check of `signoff` for both releases, and every
own check below except release 1.1's chain balance. Not signed off, and
marked as estimates, are the power and IR drop figures, which rest on
typical-only SRAM views and the specification's per-macro estimates.

## Targets and results

Release 1.0's figures are from release run F8 (`make signoff` at e007c0d
from an empty build folder), except where F9 is named; F10's rebuild of
release 1.0 gave the same recorded figures, and so did F11's. Release 1.1's
are from F11 (`make signoff` from an empty build folder), whose figures
equal F10's, except where F12 is named. Both are recorded in
runs/signoff.csv. The ECO's goals are at most 100 cells added (22) and at
most 1,500 nets rerouted (1,244 by sign-off's count; flow/wire_diff.py
counts 1,323 nets whose DEF wiring changed, 85 of them clock nets written
again with their rule, and 22 new nets). Release 1.2's are from F15, except
where F16 is named, and equal F13's and E12's. Its goals are 0 cells added, removed,
resized or moved (0 each) and at most 1,000 nets rerouted (22 by sign-off's
count; flow/wire_diff.py counts 26 nets whose DEF wiring changed in E12).

| Target | Limit | Release 1.0 (F8) | Release 1.1 (F11) | Release 1.2 (F15) |
|---|---|---|---|---|
| core_clk setup, func, SS / TT / FF | 0 ps, with 5% derates and 35 ps | +20.6 / +251.7 / +321.7 ps | +14.3 / +251.2 / +321.7 ps | +14.3 / +251.2 / +321.7 ps |
| Setup, shift, SS / TT / FF | 0 ps at 10 ns | +977.7 / +1,042.6 / +1,080.8 ps | +977.7 / +1,042.6 / +1,080.8 ps | +977.7 / +1,042.6 / +1,080.8 ps |
| Hold, func and shift, SS / TT / FF | 0 ps with 8 ps | +32.6 / +17.2 / +2.2 ps | +32.4 / +19.6 / +9.7 ps | +32.4 / +19.6 / +9.7 ps |
| Port register skew, core_clk | 5% of the period (58.8 ps) | 41.5 ps at SS (clocks check; port_skew_ps 41.5 ps) | 41.6 ps at SS | 41.6 ps at SS |
| Clock slew at TT | 60 ps | 51.7 ps | 51.7 ps | 51.7 ps |
| Slew and capacitance at SS | 320 ps, 23.04 fF | 0 pins over, worst 294 ps and 15.4 fF | 0 pins over, worst 294 ps and 15.4 fF | 0 pins over |
| Port buffers | every port | 0 ports meet logic directly; every buffer within 4.72 um of its pin (flow/check_floorplan.tcl on the final database) | every buffer within 4.72 um of its pin | every buffer within 4.72 um of its pin |
| Router markers | 0 | 0 | 0 | 0 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged, 33,106 markers in 17 stock classes | 0 judged (deck ran, 258 rules) | 0 judged |
| LVS | clean | clean (macros as black boxes, no device extraction on ASAP7) | clean | clean |
| Static IR drop | 3% per rail | VDD 1.32% (9.2 mV), VSS 1.33% (9.3 mV) | VDD 1.32% (9.2 mV), VSS 1.33% (9.3 mV) | VSS 1.33% (9.3 mV) |
| Idle power | at most 15% of the workload's cell power | 14.17% (1.42 mW against 10.02 mW) | 14.20% (1.42 mW against 10.02 mW) | 14.20% |
| Power on the workload |  | 73.8 mW (estimate, typical-only SRAM views) | 73.8 mW (estimate) | 73.8 mW (estimate) |
| Frame decomposition | at most 4,000 cycles | 1,847 cycles (bench_frame_cycles) | 1,847 cycles | 1,847 cycles |
| Bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 11 of 11; 100% lines and branches by the own bench alone; 29 of 30 and 20 of 20 (28 of 30 by the own bench alone); 22 of 22 | 12 of 12; 100%; 29 of 30 and 20 of 20; 24 of 24 | 12 of 12; 100%; 29 of 30 and 20 of 20; 24 of 24 |
| Equivalence, RTL, crossings, structure | pass | pass | pass (equiv 11,395 of 11,395 registers against the patched synthesis, named by make r11-names) | pass (equiv against release 1.1's files.synth) |
| Cells | 150,000 at synthesis at most; about 50,000 placed (estimate) | 89,705 at synthesis | 89,486 at synthesis; 22 added by the ECO, 0 removed, 0 resized, 0 moved | as 1.1; 0 added, 0 removed, 0 resized, 0 moved |
| Utilization at floorplan | 52% (51.5 to 52.5) | 52.0% (utilization_pct; 52.05% in the floorplan check) | as 1.0 (the floorplan is release 1.0's) | as 1.0 |
| Outline | 1.4:1, die_area_um2 at most 32,400 | core 206.172 x 147.150 um, die 210.492 x 151.470 um, 31,883 um2 | as 1.0 (frozen check: ports, pins, pin order and outline unchanged) | as 1.0 (frozen check) |
| SLVT share | at most 35% of cells | 10.31% | 10.32% | 10.32% |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 7.23%, 16.90%, 17.04% | 7.23%, 16.90%, 17.04% | 7.23%, 16.90%, 17.04% |
| Layers | nothing on M8, M9 or their vias | 0 shapes (stack_shapes) | 0 shapes | 0 shapes |
| Scan chains | a shift through all 8 | 8 of 8 chains (1,563 or 1,564 core flops, 418 ring flops) | 8 of 8 chains (1,563 to 1,566 core flops, 419 ring flops); the floorplan check's balance rule fails (signoff/pending, three attempts) | 8 of 8 chains (six of 1,564 and one of 1,563 core flops, 419 ring flops); balance rule met |
| Reset X | no control output X after reset | 11 outputs known (reset_x) | 11 outputs known | 11 outputs known |
| Hand-off views | LEF and Liberty agree with the block | pins and layers as specified; setup and hold arcs within 0.003 ps of flat timing; clock-to-output within 0.53 ps at SS and FF (views_check) | LEF equal to 1.0's; setup and hold arcs within 0.002 ps of flat timing; clock-to-output within 0.53 ps at SS and FF | LEF equal to 1.1's; setup and hold arcs within 0.002 ps of flat timing; clock-to-output within 0.53 ps at SS and FF |
| Release bars | nothing open | SIGNOFF PASS, 30 passed; mutants 28 of 30 and 20 of 20 and coverage 100% by the own bench alone; record within 2% (18 of 18) (F9) | SIGNOFF PASS, 31 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; record 18 of 18 (F12) | SIGNOFF PASS, 31 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; record 18 of 18 (F16) |

The cell count is the largest miss against the estimate. The plan estimated
44,000 cells at synthesis and the specification about 50,000 placed, while
the design synthesizes to about 90,000. The filling unit alone takes about
40% (see runs/s1_first_synthesis.rst). The locked limits plan 100,000 cells,
which the design meets.

## Closed and open

Release 1.2 (runs/r12_release.rst, doc/design_review.rst MO-1 to MO-6):

* The restitch moves the fewest flops, two. One of chain 0's last flops
  goes behind chain 1's first flop, and one flop of chain 0 goes between
  two neighbours of chain 2, across chain 1's strip (new hops of 41.9 and
  43.5 um, against 127.4 um for the longest released hop). The candidates
  are ranked by the clock arrivals of each new hop's flops, and each choice
  is screened before the route in separate sessions at FF, SS and TT: hold
  of at least 10 ps in func and in the flow's merged mode, which stands in
  for shift because OpenSTA passes no clock edge through a clock gate held
  open by its test enable; the clock arrival of any new port register;
  setup, slew and capacitance of the changed drivers at SS. The first
  choice, a new head of chain 1, had 9.55 ps of hold from ``scan_in[1]`` at
  FF and was rejected. The move chosen changes no chain's head or last
  flop.
* The route keeps every other wire. The release 1.1 route stage's
  selection of kept nets at risk of DRT-1231 counts 1,524 nets over the
  whole die of release 1.1's database. Release 1.2 takes them only from the
  windows of the router's first three passes that hold a changed net (48
  nets, flow/eco_route_touched.tcl), and the route of 54 nets ended with 0
  markers and no DRT-1231. Hold through every rerouted net with the final
  extracted parasitics is at least +15.9 ps at FF, and sign-off counts 22
  nets rerouted (goal at most 1,000).
* The frozen check keeps ports, pins, pin order, outline, placement, clock
  tree, base layers and logic. Its logic item reads a changed scan input as
  a changed input, so the six flops whose SI is rewired are listed as
  exceptions with their reason; the equiv check proves every register with
  scan_en at 0.
* Release 1.1's surviving mutant (swap_seen reset to 1) is proved
  equivalent by `make formal-swap-seen-reset`, in CI.
* `make signoff` from an empty build folder exits 0 (F15). The first
  release run, F13, exited 1 because the checks of releases 1.1 and 1.2,
  side by side, compiled their scan_shift models in one work folder; each
  release now has its own (SCAN_WORK).

Release 1.1 (runs/r11_release.rst, doc/design_review.rst ECO-1 to ECO-8):

* The patch adds 22 cells to release 1.0's database and removes none: five
  scan flops (the in-frame flag, the frame sync seen in cycle 2, the bit
  itself, and bit 114 of the status handshake's holding register and ring
  copy), 14 gates and 3 hold buffers (E9). The event is taken from the
  eight released nets that feed SATURATED's next state (synthesis merged
  the enable's OR with the hold term, so no single net carries it), so the
  saturating adders and the macro outputs are untouched. Nothing released
  is moved or resized (frozen check, 7 of 7, with the five flops listed as
  clock tree sinks). No released gate became dead: release 1.0's netlist
  has no gate for STATUS bit 2's constant read.
* Each new flop joins the chain of the nearest scan flop of its own clock
  port and takes the nearest leaf of its reference register's clock tree.
* The route keeps every other wire: it routes the touched nets, the kept
  nets over the new cells, and the kept nets whose wires meet a pin away
  from that pin's own access points in the router's windows, which made the
  released database's touched-net route stop on DRT-1231 (E6).
  flow/eco_route_touched.tcl finds them, and the stage retries when the
  router leaves a marker between kept nets, which it did once in each run
  (``_055332_`` and ``_087296_``). E9 routed 1,674 nets and sign-off counts 1,244 rerouted (goal at most 1,500).
* Equivalence against the patched synthesis passes (F11). F10 left it
  open with 116 registers different: the check pairs registers by instance
  or output net name, and Yosys's generated names (_N_) shift between two
  syntheses. In the patched synthesis, net ``_001146_`` is a total_bits
  flop's output; in release 1.0's database it is divisor[6]'s. Attempt 2
  gave the patched netlist's generated names a prefix of their own
  (flow/distinct_names.py), which left 28 registers, one total_bits flop
  unpaired. Attempt 3 names each unnamed register of the patched netlist
  after its twin in release 1.0's synthesized netlist when a signature
  without generated names (cell, clock, named registers and ports in its
  D cone and fan-out) is unique in both (flow/register_map.py, 15 of 24).
  The check then proves every pair. With two pairs swapped by hand it
  fails, with 29 registers different. files.synth is the release's
  synthesis with only names changed (`make r11-names`).
* Open: the floorplan check's core chain balance on release 1.1 (1,566
  against 1,563 flops, signoff/pending). Three attempts:
  * the nearest chain of the flop's own clock, as the ECO's scan rule asks
    (E9, F11), which puts all three demand_acc flops in chain 0;
  * only the shortest chains (E10): frame_flag and frame_saturated went
    ahead of wrf_stuff flops on fill_clk, whose scan inputs needed 13 hold
    buffers, and the touched-net route ended with 577 markers between kept
    nets;
  * only the shortest chains' flops of the same ungated clock (E10b, patch
    step): 113 and 131 um scan hops, and no chain for the gated holding
    register.

  What limits it is that the shortest chains have no flop near demand_acc
  on its clock. Release 1.2 moves released flops between chains instead,
  and release 1.1's database stays as released.
* Of 25 hand-placed mutants of the new logic (checks/eco_mutants.py,
  eco/mutants.toml), the patched bench catches 24. The survivor, swap_seen
  reset to 1, is proved equivalent by `make formal-swap-seen-reset` (see
  Testing). No write lands in the first cycle after a reset, so the extra
  update copies a cleared flag into a cleared bit.
* During F10 a restart of the ECO stage at another thread count started
  release 1.0's post-route ECO stage again, which deleted its GDS. It was
  stopped, the GDS copied back from the stage's own merged GDS (the same
  file the stage copies), and the stage restamped (STAGE_RESTAMP=1).

Release 1.0, as before:

* Two mutants survive the release draw, which counts the design's own bench
  alone (see Testing). One only clocks the idle filling unit, and the other
  is proved equivalent by tests/formal/wrf_row_amount.sby.
* The ECO's hold list comes from func mode only, since OpenROAD passes no
  clock edge through a gate's test enable held at 1. On this database
  sign-off's fast hold paths are the same in both modes.
* Hold at FF is +2.2 ps on ``scan_in[5]`` (u_peel_ctrl.flag_rotate SI) in
  release 1.0; release 1.1's hold list buffers that pin.
* Sign-off's DRC deck runs on 71 of the die's 352 windows, which it draws
  itself, and the markers lie in rule classes that stock blocks break too
  and that it does not judge.
* The antenna, levels, faults and record checks are not applicable: the kit
  has no antenna rules, no macro is a hardened block, no fault is listed,
  and a recording run writes the record that a later run compares against.

## Tools

The project needs the installed OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python
module, Python 3 with pytest, and `signoff`, the sign-off command. Only
`SIGNOFF PASS` from `signoff` signs a release off, each with its own
configuration:

| Release | Sign-off command |
|---|---|
| 1.0 | `signoff run signoff/gully_sched.toml` |
| 1.1 | `signoff run signoff/gully_sched_r11.toml` |
| 1.2 | `signoff run signoff/gully_sched_r12.toml` |

The idle power runs use gully_sched_idle.toml, gully_sched_r11_idle.toml and
gully_sched_r12_idle.toml. `make signoff` runs all of them (see Test
command).

## Seven-metal platform

`make platform` runs flow/make_platform.py, which derives the M1 to M7
platform from the installed ASAP7 platform into build/platform/asap7_m7 by
removing M8, M9, V7 and V8 and what refers to them (technology LEF, track and
RC scripts, KLayout layer files, GDS layer map). V9 and the Pad layer go too,
because V9 joins M9 to Pad and Pad would be left above M7 with no cut to it.
The kit's rule deck is kept whole. Nothing of the kit is committed.

## Test command

```
make ci
```

It runs two jobs side by side. One is the flow through global placement
(synthesis, floorplan, power grid, scan swap, and global placement with chain
stitching), the other a single sign-off run of the function checks,
`signoff run signoff/gully_sched.toml --only lock,design,bench,coverage,mutants`.
The model's unit tests, the check of the case files against the model and the
four-state reset simulation under Icarus (checks/reset_x.py) take a third
slot. On the globally placed database CI then runs `signoff run --early`,
which fails on an unconstrained endpoint or a constraint that matches nothing,
and flow/check_floorplan.tcl, which holds the design to the floorplan and scan
targets and fails on a misplaced or overlapping macro, an unconnected supply
pin and a broken scan chain. The check's macro keep-outs are skipped there,
because cells leave the halos only in legalization. Repair and legalization,
the keep-outs, the legality of the placement and every later stage are built
and judged only by `make signoff`. CI is sized for 15 cores: the flow's 8
threads, 6 sign-off jobs and one single-threaded step (CI_CORES,
FLOW_THREADS). Each step prints its wall time as a `ci:` line. .ci/run
installs what is missing and calls `make ci FLOW_THREADS=8`.

Release 1.1 adds two jobs: `make function-r11`, which applies the patches
under eco/ to build/r11/src and runs
`signoff run signoff/gully_sched_r11.toml --only lock,design,bench,coverage,mutants`
on the patched sources (2,263 s at 4 jobs on a loaded machine, most of it
mutants), and `make eco-mutants`, the hand-placed mutants of the new logic
(about 330 s at 6 jobs). CI of 34cb0b9, the first with both jobs, passed in
1,183 s on the CI machine. `make names-test` (tests/names/run.sh, about
1 s) runs the two scripts that name release 1.1's files.synth
(flow/distinct_names.py and flow/register_map.py) on two small netlists and
checks that each refuses a bad input. `make formal-swap-seen-reset` (see
Testing, 391 s in its first run here) is in CI too.

On a clean clone of e007c0d with an empty HOME, CI took 2,663 s on the
15-core build machine, beside two flow runs at 12 threads (load up to 16).
The flow took 2,375 s, the function checks 1,021 s beside it, and the early
sign-off run and the floorplan check 142 s and 287 s after it. On the same
machine with one run beside it, the CI of ebd8c5a took 877 s.

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make cts`, `make grt`, `make route`, `make gds`, `make bench`,
`make coverage`, `make mutants`, `make early`, `make picture` (the picture above),
`make eco` (the post-route ECO stage, flow/eco.tcl, which writes the variant
eco), `make views` with `make views-check` (the hand-off views), the own checks
below, and `make signoff`. It rebuilds release 1.0 to GDS with its ECO
stage, then release 1.1 (`make r11`: the patched sources, their synthesis
and the ECO stage of flow/eco_r11.mk, which writes the variant r11), then
release 1.2 (`make r12`: the restitch of flow/eco_r12.mk on release 1.1's
final database, which writes the variant r12), all in one serial make
(`make -j1 eco r11-names r11 r12`), since a stage deletes its results as it
starts. It then runs the three releases' checks side by side (`make
checks-r10`, `checks-r11` and `checks-r12`, each with SIGNOFF_SHARE_JOBS = 5
sign-off jobs): each release's views, the whole sign-off, the idle power
run and every own check, with the output in build/signoff/signoff-r10.log,
signoff-r11.log and signoff-r12.log, printed at the end. Its exit status is
release 1.2's alone, since release 1.1's chain balance is a listed miss.
`make signoff-r10`, `signoff-r11` and `signoff-r12` build one release's
stages and run its checks.
`make r11-names` writes release 1.1's files.synth: the release's synthesis
of the patched RTL with its generated names given the prefix r11s_ and its
unnamed registers named after their twins in release 1.0's netlist (see
runs/r11_release.rst). `make r11-netlist-check` judges the
patched RTL against its own netlist, `make r11-picture` and
`make r12-picture` draw the routed block with each release's changes
marked, and `make r11-wire-diff` and `make r12-wire-diff` count the nets
whose wires each ECO changed. The latest release run, F15, took 3 h 40 min
at FLOW_THREADS=8 from an empty build folder, and it runs outside CI. build/ may be a link to a folder outside the checkout. Every
result is rebuilt from committed files, and a stage runs again only when the
content of its inputs or its command changes. The thread count is part of the
command, so `make signoff` must be given the FLOW_THREADS that built the
stages, or they are built again. Runs repeat exactly at a fixed thread count
(R4 equals R3, and R5 equals F8).

## Own checks

`signoff` is the sign-off. These scripts cover the targets that it does not
measure. Each prints a `FIGURE` line and `PASS` or `FAIL`, fails on a missing
or unreadable input, and was seen to fail once on a bad input.

| Target | Script (make target) | Judges |
|---|---|---|
| stack_shapes | checks/stack_shapes.py (`stack-shapes`) | shapes on M8, M9, V7, V8 and V9 in the final GDS, must be 0 |
| slvt_pct | checks/slvt_pct.tcl (`slvt-pct`) | SLVT cells over all standard cells of the final database, at most 35% |
| strap_share_pct | checks/strap_share_pct.tcl (`strap-share-pct`) | tracks of M5, M6 and M7 under power straps, at most 20% a layer |
| utilization_pct | checks/utilization_pct.tcl (`utilization-pct`) | cells with scan and macros over the core at floorplan, 52% |
| port_skew_ps | checks/port_skew_ps.tcl (`port-skew-ps`) | clock arrival at port registers against the mean, at most 5% of the period or 30 ps |
| idle_power_pct | checks/idle_power.py (in `make signoff`) | standard-cell power of the idle window over the workload's, at most 15%, from two runs of the sign-off power check (signoff/gully_sched_idle.toml) |
| scan shift | checks/scan_shift.py (`scan-shift`) | a pattern through every chain of the final netlist comes out after the chain's length |
| reset X | checks/reset_x.py (`reset-x`) | no control output is X or Z after reset, four-state under Icarus |
| views | checks/views_check.py (`views-check`) | the LEF abstract and the SS and FF Liberty models against the specified pins and flat timing of the routed block |

checks/idle_breakdown.py splits a power run's instance table into groups
(clock buffers ahead of and behind the gates, the SRAM tree, the gates, free
and gated registers by unit, logic, leakage by threshold) for the idle record.

The RTL is frozen. A change to it needs a reason from a report, a review or a
failing test, named in its commit.

## Testing

The bench (tb/gully_sched_tb.sv) is written from the specification and the
interface document, and checks every configuration load, guard interval and
residual beat against case files that the reference model writes
(tests/cases/gen_cases.py). Two extra benches in signoff/gully_sched.toml run
under coverage and mutants. One repeats the idle run with probes bound to the
clock gate cells and the macros (tb/clock_watch.sv) and fails when a unit
gate passes an edge in the idle window or a macro is clocked without its chip
enable. The other runs all eleven runs with only the SRAM gates forced open
(tb/sram_gates_open.sv), so that a macro word used a cycle late reads as
unknown. Extra benches do not count at a release, so the filling gate's
enable held open survives a release's mutant draw, which the design's own
bench judges alone. That mutant only clocks the filling unit while it is
idle, and every register there keeps its own enable in the RTL, so no port
shows it. Moving the clock probes into the design's own bench was tried, and
the sign-off design check refuses a bench that binds into the design
("bench/inside: 5 places where the bench reaches inside the design"), so the
probes stay in the extra bench. Without the extra benches the draw catches 28
of 30 and 20 of 20 (bar 85% and 70%), with this mutant and the row-update
mutant below as the survivors.

Release 1.1's bench (eco/tb.patch) checks FRAME_SATURATED in every status
read against its own count and adds a twelfth run, ``frame_saturated``: a
saturating report in cycle 0 and in cycle 1, a clean frame after a
saturated one, sums of 65,534, 65,535 and more, overruns and skipped
frames, 16 core resets stepped across the status transfer and 10 ring
resets, with a STATUS read on every ring edge after each. The released
bench passes on the patched design, and the patched bench fails on the
released design (bit 2 never set).

The row-update mutant of wrf_stuff (its amount register loaded whatever
s1_valid is) changes no reader of that register, which
tests/formal/wrf_row_amount.sby proves with abc pdr in about 15 s
(`make formal-wrf-row-amount`, also in CI). The sign-off mutant check does not
read that proof, so it still lists the mutant as a survivor.

Release 1.1's surviving mutant, swap_seen reset to 1, is proved equivalent
in the same way by `make formal-swap-seen-reset`, also in CI. The target
applies the mutant's entry in eco/mutants.toml to a copy of the patched
demand_acc, and tests/formal/swap_seen_reset.sby puts that copy beside the
unchanged one. Both start from the same power-up state, take the
same inputs with reset free in every cycle, and read the same macro words.
abc pdr proves that every output is equal in every cycle, that both copies
drive the macros alike, and that the copies differ only in swap_seen and
only in a cycle with no report write and a cleared flag and bit. It took
391 s here. With FORMAL_MUTANT=flag_reset_1 the same target fails after one
step (in_step), and a run with the two step assertions dropped fails on
frame_saturated after three.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the three SRAM macros |
| model/ | bit-exact reference model and its unit tests |
| tests/cases/ | test cases written by gen_cases.py from the model |
| tests/names/ | two small netlists and the self-test of flow/distinct_names.py and flow/register_map.py |
| tb/ | top-level testbench and the four-state reset bench |
| eco/ | release 1.1 patches to rtl/, tb/, model/ and design.json, the script that applies them, and the hand-placed mutants |
| checks/ | own checks, scan cell models |
| constraints/ | SDC for the modes func, shift and the flow's merged mode |
| flow/ | platform script, ORFS configuration by stage, Tcl hooks, floorplan check, layout pictures |
| signoff/ | sign-off configurations of the three releases, locked limits, feed points, list of open items |
| runs/ | run table, run records and layout pictures |
