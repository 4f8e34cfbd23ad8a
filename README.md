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

![Placed floorplan of run R3: macros, units and the M6 and M7 straps](runs/floorplan.png)

The picture is the placed database of run R3, drawn by flow/layout_image.py
and flow/layout_image.tcl (`make picture`). Cells are coloured by the unit in
their name, and each gate that lost its unit name in flattening takes the unit
of most of the cells it shares a net with. The four demand macros stand at the
west edge, the two columns of eight work banks in the middle, and the schedule
store in the north-east corner. The flag and matching array fills a band along
the north edge, the peel lanes sit between and east of the bank columns, and
the filling unit (wrf_stuff) fills most of the rest. The thin lines are the
power straps, horizontal on M6 and vertical on M7 (three straps of each rail
in every 20 um).

## Status

The design is signed off: sign-off run F7 ended SIGNOFF PASS. The release
bars (`signoff run --release`) were not run, and utilization_pct, one of our
own checks, stays open (below). F7 is one `make signoff FLOW_THREADS=12
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10` in a fresh clone of ebd8c5a with an
empty build folder: synthesis, floorplan, placement, clock tree, global and
detailed route, the GDS, the post-route ECO stage, the hand-off views, the
whole sign-off, the idle power run and every own check, in 1 h 59 min at
most 17.0 GB. No stage was restamped by hand. Its netlists equal those of the
earlier builds R3 and R4, and of the ECO run E5.

The ECO stage mends the one hold miss that F4 left, -1.4 ps at FF from
scan_in[2] to a scan flop of wrf_stuff. It times hold at the fast corner in a
session of its own, as sign-off does, puts one buffer ahead of each of the two
endpoints under 5 ps, and routes every net again from the global route's
guides (runs/e4_eco.rst). Every own check passes except utilization_pct,
which reads 51.3% against 52% in the outline that stays fixed from RTL freeze
(signoff/pending).

## Targets and results

All figures are from sign-off run F7 (fresh clone of ebd8c5a, `make signoff`
from an empty build folder), recorded in runs/signoff.csv.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, func, SS / TT / FF | 0 ps, with 5% derates and 35 ps | +11.7 / +250.5 / +320.7 ps | F7, ebd8c5a |
| Setup, shift, SS / TT / FF | 0 ps at 10 ns | +981.1 / +1,045.6 / +1,082.4 ps | F7, ebd8c5a |
| Hold, func and shift, SS / TT / FF | 0 ps with 8 ps | +29.9 / +18.8 / +5.6 ps | F7, ebd8c5a |
| Port register skew, core_clk | 5% of the period (58.8 ps) | 48.0 ps at SS (port_skew_ps and the clocks check) | F7, ebd8c5a |
| Clock slew at TT | 60 ps | 39.8 ps | F7, ebd8c5a |
| Slew and capacitance at SS | 320 ps, 23.04 fF | 0 pins over, worst 286 ps and 12.8 fF | F7, ebd8c5a |
| Port buffers | every port | 0 ports meet logic directly | F7, ebd8c5a |
| Router markers | 0 | 0 | F7, ebd8c5a |
| DRC (kit deck) | no class beyond a stock block's | 0 judged, 34,920 markers in stock classes | F7, ebd8c5a |
| LVS | clean | clean (macros as black boxes, no device extraction on ASAP7) | F7, ebd8c5a |
| Static IR drop | 3% per rail | VDD 1.36% (9.5 mV), VSS 1.34% (9.4 mV) | F7, ebd8c5a |
| Idle power | at most 15% of the workload's cell power | 13.85% (1.39 mW against 10.02 mW) | F7 and its idle run, ebd8c5a |
| Power on the workload | | 73.8 mW, of which 63.8 mW macros (estimates) | F7, ebd8c5a |
| Frame decomposition | at most 4,000 cycles | 1,847 cycles (bench_frame_cycles) | F7, ebd8c5a |
| Bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 11 of 11; 100% lines and branches; 29 of 30 and 20 of 20; 22 of 22 | F7, ebd8c5a |
| Equivalence, RTL, crossings, structure | pass | pass | F7, ebd8c5a |
| Cells | 150,000 at synthesis at most; about 50,000 placed (estimate) | 89,705 at synthesis, 91,994 placed | F7, ebd8c5a |
| Utilization at floorplan | 52% | 51.3% of the core fixed at freeze (pending) | F7, ebd8c5a |
| Outline | 1.4:1, die_area_um2 at most 32,400 | core 207.576 x 148.230 um, die 211.896 x 152.550 um, 32,325 um2 | F7, ebd8c5a |
| SLVT share | at most 35% of cells | 10.31% | F7, ebd8c5a |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 6.67%, 16.74%, 17.21% | F7, ebd8c5a |
| Layers | nothing on M8, M9 or their vias | 0 shapes (stack_shapes) | F7, ebd8c5a |
| Scan chains | a shift through all 8 | 8 of 8 chains (1,563 or 1,564 core flops, 418 ring flops) | F7, ebd8c5a |
| Reset X | no control output X after reset | 11 outputs known (reset_x) | F7, ebd8c5a |
| Hand-off views | LEF and Liberty agree with the block | pins and layers as specified; setup and hold arcs within 0.003 ps of flat timing; clock-to-output within 3.0 ps at SS and 4.1 ps at FF | F7, ebd8c5a |

The cell count is the largest miss against the estimate. The plan estimated
44,000 cells at synthesis and the specification about 50,000 placed, while
the design synthesizes to about 90,000. The filling unit alone takes about
40% (see runs/s1_first_synthesis.rst). The locked limits plan 100,000 cells,
which the design meets. Power and IR drop rest on typical-only SRAM views and
the specification's per-macro estimates, so they are estimates.

## Closed and open

Since F3, the design gained SRAM clock gates in the RTL and clock gates from
synthesis on the enabled registers of both free clocks (runs/i1_idle_power.rst),
a denser power grid over the bank columns (runs/r3_ir_breakdown.rst), gaps
between stacked macros, buffers on the scan ports, slew and capacitance
margins in the repair after global routing, a port register balance after the
clock tree, and a post-route ECO stage (runs/e2_eco.rst, runs/e4_eco.rst)
that times hold as sign-off does and routes every net again from the global
route's guides. The clock gating change was reviewed on its own
(doc/design_review.rst, CG-1 to CG-12). wrf_stuff and res_stream went back to
forms of their Icarus rewrites that synthesize as the rtl check reads them
(runs/r3_closure.rst). The timing models are written without the port load,
which they had counted once more than a top does.

Open, in signoff/pending:

* utilization_pct reads 51.3% against 52%. The outline stays fixed at RTL
  freeze, where the frozen netlist filled 52.0%, and the synthesis gates took
  the enable logic out of 1,246 registers since. The two requirements cannot
  both hold, and the outline was kept. No attempt was made to raise the
  figure.

Seen and left:

* 21 bits of ring_out_data (0 to 2, 4 to 20 and 32) have their output
  buffers 48 to 60 um from their pins on the south edge, with up to 14.4 fF
  and 1.9 kOhm of wire. Timing meets, but the Liberty models add a top's load
  at the buffer and read these ports up to 3.0 ps (SS) and 4.1 ps (FF) early
  at 5 fF. Flat timing with the netlist and SPEF is exact.
* The ECO's hold list comes from func mode only, since OpenROAD passes no
  clock edge through a gate's test enable held at 1. On this database
  sign-off's fast hold paths are the same in both modes.
* Routing every net again in the ECO cost 1.9 ps of setup at SS in the
  flow's report (+13.6 to +11.7 ps).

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

On a clean clone of ebd8c5a with an empty HOME, CI took 877 s on the
15-core build machine, beside a sign-off run at 12 threads (load 3 to 10).
The flow took 778 s, the function checks 428 s beside it, and the early
sign-off run and the floorplan check 67 s and 99 s after it.

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make cts`, `make grt`, `make route`, `make gds`, `make bench`,
`make coverage`, `make mutants`, `make early`, `make picture` (the picture above),
`make eco` (the post-route ECO stage, flow/eco.tcl, which writes the variant
eco), `make views` with `make views-check` (the hand-off views), the own checks
below, and `make signoff`, which rebuilds everything to GDS, runs the ECO
stage, builds the views, and runs the whole sign-off, the idle power run and
every own check. It took 1 h 59 min at FLOW_THREADS=12 from an empty build folder (F7, with
CI beside it for its first 15 minutes) and runs outside CI. build/ may be a link to a folder outside the checkout. Every
result is rebuilt from committed files, and a stage runs again only when the
content of its inputs or its command changes. The thread count is part of the
command, so `make signoff` must be given the FLOW_THREADS that built the
stages, or they are built again. Runs repeat exactly at a fixed thread count
(R4 equals R3).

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
bench judges alone.

The row-update mutant of wrf_stuff (its amount register loaded whatever
s1_valid is) changes no reader of that register, which
tests/formal/wrf_row_amount.sby proves with abc pdr in about 15 s
(`make formal-wrf-row-amount`, also in CI). The sign-off mutant check does not
read that proof, so it still lists the mutant as a survivor.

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
