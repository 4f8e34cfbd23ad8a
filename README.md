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

Release 1.0 is not signed off. Run R3 took the RTL through every stage to a
routed GDS from a clean clone of 7f0a2f9, by make alone, and the whole
sign-off run F4 followed from `make signoff` in that clone at 2588c59 (the
R3 views committed, no flow input changed). F4 ended SIGNOFF FAIL. Its only
design miss is hold at FF, -1.4 ps on one scan input path (scan_in[2] to a
scan flop of wrf_stuff), and its other failures were pending rows whose items
now pass. Two of our own checks fail, utilization_pct and the view check.
These three items stand in signoff/pending with their figures and causes, so
that the list matches F4. Everything else that F3 left open is met: slew,
port buffers, port register skew, router markers, IR drop and idle power.

The post-route ECO stage converged on R2 (runs/e2_eco.rst) but stopped on
R3's hold repair, three times on pins without access (run E3 in
runs/r3_closure.rst), so it is not part of `make signoff`. A whole sign-off
run with the updated pending list was not run.

## Targets and results

All figures are from sign-off run F4 on run R3 (clean clone of 7f0a2f9,
`make signoff` at 2588c59), recorded in runs/signoff.csv.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, func, SS / TT / FF | 0 ps, with 5% derates and 35 ps | +13.6 / +250.2 / +319.5 ps | F4, 2588c59 |
| Setup, shift, SS / TT / FF | 0 ps at 10 ns | +978.9 / +1,044.0 / +1,081.4 ps | F4, 2588c59 |
| Hold, func and shift, SS / TT / FF | 0 ps with 8 ps | +29.8 / +16.7 / -1.4 ps (one scan input path) | F4, 2588c59 |
| Port register skew, core_clk | 5% of the period (58.8 ps) | 48.1 ps at SS (port_skew_ps and the clocks check) | F4, 2588c59 |
| Clock slew at TT | 60 ps | 39.7 ps | F4, 2588c59 |
| Slew and capacitance at SS | 320 ps, 23.04 fF | 0 pins over, worst 284 ps and 12.8 fF | F4, 2588c59 |
| Port buffers | every port | 0 ports meet logic directly | F4, 2588c59 |
| Router markers | 0 | 0 | F4, 2588c59 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged, 34,925 markers in stock classes | F4, 2588c59 |
| LVS | clean | clean (macros as black boxes, no device extraction on ASAP7) | F4, 2588c59 |
| Static IR drop | 3% per rail | VDD 1.36% (9.5 mV), VSS 1.34% (9.4 mV) | F4, 2588c59 |
| Idle power | at most 15% of the workload's cell power | 13.86% (1.39 mW against 10.02 mW) | F4 and its idle run, 2588c59 |
| Power on the workload | | 73.8 mW, of which 63.8 mW macros (estimates) | F4, 2588c59 |
| Frame decomposition | at most 4,000 cycles | 1,847 cycles (bench_frame_cycles) | F4, 2588c59 |
| Bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 11 of 11; 100% lines and branches; 29 of 30 and 20 of 20; 22 of 22 | F4, 2588c59 |
| Equivalence, RTL, crossings, structure | pass | pass | F4, 2588c59 |
| Cells | 150,000 at synthesis at most; about 50,000 placed (estimate) | 89,705 at synthesis, 91,992 placed | F4, 2588c59 |
| Utilization at floorplan | 52% | 51.3% of the core fixed at freeze (pending) | F4, 2588c59 |
| Outline | 1.4:1, die_area_um2 at most 32,400 | core 207.576 x 148.230 um, die 211.896 x 152.550 um, 32,325 um2 | F4, 2588c59 |
| SLVT share | at most 35% of cells | 10.32% | F4, 2588c59 |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 6.67%, 16.74%, 17.21% | F4, 2588c59 |
| Layers | nothing on M8, M9 or their vias | 0 shapes (stack_shapes) | F4, 2588c59 |
| Scan chains | a shift through all 8 | 8 of 8 chains (1,563 or 1,564 core flops, 418 ring flops) | F4, 2588c59 |
| Reset X | no control output X after reset | 11 outputs known (reset_x) | F4, 2588c59 |
| Hand-off views | LEF and Liberty agree with the block | pins, layers and every setup and hold arc agree; clock-to-output at ring_out_data[1] 24.1 ps off flat timing in the SS model (pending) | F4, 2588c59 |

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
clock tree, and a post-route ECO stage that routes only the nets it touched
(runs/e2_eco.rst). The clock gating change was reviewed on its own
(doc/design_review.rst, CG-1 to CG-12). wrf_stuff and res_stream went back to
forms of their Icarus rewrites that synthesize as the rtl check reads them
(runs/r3_closure.rst).

Open, each in signoff/pending:

* Hold at FF, -1.4 ps on scan_in[2] to u_wrf_stuff.column_total[16] SI in
  func and shift, where the flow's own timing reads at least +2.8 ps. The
  ECO stage's hold repair did not route on R3 (run E3).

* utilization_pct reads 51.3% against 52%. The outline stays fixed at RTL
  freeze, where the frozen netlist filled 52.0%, and the synthesis gates took
  the enable logic out of 1,246 registers since.
* The view check finds the SS timing model's clock-to-output at
  ring_out_data[1] 24.1 ps off flat timing, against its 15 ps tolerance.
  write_timing_model rebuilds an output buffer's delay at a lumped load.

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

On a clean clone of ff061db, CI took 1,093 s on the 15-core build machine,
which other flow runs shared at a load of 4 to 18. The flow took 974 s, of
which global placement was 10.4 minutes, the function checks 281 s beside it,
and the early sign-off run and the floorplan check 91 s and 119 s after it.

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make cts`, `make grt`, `make route`, `make gds`, `make bench`,
`make coverage`, `make mutants`, `make early`, `make picture` (the picture above),
`make eco` (the post-route ECO stage, flow/eco.tcl, which writes the variant
eco), `make views` with `make views-check` (the hand-off views), the own checks
below, and `make signoff`, which rebuilds everything to GDS, builds the views,
and runs the whole sign-off, the idle power run and every own check. It takes
hours and runs outside CI. build/ may be a link to a folder outside the
checkout. Every result is rebuilt from committed files, and a stage runs again
only when the content of its inputs changes (the thread count aside).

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
