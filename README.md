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

![Routed layout, M2 to M7](runs/route_layout.png)

The picture is the GDS of run R2 (runs/f1_signoff.rst), drawn by
flow/gds_image.py with one colour a layer: M2 blue, M3 green, M4 orange, M5
purple, M6 red and M7 brown. The power straps make the grid of M6 and M7
lines. The four demand macros stand at the west edge, the two columns of
eight work banks in the middle, and the schedule store in the north-east
corner, whose M5 straps show in the clear area there. The dense M5 and M6
wiring beside and between the two bank columns carries the banks' words to
the lanes and the filling unit. The corners of the core are sparse, since
the outline holds 52% with the scan flops and the cells gather around the
macros. runs/place_layout.png is the placed
database of run P2, cells coloured by unit (flow/layout_image.py).

## Targets and results

The design is not signed off. Run R2 took the frozen RTL through every stage
to a routed GDS, and three whole sign-off runs in both modes followed (F1 to
F3 in runs/). F3 ended SIGNOFF OPEN: 25 checks passed, and electrical,
clocks, routing and ir failed on items that all stand in signoff/pending,
with our own port_skew_ps and idle_power_pct. Setup and hold are met at every
corner of both modes.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, func, SS / TT / FF | 0 ps, with 5% derates and 35 ps | +19.6 / +258.1 / +329.4 ps | F3, 768cd8d |
| Setup, shift, SS / TT / FF | 0 ps at 10 ns | +953.7 / +1,025.3 / +1,065.5 ps | F3, 768cd8d |
| Hold, func and shift, SS / TT / FF | 0 ps with 8 ps | +18.9 / +15.9 / +10.7 ps | F3, 768cd8d |
| Port register skew, core_clk | 5% of the period (58.8 ps) | 66.1 ps at SS, 13 of 281 registers over (pending) | F3, 768cd8d |
| Clock slew at TT | 60 ps | 41 ps | F3, 768cd8d |
| Slew at SS | 320 ps | 25 pins over, worst 358 ps (pending) | F3, 768cd8d |
| Router markers | 0 | 2 (M4 spacing at the stacked demand macros, pending) | F3, 768cd8d |
| DRC (kit deck) | no class beyond a stock block's | 0 judged, 25,067 markers in stock classes | F3, 768cd8d |
| LVS | clean | clean (macros as black boxes, no device extraction on ASAP7) | F3, 768cd8d |
| Static IR drop | 3% per rail | VDD 6.03% (42.2 mV), VSS 3.40% (pending) | F3, 768cd8d |
| Idle power | at most 15% of the workload's cell power | 28.9% (3.50 mW against 12.11 mW, pending) | F2 and the idle run, 768cd8d |
| Power on the workload | | 118.9 mW, of which 106.8 mW macros (estimates) | F3, 768cd8d |
| Frame decomposition | at most 4,000 cycles | 1,847 cycles (bench_frame_cycles) | F3, 768cd8d |
| Bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 11 of 11; 100% lines and branches; 28 of 30 and 20 of 20; 22 of 22 | F3, 768cd8d |
| Equivalence, RTL, crossings, structure | pass | pass | F3, 768cd8d |
| Cells | 150,000 at synthesis at most; about 50,000 placed (estimate) | 92,069 at synthesis, 92,806 placed | F3, 768cd8d |
| Utilization at floorplan | 52% | 52.0% with scan flops | R2, 65105bb |
| Outline | 1.4:1 | core 207.576 x 148.230 um, die 211.896 x 152.550 um, die_area_um2 32,325 | F3, 768cd8d |
| SLVT share | at most 35% of cells | 8.71% | R2, 768cd8d |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 5.40%, 11.97%, 5.83% | R2, 768cd8d |
| Layers | nothing on M8, M9 or their vias | 0 shapes (stack_shapes) | R2, 768cd8d |
| Scan chains | a shift through all 8 | 8 of 8 chains shift in exactly their length (1,563 or 1,564 core flops, 418 ring flops) | R2, 768cd8d |
| Reset X | no control output X after reset | 11 outputs known (reset_x) | 768cd8d |

The cell count is the largest miss against the estimate. The plan estimated
44,000 cells at synthesis and the specification about 50,000 placed, while
the design synthesizes to about 92,000. The filling unit alone takes about
40% (see runs/s1_first_synthesis.rst). The locked limits plan 100,000 cells,
which the design meets. Power and IR drop rest on typical-only SRAM views and
the specification's per-macro estimates, so they are estimates.

## Closed and open

Closed: the specification, the interface document and the review table
(DR-1 to DR-16), the bit-exact reference model with its generated test
cases, the frozen RTL, the testbench with its eleven runs, coverage in CI,
the seven-metal platform, constraints by mode, floorplan, power grid, scan
insertion and stitching by gate domain, the clock trees with their SRAM tree,
global and detailed routing, the GDS, and the whole sign-off run with our own
checks.

Open, each in signoff/pending with its figure and cause:

* Slew at the slow corner on 25 pins, from routed wires longer than the
  global route's estimate. The repair at global route needs a slew margin.
* Three scan ports without a buffer, because the chains are stitched after
  the ports were buffered. flow/scan_stitch.tcl is to add them.
* Port register skew of 66 ps against 58.8 ps, from the stream unit's
  shallow gated branch.
* Two router markers where the stacked demand macros abut. The floorplan is
  to leave a gap between them.
* Static IR drop of 6.03% on VDD at the bank columns, which carry most of
  the macro power. The grid over the columns needs more metal.
* Idle power of 28.9% of the workload's cell power, against 15%. The free
  trunk with its registers, the SRAM clock tree and the ring domain keep
  toggling while the units are gated.

An ECO on the routed database for the first two did not route (runs/e1_eco_attempt.rst).
The flag and matching array sit along the north edge rather than between the
bank columns (runs/x1_peel_region.rst). Two mutants survive (see Testing).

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
