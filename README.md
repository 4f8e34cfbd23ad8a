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

![Placed layout, cells coloured by unit](runs/place_layout.png)

The picture is the placed database of run P2 (runs/p2_place.rst), drawn by
flow/layout_image.py: the demand macros in two columns at the west edge, the
bank columns with the lanes (cyan) between them, the flag and matching array
(green) along the north edge, the schedule store in the north-east corner with
the play-out (red) below it, and the ring node (olive) at the south edge. The
filling logic is orange. Grey cells are logic whose name no longer carries its
unit after flattening.

## Targets and results

The design is not signed off. Detailed placement is the last stage run: the
clock tree, routing, GDS and the whole sign-off run have not been run, so no
figure below is a sign-off figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at the slow corner, placed, with scan flops, clock gates, 5% derates and 35 ps | 0 ps at sign-off; -59 ps allowed at placement | WNS -10.1 ps, TNS -20.5 ps (ideal clocks) | P2, 53c51c6 |
| Hold at placement, before the tree | 0 ps after repair | -9.6 ps at SRAM inputs, not yet repaired | P2, 53c51c6 |
| Frame decomposition | at most 4,000 cycles | 1,784 cycles (bench_frame_cycles) | bench, 53c51c6 |
| Bench runs | all pass | 11 of 11 | bench, 53c51c6 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20 | mutants, d6b6570 |
| Cells | about 50,000 placed (estimate); 150,000 at synthesis at most | 90,936 at synthesis, 91,859 placed | P2, 53c51c6 |
| Utilization at floorplan | 52% | 52.05% | P2, 53c51c6 |
| Outline | 1.4:1 rectangle | core 201.258 x 143.640 um (1.401), die 205.578 x 147.960 um | P2, 53c51c6 |
| SLVT share | at most 35% of cells | 8.2% | P2, 53c51c6 |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 7.3%, 13.9%, 6.2% | P2, 53c51c6 |
| Layers | M1 to M7, nothing on M8, M9 or their vias | platform cut to M1 to M7, routing stops at M7; no GDS yet | P2, 53c51c6 |
| Early sign-off (constraints, exceptions, taps) | no failure | SIGNOFF PARTIAL, nothing failed | P2, 53c51c6 |
| Static IR drop | 3% per rail | not run | |
| Idle power | at most 15% of full load | not run | |
| Hold at the fast corner | 0 ps with 8 ps | not run | |

The cell count is the largest miss. The plan estimated 44,000 cells at
synthesis and the specification about 50,000 placed, while the design
synthesizes to about 91,000. The filling unit alone takes about 40% (see
runs/s1_first_synthesis.rst), and LANES, set to 8, moves the count by only
2%. The locked limits plan 100,000 cells, which the design meets.

## Closed and open

Closed: the specification, the interface document and the review table
(DR-1 to DR-16), the bit-exact reference model with its generated test cases,
the full-size RTL, the testbench with its eleven runs and the mutant bars,
the seven-metal platform, constraints by mode, floorplan, power grid, scan
insertion and stitching, the flow through detailed placement, and the
floorplan check.

Open: clock tree synthesis, routing, GDS, the whole sign-off run in both
modes, coverage, gate-level simulation, equivalence, the crossings check, IR
drop, idle power, the scan shift simulation, the four-state reset simulation
and the hand-off views. The flag and matching array sit along the north edge
rather than between the bank columns (runs/x1_peel_region.rst has the failed
attempt to move them). Two mutants survive (see Testing).

## Tools

The project needs the installed OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python
module, Python 3 with pytest, and `signoff`, the sign-off command. Only `SIGNOFF PASS` from
`signoff run signoff/gully_sched.toml` signs the design off.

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

It runs the model's unit tests, checks the case files against the model, runs
`signoff run signoff/gully_sched.toml --only lock,design,bench`, the coverage
check and the mutants, runs the four-state reset simulation under Icarus
(checks/reset_x.py), takes the flow through detailed placement (synthesis,
floorplan, power grid, scan swap, global placement with chain stitching,
repair and legalization), runs `signoff run --early` on that database, and
holds it to the floorplan and scan targets with flow/check_floorplan.tcl,
which fails on a missed target, an overlapping or misplaced macro and an
unconnected supply pin. .ci/run installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make cts`, `make grt`, `make route`, `make gds`, `make bench`,
`make coverage`, `make mutants`, `make early`, the own checks below, and
`make signoff`, which rebuilds everything to GDS and runs the whole sign-off,
the idle power run and every own check. It takes hours and runs outside CI.
build/ may be a link to a folder outside the checkout. Every result is rebuilt
from committed files, and a stage runs again only when the content of its
inputs changes (the thread count aside).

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

The RTL is frozen. A change to it needs a reason from a report, a review or a
failing test, named in its commit.

## Testing

The bench (tb/gully_sched_tb.sv) is written from the specification and the
interface document, and checks every configuration load, guard interval and
residual beat against case files that the reference model writes
(tests/cases/gen_cases.py). Two mutants survive: one keeps the filling unit's
clock gate open (only power can show it), and one changes the row-update
registers only in cycles where their loads are equal, which no port shows. The
second is believed equivalent but its proof did not finish (an induction step
with sby timed out after 10 minutes).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the three SRAM macros |
| model/ | bit-exact reference model and its unit tests |
| tests/cases/ | test cases written by gen_cases.py from the model |
| tb/ | top-level testbench and the four-state reset bench |
| checks/ | own checks, scan cell models |
| constraints/ | SDC for the modes func, shift and the flow's merged mode |
| flow/ | platform script, ORFS configuration by stage, Tcl hooks, floorplan check, layout pictures |
| signoff/ | sign-off configuration, locked limits, feed points, list of open items |
| runs/ | run table, run records and layout pictures |
