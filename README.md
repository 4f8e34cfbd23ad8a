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

## Status

Release 1.2 (262bd00) is the signed-off release. Its runs and figures, and
those of releases 1.0 and 1.1, are in the release notes (gully_sched
releases, under doc/).

Release 2.0 is in work. It is the idle power respin of release 1.2: release
1.2's function implemented anew on the same outline, pins and pin order, so
that the chip can take it in place of release 1.2. Release 1.1's patches are
folded into the RTL, bench, model and design description, and `make signoff`
builds and checks this one release. The idle window of release 1.2 is
mostly clock power on the free core_clk trunk (0.727 of 1.423 mW), and
release 2.0 cuts it by gating the play-out products, the scan addresses and
the report registers through synthesis, by building the tree's latency
chains from BUFx4 without dummy loads, and by giving SLVT cells with setup
slack their LVT twin after the route (run record I2).

W4, the routed build of these settings, meets the idle goals and the
workload goal: 0.779 mW in the idle window against 8.701 mW on the workload
(8.95%, against 14.20% in release 1.2). It is not release 2.0, since the
clocks check fails on it: with only 110 registers left free, the tree
builder no longer clusters the free register tree (it clusters no tree of
200 sinks or fewer), so one port register comes 71.4 ps after the mean
clock arrival at SS (limit 58.8 ps) and seven clock pins see 194 ps of slew
at TT (limit 60 ps). post_cts.tcl now splits that tree's leaf nets into
groups behind leaf buffers of their own. W7, the routed build of the
flow's present settings, passes port skew (55.6 ps at SS), meets the goals
(0.801 mW against 8.722 mW, 9.18%), and misses the clock slew limit by
0.9 ps on 3 pins (60.9 ps at TT); it is not release 2.0 either (run
record I2).

![Routed block of W4](runs/r20_layout.png)

The picture is W4's routed database, drawn by `make picture`. Cells are
coloured by the unit in their name. The four demand macros stand at the west
edge, the two columns of eight work banks in the middle and the schedule
store in the north-east corner.

## Targets and results

Release 1.2's figures are from release run F15 (`make signoff` in a clone
held at 262bd00, from an empty build folder), except where F16 is named, and
are recorded in runs/signoff.csv. "as 1.0" and "as 1.1" give the figure of
that release in the release notes. The last column is W4, the routed build
of release 2.0's settings at 26c4bed (`make eco` and `make checks`), which
is not release 2.0. Release 2.0 must also keep the outline and
pins of release 1.2's abstract (`make lef-compare`), meet the idle goals of
the idle check below, and spend at most 10.02 mW of standard-cell power on
the workload, a goal of its sign-off configuration.

| Target | Limit | Release 1.2 (F15) | Release 2.0 work (W4) |
|---|---|---|---|
| core_clk setup, func, SS / TT / FF | 0 ps, with 5% derates and 35 ps | +14.3 / +251.2 / +321.7 ps | +9.4 / +266.9 / +347.1 ps |
| Setup, shift, SS / TT / FF | 0 ps at 10 ns | +977.7 / +1,042.6 / +1,080.8 ps | +1,010.9 / +1,063.8 / +1,093.1 ps |
| Hold, func and shift, SS / TT / FF | 0 ps with 8 ps | +32.4 / +19.6 / +9.7 ps | +19.3 / +10.1 / +3.9 ps |
| Port register skew, core_clk | 5% of the period (58.8 ps) | 41.6 ps at SS | 71.4 ps at SS, fails (signoff/pending) |
| Clock slew at TT | 60 ps | 51.7 ps | 193.9 ps on 7 pins, fails (signoff/pending) |
| Slew and capacitance at SS | 320 ps, 23.04 fF | 0 pins over | 0 pins over, worst 275 ps and 14.5 fF |
| Port buffers | every port | every buffer within 4.72 um of its pin | every buffer within 4.88 um of its pin |
| Router markers | 0 | 0 | 0 |
| DRC (kit deck) | no class beyond a stock block's | 0 judged | 0 judged (deck ran, 258 rules) |
| LVS | clean | clean | clean |
| Static IR drop | 3% per rail | VSS 1.33% (9.3 mV) | VDD 1.31% (9.1 mV), VSS 1.32% (9.3 mV) |
| Idle power | at most 15% of the workload's cell power | 14.20% | 8.95% (0.779 mW against 8.701 mW); release goals 10% and 0.95 mW met |
| Power on the workload |  | 73.8 mW (estimate) | 72.5 mW (estimate); 8.70 mW of standard cells, goal at most 10.02 mW met |
| Frame decomposition | at most 4,000 cycles | 1,847 cycles | 1,847 cycles |
| Bench, coverage, mutants, gate level | all runs; 90%; 26 of 30 and 14 of 20 | 12 of 12; 100%; 29 of 30 and 20 of 20; 24 of 24 | 12 of 12 runs; 100%; 29 of 30 and 20 of 20; 24 of 24 |
| Equivalence, RTL, crossings, structure | pass | pass (equiv against release 1.1's files.synth) | pass (equiv 11,395 of 11,395 registers) |
| Cells | 150,000 at synthesis at most; about 50,000 placed (estimate) | as 1.1; 0 added, 0 removed, 0 resized, 0 moved | 89,407 at synthesis, 91,675 placed with fillers |
| Utilization at floorplan | 52% (51.5 to 52.5) | as 1.0 | 51.8% (utilization_pct) |
| Outline | 1.4:1, die_area_um2 at most 32,400 | as 1.0 (frozen check) | as release 1.2 (lef_compare: SIZE and 386 pins equal) |
| SLVT share | at most 35% of cells | 10.32% | 2.38% |
| Strap share, M5, M6, M7 | at most a fifth of the tracks each | 7.23%, 16.90%, 17.04% | 7.23%, 16.90%, 17.04% |
| Layers | nothing on M8, M9 or their vias | 0 shapes | 0 shapes |
| Scan chains | a shift through all 8 | 8 of 8 chains (six of 1,564 and one of 1,563 core flops, 419 ring flops); balance rule met | 8 of 8 chains (one of 1,563 and six of 1,564 core flops, 419 ring flops); balance rule met |
| Reset X | no control output X after reset | 11 outputs known | 11 outputs known |
| Hand-off views | LEF and Liberty agree with the block | LEF equal to 1.1's; setup and hold arcs within 0.002 ps of flat timing; clock-to-output within 0.53 ps at SS and FF | LEF equal to release 1.2's in SIZE and every PIN section (lef_compare); setup and hold arcs within 0.003 ps of flat timing; clock-to-output within 0.55 ps at SS and FF (views_check); the Liberty models moved with the insertion delay (integration notes) |
| Release bars | nothing open | SIGNOFF PASS, 31 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; record 18 of 18 (F16) | not run: W4 is not release 2.0 (clocks fails) |

The cell count is the largest miss against the estimate. The design
synthesizes to about 90,000 cells, 40% of them in the filling unit (S1 and
S2), against 44,000 in the plan. The locked limits plan 100,000 cells.

## Closed and open

Open for release 2.0, and listed in signoff/pending:

* The clocks check fails on W7, the routed build of the flow's present
  settings: 60.9 ps of clock slew at TT (limit 60 ps) on three registers of
  the free register tree behind one BUFx2 leaf buffer. Port skew passes on
  W7 (55.6 ps at SS), but by 3.2 ps, and on W6 (the same split, BUFx4
  leaves) it read 95.6 ps: the routed arrival of u_playout's gated branch
  moved by about 70 ps between the two routes, which no CTS estimate
  shows (run record I2).
* views/ holds release 1.2's LEF and Liberty (the rebuilt check), and
  runs/signoff.csv release 1.2's figures (the record check), until release
  2.0's final routed build and release run.

Seen and left:

* The core_clk insertion delay at SS grew from 440.5 ps (F15) to 516.3 ps
  (W4), since the tree builder uses its root buffer, now BUFx4, at the root
  of every tree. The integration notes give the Liberty arcs that move with
  it.
* The tree's hold repair at CTS inserts 4,336 buffers in W2 against 2,683 in
  W0, with the BUFx4 chains and without dummy loads.
* The CTS power figures of run record I2 are OpenSTA estimates at TT on
  placement parasitics (flow/cts_power.tcl), with activities from the
  sign-off power check's gate-level run, whose power item stops at
  extraction on a database without routing.

These points still apply:

* Two mutants survive a release's mutant draw, which counts the design's own
  bench alone. The filling gate's enable held open only clocks the idle
  filling unit, and only the extra bench's clock probes (tb/clock_watch.sv)
  see it, since the design check refuses a bench that binds into the design.
  The row-update mutant of wrf_stuff is proved unobservable by
  tests/formal/wrf_row_amount.sby.
* Of the 25 hand-placed mutants of the FRAME_SATURATED logic, the bench
  catches 24 on the folded sources (`make hand-mutants`). The survivor,
  swap_seen reset to 1, is proved equivalent by `make
  formal-swap-seen-reset`, since no write lands in the first cycle after a
  reset.
* The post-route hold ECO (flow/eco.mk) takes its hold endpoints from func
  mode only, since OpenROAD passes no clock edge through a gate whose test
  enable is held at 1. On release 1.0's database sign-off's fast hold paths
  were the same in both modes.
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
checks, `signoff run signoff/gully_sched.toml --only lock,design,bench,coverage,mutants`.
The hand-placed mutants (`make hand-mutants`), the model's unit tests, the
check of the case files, the four-state reset simulation and the two formal
proofs take the other slots. `make formal-swap-seen-reset` proves a mutant
copy of rtl/demand_acc.sv equal to the unchanged module at every output, and
with FORMAL_MUTANT=flag_reset_1 it must fail. On the globally placed database
CI then runs `signoff run --early`, which fails on an unconstrained endpoint
or a constraint that matches nothing, and the floorplan check without its
macro keep-outs, which cells leave only in legalization. CI is sized for 15
cores: the flow's 8 threads, 6 sign-off jobs and one single-threaded step
(CI_CORES, FLOW_THREADS). .ci/run installs what is missing and calls
`make ci FLOW_THREADS=8`.

`make signoff` runs outside CI. It builds the flow to GDS with its post-route
hold ECO (`make -j1 eco`), then runs `make checks`: the hand-off views, the
whole sign-off run, the idle power run and every own check below, and fails
if any of them fails. SIGNOFF_FLAGS=--record adds the run to
runs/signoff.csv. A stage runs again only when the content of its inputs or
its command changes. The thread count is left out of that digest, but the
results depend on it, so `make signoff` must be given the FLOW_THREADS that
built the stages (8 for every recorded run). W2 and W4 took 37 min to the
clock tree and 95 min more to the post-route ECO's GDS at FLOW_THREADS=8,
beside other runs, and `make checks` took 31 min at SIGNOFF_JOBS=12.
Each stage has its own target (`make synth`, `floorplan`, `gplace`, `place`,
`cts`, `grt`, `route`, `gds`, `eco`, `views`), and `make picture` draws the
placed block.

## Own checks

`signoff` is the sign-off. These checks cover the targets that it does not
measure. Each prints `PASS` or `FAIL`, most with a `FIGURE` line, and fails
on a missing or unreadable input.

| Check | Command | Judges |
|---|---|---|
| stack_shapes | `make stack-shapes` (checks/stack_shapes.py) | shapes on M8, M9, V7, V8 and V9 in the final GDS, must be 0 |
| slvt_pct | `make slvt-pct` (checks/slvt_pct.tcl) | SLVT cells over all standard cells of the final database, at most 35% |
| strap_share_pct | `make strap-share-pct` (checks/strap_share_pct.tcl) | tracks of M5, M6 and M7 under power straps, at most 20% a layer |
| utilization_pct | `make utilization-pct` (checks/utilization_pct.tcl) | cells with scan and macros over the core at floorplan, 52% |
| port_skew_ps | `make port-skew-ps` (checks/port_skew_ps.tcl) | clock arrival at port registers against the mean, at most 5% of the period or 30 ps |
| idle_power_pct | checks/idle_power.py (in `make signoff`) | standard-cell power of the idle window over the workload's, from two runs of the sign-off power check; fails above 10% or above 0.95 mW in the idle window, release 2.0's goals, and names the specification's limit of 15% |
| floorplan | `make check-floorplan` (flow/check_floorplan.tcl) | macros, supply pins, straps, port buffers, and the scan chains with the seven core chains within one flop of each other |
| scan shift | `make scan-shift` (checks/scan_shift.py) | a pattern through every chain of the final netlist comes out after the chain's length |
| reset X | `make reset-x` (checks/reset_x.py) | no control output is X or Z after reset, four-state under Icarus |
| views | `make views-check` (checks/views_check.py) | the LEF abstract and the SS and FF Liberty models against the specified pins and flat timing of the routed block |
| lef_compare | `make lef-compare` (checks/lef_compare.py) | SIZE and every PIN section of the built LEF against release 1.2's abstract, views/gully_sched_1.2.lef |
| hand mutants | `make hand-mutants` (checks/hand_mutants.py) | every mutant of tests/mutants/frame_saturated.toml fails the bench, unless it is listed as a survivor with its reason |

`make views-check-bad` and `make lef-compare-bad` pass only if their check
fails on an abstract with rpt_valid moved. checks/idle_breakdown.py splits a
power run's instance table into groups for the idle record.

The RTL is frozen. A change to it needs a reason from a report, a review or a
failing test, named in its commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, release notes |
| rtl/ | SystemVerilog, one module a file |
| sim/ | behavioural models of the three SRAM macros |
| model/ | bit-exact reference model and its unit tests |
| tb/ | top-level testbench, the extra benches and the four-state reset bench |
| tests/cases/ | test cases written by gen_cases.py from the model |
| tests/mutants/ | hand-placed mutants of the FRAME_SATURATED logic |
| tests/formal/ | the two formal proofs and the script that writes a mutant of demand_acc |
| checks/ | own checks, scan cell models, the hand-placed mutant runner (hand_mutants.py), the LEF comparison (lef_compare.py) |
| constraints/ | SDC for the modes func, shift and the flow's merged mode |
| flow/ | platform script, ORFS configuration by stage, Tcl hooks, post-route hold ECO, floorplan check, hand-off views, layout pictures |
| views/ | hand-off views (LEF, SS and FF Liberty) and release 1.2's abstract, gully_sched_1.2.lef |
| signoff/ | sign-off configuration, idle power run, locked limits, feed points, list of open items |
| runs/ | run table, run records, recorded figures and layout pictures |
