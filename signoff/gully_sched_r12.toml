# gully_sched release 1.2 sign-off configuration: the core scan chains of
# release 1.1 rebalanced by a metal-only ECO on its routed database
include = ["signoff/gully_sched.common.toml"]
design = "build/r11/src/design.json"

# The function, the RTL and the synthesis are release 1.1's.
[vars]
odb = "build/flow/results/asap7/gully_sched/r12/6_final.odb"
synth = "build/flow/results/asap7/gully_sched/r11/1_2_yosys_names.v"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/flow/results/asap7/gully_sched/r12/6_final.gds"

[frozen]
start = "build/flow/results/asap7/gully_sched/r11/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers", "logic"]
# The logic check reads a changed scan input as a changed input: these are
# the six flops whose SI the restitch rewires (the two that change chain and
# the four that now follow another flop). Their D, clock and cell are
# release 1.1's, and the equiv check proves every register with scan_en at 0.
except = ["u_wrf_stuff.row_slack[0][12]",
          "u_wrf_stuff.row_slack[10][20]",
          "u_wrf_stuff.row_slack[1][12]",
          "u_wrf_stuff.row_state[22][2]",
          "u_wrf_stuff.row_slack[21][2]",
          "u_wrf_stuff.demand_s2[22]"]
reason = "release 1.2 moves two core scan flops between chains by rewiring scan inputs on release 1.1's routed database; no cell is added, removed, moved or resized, so only the scan inputs of the six flops listed differ"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# The committed hand-off views are those of release 1.2
[[rebuilt]]
committed = "views/gully_sched.lef"
built = "build/r12/views/gully_sched.lef"

[[rebuilt]]
committed = "views/gully_sched_ss.lib"
built = "build/r12/views/gully_sched_ss.lib"

[[rebuilt]]
committed = "views/gully_sched_ff.lib"
built = "build/r12/views/gully_sched_ff.lib"

# The idle run again, with probes on the clock gate cells and the SRAM
# clock pins
[[extra_bench]]
top = "gully_sched_tb"
files = ["build/r11/src/tb/clock_watch.sv", "build/r11/src/tb/gully_sched_tb.sv"]
defines = ["CLOCK_WATCH", "SRAM_CLOCK_GATES"]
plusargs = ["+test=idle +case=build/r11/src/tests/cases/directed.txt"]

# Every run again with the SRAM clock gates forced open
[[extra_bench]]
top = "gully_sched_tb"
files = ["build/r11/src/tb/sram_gates_open.sv", "build/r11/src/tb/gully_sched_tb.sv"]
defines = ["SRAM_GATES_OPEN"]
plusargs = ["+test=workload +case=build/r11/src/tests/cases/workload.txt",
            "+test=idle +case=build/r11/src/tests/cases/directed.txt",
            "+test=core_reset +case=build/r11/src/tests/cases/random_1.txt",
            "+test=ring_reset +case=build/r11/src/tests/cases/random_2.txt",
            "+test=overrun +case=build/r11/src/tests/cases/random_1.txt",
            "+test=backpressure +case=build/r11/src/tests/cases/random_2.txt",
            "+test=saturation +case=build/r11/src/tests/cases/saturation.txt",
            "+test=registers +case=build/r11/src/tests/cases/extremes.txt",
            "+test=directed +case=build/r11/src/tests/cases/directed.txt",
            "+test=random +case=build/r11/src/tests/cases/random_1.txt",
            "+test=random +case=build/r11/src/tests/cases/random_2.txt",
            "+test=frame_saturated +case=build/r11/src/tests/cases/saturation.txt"]
