# Idle power of release 1.2: the sign-off power check on the quiet window of the idle run
include = ["signoff/gully_sched_r12.toml"]
name = "gully_sched_r12_idle"

[power]
workload = "test=idle,case=directed.txt"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
