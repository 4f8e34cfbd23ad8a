==========
Own checks
==========

``signoff`` is the sign-off of gully_sched. The checks below cover the
targets that it does not measure, and ``make checks`` (part of ``make
signoff``) runs all of them on the final database. Each prints ``PASS`` or
``FAIL``, most with a ``FIGURE`` line, and fails on a missing or unreadable
input.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Check
     - Command
     - Judges
   * - stack_shapes
     - ``make stack-shapes`` (checks/stack_shapes.py)
     - shapes on M8, M9, V7, V8 and V9 in the final GDS, must be 0
   * - slvt_pct
     - ``make slvt-pct`` (checks/slvt_pct.tcl)
     - SLVT cells over all standard cells of the final database, at most 35%
   * - strap_share_pct
     - ``make strap-share-pct`` (checks/strap_share_pct.tcl)
     - tracks of M5, M6 and M7 under power straps, at most 20% a layer
   * - utilization_pct
     - ``make utilization-pct`` (checks/utilization_pct.tcl)
     - cells with scan and macros over the core at floorplan, 52%
   * - port_skew_ps
     - ``make port-skew-ps`` (checks/port_skew_ps.tcl)
     - clock arrival at port registers against the mean, at most 5% of the
       period or 30 ps
   * - idle_power_pct
     - checks/idle_power.py (in ``make checks``)
     - standard-cell power of the idle window over the workload's, from two
       runs of the sign-off power check; fails above 12% or above 1.25 mW in
       the idle window, release 3.0's goals, and names the specification's
       limit of 15%
   * - floorplan
     - ``make check-floorplan`` (flow/check_floorplan.tcl)
     - macros, supply pins, straps, port buffers, and the scan chains with the
       seven core chains within one flop of each other, and utilization at
       floorplan within the target's band (51.5 to 52.5%), also in CI on the
       globally placed database
   * - scan shift
     - ``make scan-shift`` (checks/scan_shift.py)
     - a pattern through every chain of the final netlist comes out after the
       chain's length
   * - reset X
     - ``make reset-x`` (checks/reset_x.py)
     - no control output is X or Z after reset, four-state under Icarus
   * - views
     - ``make views-check`` (checks/views_check.py)
     - the LEF abstract and the SS and FF Liberty models against the specified
       pins and flat timing of the routed block
   * - lef_compare
     - ``make lef-compare`` (checks/lef_compare.py)
     - SIZE and every PIN section of the built LEF against release 1.2's
       abstract, views/gully_sched_1.2.lef
   * - hand mutants
     - ``make hand-mutants`` (checks/hand_mutants.py)
     - every mutant of tests/mutants/frame_saturated.toml fails the bench,
       unless it is listed as a survivor with its reason
   * - peel bound
     - ``make peel-bound-runs`` (tb/peel_bound.sv)
     - every peel iteration of every bench run at 1.000 ns, from the cycle
       after the flags last changed to the flag rotation, against the
       specification's bound for the built LANES (19 at 8 lanes, 17 at 16);
       frame_saturated peels no frame and is not run
   * - coverage and mutants at 1.176 ns
     - ``make standin-function`` (signoff/gully_sched_1176.toml)
     - signoff's coverage and mutant checks with the bench at 1.176 ns,
       where every run passes, standing in for the same checks at 1.000 ns
       while the locked bench's frame_saturated run fails there
   * - defect bench
     - extra bench defect_tb (tb/defect_tb.sv), in coverage and mutants
     - rpt_ready 257 cycles after a core reset with a frame sync in the clear,
       and by C + 261 after close overruns; the closing beat of each cut
       stream while res_ready stays low, with res_ready rising from C + 250
       to C + 275, and RES_CUTS
   * - port skew at global route
     - the global route stage (flow/post_grt.tcl)
     - port register skew on global-route parasitics at SS, as port_skew_ps
       measures it; fails the stage within GRT_PORT_SKEW_MARGIN (10 ps) of
       the limit

``make views-check-bad`` and ``make lef-compare-bad`` pass only if their check
fails on an abstract with rpt_valid moved, ``make peel-bound-bad`` only if
the peel checker fails a run at one cycle under its longest peel, and ``make
check-floorplan-bad`` (in CI) only if the floorplan check fails utilization
on a copy of the floorplan filled to 52.8% (checks/overfill_floorplan.tcl).
The defect bench fails on the RTL before its mends (commit 5dfce00). The global
route guard was seen to fail on run H3 (74.8 ps against 40.0 ps). checks/idle_breakdown.py splits a
power run's instance table into groups for the idle record.

The RTL is frozen. A change to it needs a reason from a report, a review or a
failing test, named in its commit.
