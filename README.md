# gully_sched

gully_sched is the frame scheduler of one optical circuit plane. It counts the
demand that the VOQ aggregator reports for each of 32 x 32 port pairs, fills
the matrix up to the frame length by weighted rate filling, and peels it into
at most 32 weighted permutations with a 32 x 32 wrapped wavefront arbiter. The
permutations are played to the optical driver in the next frame, and the
leftover demand is streamed to the electrical packet scheduler. Configuration
and status registers sit on the chip's register ring. The block is one flat
level on ASAP7 with the metal stack cut to M1 to M7, with 21 SRAM macros.
Release 2.0 is built for 850 MHz; the main branch carries release 3.0, its
1 GHz speed grade.

## Status

Release 3.0, the 1 GHz speed grade, is in progress on the main branch: the
constraints, design.json and synthesis carry core_clk at 1.000 ns, and the
block is not yet routed or signed off at that period. Until it is, release
2.0 is the signed-off part. Run record H1 to H4 (runs/h1_trial.rst) has the
trial and the changes so far. H4, the first candidate, routed with 0
markers and 22.5 ps of port register skew on global-route parasitics. Its
routed setup at SS before the post-route ECO is -18.8 ps, on 14 filling
multiplier operands behind one select register (frz_re), and it is not
signed off.

| Figure at 1.000 ns, SS, after the clock tree | Release 2.0's design (H1) | Latest (H2, H3) |
|---|---|---|
| Setup WNS / failing endpoints | -104.7 ps / 290 | +0.03 ps / 0 (H2); -0.17 ps / 1 (H3) |
| Port register skew (limit 50.0 ps) | 39.6 ps | 38.7 ps after the tree; 74.8 ps on global-route parasitics (H3) |
| SLVT share | 8.94% | 6.55% (H3) |
| Peel iteration (bound 19 at 8 lanes) | 18 cycles | 18 cycles |
| Frame decomposition (bench) | 1,847 cycles | 1,847 cycles |
| Utilization at floorplan (51.5 to 52.5%) | 51.8% | 51.8% after the lanes' area cut (H2 read 53.6%) |

The locked bench fails one run at 1.000 ns, frame_saturated, on release
2.0's RTL as on release 3.0's: its core reset sweep plans a reset in core
cycles, and its own ring traffic, timed in ns, takes 121 cycles more at
1 GHz than at 850 MHz, so the saturated frame drains 110 cycles after the
planned reset. The run stands in signoff/pending, with coverage and
mutants, which signoff judges only when every run passes. Both are judged
instead with the bench at 1.176 ns (signoff/gully_sched_1176.toml, `make
standin-function`), since the RTL's cycle behaviour does not depend on the
period.

Release 2.0 (views from 02a9524, record in ca5d6aa, from which it is
rebuilt) is the signed-off release. It is the idle power
respin of release 1.2: the same function on the same outline, pins, pin
order and pin layers, so that the chip can take it in place of release 1.2.
Release run F17 (`make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` in a
clone held at 02a9524, from an empty build folder) ended with SIGNOFF PASS
and every own check passing, and F18 (`signoff run --release` on F17's
build) passed. Release 1.2 (262bd00) and the releases before it are in the
release notes (gully_sched releases, under doc/), with their runs, figures
and rebuild commands.

Idle power was mostly clock power on release 1.2's free core_clk trunk
(0.727 of 1.423 mW). Release 2.0 gates the play-out products, the scan
addresses and the report registers through synthesis, builds the tree's
latency chains from BUFx4 without dummy loads, splits the free register
tree's leaf nets behind leaf buffers of their own, upsizes clock buffers
for clock-pin slew after the route, and gives SLVT cells with setup slack
their LVT twin. The idle window draws 0.801 mW against 8.722 mW on the
workload (9.18%, against 14.20% in release 1.2). Run record I2 has the
breakdown of both releases and the runs that led there.

![Routed block of release 2.0](runs/r20_layout.png)

The picture is F17's routed database, drawn by `make picture`. Cells are
coloured by the unit in their name. The four demand macros stand at the west
edge, the two columns of eight work banks in the middle and the schedule
store in the north-east corner.

## Targets and results

Release 2.0's figures are from F17 and release 1.2's from F15, except where
F16 or F18 is named. Both are recorded in runs/signoff.csv (release 1.2's
in its release commit). "as 1.0" gives release 1.0's figure in the release
notes.

| Target | Limit | Release 1.2 (F15) | Release 2.0 (F17) |
|---|---|---|---|
| core_clk setup, func, SS / TT / FF | 0 ps, with 5% derates and 35 ps | +14.3 / +251.2 / +321.7 ps | +8.4 / +270.1 / +338.0 ps |
| Setup, shift, SS / TT / FF | 0 ps at 10 ns | +977.7 / +1,042.6 / +1,080.8 ps | +1,013.1 / +1,064.4 / +1,094.2 ps |
| Hold, func and shift, SS / TT / FF | 0 ps with 8 ps | +32.4 / +19.6 / +9.7 ps | +18.8 / +15.9 / +5.8 ps |
| Port register skew, core_clk | 5% of the period (58.8 ps) | 41.6 ps at SS | 55.6 ps at SS |
| Clock slew at TT | 60 ps | 51.7 ps | 53.6 ps |
| Slew and capacitance at SS | 320 ps, 23.04 fF | 0 pins over | 0 pins over, worst 273 ps and 14.7 fF |
| Port buffers | every port | every buffer within 4.72 um of its pin | every buffer within 4.88 um of its pin |
| Router markers | 0 | 0 | 0 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged | 0 judged (deck ran, 258 rules) |
| LVS | clean | clean | clean |
| Static IR drop | 3% per rail | VSS 1.33% (9.3 mV) | VDD 1.31% (9.1 mV), VSS 1.32% (9.3 mV) |
| Idle power | at most 15% of the workload's cell power | 14.20% (1.423 against 10.024 mW) | 9.18% (0.801 against 8.722 mW); release goals 10% and 0.95 mW met |
| Power on the workload |  | 73.8 mW (estimate) | 72.5 mW (estimate); 8.72 mW of standard cells, goal at most 10.02 mW met |
| Frame decomposition | at most 4,000 cycles | 1,847 cycles | 1,847 cycles |
| Bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 100%; 29 of 30 and 20 of 20; 24 of 24 | 12 of 12; 100%; 29 of 30 and 20 of 20; 24 of 24 |
| Equivalence, RTL, crossings, structure | pass | pass (equiv against release 1.1's files.synth) | pass (equiv 11,395 of 11,395 registers) |
| Cells | 150,000 at synthesis at most; about 50,000 placed (estimate) | as 1.1 | 89,407 at synthesis; 81,747 in the final database, buffers and ties aside |
| Utilization at floorplan | 52% (51.5 to 52.5) | as 1.0 | 51.8% (utilization_pct) |
| Outline | 1.4:1, die_area_um2 at most 32,400 | as 1.0 (frozen check) | as release 1.2 (lef_compare: SIZE and 386 pins equal) |
| SLVT share | at most 35% of cells | 10.32% | 2.48% |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 7.23%, 16.90%, 17.04% | 7.23%, 16.90%, 17.04% |
| Layers | nothing on M8, M9 or their vias | 0 shapes | 0 shapes |
| Scan chains | a shift through all 8 | 8 of 8 chains (six of 1,564 and one of 1,563 core flops, 419 ring flops); balance rule met | 8 of 8 chains (one of 1,563 and six of 1,564 core flops, 419 ring flops); balance rule met |
| Reset X | no control output X after reset | 11 outputs known | 11 outputs known |
| Hand-off views | LEF and Liberty agree with the block | LEF equal to 1.1's; setup and hold arcs within 0.002 ps of flat timing; clock-to-output within 0.53 ps at SS and FF | LEF equal to release 1.2's in SIZE and every PIN section (lef_compare); setup and hold arcs within 0.002 ps of flat timing; clock-to-output within 0.56 ps at SS and FF; the Liberty arcs moved with the insertion delay (integration notes) |
| Release bars | nothing open | SIGNOFF PASS, 31 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; record 18 of 18 (F16) | SIGNOFF PASS, 30 passed (no frozen check); mutants 28 of 30 and 20 of 20 by the own bench alone; record 19 of 19 (F18) |

The cell count is the largest miss against the estimate. The design
synthesizes to about 90,000 cells, 40% of them in the filling unit (S1 and
S2), against 44,000 in the plan. The locked limits plan 100,000 cells.

## Closed and open

signoff/pending holds the frame_saturated run of the locked bench at
1.000 ns, and the coverage and mutant checks that need it (Status above).
Release 3.0 is not routed yet: its port register skew after global
routing (the free trunk's port registers), its routed timing, hold at FF,
power and the release run are open. Seen and left:

* The flag compare of the peel lanes (word below w + T) is never tested at
  its edge, because no bench run leaves a residual exactly equal to T: a
  limit of w + T + 1 passes the bench and the lane assertions.
* frm_sync had 5.6 ps of setup after the tree in H3, against 53.2 ps in H2,
  and the cause was not traced.
* The hand-placed mutants run with the bench at 1.176 ns, like coverage and
  mutants, for the same reason.
* A feed of one free-trunk port register (u_peel_ctrl.scan_valid) stays
  outside its 3 ps tolerance, at +2.6 ps against the mean, because one cell
  of delay moves it by about 9 ps.

* The core_clk insertion delay at SS grew from 440.5 ps (F15) to 515.8 ps
  (F17). The integration notes give the Liberty arcs that move with it.
* The latest port register on core_clk, on u_playout's gated branch, is
  3.2 ps inside the port skew limit at SS. On W6, with other leaf buffers
  on the free register tree, the router gave that branch's nets about
  twice the wire and the skew read 95.6 ps. The cause was not found, and a
  change to the tree needs a routed run to judge it (run record I2).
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
* The post-route ECO (flow/eco.mk) takes its hold endpoints from func mode
  only, since OpenROAD passes no clock edge through a gate whose test
  enable is held at 1. Sign-off times both modes.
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
ECO (`make -j1 eco`), then runs `make checks`: the hand-off views, the
whole sign-off run, the idle power run and every own check (listed in
doc/checks.rst), and fails if any of them fails. SIGNOFF_FLAGS=--record
adds the run to runs/signoff.csv. A stage runs again only when the content of its inputs or
its command changes. The thread count is left out of that digest, but the
results depend on it, so `make signoff` must be given the FLOW_THREADS that
built the stages (8 for every recorded run). F17 took 2 h 25 min from an
empty build folder at FLOW_THREADS=8 and eight sign-off jobs: 25 min to the
clock tree, 81 min more to the post-route ECO's GDS and 39 min of checks.
Each stage has its own target (`make synth`, `floorplan`, `gplace`, `place`,
`cts`, `grt`, `route`, `gds`, `eco`, `views`), and `make picture` draws the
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
| flow/ | platform script, ORFS configuration by stage, Tcl hooks, post-route ECO, floorplan check, hand-off views, layout pictures |
| views/ | hand-off views (LEF, SS and FF Liberty) and release 1.2's abstract, gully_sched_1.2.lef |
| signoff/ | sign-off configuration, idle power run, locked limits, feed points, list of open items |
| runs/ | run table, run records, recorded figures and layout pictures |
