# gully_sched release 1.1 sign-off configuration: the FRAME_SATURATED ECO on
# the routed database of release 1.0
include = ["signoff/gully_sched.common.toml"]
design = "build/r11/src/design.json"

# files.odb may be pointed at another database with -D odb=... (the
# netlist check ahead of the ECO). files.synth is the release's synthesis
# of the patched RTL with its generated names _N_ renamed r11s_N_ by
# flow/distinct_names.py, so that none coincides with a generated name of
# release 1.0's database that means another net or cell, and with each
# unnamed register that flow/register_map.py pairs by a unique signature
# named as its twin in release 1.0's synthesized netlist (make r11-names).
[vars]
odb = "build/flow/results/asap7/gully_sched/r11/6_final.odb"
synth = "build/flow/results/asap7/gully_sched/r11/1_2_yosys_names.v"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/flow/results/asap7/gully_sched/r11/6_final.gds"

[frozen]
start = "build/flow/results/asap7/gully_sched/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The five registers of FRAME_SATURATED, each a scan flop on the nearest
# leaf of its reference register's tree. No released cell is removed: the
# netlist of release 1.0 has no gate for STATUS bit 2, whose constant read
# synthesis folded into the read multiplexer.
except = ["u_demand_acc.swap_seen$_SDFF_PP0_",
          "u_demand_acc.frame_flag$_SDFF_PP0_",
          "u_demand_acc.frame_saturated$_SDFFE_PP0P_",
          "u_cdc_status.hold[114]$_DFFE_PP_",
          "u_cdc_status.dst_data[114]$_SDFFE_PP0P_"]
reason = "release 1.1 adds FRAME_SATURATED by script on the routed database of release 1.0: the in-frame flag, the frame sync seen in cycle 2 and the bit itself in demand_acc, and bit 114 of the status handshake's holding register and ring copy, as sinks of the existing clock trees"

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1500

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
