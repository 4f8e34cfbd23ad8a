=====================================================================
H6 and H7: column factors as registers, and hold at both corners
=====================================================================

H6 lays out H5's RTL with one change in rtl/wrf_stuff.sv: column_factor is
a packed array of 32 registers of 22 bits instead of an unpacked array, at
core_clk 1.000 ns. It ran as ``make eco FLOW_THREADS=8`` in a worktree held
at e9daea5, from an empty build folder, so every stage from the platform on
ran in H6.

Why
===

The rtl check on H5 failed on 449 registers of u_wrf_stuff (run record H5).
The filling reads an even and an odd column factor in one cycle. As an
unpacked array, column_factor went through yosys's memory passes, and
memory_share merged the two reads (and the four writes of a cycle) into
ports of a memory widened to 16 words of 44 bits, so the netlist's
column_factor[k] held the RTL's entries 2k and 2k + 1. The check pairs
registers by name, and those names met registers of another meaning. As a
packed array, column_factor is no memory: synthesis keeps 704 registers,
column_factor[0] to [703], one for each bit of the RTL's 32 entries.

The rtl check (``signoff run signoff/gully_sched.toml --only rtl -D
odb=...``, configuration of d4a5835) on the synthesized databases:

.. code-block:: text

   H5, 1_synth.odb (c3a3098), with the configuration of 4650131:
   FAIL  rtl          5 of 6 items passed, 190 s
         fail registers: 454 of 11897 registers' next states differ from the RTL:
         u_wrf_stuff.column_factor[10][0], ... and 449 more

   H6, 1_synth.odb (e9daea5):
   PASS  rtl          6 of 6 items passed, 216 s

   H6, 3_place.odb (e9daea5):
   PASS  rtl          6 of 6 items passed, 205 s

The 454 of H5's synthesized database are the 449 of its final database and
the five total_bits bits that 303e17f lists as retimed. The locked bench
(``make bench``: 15 of 16 runs, frame_saturated open as before) and the
defect bench (``make defect-bench``: 4 of 4) pass on e9daea5 as on H5's RTL.

Results
=======

Figures from the flow's logs, except where a check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - H5 (c3a3098)
     - H6 (e9daea5)
   * - cells at synthesis
     - 89,137 (14,786 um2)
     - 88,267 (sign-off's synth_cells; 14,695 um2 by the flow)
   * - utilization at floorplan (utilization_pct)
     - 52.0%
     - 51.7%
   * - worst setup at placement, ideal clocks (flow report)
     -
     - +25.6 ps
   * - setup after the tree and its repair (flow)
     - +0.29 ps
     - +0.09 ps
   * - hold buffers after the tree
     - 5,419
     - 4,035
   * - port register skew after the tree (port_skew_ps)
     - 17.6 ps, mean insertion 511.0 ps
     - 16.7 ps, mean insertion 513.5 ps
   * - global route overflow, setup after its repair
     - 0, +0.05 ps (652 more hold buffers)
     - 0, +3.39 ps (254 more hold buffers)
   * - port register skew on global-route parasitics (post_grt.tcl)
     - 18.4 ps
     - 16.7 ps, mean 527.7 ps
   * - detailed route markers
     - 0
     - 0 (31 minutes)
   * - routed setup before the ECO
     - +11.1 ps (OpenSTA)
     - +10.0 ps (flow's final report)

The post-route ECO began at setup +10.0 ps and hold +3.7 ps (the ECO's own
session, both corners loaded). It added 2 hold buffers (u_playout.cfg_load
and u_peel_ctrl.largest_q[11], at 3.39 and 3.75 ps at FF), gave 7,131 SLVT
cells with more than 50 ps of setup slack their LVT twin, 1,005 of which
went back on paths under 10 ps, and routed all 90,026 nets again with 0
markers left. The whole run, platform to the ECO's GDS, took 2 hours 6
minutes.

Sign-off on H6
==============

``make checks FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in the
worktree held at 4a3650c (H6's views committed) passed 24 checks, rtl among
them, and failed slack alone:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 502 s
         fail hold/func/SS: -0.001283 ns (at least 0), scan_in[2] to
         u_demand_acc.frame_flag$_SDFF_PP0_/SI; 1 of 24347 endpoints miss
         fail hold/shift/SS: -0.001283 ns (at least 0), scan_in[2] to
         u_demand_acc.frame_flag$_SDFF_PP0_/SI; 1 of 24164 endpoints miss
   PASS  rtl          6 of 6 items passed, 1646 s
   SIGNOFF FAIL gully_sched (not signed off): 24 passed; failed: slack;
     open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

The same path read +0.25 ps at TT and +4.3 ps at FF. The ECO's hold list
came from a session with the fast corner alone, where this endpoint lay
above the 5 ps margin before the ECO. The input's external delay counts
from the budgets' reference register (u_wrf_stuff.column_state[25][10],
clocked at 428.7 ps at SS), and frame_flag's clock arrives at 506.0 ps, so
the path starts 77.3 ps behind its capture clock. That gap grows with the
corner's delays, which makes SS the worst corner for this path (sign-off's
SS hold report on H6). flow/eco_hold_targets.tcl
run alone at SS on H6's final database gave that endpoint, and no other,
below 5 ps (-1.28 ps, as sign-off). H6 is not signed off; its --record
figures are not kept.

H7: hold at both corners in the ECO
===================================

b121051 runs flow/eco_hold_targets.tcl once for each corner, each in a
session of its own with that corner alone loaded, and the ECO gives each
listed endpoint hold buffers for its worse slack. H7 is ``make eco
FLOW_THREADS=8`` at b121051 in a worktree whose build folder is a copy of
H6's: the stages through the routed GDS have the same inputs and were
kept (restamped, since the copy's paths differ), and the ECO stage ran
again on H6's routed database.

.. code-block:: text

   eco_hold_targets: 1 endpoints below 5 ps at the slow corner, worst hold -0.74 ps
   eco_hold_targets: 2 endpoints below 5 ps at the fast corner, worst hold 3.39 ps
   eco: u_demand_acc.frame_flag$_SDFF_PP0_/SI at -0.74 ps gets 1 hold buffers
   eco: u_playout.cfg_load$_SDFF_PP0_/SI at 3.39 ps gets 1 hold buffers
   eco: u_peel_ctrl.largest_q[11]$_SDFFE_PP0P_/SI at 3.75 ps gets 1 hold buffers
   eco: 90027 nets routed again, 0 markers left, 0 of them on routed nets

The SLVT recovery and the route are otherwise H6's (7,131 swaps, 1,005
back). Between the edits and routing, the ECO's own session (both corners
loaded) read hold at -18.9 ps, against +4.3 ps in H6's ECO at the same
point. The one difference is the new buffer on frame_flag's scan input,
whose two nets carry no extracted wire until they are routed; the endpoint
of that figure was not printed, and sign-off on the routed database is the
judge.

Sign-off on H7
==============

``make checks`` with --record in the worktree held at 3df3ddd (H7's views
committed) passed 24 checks, slack among them (setup +9.9 ps at SS, hold
+8.5, +7.7 and +3.7 ps at SS, TT and FF), and failed routing:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1757 s
         fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt:
         net10259 and net8377 at 118.035 3.987 um
   SIGNOFF FAIL gully_sched (not signed off): 24 passed; failed: routing;
     open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

The ECO's router had reported 0 markers on the same wires, and H6's route,
with one buffer less, passed this check. The run was stopped after the
sign-off run, before its own checks.

H8: the route fix
=================

The route fix stage (``make fix``, flow/route_fix.mk and
flow/route_fix.tcl, 3a8ba2a and 1be7d74) takes the ECO's database, takes
the wires off the nets that flow/route_fix_nets.txt lists (net10259 and
net8377), routes them again in global and detailed routing with every other
net's wires kept and its guide dropped, and writes a variant of its own
(``fix``), whose 6_final.odb and 6_final.gds are now the final database.
No cell is added, moved or resized. H8 is ``make fix FLOW_THREADS=8`` at
1be7d74 on H7's build.

The router stopped twice on a pin without access point (DRT-1231) on the
scan enable nets of two peel-lane flops (net10484 at
g_lane[6].u_lane.bank_addr[5], then net10489), far from the marker, as in
the post-route ECO of R3. The stage lists such a net and runs again, up to
two more times; the third and last run routed the four nets with 0 markers:

.. code-block:: text

   route_fix: 1 nets without pin access (net10484), listed ... for the next run
   route_fix: 1 nets without pin access (net10489), listed ... for the next run
   route_fix: 4 nets routed again, 0 markers left

A fourth net without access would stop the stage. Listing net10484 and
net10489 in flow/route_fix_nets.txt would spare two of the three runs; that
was not done, since it would have meant another run.

Sign-off on H8
==============

``signoff run signoff/gully_sched.toml -j 8 --record`` in the worktree held
at dc8d24a (H8's views committed), after ``make views``, wrote H8's figures
to runs/signoff.csv and ended with SIGNOFF OPEN (runs/h8_report_excerpt.txt):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  routing      7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   SIGNOFF OPEN gully_sched (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, levels, faults, record

* Setup at SS is +10.0 ps (res_ready to u_res_stream.read_pointer[3]), and
  +119.5 and +179.6 ps at TT and FF; shift has +833.0 ps at SS.
* Hold is +8.5, +7.9 and +4.0 ps at SS, TT and FF, the worst at FF on
  scan_in[3] to u_peel_ctrl.scan_re.
* Port register skew is 36.0 ps at SS about a mean arrival of 459.6 ps
  (limit 50 ps), the earliest register u_res_stream.stage_valid[4].
* Clock slew at TT is 43.2 ps; the worst data slew is 309 ps at SS and
  318 ps at FF (limit 320 ps).
* IR drop is 1.35%, cell power on the workload 10.62 mW (goal 11.5 mW), DRC
  0 judged, LVS clean.
* rtl proves 12,360 of 12,360 registers and all 278 outputs equal to the RTL.

The open items are the locked bench's frame_saturated run at 1.000 ns and
what needs it (the pending list). The RTL-only checks that stand in for
them with the bench at 1.176 ns (``make standin-function``: coverage 100%,
mutants 28 of 30 and 19 of 20) ran in H6's ``make checks`` at e9daea5, whose
RTL and benches are H8's, and were not run again on H8. The rest of ``make
checks`` ran on H8 (the idle run, ``make peel-bound-runs``, ``make
defect-bench`` and the own checks on the route fix's database):

.. code-block:: text

   FIGURE idle_power_pct 13.08
   FAIL idle_power_pct: 13.08% is above the release goal of 12.0%
   FAIL idle_power_pct: 1.389 mW is above the release goal of 1.25 mW
   peel-bound-runs: exit 0
   defect-bench: exit 0    (clear_restart, close_syncs, cut_closing, cut_closing_sweep)
   PASS stack_shapes, slvt_pct (1.18), strap_share_pct (7.23, 16.90, 17.04),
        utilization_pct (51.7), port_skew_ps (36.0), scan_shift (8 chains),
        RESET-X (11 outputs), check_floorplan, views_check, lef_compare (386 pins)

The idle check fails as on H5: 1.389 mW in the idle window against 10.621 mW
on the workload, over the speed grade's goals of 12% and 1.25 mW and under
the specification's 15% (run record H5 gives the clock buffers' share).
