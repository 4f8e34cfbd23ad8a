=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below is a case
that failed on the plan, with its severity, the fix that is now in the
specification and the test or run that covers it. A second reading of the plan
against the requirements found DR-13 to DR-16. A row stays open until its test
or run exists and passes. The states below come from the bench run of
``signoff run signoff/gully_sched.toml --only lock,design,bench`` at LANES = 8.

Bench runs are named as in design.json (for example ``directed``), and flow
runs as in the run table under runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - The reconfiguration guard was outside the slot count. F = 10,000, a
       guard of 100 slots and 32 configurations need 13,200 slots in a
       10,000-slot frame.
     - high
     - F counts service slots only, the frame period covers the longest
       play-out (specification, Schedule store and play-out), and a
       programmed floor stops tiny configurations.
     - bench ``directed``: large guard, play-out ends before the next frame
       sync; floor 16, no configuration below it
     - closed: ``directed`` passes
   * - DR-2
     - An empty matching was accepted with a minimum size of 0 (F = 1000, a
       permutation at 600, the rest at 12 or 13).
     - medium
     - An empty matching is never accepted, and MIN_MATCH is clamped to 1 to
       32.
     - bench ``directed``, MIN_MATCH written 0
     - closed: ``directed`` passes
   * - DR-3
     - A report in the frame-sync cycle used the frozen macro while the sums
       read it.
     - medium
     - The sums start in cycle 3, after that report's write.
     - bench ``directed``, reports in the frame-sync cycle to row 0 and to
       the last word
     - closed: ``directed`` passes
   * - DR-4
     - The filling and the flag scan asked for two accesses to one bank in a
       cycle.
     - medium
     - Rows are filled in the order 0, 2, ..., 14, 1, ..., 15 with the odd
       destination one cycle late, and the scan takes even and odd rows in
       separate cycles.
     - bench ``workload`` figure frame_cycles; assertion in ``work_matrix``
     - closed: frame_cycles is 1,847 in ``workload`` (1,784 before the remainder pass took four cycles a step), and the assertion held in every run
   * - DR-5
     - Synchronous resets sat behind closed unit clock gates.
     - high
     - Each domain's internal reset forces every unit clock gate open.
     - bench ``core_reset`` (reset between frames, first schedule after it);
       gate-level runs from random and all-ones starts
     - closed: ``core_reset`` passes, and sign-off run F1 passed every bench run on the synthesized and the final netlist from three random starts and from all ones (gatesim, 22 of 22)
   * - DR-6
     - A set frozen before its clear had finished was decomposed with stale
       counts.
     - high
     - All four macros are cleared after reset with ``rpt_ready`` low, and a
       set frozen while clearing is not decomposed (skipped).
     - bench ``overrun`` (two overruns 100 cycles apart) and ``core_reset``
       (frame sync in the first cycle after reset)
     - closed: ``overrun`` and ``core_reset`` pass
   * - DR-7
     - A core reset alone lost the configuration.
     - high
     - The ring sends the committed set again and again while SET_VALID is on,
       and the core decomposes nothing before it has one.
     - bench ``core_reset``
     - closed: ``core_reset`` passes
   * - DR-8
     - Extreme register values were undefined.
     - medium
     - Ranges are stated and clamped, an all-zero matrix or F = 0 gives an
       empty schedule, which plays as no connections.
     - bench ``registers``
     - closed: ``registers`` passes
   * - DR-9
     - A core reset in mid-stream left the residual stream open.
     - medium
     - ``res_first`` marks every first beat, and the receiver drops an
       unterminated stream.
     - bench ``core_reset``, reset in mid-stream
     - closed: ``core_reset`` passes
   * - DR-10
     - Boundary points: a ring word right after the ring reset, ``rpt_ready``
       after an overrun swap onto an uncleared set, a schedule completing in
       the frame-sync cycle.
     - low
     - The ring master waits five ring cycles, ``rpt_ready`` is low from
       cycle 1, and a completion in cycle 0 or later is an overrun.
     - bench ``ring_reset`` and ``overrun``
     - closed: ``ring_reset`` and ``overrun`` pass
   * - DR-11
     - Static IR drop exceeded 3% with feed points on a 40 um grid.
     - high
     - Feed points on a 20 um grid, bank columns midway between a VDD and a
       VSS feed column, feed points of both rails over the schedule store.
     - sign-off ir check with these sources; floorplan check in CI holds the
       bank columns to the feed lattice
     - open: the floorplan check holds both bank columns to their feed midpoints, but the ir check of run F1 read 6.03% on VDD (42.2 mV at bank 0) and 3.40% on VSS, since the banks' macro power (107 mW of 119 mW in all) is concentrated in the two columns; the grid over them needs more metal
   * - DR-12
     - Estimates moved (7,500 flops, core about 169 x 121 um, cell power).
     - low
     - Budgets updated, output registers gated.
     - cell count of the first synthesis; idle power script
     - cell count taken (run S1: 93,780 cells and 11,761 flops, far above the estimate); idle power is open: in run F2's power check the idle window draws 3.50 mW of standard-cell power against 12.11 mW on the workload (28.9%, limit 15%), mostly the free trunk, the SRAM clock tree and the ring domain
   * - DR-13
     - The residual stream reported the stuffing as demand. With F = 2148 and
       each diagonal pair at 100, 992 entries of 64 slots of pure filling were
       streamed as 63,488 cells that no VOQ holds.
     - high
     - The stream sends max(residual - filling, 0), recomputing the filling
       from the kept row slacks, column factors and remainder list.
     - bench ``directed`` (filling example, stream is one empty closing beat)
     - closed: ``directed`` passes
   * - DR-14
     - A reset pin falling just before an edge reached the synchronous-reset
       flops at different times, so a raised handshake request could carry a
       partly cleared set to the core.
     - high
     - Two plain flops after each reset synchronizer make the assertion
       clocked, and the ring master waits five cycles.
     - bench ``ring_reset`` at several phases; sign-off crossings check
     - closed: ``ring_reset`` passes, and the crossings check of run F1 passed 6 of 6 with the resets listed as reset crossings in func
   * - DR-15
     - The first threshold could start below the floor (all entries 48, floor
       64), so 32 configurations of 48 slots were built.
     - medium
     - The first threshold is the larger of the floor and the power of two at
       or below the largest entry.
     - bench ``directed``, all-48 frame with floor 64
     - closed: ``directed`` passes
   * - DR-16
     - A frame sync between two register writes gave the core half of a new
       configuration.
     - medium
     - Staging registers and a COMMIT bit copy the whole set at once.
     - bench ``registers``, two writes around a frame sync without COMMIT
     - closed: ``registers`` passes

Clock gating review
===================

The SRAM clock gates and the synthesis gates on ``core_clk`` and ``ring_clk``
were added after RTL freeze for the idle power target. One reviewer who had no
part in the change read it against the requirements, the specification and
the interface, with a one-stage timing model of the gate and the macro pin on
run R2's database, a one-wrapper testbench and bench runs with the SRAM gates
forced open. The findings below are the cases that reading found, with the
fix now in place.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - CG-1
     - Each SRAM gate is an ICGx1 that drives its macro's clock pin (25
       fF) directly. In the one-stage model it takes 189 ps at the slow
       corner and 79 ps at the fast corner, against 49 ps and 27 ps for
       the BUFx12 level that it replaces, and its output slew is 385 ps
       against the cell's 320 ps limit and the macro library's 227 ps.
       The macros are then clocked about 140 ps (slow) and 55 ps (fast)
       later than in R2. R2's worst macro read, into ``local_min`` of
       lane 6, has 78.9 ps of setup slack, so it would fail by about 60
       ps, as run T2 did with a BUFx4 of 188 ps. Hold at the macro
       inputs, now +18.1 ps at the fast corner (``addr_in`` of bank 8)
       and +93.9 ps at the slow corner, would fail by about 40 ps at
       both. The gate's output net is off the tree builder's view and ICG
       cells are excluded from sizing, so no later step repairs it.
     - high
     - The SRAM gate stays an ICGx1 in the RTL, and the flow puts a
       BUFx12 between each gate and its macro's clock pin
       (flow/post_cts.tcl). The SRAM tree taps the trunk's feed four
       delay buffers ahead of the trunk, so the macros are clocked before
       the registers. An ICGx8DC in the RTL was tried first, and was
       dropped when the rtl check failed on its netlist, though that
       failure later proved to have another cause.
     - after the tree: macro clock arrival against the register mean,
       setup of the macro reads, hold at the macro inputs, sign-off slew
     - closed: after R3's tree the macros are clocked at 391 to 400 ps
       against a register mean of 493 ps at SS, with 2,847 hold buffers;
       in F4 setup at SS is +13.6 ps, no pin is over the slew limit, and
       no hold miss is at a macro
   * - CG-2
     - Enable timing at the SRAM gates. The gate's clock pin sits one
       BUFx12 level ahead of where the macro clock pin was, and the
       enable setup of ICGx1 is 57 to 72 ps (slow corner, 5 to 80 ps
       slews) against the macro's 50 ps. The checks are plain
       ``core_clk`` setup and hold checks of the ICG cell, live in func
       (``scan_en`` at 0), and no exception of the constraints reaches
       them, since every enable cone holds only ``core_clk`` registers.
       With R2's worst ``ce_in`` setup slack of 443.8 ps (bank 0) the
       enable keeps roughly 370 ps, and hold has the gate clock about 150
       ps ahead of the launching registers. Not a fault, but the margin
       is visible only after the tree, since CI times ideal clocks.
     - low
     - None needed.
     - after the tree: setup and hold to the ENA pins of the 21 SRAM
       gates
     - closed: F4 timed the ENA pins in func with no exception, and its
       only timing miss is one scan input path
   * - CG-3
     - The wrapper comment says that without an edge the macro keeps its
       read data "exactly as it does for an edge with ce low", and the
       specification (Design, wrappers) says the models return unknown
       data after a cycle without chip enable. With the gate the model
       never sees such an edge, so it holds the last word. A one-wrapper
       testbench (20,000 cycles, a third of them accesses) gave equal
       words after all 6,674 accesses, and after all 13,326 idle cycles
       unknown data without the gate but the held word with it. The bench
       no longer catches logic that uses a read word one cycle too late.
       All 11 bench runs pass with the gates as changed and also with the
       SRAM gates forced open (test enable tied high, random data for an
       unknown word), so no consumer relies on the held word today.
     - medium
     - The wrapper comment and the specification (Design) now say that a
       gated macro holds its last read word and that the logic uses a
       word only in the cycle after its access. An extra bench forces the
       21 SRAM gates open through their SE pins (tb/sram_gates_open.sv),
       so that a late use of a read word reads unknown data again.
     - extra bench with the SRAM gates open, all 11 runs, under coverage
       and mutants
     - closed: the extra bench passes 11 of 11, and fails 11 of 11 on a
       play-out copy that loads the store word one cycle late
   * - CG-4
     - Reset and the SRAM gates, which have no reset term. Every chip
       enable comes from registers that reset to idle (report, write,
       clear, frozen read, filling, scan, lane and stream requests), so
       no access starts during reset, and the macros have no reset of
       their own that would need an edge. The clear of all four demand
       macros after reset runs through its own chip enables.
     - low
     - The specification (Clocks, resets and modes) now says that the
       SRAM gates have no reset term and why, and that the synthesis
       gates open in reset through their enables.
     - bench ``core_reset`` and the four-state reset simulation
     - closed: core_reset passes in F4, and the four-state reset
       simulation gives 11 outputs known
   * - CG-5
     - Scan shift and the macros. ``scan_en`` opens every SRAM gate, so
       in shift each macro takes every shift edge with a chip enable and
       a write enable decoded from the shifting flops. The arrays are
       written at random during shift, as they were before the change on
       the free clock. No scan flop needs a macro edge.
     - low
     - The specification (Test) now says that shift writes the macros at
       random and leaves their contents undefined.
     - scan shift simulation through every chain
     - closed: the scan shift check passes 8 of 8 chains on R3's final
       netlist
   * - CG-6
     - Test enables of the synthesis gates. Synthesis ties them low and
       the scan swap moves them to ``scan_en`` (24 of 24 in the trial
       run). Nothing fails if a gate is missed. Such a gate closes in
       shift whenever its enable, decoded from shifting flops, is low,
       and only the scan shift simulation of ``make signoff`` would find
       the broken chain.
     - medium
     - flow/check_floorplan.tcl fails when the SE pin of any clock gate
       is not driven from scan_en, through up to 64 buffers.
     - floorplan check in CI, seen once to fail on a gate left on its tie
     - closed: 49 of 49 gates on the globally placed database of R3, and
       the check fails on a copy with one SE moved to a net of its own
   * - CG-7
     - Folded reset of the synthesis gates. The four mapped cells
       (``$_SDFFE_PP0P_``, ``PP1P``, ``PP0N``, ``PP1N``) equal their
       originals with reset over enable, by an induction proof in Yosys.
       The same proof fails with ``E & R`` in place of ``E | R``. The
       whole mapping sequence with the gate as a latch model equals a
       test module over 20 cycles, and fails with the bad map. Active-low
       synchronous resets are not mapped and come out as ungated flops,
       which is correct. The design has none.
     - low
     - None.
     - sign-off equivalence on the new netlist (clock gates are proved as
       enables)
     - closed: equiv and rtl pass in F4
   * - CG-8
     - ``rpt_valid`` reaches a synthesis gate's enable through ``accept``
       (the gate of the 26 report registers), and the gates stand at the
       north clock pin. The report budget counts from the register mean
       (441 ps in R2) while a root gate is clocked at about 160 ps, so
       the path from the west pins to the gate has about 1,236 ps
       required against 1,131 ps at the ``accept`` gate in R2. That
       leaves about 100 ps for the wire to the north edge. A slack of 0
       to +40 ps is expected. Global placement times ideal clocks and
       shows about 400 ps more, so CI cannot see it.
     - medium
     - The report input registers stay out of the synthesis gating
       (CLOCK_GATE_EXCLUDE = u_demand_acc.* in flow/config.mk), so no
       gate enable depends on an input port.
     - the rtl and timing checks of the sign-off run
     - closed: rtl passes in F4, and setup at SS is met (+13.6 ps)
   * - CG-9
     - Gates on ``ring_clk`` and the crossings. Six of the 24 gates are
       on ``ring_clk`` (283 registers: the set transfer's holding
       register, the status copy and four register groups of the ring
       node). The status holding register is gated on ``core_clk``. Every
       enable cone of the 24 holds only registers of the gate's own clock
       and the reset pins, so no enable crosses clocks or falls under the
       crossing exceptions. The status copy is now loaded through a gate
       whose enable follows the synchronized request, which is the
       qualified scheme.
     - low
     - None.
     - sign-off crossings check on the new netlist
     - closed: crossings passes 6 of 6 in F4
   * - CG-10
     - Placement of the SRAM gates before the tree. Each gate is put 4 um
       west of its macro's clock pin. The 12 macros placed MY (the demand
       macros and banks 0 to 7) have that pin on their east edge, so the
       gate starts inside the macro (a bank is 5.51 um wide) and the
       legalizer may take it to the far side, which lengthens the gate's
       output wire (see CG-1).
     - medium
     - pre_cts.tcl puts each gate 4 um from its macro's clock pin on the
       pin's side of the macro, as the macro's orientation gives it.
     - the gates' distance from their macro clock pins on the final
       database
     - closed: every SRAM gate of R3's final database stands within 5.0
       um of its macro's clock pin, none over its macro
   * - CG-11
     - The specification still describes the old clock structure. It
       gives the SRAM tree as three BUFx12 levels that arrive with the
       registers (run T4), mentions no SRAM gate and no synthesis gate,
       and gives the wrapper ``clock_gate`` as ICGx1 only. In R2 the
       macros arrive at 330 to 352 ps against a register mean of 441 ps
       (slow corner).
     - medium
     - The specification's clocking section describes the gates, the SRAM
       tree as built and its measured arrivals.
     - review of the specification after the first tree with the gates
     - closed: the clocking section gives the gates, the SRAM tree and
       R3's arrivals
   * - CG-12
     - Idle power. At idle the SRAM tree's root and column buffers and
       the 21 gate clock pins still toggle, and the macro pins (525 fF in
       all) and 1,246 registers stop. Whether this reaches 15% is not
       known, since no run with the gates has reached the power check.
     - low
     - None until measured.
     - idle power check of ``make signoff`` (28.9% in F2)
     - closed: idle_power_pct 13.86% in F4 (runs/i1_idle_power.rst)

Release 1.1 review (FRAME_SATURATED)
====================================

Release 1.1 adds STATUS bit 2, FRAME_SATURATED, as an ECO on the routed
database of release 1.0. The findings below come from a review of the
change's plan against the requirements and the released documents and RTL,
each with the fix now in the patch, the flow or the documents. Bench runs are
those of the patched bench (``frame_saturated`` is its twelfth run), and
E7, F10 and F11 are the run records under runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - ECO-1
     - The status bus is {START_WAVE, ..., FRAMES, SET_TAKEN, SATURATED}.
       A bit appended at 114 and read as bits 2:0 returns FRAMES bit 0,
       which toggles every frame, and a bit inserted at 2 moves every field
       (113 holding registers and ring bits 0 to 28 rewired).
     - high
     - The bit is appended as bus bit 114, and STATUS reads bits 114, 1
       and 0 of the bus.
     - STATUS reads over clean and saturated frames in ``frame_saturated``
       and the status poller of every run; the ECO's cells and nets (E7)
     - closed: ``frame_saturated`` and the status poller of every run
       pass (bench 16 of 16); E9 adds 22 cells and rewires no released
       holding register
   * - ECO-2
     - The core-reset test expected 0 in the first ring cycle after the
       reset, but the ring keeps its copy until the core sends a new one,
       32 core cycles after the reset plus the synchronizer.
     - high
     - The interface document states that the first read returns the last
       copy, and that bits 0 and 2 read 0 from the tenth ring edge after
       ``core_rst_n`` rises.
     - ``frame_saturated``: 16 core resets after saturated frames, a read
       on every ring edge
     - closed: ``frame_saturated`` passes, with a read on every ring
       edge after each of 16 core resets
   * - ECO-3
     - Copying the flag's input cone would copy the eight add-and-detect
       circuits (over 250 cells) and load all 128 macro output nets in the
       one-cycle read-add-write path.
     - high
     - The ECO takes the event from the released nets that feed SATURATED's
       next state and adds only the gates beyond them.
     - cells_added and nets_rerouted of F10 and F11, setup on the report path
     - closed: F10 and F11 count 22 cells added and 1,244 nets rerouted;
       setup at SS is +14.3 ps, worst on frame_start to play-out, which
       the new inverter on frame_start slows by 6.3 ps
   * - ECO-4
     - The frozen placement check counts a removed cell, and a resized
       released cell can move or fail to legalize with every released cell
       locked.
     - high
     - Every released cell is LOCKED, repair adds buffers only, and the
       frozen table's except list names each added flop and removed gate.
     - frozen check of F10 and F11
     - closed: frozen passes 7 of 7 in F10 and F11 with the five added
       registers listed, 0 cells removed, resized or moved
   * - ECO-5
     - The released ECO stage routes every net and takes its hold targets
       from the base database, which has none of the new paths (a short
       scan path into a new flop's SI).
     - high
     - The release 1.1 stage has its own scripts: patch, place, hold
       targets timed on the patched database, buffers, legalization, one
       route of the touched nets, fill and GDS. flow/eco.tcl and
       flow/eco.mk stay as released.
     - nets whose wires changed (E7), hold in both modes at sign-off (F10, F11)
     - closed: E9 routes 1,674 nets and keeps every other wire; hold
       in F10 and F11 is +9.7 ps at FF in func and shift
   * - ECO-6
     - A single report that sums to exactly 65,535 sets SATURATED although
       nothing was lost, and the first definition of the bit differed.
     - low
     - The bit is set by the same event, a counter reaching 65,535.
     - ``frame_saturated``: sums of 65,534, 65,535 and above
     - closed: ``frame_saturated`` passes
   * - ECO-7
     - A reset on the holding register's new bit would let a core reset in
       mid-transfer deliver bits 0 and 2 from different snapshots.
     - low
     - The new holding bit follows the register's released form, without a
       reset.
     - ``frame_saturated``: core resets stepped across the status transfer
       (13 of 17 fall in mid-transfer), bits 0 and 2 change together
     - closed: ``frame_saturated`` passes
   * - ECO-8
     - The new core_clk holding flop sits beside ring_node, whose nearest
       chain is on ring_clk.
     - low
     - Each new flop joins the chain of the nearest scan flop of its own
       clock port.
     - crossings check of F11 and scan_shift on the ECO netlist; the
       floorplan check's chain balance (E10, E10b)
     - partly: crossings passes and scan_shift passes all 8 chains in
       F11; the floorplan check's chain balance fails (pending), since
       the three demand_acc flops all join chain 0. Joining only the
       shortest chains (E10) needed 13 hold buffers on wrf_stuff scan
       inputs and its route did not converge, and the shortest chains'
       flops of the same ungated clock (E10b) lay 113 and 131 um away

Release 1.2 review (core chains rebalanced, metal-only)
=======================================================

Release 1.2 restitches the core scan chains of release 1.1's routed
database so that they differ by at most one flop, moving only scan
connections. The findings below come from a review of the change's plan
against the requirements and the release 1.1 flow, checks, configurations
and records. E12, F13 and F15 are the run records in runs/r12_release.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - MO-1
     - A chain end that moves becomes a port register of ``scan_in`` or
       ``scan_out`` that no screen covered. Release 1.0's worst hold was a
       ``scan_in`` hop (+2.2 ps at FF), and some tree branches sit about
       60 ps off the mean against the 58.8 ps port skew limit.
     - high
     - The screen (flow/eco_r12_screen.tcl) times hold from the port at an
       input delay of 0 and checks the clock arrival of every new head or
       last flop against the mean at SS, TT and FF. Port-side buffers stay
       with the port and only their wire moves.
     - screen of E12 and F13; sign-off hold and clocks (port skew) and
       port_skew_ps on release 1.2
     - closed: the screen rejected the first choice, whose ``scan_in[1]``
       hop had 9.55 ps of hold at FF, and the move chosen leaves every
       chain end as released
   * - MO-2
     - The floorplan check fails a chain that ends on a flop that samples
       the other clock, and taking only the last flop of a chain can leave
       it ending on one.
     - high
     - The restitch applies the floorplan check's own rule to every chain
       end it makes, and the scan shift and floorplan checks read the new
       chain list.
     - floorplan check and scan_shift on release 1.2's chain list
     - closed: the floorplan check passes 42 of 42 on release 1.2 in E12
       and F13, and scan_shift traces all 8 chains (F13's scan_shift
       passed when run again in its own folder)
   * - MO-3
     - The release 1.1 route stage takes up every kept net whose wire meets
       a scan pin away from its access points anywhere on the die (1,575
       nets in E9), most of them released scan hops whose hold a
       metal-only change cannot buffer.
     - high
     - The selection is run on release 1.1's final database first and
       counted (1,524 nets over the whole die), then limited to the
       windows of the first three router passes that hold a changed net
       (48 nets). Hold is timed through every rerouted net after the route
       (flow/eco_r12_hold.tcl), and the goal is at most 1,000 nets.
     - selection count, route and hold of E12 and F13; the nets_rerouted
       goal and sign-off hold
     - closed: the route took 54 nets to 0 markers with no DRT-1231, and
       hold through every rerouted net is at least +15.9 ps at FF
   * - MO-4
     - The older releases' sign-off targets depend on their ECO stages,
       and a stage deletes its results as it starts, so running them
       beside ``make signoff`` can delete release 1.2's start database.
     - high
     - ``make signoff`` builds every stage of the three releases in one
       serial make, then runs the three releases' checks side by side with
       their own logs, and takes its exit status from release 1.2 alone.
     - release runs F13 and F15 from an empty build folder, each in a
       clone held at one commit
     - closed: F15 built every stage once, in order, signed off all three
       releases, passed every own check of release 1.2 and exited 0.
       F13 had exited 1, since the checks side by side still shared
       scan_shift's work folder and that check failed on releases 1.1 and
       1.2; each release now has its own folder
   * - MO-5
     - SDFH has only QN, so every changed hop loads a flop's functional
       output, possibly on a path with +14.3 ps of setup at SS.
     - low
     - The screen times setup through every changed driver at SS in func,
       with each changed net loaded by a wire of its pins' spread, and
       checks slew and capacitance.
     - screen of E12 and F13; sign-off slack and electrical on release
       1.2
     - closed: setup through the changed drivers is at least +221 ps at SS
       in the screen, and slew and capacitance have no violation
   * - MO-6
     - A 10 ps margin on estimated parasitics does not ensure hold with
       extracted ones.
     - low
     - The screen uses release 1.1's extracted parasitics with the changed
       nets left without wires, and hold is timed again with the final
       extracted parasitics after the route.
     - per-connection hold before and after the route in
       runs/r12_release.rst
     - closed: every changed connection has at least +11.5 ps at FF before
       the route and at least +15.9 ps after it

Release 2.0 review (idle power respin)
======================================

Release 2.0 implements release 1.2's function anew on the same outline and
pins to cut its idle power. The findings below come from a review of the
respin's plan against the requirements and the released project's flow,
bench, checks, configurations and records. W0 and W1 to W3 are the clock
tree runs of runs/i2_idle_respin.rst, W4, W6, W7 and W8 its routed builds,
and F17 and F18 the release runs of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - PW-1
     - The trunk, the free registers' clock pins and leakage draw the same
       in both windows, so a cut of D mW gives (1.42 - D) / (10.02 - D),
       and an idle figure of 1.00 mW is still 10.4%. The idle
       configuration runs with --only power, so a goal there is never
       judged.
     - high
     - checks/idle_power.py fails above 10% or above 0.95 mW, the release's
       goals, and names the specification's 15%. The workload goal
       (power_mw - macro_power_mw at most 10.02) is in the main
       configuration.
     - idle check on release 2.0; once on release 1.2's F15 reports, where
       it fails (14.20% and 1.423 mW)
     - closed on F17: the check passes at 9.18% and 0.801 mW against
       8.722 mW, and on F15's reports it fails on both goals
   * - PW-2
     - A slot-rate enable saves nothing in the measured window: the idle run
       sets SLOT_CYCLES to 1, and period_low, period_high, guard_low and
       guard_high load the same products in every cycle.
     - high
     - The products load only when they can change, the guard at a frame
       sync or in reset and the period in PRODUCT, and synthesis gates
       them, so the SS path into period_high gains no logic.
     - idle breakdown of u_playout before and after (free registers 109 to
       17 in W2); SS setup on release 2.0
     - closed on W4 and F17: u_playout's free registers fell from 109 to
       17, and period_high[24] has +19.8 ps at SS in the flow's timing of
       W4's final database, where release 1.2's sign-off had +14.3 ps on
       it; F17's worst setup at SS is +8.4 ps, on another path
   * - PW-3
     - A new clock gate in the RTL fails the locked clock-watch run, which
       accepts only the five unit gates and the SRAM gates.
     - high
     - New gates come from synthesis (flow/synth.tcl) only, and the RTL
       adds enables.
     - CLOCK_WATCH extra bench in the bench check on release 2.0
     - closed on F17: the bench check passes 16 of 16 items, the
       CLOCK_WATCH run included, with 27 synthesis gates and no new gate in
       the RTL
   * - PW-4
     - The released versions carry the unfolded bench, so rebuilding one
       beside the new lock fails its lock check.
     - high
     - A released version is rebuilt in a clone whose lock folder holds the
       limits file alone, as at its release, and the release notes give
       the command.
     - none in this release: rebuilds of released versions are left out
     - open by design: the command is in the release notes and was not
       run
   * - PW-5
     - Routing every idea does not fit a session: a make signoff is about
       two hours and the release run needs views from an earlier routed
       build.
     - high
     - Ideas are judged on the clock tree's database (flow/cts_power.tcl),
       and a routed run follows once the figures there meet the goals.
     - W0, W1, W2 and W3 at CTS, W4 routed from W2's settings; W6 and W7
       (the free register tree's leaf split) at CTS and routed
     - closed for the cuts: W2 met both idle goals at CTS (9.77%) before W4
       was routed, and W4 met them routed (8.95%); W3 was stopped at CTS.
       W6 and W7 missed the 10% goal at CTS (10.38% and 10.11%) and were
       routed all the same, since the clocks check that they address
       decides on routed wires only; routed they read 9.69% and 9.18%.
       W8 and the release run F17 changed only the post-route ECO, and
       read 9.18%
   * - PW-6
     - Once views/ holds release 2.0's LEF, release 1.2's is gone and the
       comparison would read its own output.
     - low
     - Release 1.2's LEF is committed as views/gully_sched_1.2.lef, and
       checks/lef_compare.py compares SIZE and every PIN section with it.
       The core_clk insertion delay at SS is given in the integration
       notes beside release 1.2's.
     - make lef-compare on release 2.0; make lef-compare-bad, which
       passes only if the check fails on a moved pin
     - closed on F17: lef_compare passes (SIZE and 386 pins), and
       lef-compare-bad fails the moved pin as it must; the insertion
       delays are in the integration notes (515.8 ps on F17 against
       440.5 ps)
   * - PW-7
     - utilization_pct fails outside 51.5% to 52.5%, and a changed netlist
       can leave that band on the fixed outline.
     - low
     - The band binds. If the netlist leaves it, the outline stays and the
       figure is listed.
     - utilization_pct and the floorplan check on release 2.0
     - closed on F17: 51.8% at floorplan (utilization_pct), 51.81% in the
       floorplan check
   * - PW-8
     - The breakdown in the plan is R3's (1.388 mW), not release 1.2's
       (1.423 mW), and its free register counts add up to 265.
     - low
     - Release 1.2's breakdown is made first, from F15's build.
     - runs/i2_idle_respin.rst (release 1.2: 400 free registers, 261 on
       core_clk and 139 on ring_clk)
     - closed: the record gives release 1.2's breakdown from F15 and
       release 2.0's from F17 side by side (249 free registers, 110 on
       core_clk and 139 on ring_clk)

Release 3.0 review (1 GHz speed grade)
======================================

Release 3.0 runs release 2.0's function with ``core_clk`` at 1.000 ns. The
findings below come from a review of the speed grade's plan against the
requirements, the new limits, the locked bench and the released project. H1
is the trial of release 2.0's design at 1.000 ns through the clock tree
(runs/h1_trial.rst), and H2 the first round of RTL changes through the same
stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 18 7

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - SG-1
     - frm_sync and res_ready have logic in front of a register in the
       cycle they arrive, so no pipeline can take them, and release 2.0's
       views leave them 69.1 and 31.9 ps at 1.000 ns before uncertainty and
       derates.
     - high
     - The trial records the SS slack of every port. frm_sync passes two
       gates to its register (rpt_ready split into the frame-sync term and
       the rest). res_ready leaves the residual output clock gate's enable
       and goes straight to the output registers' load term. rpt_valid
       reaches no clock gate. The scan ports' 500 ps is derived again as
       half the period.
     - sign-off input setup at SS on release 3.0; H1 and H2 at the clock
       tree
     - open: H1 reads +43.8 ps (frm_sync) and -2.9 ps (res_ready) after
       the tree; release 3.0 is not signed off
   * - SG-2
     - A deeper product pipeline in play-out loads a configuration a cycle
       late when (G + w) x S is small, and the bench checks cfg_load to the
       cycle.
     - high
     - Play-out keeps its latency. The products are replaced by down
       counters of guard slots, weight slots and slot cycles, loaded at each
       load, and the next load is triggered when three or fewer cycles are
       left.
     - the locked bench's play-out checks at 1.000 ns, in every run
     - closed for function: 11 of 12 runs pass at 1.000 ns, and the
       twelfth fails for the reason in signoff/pending, not on play-out;
       timing open until sign-off
   * - SG-3
     - Idle power grows with SLVT leakage, about 14 uW at TT a point of
       SLVT share, and a 10% idle goal fails from about 10.7% SLVT.
     - high
     - The goals are idle at most 12% and 1.25 mW (checks/idle_power.py)
       and workload cell power at most 11.5 mW (a goal in the
       configuration). Repair takes SLVT only where setup needs it.
     - idle check and goals on release 3.0, leakage by threshold in its run
       record
     - open: H1 has 8.94% SLVT after the tree; no power run yet
   * - SG-4
     - At 02a9524 runs/signoff.csv still holds release 1.2's figures, so a
       release run there fails record.
     - high
     - The release notes rebuild each release from the commit that holds
       its record (release 2.0 from ca5d6aa, release 1.0 from b45c9bd),
       with that commit's own locked files.
     - none run: the release notes give commits and commands
     - closed in the release notes; no rebuild was run
   * - SG-5
     - The new limits fail the lock check, and the limits alone fail the
       early check, which holds the SDC to them.
     - high
     - One commit (1d7fdf8) lands the limits with the period in the SDC,
       design.json and synthesis, and the scan ports' budget.
     - CI on that landing
     - open: at 1.000 ns the locked bench fails frame_saturated on release
       2.0's RTL (the drain runs 110 cycles into a planned core reset,
       runs/h1_trial.rst); the run, coverage and mutants are pending, and
       coverage and mutants are judged with the bench at 1.176 ns
       (signoff/gully_sched_1176.toml)
   * - SG-6
     - The status crossing's coverage exclusion rests on 37.6 against
       33.5 ns, which at 1.000 ns becomes 32 against 33 ns.
     - low
     - The reason is derived again: the source reset's two edges and the 32
       counted give 34 core cycles (34.0 ns) against at most 33.0 ns for
       the acknowledge to fall.
     - coverage with the exclusion
     - open: the reason holds by the derivation; coverage passes with it
       at 1.176 ns, and at 1.000 ns it is not judged while frame_saturated
       fails
   * - SG-7
     - A cycle in a remainder placement step costs 63 cycles a frame, not
       one.
     - low
     - No remainder placement step took a cycle; the filling multipliers'
       extra stage is outside them.
     - bench_frame_cycles and the decomposition budget
     - closed for H2's RTL: frame_cycles 1,847, as in release 2.0
