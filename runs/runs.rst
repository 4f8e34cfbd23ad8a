====
Runs
====

Timing is at the slow corner with 5% derates and 35 ps of setup uncertainty,
in the flow's merged mode, with ideal clocks before the tree and the flow's
own estimates or global-route parasitics up to detailed routing. Area is
standard cells plus 3,948 um2 of macros. The tree runs give setup after the
hook's repair, where the hold repair leaves 15 ps of margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - eeb68a3
     - synthesis, LANES 16
     -
     -
     -
     -
     -
     - 15,248
     - s1_first_synthesis.rst
   * - S2
     - d87b831
     - synthesis, LANES 8
     -
     -
     -
     -
     -
     - 15,001
     - s1_first_synthesis.rst
   * - D1
     - eeb68a3
     - detailed placement
     - +33.4
     -
     - -10.3
     -
     -
     -
     - d1_flow_bringup.rst
   * - D2
     - d87b831
     - detailed placement
     - -41.2
     - -343.6
     -
     -
     -
     -
     - d1_flow_bringup.rst
   * - P1
     - bd25f5a
     - detailed placement
     - -10.1
     - -20.5
     - -9.6
     -
     -
     - 15,769
     - p1_place.rst
   * - X1
     - 53c51c6 + region
     - detailed placement, failed
     - -154.0
     - -1,532.5
     - -10.9
     -
     -
     -
     - x1_peel_region.rst
   * - P2
     - 53c51c6
     - detailed placement (CI)
     - -10.1
     - -20.5
     - -9.6
     -
     -
     - 15,769
     - p2_place.rst
   * - P3
     - b119996, e9d362b
     - detailed placement
     - -1.7
     - -1.7
     - -6.7
     -
     -
     - 15,810
     - p3_place.rst
   * - T2
     - ea8d7b8
     - clock tree (R1, first)
     - -82.3
     - -2,453.1
     - +15.0
     -
     -
     -
     - t2_trees.rst
   * - T3
     - 7ad7b00
     - clock tree (R1)
     - +0.1
     - 0
     - +15.0
     -
     -
     -
     - t2_trees.rst
   * - T4
     - scratch
     - clock tree, SRAM tree
     - +0.1
     - 0
     - +15.0
     -
     -
     -
     - t2_trees.rst
   * - G1
     - R1
     - global route
     - -53.1
     - -1,502.3
     - +0.8
     - 0
     -
     - 16,843
     - g1_global_route.rst
   * - P4
     - 630b522, 65105bb
     - detailed placement
     - +28.0
     - 0
     - -9.8
     -
     -
     - 15,873
     - p3_place.rst
   * - T5
     - 65105bb
     - clock tree (R2)
     - +0.2
     - 0
     - +15.0
     -
     -
     -
     - t2_trees.rst
   * - G2
     - R2
     - global route
     - -0.9
     - -0.9
     - +15.0
     - 0
     -
     - 16,524
     - g1_global_route.rst
   * - R1
     - e9d362b, 7ad7b00
     - detailed route (fallback, not signed)
     -
     -
     -
     - 0
     - 2 (router)
     -
     - g1_global_route.rst
   * - R2
     - 918538c, 0ea046f
     - detailed route, GDS
     - +19.6 (sign-off, func SS)
     - 0
     - +10.7 (sign-off, FF)
     - 0
     - 2 (router), 0 judged by the deck
     - 16,369
     - f1_signoff.rst
   * - F1
     - 0ea046f
     - whole sign-off on R2
     - +19.6
     - 0
     - +10.7
     - 0
     - 2
     - 16,369
     - f1_signoff.rst
   * - E1
     - R2
     - post-route ECO, stopped
     -
     -
     -
     -
     - 3,122,290 (router, iteration 1)
     -
     - e1_eco_attempt.rst
   * - F2
     - 768cd8d
     - whole sign-off on R2
     - +19.6
     - 0
     - +10.7
     - 0
     - 2
     - 16,369
     - f2_signoff.rst
   * - F3
     - 768cd8d
     - whole sign-off on R2, pending list in place
     - +19.6
     - 0
     - +10.7
     - 0
     - 2
     - 16,369
     - f2_signoff.rst
   * - IR3
     - R2 with a new grid
     - grid only, ir check
     -
     -
     -
     -
     -
     -
     - r3_ir_breakdown.rst
   * - E2
     - R2
     - post-route ECO, converged
     - +17.1
     -
     - +9.7
     -
     - 2 (router, R2's own)
     -
     - e2_eco.rst
   * - R3a to R3d
     - 5a40184 to 23ca72c
     - placement to global route, stopped
     -
     -
     -
     - 0
     -
     -
     - r3_closure.rst
   * - R3
     - 7f0a2f9
     - detailed route, GDS (clean clone)
     - +13.6 (sign-off, func SS)
     - 0
     - -1.4 (sign-off, FF)
     - 0
     - 0 (router), 0 judged by the deck
     - 16,442
     - r3_closure.rst
   * - F4
     - 2588c59
     - whole sign-off on R3
     - +13.6
     - 0
     - -1.4
     - 0
     - 0
     - 16,442
     - r3_closure.rst, i1_idle_power.rst
   * - E3
     - 38dd470
     - post-route ECO on R3, stopped
     -
     -
     -
     -
     - 286 (router, pass 2 of the third try)
     -
     - r3_closure.rst
   * - E4
     - abe3a8a
     - post-route ECO on R3, touched nets, stopped
     -
     -
     -
     -
     - DRT-1231 on two untouched pins
     -
     - e4_eco.rst
   * - E5
     - 605bf96
     - post-route ECO on R3, every net routed again
     - +11.7 (flow)
     - 0
     - +5.6 (FF, timed as sign-off)
     - 0
     - 0 (router)
     - 16,442
     - e4_eco.rst
   * - F5
     - 305bcbe
     - whole sign-off on R3 with E5
     - +11.7
     - 0
     - +5.6
     - 0
     - 0
     - 16,442
     - f7_signoff.rst
   * - R4
     - b16ef15
     - fresh clone, make to GDS and ECO, equal to R3 and E5
     - +11.7
     - 0
     - +5.6
     - 0
     - 0 (router)
     - 16,442
     - f7_signoff.rst
   * - F6
     - df74988
     - whole sign-off on R4, cut off by a machine shutdown before its verdict was read
     -
     -
     -
     -
     -
     -
     - f7_signoff.rst
   * - F7
     - ebd8c5a
     - clean make signoff from an empty build folder, SIGNOFF PASS
     - +11.7
     - 0
     - +5.6
     - 0
     - 0 (router), 0 judged by the deck
     - 16,442
     - f7_signoff.rst
   * - P5
     - e007c0d, before its fixes
     - clock tree, exploratory: the new outline with port buffers of the wrong cell (HB3xp67) and two inputs unbuffered
     - +1.1
     - 0
     - +15.0 (flow margin)
     -
     -
     -
     - r5_outline.rst
   * - R5
     - e007c0d
     - ECO stage and views in a clone, twin of F8; its views are committed
     - +20.6
     - 0
     - +2.1 (before the ECO)
     - 0
     - 0 (router)
     - 16,440 at global route
     - r5_outline.rst
   * - F8
     - e007c0d, views of 538c7b8
     - release 1.0: make signoff in the working checkout from an empty build folder, SIGNOFF PASS, every own check passing
     - +20.6
     - 0
     - +2.2
     - 0
     - 0 (router), 0 judged by the deck
     - 16,440 at global route
     - f8_release.rst
   * - F9
     - 538c7b8
     - signoff run --release on F8's build
     - as F8
     - as F8
     - as F8
     - as F8
     - as F8
     - as F8
     - f8_release.rst
   * - E6
     - 538c7b8, with trial changes to the ECO stage
     - touched-net ECO route on the released database, 3 hold buffers at a 10 ps margin: 779 nets routed, 0 markers; stopped on a script error before its report
     -
     -
     -
     -
     - 0 (router)
     -
     - e6_touched_eco.rst
   * - E7
     - 2cd46b9, route script as in 3182cd7
     - release 1.1 ECO on release 1.0's rebuilt database: 21 cells and 4 hold buffers, 1,681 nets routed after one retry, 0 markers; SPEF and netlist unreadable for the new names
     -
     -
     - +9.66 (FF, hold session)
     -
     - 0 (router)
     -
     - r11_release.rst
   * - E8
     - 210fc37
     - E7 with the names fixed: 0 markers after one retry; sign-off setup -71.9 ps into the new registers, slew 340 ps on FRAME_SATURATED's net
     - -71.9 (sign-off, SS)
     -
     - +9.66 (FF, hold session)
     -
     - 0 (router)
     -
     - r11_release.rst
   * - E9
     - c3fb4e3
     - release 1.1 ECO as committed: 19 cells and 3 hold buffers, 1,674 nets routed after one retry, 0 markers
     - see F10
     -
     - +9.67 (FF, hold session)
     -
     - 0 (router)
     -
     - r11_release.rst
   * - F10
     - c3318e4
     - make signoff-r10 and make signoff-r11 with --record on the rebuilt release 1.0 and on E9
     - +20.6 / +14.3 (SS, sign-off, 1.0 / 1.1)
     -
     - +2.2 / +9.7 (FF, sign-off, 1.0 / 1.1)
     -
     - 0 judged
     -
     - r11_release.rst
   * - E10
     - 3d8f12f
     - ECO stitching only into the shortest chains: 17 hold buffers (13 on two wrf_stuff scan inputs at -60.4 and -50.4 ps), route left 577 markers between kept nets and its retry stopped on VDD; reverted in fd6b1d8
     -
     -
     - -60.4 (FF, hold session, before buffers)
     -
     - 577 (router)
     -
     - r11_release.rst
   * - E10b
     - (not committed)
     - patch step only, shortest chains' flops of the same ungated clock: scan hops of 113.3 and 131.8 um, no chain for the gated holding register; stopped
     -
     -
     -
     -
     -
     -
     - r11_release.rst
   * - E11
     - fd6b1d8
     - the committed ECO stage again after E10: log equal to E9's; make signoff-r11 on it SIGNOFF PASS (31 passed), and a --release run at 3 jobs SIGNOFF PASS
     - +14.3 (SS, sign-off)
     -
     - +9.7 (FF, sign-off)
     -
     - 0 judged
     -
     - r11_release.rst
   * - F11
     - 3d8f12f, with fd6b1d8 and db778f2 pulled before the ECO stage
     - make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record from an empty build folder, 3 h 07 min: release 1.0 SIGNOFF PASS (28 passed), release 1.1 SIGNOFF PASS (30 passed), every own check PASS but release 1.1's chain balance (pending)
     - +20.6 / +14.3 (SS, sign-off, 1.0 / 1.1)
     -
     - +2.2 / +9.7 (FF, sign-off, 1.0 / 1.1)
     -
     - 0 judged
     -
     - r11_release.rst
   * - F12
     - as F11
     - signoff run --release on release 1.1 (F11's build): SIGNOFF PASS, 31 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; record 18 of 18
     - +14.3 (SS, sign-off)
     -
     - +9.7 (FF, sign-off)
     -
     - 0 judged
     -
     - r11_release.rst
   * - E12
     - b059552 (working checkout, build of E11)
     - make r12 FLOW_THREADS=8: release 1.2's restitch, screen (one choice rejected at 9.55 ps of hold), selection (1,524 kept nets over the die, 48 in the changed nets' windows), route of 54 nets to 0 markers; checks-r12: 29 passed, frozen failed on logic before the six rewired flops were listed (then 9 of 9), record needed a recording run; every own check PASS, chain balance included
     - +14.3 (SS, sign-off)
     -
     - +9.7 (FF, sign-off)
     -
     - 0 judged
     -
     - r12_release.rst
   * - F13
     - 6fa52bd, clone held at that commit
     - make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record from an empty build folder, 4 h 30 min: release 1.0 SIGNOFF PASS (28 passed), release 1.1 SIGNOFF PASS (29 passed), release 1.2 SIGNOFF PASS (30 passed; goals met, 22 nets rerouted); every own check PASS but scan_shift on releases 1.1 and 1.2, which raced for one work folder (passes when run again apart), and release 1.1's listed chain balance; make signoff exit 1
     - +20.6 / +14.3 / +14.3 (SS, sign-off, 1.0 / 1.1 / 1.2)
     -
     - +2.2 / +9.7 / +9.7 (FF, sign-off, 1.0 / 1.1 / 1.2)
     -
     - 0 judged
     -
     - r12_release.rst
   * - F14
     - as F13
     - signoff run --release on release 1.2 (F13's build): SIGNOFF PASS, 31 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; coverage 100%; record 18 of 18
     - +14.3 (SS, sign-off)
     -
     - +9.7 (FF, sign-off)
     -
     - 0 judged
     -
     - r12_release.rst
   * - F15
     - 262bd00, clone held at that commit
     - make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record from an empty build folder, 3 h 40 min: release 1.0 SIGNOFF PASS (28 passed), release 1.1 SIGNOFF PASS (29 passed), release 1.2 SIGNOFF PASS (30 passed; goals met, 22 nets rerouted); every own check PASS on releases 1.0 and 1.2, scan_shift in each release's own folder included, and on release 1.1 all but its listed chain balance; make signoff exit 0; netlists equal F13's
     - +20.6 / +14.3 / +14.3 (SS, sign-off, 1.0 / 1.1 / 1.2)
     -
     - +2.2 / +9.7 / +9.7 (FF, sign-off, 1.0 / 1.1 / 1.2)
     -
     - 0 judged
     -
     - r12_release.rst
   * - F16
     - as F15
     - signoff run --release on release 1.2 (F15's build): SIGNOFF PASS, 31 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; coverage 100%; record 18 of 18
     - +14.3 (SS, sign-off)
     -
     - +9.7 (FF, sign-off)
     -
     - 0 judged
     -
     - r12_release.rst
   * - W0
     - f0e1657
     - clock tree, folded RTL with release 1.2's flow settings; idle 1.405 mW, workload 9.973 mW (TT estimate, flow/cts_power.tcl); 2,683 hold buffers
     - +6.5
     - 0
     - +14.9 (FF)
     -
     -
     -
     - i2_idle_respin.rst
   * - W1
     - f0e1657 with the W1 changes
     - clock tree; play-out products and report registers gated, BUFx4 root buffer, no dummy loads; scan addresses left free (96 flops); idle 1.079 mW, workload 8.966 mW; 3,545 hold buffers
     - -0.2
     - -0.2
     - +14.4 (FF)
     -
     -
     -
     - i2_idle_respin.rst
   * - W2
     - 26c4bed
     - clock tree; W1 with the scan addresses gated; idle 0.862 mW, workload 8.826 mW (9.77%); 4,336 hold buffers
     - +1.2
     - 0
     - +14.8 (FF)
     -
     -
     -
     - i2_idle_respin.rst
   * - W3
     - 26c4bed with gates for 4 registers and a BUFx2 root buffer, FLOW_THREADS=7
     - clock tree, stopped: port registers on the free trunk 110 ps after the mean (limit 58.8 ps); 5,606 hold buffers
     - 
     - 
     - 
     -
     -
     -
     - i2_idle_respin.rst
   * - W4
     - 26c4bed
     - make eco FLOW_THREADS=8 on W2's tree, then make checks: SIGNOFF FAIL, 27 passed, failed clocks (port skew 71.4 ps at SS, clock slew 193.9 ps at TT), rebuilt and record (all three in signoff/pending); idle 0.779 mW against 8.701 mW (8.95%); every other own check PASS, lef_compare included; 0 router markers
     - +9.4 (SS, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     -
     - 0 judged
     - 12,190
     - i2_idle_respin.rst
   * - W5
     - 26c4bed with -sink_clustering_size 10 -sink_clustering_max_diameter 30
     - clock tree; idle 0.860 mW, workload 9.005 mW (9.55%); 4,347 hold buffers; the free register tree's 110 sinks not clustered after all (the tree builder clusters only above 200 sinks); routed through the ECO's GDS, its checks not run
     - +2.1
     - 0
     - +14.8 (FF)
     -
     -
     -
     - i2_idle_respin.rst
   * - W6
     - 6b081a8 with the free leaf split, groups of 12 within 24 um behind BUFx4
     - clock tree: idle 0.922 mW, workload 8.886 mW (10.38%, estimate); make eco FLOW_THREADS=8 and make checks: SIGNOFF OPEN, 27 passed, clocks open (port skew 95.6 ps at SS on u_playout's gated branch, clock slew 76.0 ps at TT on 3 pins), idle 0.850 mW against 8.776 mW (9.69%); 0 router markers
     - +2.5 (SS, sign-off)
     - 0
     - +3.3 (FF, sign-off)
     -
     - 0 judged
     -
     - i2_idle_respin.rst
   * - W7
     - 7a709db (the flow's settings: groups of 16 within 36 um behind BUFx2)
     - clock tree: idle 0.896 mW, workload 8.860 mW (10.11%, estimate); make eco FLOW_THREADS=8 and make checks: SIGNOFF FAIL, 27 passed, failed clocks (clock slew 60.9 ps at TT on 3 pins; port skew 55.6 ps at SS passes), open rebuilt and record; idle 0.801 mW against 8.722 mW (9.18%); 0 router markers
     - +8.4 (SS, sign-off)
     - 0
     - +5.8 (FF, sign-off)
     -
     - 0 judged
     -
     - i2_idle_respin.rst
   * - W8
     - 02a9524, make eco FLOW_THREADS=8 on W7's routed database (the ECO upsizes clock buffers for clock-pin slew)
     - make checks: SIGNOFF FAIL, 29 passed, failed record only (runs/signoff.csv still held release 1.2's figures); clock slew 53.6 ps at TT, port skew 55.6 ps at SS; idle 0.801 mW against 8.722 mW (9.18%); every own check PASS; 0 router markers
     - +8.4 (SS, sign-off)
     - 0
     - +5.8 (FF, sign-off)
     -
     - 0 judged
     -
     - i2_idle_respin.rst
   * - F17
     - 02a9524 (release 2.0)
     - make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record from an empty build folder, 2 h 25 min, exit 0: SIGNOFF PASS, 29 passed, rebuilt 3 of 3; every own check PASS; idle 0.801 mW against 8.722 mW (9.18%); clock slew 53.6 ps at TT, port skew 55.6 ps at SS; final netlist equal to W8's; 0 router markers
     - +8.4 (SS, sign-off)
     - 0
     - +5.8 (FF, sign-off)
     -
     - 0 judged
     - 12,198
     - f17_release.rst
   * - F18
     - as F17
     - signoff run --release on F17's build: SIGNOFF PASS, 30 passed; mutants 28 of 30 and 20 of 20 by the own bench alone; coverage 100%; record 19 of 19
     - +8.4 (SS, sign-off)
     -
     - +5.8 (FF, sign-off)
     -
     - 0 judged
     -
     - f17_release.rst
   * - H1
     - 1d7fdf8
     - clock tree, release 2.0's design at 1.000 ns: 290 failing endpoints (SRAM read to the lane minimum, play-out products, filling multipliers); port skew 39.6 ps; SLVT 8.94%; bench frame_saturated fails at 1.000 ns
     - -104.7
     - -6,690
     - +28.6 (SS)
     -
     -
     - 14,737 at synthesis
     - h1_trial.rst
   * - H2
     - 2d11c2c
     - clock tree, first round of RTL changes: setup met; utilization at floorplan 53.6% (band missed); port skew 88.1 ps on the report registers
     - +0.03
     - 0
     - +18.1 (SS)
     -
     -
     - 15,300 at synthesis
     - h1_trial.rst
   * - H3
     - 314648e
     - global route on H2's placement with clock feeds: port skew 38.7 ps after the tree; the guard stopped global routing at 74.8 ps (free trunk port registers)
     - -0.17
     - -0.17
     - +22.3 (SS)
     -
     -
     - as H2
     - h1_trial.rst
   * - H4
     - f3fbdcf to 74ffab0
     - detailed route of the first candidate (lanes' area cut, feeds for the free trunk's port registers): 0 overflow, port skew 22.5 ps on global-route parasitics, 0 router markers; routed setup -18.8 ps at SS before the ECO (OpenSTA, flow SPEF), on frz_re to the filling operands
     - +0.71
     - 0
     - met (flow, merged mode)
     - 0
     -
     - 14,718 at synthesis
     - h1_trial.rst
   * - H5
     - c3a3098
     - sign-off of the mended RTL (demand-set clear, closing beats, fill_read): routed and through the post-route ECO, 0 markers; sign-off timing met in both modes at SS, TT and FF (setup +9.5 ps at SS, hold +1.6 ps at FF), port skew 31.4 ps
     - +9.5
     - 0
     - +1.6 (FF, sign-off)
     - 0
     - 0 judged
     - 14,786 at synthesis; 12,296 of standard cells in the final database (sign-off)
     - h5_mends.rst
   * - H6
     - e9daea5
     - column factors as registers, from an empty build: routed and through the post-route ECO, 0 markers; sign-off passed rtl and missed hold at SS by 1.3 ps on scan_in[2] to u_demand_acc.frame_flag
     - +11.8
     - 0
     - -1.3 (SS, sign-off)
     - 0
     - 0 judged
     - 14,695 at synthesis; 12,077 of standard cells in the final database (sign-off)
     - h6_column_factor.rst
   * - H7
     - b121051
     - post-route ECO again on H6's route, hold endpoints at SS and FF: sign-off timing met (hold +3.7 ps at FF); routing check failed on one Corner Spacing marker on M3
     - +9.9
     - 0
     - +3.7 (FF, sign-off)
     - 0
     - 0 judged
     - 12,078 of standard cells in the final database (sign-off)
     - h6_column_factor.rst
   * - H8
     - 1be7d74
     - route fix on H7's database (four nets routed again, metal only): sign-off SIGNOFF OPEN, 25 passed, every timing, clock, routing, DRC and LVS check among them (setup +10.0 ps at SS, hold +4.0 ps at FF, port skew 36.0 ps); bench, coverage, mutants and gatesim open on the pending list
     - +10.0
     - 0
     - +4.0 (FF, sign-off)
     - 0
     - 0 judged
     - 12,078 of standard cells in the final database (sign-off)
     - h6_column_factor.rst

T1 (t1_first_tree.rst) took P2 through the clock tree as a look ahead: setup
WNS -36.9 ps and hold met after the hook's repair, with 11,738 hold buffers.
R1 went on to detailed routing (59 minutes at 7 threads, the same two router
markers as R2) and a GDS only as a fallback; it was not signed off. The
sign-off figures of R2 are at every corner of both modes in f1_signoff.rst.
C1 (c1_check_faults.rst) records the floorplan check on damaged databases.
