# gully_sched sign-off configuration (follows the implementation)
include = ["signoff/gully_sched.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/gully_sched/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gully_sched/base/6_final.odb"
gds = "build/flow/results/asap7/gully_sched/base/6_final.gds"

# own behavioural models: the kit's OR a write into the old word, and 64x256 has none
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gully_sched.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gully_sched.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"
