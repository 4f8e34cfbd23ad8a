==========================================
F1: the first whole sign-off run (run R2)
==========================================

F1 is ``signoff run signoff/gully_sched.toml -j 12 --record`` on run R2:
placement P4, tree T5, global route G2, then ``make route`` (48 minutes at 8
threads, two router markers left) and ``make gds`` (commits 918538c and
0ea046f, files from build/flow/results/asap7/gully_sched/base).
Both modes, func and shift, were timed at SS, TT and FF. It took 13 minutes
at 12 cores.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed, 261 s
           fail slew/func/SS: 25 pins over; worst _171210_/A2 0.3582 ns (at most 0.32), _104902_/A2 0.3576 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[6], scan_out[0], scan_out[2]
   PASS  slack        39 of 39 items passed, 262 s
   FAIL  clocks       15 of 16 items passed, 602 s
           fail port_skew/func/SS/core_clk: 0.066139 ns (at most 0.0588), u_res_stream.read_pointer[3]$_SDFFE_PP0P_/CLK at 0.346, mean 0.4122; 13 of 281 port registers over
   PASS  drc          3 of 3 items passed, 688 s
           note: 25067 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  rtl          3 of 6 items passed, 753 s
           fail outputs: 10 of 278 outputs differ from the RTL: res_dst[0], res_dst[1], res_dst[2], res_dst[3], res_dst[4] and 5 more
   FAIL  routing      6 of 7 items passed, 787 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_demand_acc.g_ram[1].u_sram.u_macro and u_demand_acc.g_ram[0].u_sram.rdata[0] at 16.988 76.296 um, ...
   FAIL  ir           0 of 2 items passed, 808 s
           fail drop/VDD: 6.0294 % (at most 3), 42.2 mV at u_work_matrix.g_bank[0].u_sram.u_macro (72.145, 115.392)
           fail drop/VSS: 3.4021 % (at most 3), 23.8 mV at u_work_matrix.g_bank[1].u_sram.u_macro (72.145, 104.16)
   SIGNOFF FAIL gully_sched (not signed off): 23 passed; failed: rtl, routing, ir, clocks, electrical

Setup and hold are met in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +19.6 / +258.1 / +329.4
     - +18.9 / +15.9 / +10.7
   * - shift
     - +953.7 / +1,025.3 / +1,065.5
     - +18.9 / +15.9 / +10.7

Other figures: die 211.896 x 152.550 um (32,325 um2), 92,806 placed cells,
cell area 12,421 um2, utilization 53.7% after routing, clock slew 41 ps at
TT, power 118.9 mW on the workload, of which 106.8 mW is the macros' (Liberty
and the specification's per-macro estimates), DRC 0 judged markers, LVS
clean (the macros are black boxes), coverage 100% of lines and branches,
mutants 28 of 30 and 20 of 20, gate-level runs 22 of 22.

What failed, and why:

* electrical: the router's long wires left 25 input pins over the slow
  corner's 320 ps slew, and three scan ports meet a scan flop directly,
  because the chains are stitched after the flow buffered the ports. The ECO
  stage (flow/eco.tcl) buffers the scan ports and repairs the slew on the
  routed database.
* clocks: the stream unit's gated branch is the shallowest, so its port
  registers arrive 66 ps before the mean at SS (limit 58.8 ps). After the
  tree the estimate was 57 ps; the routed clock wires moved it.
* rtl: outputs and registers of the residual stream and the filling unit
  differed from the RTL as the check reads it. The same check had passed on
  R1's netlist against the RTL of commit b119996, before the rewrites that
  Icarus needed (630b522). Running the check on R2's netlist with the old
  form of each rewritten file in turn showed that only playout's mattered:
  with its phase updates as if/else the check failed, with the old ?: form
  it passed. Written as the old ?: with a ``phase_t`` cast, which Icarus
  reads, it passes 6 of 6 on R2's netlist (commit 768cd8d), and the
  bench and the reset simulation pass too.
* routing: the two stacked demand macros of each column abut, and the
  lowest pin of the upper macro (``rdata[0]``) sits at its bottom edge, so its
  M4 wire cannot keep its spacing to the lower macro. A gap between the
  stacked macros in flow/macro_place.tcl is the fix; it needs a new
  floorplan.
* ir: the bank columns carry most of the 107 mW of macro power, and the grid
  of 20 um feed points and 5.4 um M5 and M6 straps drops 42 mV (6.0%) at bank
  0. The grid over the bank columns needs more metal, a floorplan change.

The idle power configuration (signoff/gully_sched_idle.toml) named its run
by the case's path instead of the run's name and stopped with an error; it
is corrected.
