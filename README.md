# gully_sched

gully_sched is the frame scheduler of one optical circuit plane. It counts the
demand that the VOQ aggregator reports for each of 32 x 32 port pairs, fills
the matrix up to the frame length by weighted rate filling, and peels it into
at most 32 weighted permutations with a 32 x 32 wrapped wavefront arbiter. The
permutations are played to the optical driver in the next frame, and the
leftover demand is streamed to the electrical packet scheduler. Configuration
and status registers sit on the chip's register ring. The block is one flat
level on ASAP7 with the metal stack cut to M1 to M7, with 21 SRAM macros.
Release 2.0 is built for 850 MHz. The main branch builds the 1 GHz speed
grade, which is not yet released.

## Status

Release 2.0 (views from 02a9524, record in ca5d6aa, from which it is
rebuilt) is the signed-off release. Release run F17 (`make signoff
FLOW_THREADS=8 SIGNOFF_FLAGS=--record` in a clone held at 02a9524, from an
empty build folder) ended with SIGNOFF PASS and every own check passing, and
F18 (`signoff run --release` on F17's build) passed. Release 1.2 (262bd00)
and the releases before it are in the release notes (gully_sched releases,
under doc/), with their runs, figures and rebuild commands.

The main branch carries core_clk at 1.000 ns and three mends:

* A clear request for a demand set that is already being cleared leaves the
  clear running, so rpt_ready rises 257 cycles after a core reset even when a
  frame sync falls in the clear, and by C + 261 after close overruns.
* Every cut residual stream gets its own closing beat, in order, and one cut
  before its first beat carries both res_first and res_last.
* The CI floorplan check holds utilization at floorplan to the target's band
  (51.5 to 52.5%).

The extra bench tb/defect_tb.sv fails on the RTL before the mends (5dfce00)
and passes after them. The main branch's layout is H8 (run record
runs/h6_column_factor.rst, which covers H6 to H8):

* H6 is `make eco FLOW_THREADS=8` in a worktree held at e9daea5, from an
  empty build folder. e9daea5 keeps wrf_stuff's column factors in a packed
  array of registers, because as a memory synthesis widened them into 16
  words of 44 bits, which the rtl check could not pair with the RTL (H5's
  failure, run record runs/h5_mends.rst).
* H7 ran the post-route ECO again on H6's route, with hold endpoints taken at
  SS as well as FF (b121051), since H6 missed hold at SS on one scan input.
* H8 is the route fix (`make fix`, 1be7d74) on H7's database: the two nets of
  one Corner Spacing marker that sign-off found on H7 are routed again, metal
  only.

H8's views are committed (dc8d24a). The sign-off run on H8 (`signoff run
signoff/gully_sched.toml --record` in a worktree held at dc8d24a, whose
figures are now runs/signoff.csv) ended with SIGNOFF OPEN: 25 checks passed,
among them every timing, clock, electrical, physical, routing, DRC and LVS
check, equivalence with the synthesized netlist and rtl; bench, coverage,
mutants and gatesim are open on the pending list (runs/h8_report_excerpt.txt,
and Closed and open below). Only SIGNOFF PASS signs a release off, so H8 is
not signed off, and the idle check fails against the speed grade's goal.

![Routed block, H8](runs/h8_layout.png)

The picture is H8's routed database, drawn by `make picture`. Cells are
coloured by the unit in their name. The four demand macros stand at the west
edge, the two columns of eight work banks in the middle and the schedule
store in the north-east corner.

## Targets and results

Release 2.0's figures are from F17 at 850 MHz, except where F18 is named,
and the main branch's from H8 at 1.000 ns. Both are recorded in
runs/signoff.csv (release 2.0's in ca5d6aa). Release 1.2's figures are in
the release notes.

| Target | Limit | Release 2.0 (F17) | Main at 1.000 ns (H8) |
|---|---|---|---|
| core_clk setup, func, SS / TT / FF | 0 ps, with 5% derates and 35 ps | +8.4 / +270.1 / +338.0 ps | +10.0 / +119.5 / +179.6 ps |
| Setup, shift, SS / TT / FF | 0 ps at 10 ns | +1,013.1 / +1,064.4 / +1,094.2 ps | +833.0 / +889.0 / +918.8 ps |
| Hold, func and shift, SS / TT / FF | 0 ps with 8 ps | +18.8 / +15.9 / +5.8 ps | +8.5 / +7.9 / +4.0 ps |
| Port register skew, core_clk | 5% of the period | 55.6 ps at SS (limit 58.8) | 36.0 ps at SS (limit 50.0), mean arrival 459.6 ps against 515.8 |
| Clock slew at TT | 60 ps | 53.6 ps | 43.2 ps |
| Slew and capacitance at SS | 320 ps, 23.04 fF | 0 pins over, worst 273 ps and 14.7 fF | 0 pins over, worst 309 ps and 15.0 fF (FF: 318 ps) |
| Port buffers | every port | every buffer within 4.88 um of its pin | every buffer within 4.78 um of its pin (placed database) |
| Router markers | 0 | 0 | 0 (ECO and route fix) |
| DRC (kit deck) | no class beyond a stock block's | 0 judged (deck ran, 258 rules) | 0 judged (deck ran, 258 rules) |
| LVS | clean | clean | clean |
| Static IR drop | 3% per rail | VDD 1.31% (9.1 mV), VSS 1.32% (9.3 mV) | VDD 1.33% (9.3 mV), VSS 1.35% (9.4 mV) |
| Idle power | at most 15% of the workload's cell power | 9.18% (0.801 against 8.722 mW); goals 10% and 0.95 mW met | 13.08% (1.389 against 10.621 mW); goals 12% and 1.25 mW missed |
| Power on the workload |  | 72.5 mW (estimate); 8.72 mW of standard cells, goal at most 10.02 mW met | 75.3 mW (estimate); 10.62 mW of standard cells, goal at most 11.5 mW met |
| Frame decomposition | at most 4,000 cycles | 1,847 cycles | 1,847 cycles |
| Bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 100%; 29 of 30 and 20 of 20; 24 of 24 | 11 of 12 (frame_saturated open); with the bench at 1.176 ns 100%, 28 of 30 and 19 of 20 (H6, same RTL); 22 of 24 |
| Equivalence, RTL, crossings, structure | pass | pass (equiv 11,395 of 11,395 registers) | pass (equiv 11,745 of 11,745 registers, rtl 12,360 of 12,360) |
| Cells | 150,000 at synthesis at most; about 50,000 placed (estimate) | 89,407 at synthesis; 81,747 in the final database, buffers and ties aside | 88,267 at synthesis; 79,698 in the final database, buffers and ties aside |
| Utilization at floorplan | 52% (51.5 to 52.5) | 51.8% (utilization_pct) | 51.7% (utilization_pct) |
| Outline | 1.4:1, at most 32,400 um2 | as release 1.2 (lef_compare: SIZE and 386 pins equal) | as release 2.0 (the LEF is byte for byte release 2.0's) |
| SLVT share | at most 35% of cells | 2.48% | 1.18% |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 7.23%, 16.90%, 17.04% | 7.23%, 16.90%, 17.04% |
| Layers | nothing on M8, M9 or their vias | 0 shapes | 0 shapes |
| Scan chains | a shift through all 8 | one of 1,563 and six of 1,564 core flops, 419 ring flops; balance rule met | one of 1,613 and six of 1,614 core flops, 419 ring flops; all 8 shift (scan_shift) |
| Reset X | no control output X after reset | 11 outputs known | 11 outputs known |
| Hand-off views | LEF and Liberty agree with the block | setup and hold arcs within 0.002 ps of flat timing; clock-to-output within 0.56 ps at SS and FF | setup and hold arcs within 0.002 ps of flat timing; clock-to-output within 0.51 ps at SS and FF |
| Release bars | nothing open | SIGNOFF PASS, 30 passed; record 19 of 19 (F18) | not run; SIGNOFF OPEN, 25 passed, open: bench, coverage, mutants, gatesim |

The cell count is the largest miss against the estimate. The design
synthesizes to about 90,000 cells, 40% of them in the filling unit (S1 and
S2), against 44,000 in the plan. The locked limits plan 100,000 cells.

## Closed and open

signoff/pending holds the frame_saturated run of the locked bench at
1.000 ns, on the RTL and on both netlists, and the coverage and mutant
checks that need every run to pass. Its core reset sweep plans a reset in
core cycles, and its own ring traffic, timed in ns, takes 121 cycles more at
1 GHz than at 850 MHz, so the saturated frame drains 110 cycles after the
planned reset. The design's part is the same at both periods. Coverage and
mutants are judged instead with the bench at 1.176 ns
(signoff/gully_sched_1176.toml, `make standin-function`), since the RTL's
cycle behaviour does not depend on the period. Seen and left:

* The rtl check failed on H5 (449 registers of u_wrf_stuff, whose column
  factors synthesis had widened as a memory) and passes on H6 and H8, with
  column_factor a packed array. Yosys recodes total_bits one-hot in 27
  registers, and that one is listed as retimed. gatesim passes every bench
  run on both netlists but frame_saturated.
* Idle power on H8 is 13.08% and 1.389 mW, over the speed grade's goals of 12%
  and 1.25 mW (under the specification's 15%), so the idle check fails. The
  clock buffers ahead of the gates draw about twice release 2.0's 0.395 mW
  (0.776 mW on H5, by checks/idle_breakdown.py), the period's share and the
  fixed BUFx12 feeds that hold the port skew (run record H5). A smaller
  feed would need another layout, which was not run.
* Hold at FF is +4.0 ps, on scan_in[3] to u_peel_ctrl.scan_re, and +8.5 ps
  at SS.
* The layout's ECOs are stages of the flow and run in `make signoff`: the
  post-route ECO (flow/eco.mk) and the route fix (flow/route_fix.mk), which
  routes the nets of flow/route_fix_nets.txt again. The route fix is written
  for H7's route: a layout that routes differently needs its own list, and
  an empty list stops the stage. On H8 it needed its third and last run, as
  two nets without pin access joined the list. The metal-only and
  functional ECOs of releases 1.1 and 1.2 run at their release commits
  (db778f2 and 262bd00), as the release notes give.
* No `make signoff` ran from an empty build folder at the final commit. H8
  is H6's stages through the routed GDS (e9daea5), H7's post-route ECO
  (b121051) and the route fix (1be7d74), each stage with the inputs that the
  final commit gives it, and its checks ran at dc8d24a. The RTL-only
  stand-in checks (`make standin-function`) ran on H6 at the same RTL.
* The flag compare of the peel lanes (word below w + T) is never tested at
  its edge, because no bench run leaves a residual exactly equal to T: a
  limit of w + T + 1 passes the bench and the lane assertions.
* The hand-placed mutants run with the bench at 1.176 ns, like coverage and
  mutants, for the same reason.
* On H6's tree the feed of u_stream_gate.u_icg (48 port registers) ends
  within 4.1 ps of its target with one delay cell (H5's stayed 49.8 ps
  early with none). The earliest port register at sign-off is
  u_res_stream.stage_valid[4], 36.0 ps before the mean at SS (limit 50 ps).
* Two mutants survive a release's mutant draw, which counts the design's own
  bench alone. The filling gate's enable held open only clocks the idle
  filling unit, and only the extra bench's clock probes (tb/clock_watch.sv)
  see it, since the design check refuses a bench that binds into the design.
  The row-update mutant of wrf_stuff is proved unobservable by
  tests/formal/wrf_row_amount.sby.
* Of the 25 hand-placed mutants of the FRAME_SATURATED logic, the bench
  catches 24 (`make hand-mutants`). The survivor, swap_seen reset to 1, is
  proved equivalent by `make formal-swap-seen-reset`, since no write lands
  in the first cycle after a reset.
* The post-route ECO (flow/eco.mk) takes its hold endpoints at SS and at
  FF, one session a corner, and from func mode only, since OpenROAD passes
  no clock edge through a gate whose test enable is held at 1. Sign-off
  times both modes.
* Sign-off's DRC deck runs on 71 of the die's 352 windows, and its markers
  lie in rule classes that stock blocks break too and that it does not judge.
* The antenna, levels and faults checks are not applicable, because the kit
  has no antenna rules, no macro is a hardened block and no fault is listed.
* The power and IR drop figures are estimates, because they rest on
  typical-only SRAM views and the specification's per-macro estimates.

## Tools

The project needs the installed OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its Python
module, SymbiYosys, Python 3 with pytest, and `signoff`, the sign-off
command. Only `SIGNOFF PASS` from `signoff run signoff/gully_sched.toml`
signs a release off, and the idle power run uses signoff/gully_sched_idle.toml.
The sign-off commands of releases 1.0 to 1.2 are in the release notes.
`make platform` (flow/make_platform.py) derives the M1 to M7 platform from
the installed ASAP7 one into build/platform/asap7_m7.

## Test command

```
make ci
```

It runs the flow through global placement (synthesis, floorplan, power grid,
scan swap, and global placement with chain stitching) beside the function
checks: `signoff run signoff/gully_sched.toml --only lock,design,bench` at
1.000 ns, and coverage and mutants with the bench at 1.176 ns
(`make standin-function`). `make peel-bound-bad` sees the peel loop checker
(tb/peel_bound.sv) fail at one cycle under the longest peel, and `make
peel-bound-runs` measures every peel of the bench runs against the
specification's bound. `make defect-bench` runs the extra bench
tb/defect_tb.sv at 1.000 ns (clears after a core reset and close overruns,
closing beats of cut streams), since signoff runs extra benches only in
coverage and mutants. The hand-placed mutants (`make hand-mutants`), the
model's unit tests, the check of the case files, the four-state reset
simulation and the two formal proofs take the other slots. `make formal-swap-seen-reset` proves a mutant
copy of rtl/demand_acc.sv equal to the unchanged module at every output, and
with FORMAL_MUTANT=flag_reset_1 it must fail. On the globally placed database
CI then runs `signoff run --early`, which fails on an unconstrained endpoint
or a constraint that matches nothing, and the floorplan check without its
macro keep-outs, which cells leave only in legalization. The floorplan check
holds utilization at floorplan to the target's band (51.5 to 52.5%), and
`make check-floorplan-bad` sees it fail on a copy filled to 52.8%. CI is sized for 15
cores: the flow's 8 threads, 6 sign-off jobs and one single-threaded step
(CI_CORES, FLOW_THREADS). .ci/run installs what is missing and calls
`make ci FLOW_THREADS=8`.

`make signoff` runs outside CI. It builds the flow to GDS with its post-route
ECO and the route fix (`make -j1 fix`), then runs `make checks`: the hand-off views, the
whole sign-off run, the idle power run and every own check (listed in
doc/checks.rst), and fails if any of them fails. SIGNOFF_FLAGS=--record
adds the run to runs/signoff.csv. A stage runs again only when the content of its inputs or
its command changes. The thread count is left out of that digest, but the
results depend on it, so `make signoff` must be given the FLOW_THREADS that
built the stages (8 for every recorded run). F17 took 2 h 25 min from an
empty build folder at FLOW_THREADS=8 and eight sign-off jobs: 25 min to the
clock tree, 81 min more to the post-route ECO's GDS and 39 min of checks.
Each stage has its own target (`make synth`, `floorplan`, `gplace`, `place`,
`cts`, `grt`, `route`, `gds`, `eco`, `fix`, `views`), and `make picture` draws the
placed block.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, release notes, own checks |
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the three SRAM macros |
| model/ | bit-exact reference model and its unit tests |
| tb/ | top-level testbench, the extra benches and the four-state reset bench |
| tests/cases/ | test cases written by gen_cases.py from the model |
| tests/mutants/ | hand-placed mutants of the FRAME_SATURATED logic |
| tests/formal/ | the two formal proofs and the script that writes a mutant of demand_acc |
| checks/ | own checks, scan cell models, the hand-placed mutant runner (hand_mutants.py), the LEF comparison (lef_compare.py) |
| constraints/ | SDC for the modes func, shift and the flow's merged mode |
| flow/ | platform script, ORFS configuration by stage, Tcl hooks, post-route ECO, route fix, floorplan check, hand-off views, layout pictures |
| views/ | hand-off views (LEF, SS and FF Liberty) and release 1.2's abstract, gully_sched_1.2.lef |
| signoff/ | sign-off configuration, idle power run, locked limits, feed points, list of open items |
| runs/ | run table, run records, recorded figures and layout pictures |
