# gully_sched sign-off settings common to every release (follows the implementation)
include = ["signoff/gully_sched.limits.toml", "signoff/gully_sched.sources.toml"]

# The seven-metal stack, derived by flow/make_platform.py ('make platform')
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Our own behavioural models: the kit's OR a write into the old word, and
# fakeram7_64x256 ships none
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

# The scan ports carry no data in func; 500 ps fits in one core_clk cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Clock-domain crossings
# The register set goes to ring_clk and the status comes back through
# four-phase handshakes. Only req and ack cross as signals, each through a
# two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_set.ack", "u_cdc_set.req", "u_cdc_status.ack", "u_cdc_status.req"]
reason = "handshake request and acknowledge, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_set.hold", "u_cdc_status.hold"]
reason = "the holding register is loaded only while req is low and is copied by the destination in the cycle its synchronized req rises, so it is stable whenever it is sampled"

# The resets are asynchronous inputs released through two flops of their
# own clock. In shift the pins bypass the synchronizers, which the shift
# mode holds released by case analysis.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stage"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released by a two-flop synchronizer on ring_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement; the RTL leaves scan_in unread and scan_out tied low"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst = test_mode ? ~rst_n_in : reset_stage[1];"]
reason = "the raw-pin bypass serves scan test only, and functional operation and every bench run hold test_mode at 0"

[[coverage.exclude]]
module = "playout"
text = ["end else if (load_now) begin"]
reason = "cfg_conn and cfg_perm are clocked through a gate that opens only for a load or a reset, so their hold arm is reached only with scan_en high; the same line on cfg_load matches too and is reached by every play-out"

[[coverage.exclude]]
module = "peel_ctrl"
text = ["end else if (!pending_q) begin"]
reason = "the store takes a configuration's write in the cycle after it is raised, because its one-entry buffer has drained since the previous peel, so pending_q is low long before a SETTLE wait runs out"

[[coverage.exclude]]
module = "peel_ctrl"
text = ["if (!pending_q && !st_wr_busy)"]
reason = "DRAIN starts at least three cycles after the last write was raised (five at LANES = 8), and during a decomposition play-out reads come at least four cycles apart, so the write has left pending_q and the store buffer by then"

[[coverage.exclude]]
module = "cdc_handshake"
text = ["else if (!ack_sync)"]
reason = "at the specified clocks the settle count outlasts the acknowledge. Status: the source reset lasts at least two core edges and drops req on the first, and the count takes 32 more, so ack_sync is first tested 34 core cycles (34.0 ns at 1.000 ns) after req falls, while ack falls within three ring edges and ack_sync within one more core period and two core edges (33.0 ns). Set: two reset edges and 4 ring cycles (60 ns) against three core edges and two ring edges (23 ns)"

# The idle run again, with probes on the clock gate cells and the SRAM
# clock pins (tb/clock_watch.sv)
[[extra_bench]]
top = "gully_sched_tb"
files = ["tb/clock_watch.sv", "tb/gully_sched_tb.sv"]
defines = ["CLOCK_WATCH", "SRAM_CLOCK_GATES"]
plusargs = ["+test=idle +case=tests/cases/directed.txt"]

# Every run again with the SRAM clock gates forced open, so that a macro
# word used later than the cycle after its read comes back unknown
# (tb/sram_gates_open.sv)
[[extra_bench]]
top = "gully_sched_tb"
files = ["tb/sram_gates_open.sv", "tb/gully_sched_tb.sv"]
defines = ["SRAM_GATES_OPEN"]
plusargs = ["+test=workload +case=tests/cases/workload.txt",
            "+test=idle +case=tests/cases/directed.txt",
            "+test=core_reset +case=tests/cases/random_1.txt",
            "+test=ring_reset +case=tests/cases/random_2.txt",
            "+test=overrun +case=tests/cases/random_1.txt",
            "+test=backpressure +case=tests/cases/random_2.txt",
            "+test=saturation +case=tests/cases/saturation.txt",
            "+test=registers +case=tests/cases/extremes.txt",
            "+test=directed +case=tests/cases/directed.txt",
            "+test=random +case=tests/cases/random_1.txt",
            "+test=random +case=tests/cases/random_2.txt",
            "+test=frame_saturated +case=tests/cases/saturation.txt"]

# Clears after a core reset and after close frame syncs, and the closing
# beats of cut streams (tb/defect_tb.sv)
[[extra_bench]]
top = "defect_tb"
files = ["tb/defect_tb.sv"]
plusargs = ["+test=clear_restart", "+test=close_syncs", "+test=cut_closing",
            "+test=cut_closing_sweep"]

# The peel loop checker (tb/peel_bound.sv) is no extra bench here, because it
# reads the peel controller by name and the mutant runs simulate a flattened
# design without those names. It runs from make peel-bound-runs instead.
