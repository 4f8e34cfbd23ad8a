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
     - F counts service slots only, the frame period covers F plus the
       guards, and a programmed floor stops tiny configurations.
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
