# gully_sched release 3.0 sign-off configuration (the 1 GHz speed grade)
include = ["signoff/gully_sched.common.toml"]
design = "design.json"

# -D odb=... judges another database, such as the clock tree's, with
# --only power
[vars]
odb = "build/flow/results/asap7/gully_sched/fix/6_final.odb"

[files]
synth = "build/flow/results/asap7/gully_sched/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/gully_sched/fix/6_final.gds"

# Standard-cell power of the workload at 1 GHz: release 2.0's 8.722 mW
# scaled to the clock is 10.26 mW, and the rest is the leakage that SLVT
# repair may spend
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.5

# Synthesis takes total_bits for a state machine, since every value it
# loads is a constant, and recodes it one-hot in 27 registers
# (u_wrf_stuff.total_bits[0] to [26] in the netlist), so its five RTL bits
# have no partner of the same meaning.
[[retimed]]
registers = ["u_wrf_stuff.total_bits*"]
reason = "yosys fsm recodes total_bits (the normalize step's bit count) one-hot in 27 registers"

# The committed hand-off views are this release's
[[rebuilt]]
committed = "views/gully_sched.lef"
built = "build/views/gully_sched.lef"

[[rebuilt]]
committed = "views/gully_sched_ss.lib"
built = "build/views/gully_sched_ss.lib"

[[rebuilt]]
committed = "views/gully_sched_ff.lib"
built = "build/views/gully_sched_ff.lib"
