====================================
F17 and F18: the release of 2.0
====================================

F17: the release run
====================

F17 is ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone held at 02a9524 for the whole run, with build/ a link to an empty
folder. It started at 18:10 and ended at 20:35 (2 h 25 min), beside the
own checks of W8 for its first 45 minutes. From the stage stamps, synthesis
was done at 18:13, global placement at 18:26, the clock tree at 18:35,
global routing at 18:44, detailed routing at 19:14, the GDS at 19:19 and
the post-route ECO at 19:56. The sign-off run then took until 20:24 at
eight jobs, the idle run until 20:31, and the own checks until 20:35.

The final netlist equals W8's byte for byte (MD5 of eco/6_final.v
b12ff83607bf), and the ECO's log repeats W8's: one clock buffer upsized
(clkbuf_1_1__f__087518_, BUFx4 to BUFx5, 60.58 to 53.70 ps at TT in the
flow's extraction), 2 hold buffers, 6,542 SLVT cells given their LVT twin
and 1,398 taken back, and 92,534 nets routed again with 0 markers. The
synthesized netlist differs from W7's only in the clone's path in the
source attributes.

Verdicts and the make's last line::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS gully_sched: 29 passed; not applicable: frozen, antenna, levels, faults, record
   FIGURE idle_power_pct 9.18
   PASS idle_power_pct (specification's limit 15.0%, release goals 10.0% and 0.95 mW)
   make checks: exit 0

``make signoff`` exited 0. The committed views, W8's, equal the ones F17
built (rebuilt 3 of 3), and the goals are met: cell_power_mw 8.722 (at most
10.02), die_area_um2 31,883 (at most 32,400) and bench_frame_cycles 1,847
(at most 4,000). Every own check passed: idle_power_pct 9.18% (0.801 mW
against 8.722 mW), stack_shapes 0, slvt_pct 2.48%, strap_share_pct (7.23%,
16.90% and 17.04%), utilization_pct 51.8%, port_skew_ps 55.6 ps,
scan_shift (8 of 8 chains), reset_x (11 outputs known), the floorplan check
(core chains of 1,563 and six of 1,564 flops, ring chain of 419),
views_check and lef_compare (SIZE and 386 pins equal to release 1.2's).
``make lef-compare-bad`` on F17's build then failed the moved pin, as it
must.

.. list-table:: Sign-off figures of F17
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +8.4 ps
     - +270.1 ps
     - +338.0 ps
   * - setup, shift
     - +1,013.1 ps
     - +1,064.4 ps
     - +1,094.2 ps
   * - hold, func and shift
     - +18.8 ps
     - +15.9 ps
     - +5.8 ps
   * - port skew, core_clk
     - 55.6 ps
     - 37.7 ps
     - 27.1 ps
   * - mean core_clk arrival
     - 515.8 ps
     - 368.4 ps
     - 284.1 ps

The clock slew at TT is 53.6 ps at worst (limit 60 ps), slew and
capacitance at SS are 273 ps and 14.7 fF at worst (limits 320 ps and
23.04 fF), and the static IR drop is 1.31% on VDD and 1.32% on VSS. The
workload draws 72.5 mW with the macros' estimates. All figures equal W8's.
The report items are in runs/f17_report_excerpt.txt.

The recording run wrote release 2.0's figures into runs/signoff.csv, among
them the new cell_power_mw (8.72189 mW). Against release 1.2's row, the
cell area fell from 12,338 to 12,198 um2, the workload power from 73.82 to
72.52 mW and the wire length from 590,130 to 578,242 um, and the excepted
endpoints rose from 732 to 736.

F18: the release bars on F17's build
====================================

F18 is ``signoff run signoff/gully_sched.toml -j 7 --release --out
build/signoff/release`` in F17's clone, started once F17's recording run
had written its figures (20:32 to 20:54, 22 min, beside F17's own checks)::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gully_sched: 30 passed; not applicable: frozen, antenna, levels, faults

and from its report::

   mutants    pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants    pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   coverage   pass lines: 100 % (at least 90), 1141 of 1141 covered
   coverage   pass branches: 100 % (at least 90), 571 of 571 covered

The survivors are release 1.2's two: u_wrf_stuff.s1_valid stuck at 1 in
the logic of row_amount_hi, which tests/formal/wrf_row_amount.sby proves
unobservable, and the filling gate's enable held at 1, which only the
extra bench's clock probes see. Release 1.2's release run counted 31
checks, its frozen check among them; release 2.0's configuration freezes
nothing, so that check has nothing to judge. The record check now holds 19
figures, with cell_power_mw. The report items are in
runs/f18_release_report_excerpt.txt.
