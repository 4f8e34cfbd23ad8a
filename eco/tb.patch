diff --git a/design.json b/design.json
index d841170..618fae2 100644
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=registers +case=tests/cases/extremes.txt",
       "+test=directed +case=tests/cases/directed.txt",
       "+test=random +case=tests/cases/random_1.txt",
-      "+test=random +case=tests/cases/random_2.txt"
+      "+test=random +case=tests/cases/random_2.txt",
+      "+test=frame_saturated +case=tests/cases/saturation.txt"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/gully_sched_tb.sv b/tb/gully_sched_tb.sv
index d28633d..f596d3a 100644
--- a/tb/gully_sched_tb.sv
+++ b/tb/gully_sched_tb.sv
@@ -339,6 +339,12 @@ module gully_sched_tb;
     bit      cut_allowed = 0;
     bit      cut_required = 0;
     bit      lenient = 0;
+    bit      from_demand = 0;
+    string   name = "";
+    bit      late_valid = 0;
+    int      late_src = 0;
+    int      late_dst = 0;
+    int      late_count = 0;
   endclass
 
   class stream_t;
@@ -362,11 +368,64 @@ module gully_sched_tb;
     int      cuts;
     int      cuts_ambiguous;
     bit      saturated;
+    bit      frame_saturated;
     int      wave;
     bit      wave_known;
     bit      counters_ok;
   endclass
 
+  // Expected history of one STATUS bit in the core, for reads of the ring
+  // copy. A read may return the core value of any moment from the copy age
+  // before its edge to one ring cycle after it, and copies never go back.
+  class status_bit_t;
+    real   at[$];
+    bit    value[$];
+    int    seen = 0;
+    real   slowest = 0.0;
+
+    function void restart(real t, bit v);
+      at = '{t};
+      value = '{v};
+      seen = 0;
+    endfunction
+
+    function void change(real t, bit v);
+      if (value.size() > 0 && value[$] == v)
+        return;
+      at.push_back(t);
+      value.push_back(v);
+    endfunction
+
+    function int index_at(real t);
+      int k = 0;
+      while (k + 1 < at.size() && at[k + 1] <= t)
+        k++;
+      return k;
+    endfunction
+
+    function bit accepts(real t, real age_ns, real ring_ns, bit observed);
+      int first = index_at(t - age_ns);
+      int last = index_at(t + ring_ns);
+      if (first < seen)
+        first = seen;
+      for (int k = first; k <= last; k++)
+        if (value[k] == observed) begin
+          if (k > seen && t - at[k] > slowest)
+            slowest = t - at[k];
+          seen = k;
+          return 1;
+        end
+      return 0;
+    endfunction
+
+    function bit expected_at(real t);
+      return value[index_at(t)];
+    endfunction
+  endclass
+
+  status_bit_t saturated_track = new();
+  status_bit_t frame_track = new();
+
   // output snapshot of the current cycle
   logic         o_rpt_ready;
   logic         o_cfg_load;
@@ -403,6 +462,17 @@ module gully_sched_tb;
   int           demand[32][32];
   bit           saturated_expected = 0;
 
+  // FRAME_SATURATED: the in-frame flag of the collecting set and the bit
+  // renewed at every frame sync
+  bit           frame_flag = 0;
+  bit           frame_saturated_expected = 0;
+
+  // report in cycle 1 after a frame sync
+  int           late_at = -1;
+  int           late_src = 0;
+  int           late_dst = 0;
+  int           late_count = 0;
+
   // residual ready policy: 0 high, 1 random, 2 low
   int           ready_mode = 0;
   int           ready_percent = 50;
@@ -494,6 +564,26 @@ module gully_sched_tb;
     guard_q.push_back(int'(at));
   endfunction
 
+  // Under F = 0 a frame has no slack and no configuration, so its stream is
+  // the frozen demand itself and the start wave stays.
+  function automatic decomp_t demand_decomp(string name);
+    decomp_t d = new();
+    d.closed = 1;
+    for (int i = 0; i < 32; i++)
+      for (int j = 0; j < 32; j++)
+        if (demand[i][j] != 0 && !(i == 31 && j == 31)) begin
+          d.beat_src.push_back(i);
+          d.beat_dst.push_back(j);
+          d.beat_count.push_back(demand[i][j]);
+        end
+    d.beat_src.push_back(31);
+    d.beat_dst.push_back(31);
+    d.beat_count.push_back(demand[31][31]);
+    d.wave = wave_expected;
+    d.name = name;
+    return d;
+  endfunction
+
   function automatic void on_core_reset(int c);
     reset_epoch++;
     streams.delete();
@@ -520,6 +610,9 @@ module gully_sched_tb;
     wave_expected = 0;
     wave_known = 1;
     saturated_expected = 0;
+    frame_flag = 0;
+    frame_saturated_expected = 0;
+    late_at = -1;
     prev_stall = 0;
     taken_before = 0;
     awaiting_ready = 1;
@@ -578,6 +671,19 @@ module gully_sched_tb;
     if (plan.wave_lost)
       wave_known = 0;
 
+    // The edge that ends cycle 2 is 1.5 periods after this falling edge.
+    frame_saturated_expected = frame_flag;
+    frame_flag = 0;
+    frame_track.change($realtime + 1.5 * period_ns, frame_saturated_expected);
+    if (plan.late_valid) begin
+      late_at = c + 1;
+      late_src = plan.late_src;
+      late_dst = plan.late_dst;
+      late_count = plan.late_count;
+    end
+    if (plan.from_demand)
+      plan.decomp = demand_decomp(plan.name);
+
     pending = null;
     pending_stream = null;
     if (plan.skip)
@@ -679,6 +785,7 @@ module gully_sched_tb;
     item.cuts = cuts_seen;
     item.cuts_ambiguous = cuts_ambiguous;
     item.saturated = saturated_expected;
+    item.frame_saturated = frame_saturated_expected;
     item.wave = wave_expected;
     item.wave_known = wave_known;
     item.counters_ok = counters_ok;
@@ -819,6 +926,8 @@ module gully_sched_tb;
         if (demand[rpt_src][rpt_dst] >= 65535) begin
           demand[rpt_src][rpt_dst] = 65535;
           saturated_expected = 1;
+          frame_flag = 1;
+          saturated_track.change($realtime - period_ns / 2.0, 1'b1);
         end
       end
     end
@@ -857,6 +966,14 @@ module gully_sched_tb;
         rpt_dst = plan.report_dst;
         rpt_count = plan.report_count;
       end
+    end else if (cycle == late_at) begin
+      if (!o_rpt_ready)
+        fail("rpt_ready low in cycle 1 after the frame sync, the cycle-1 report cannot be sent");
+      rpt_valid = 1'b1;
+      rpt_src = late_src;
+      rpt_dst = late_dst;
+      rpt_count = late_count;
+      late_at = -1;
     end else if (queued_src.size() > 0) begin
       blocked = plan != null && plan.report_valid && cycle >= plan.at - 1;
       if (!blocked && o_rpt_ready) begin
@@ -933,6 +1050,9 @@ module gully_sched_tb;
   int            ring_reset_len = 6;
   bit            ring_noise = 0;
   int            ring_words = 0;
+  bit            ring_timed[int];
+  real           ring_taken_ns[int];
+  real           ring_fall_ns = 0.0;
 
   function automatic void ring_finish(int id, bit dropped, logic [31:0] data);
     if (id < 0)
@@ -978,6 +1098,8 @@ module gully_sched_tb;
     ring_in_valid = 1'b1;
     ring_in_data = q.word;
     ring_words++;
+    if (ring_timed.exists(q.id))
+      ring_taken_ns[q.id] = $realtime + 5.0;
     if (r >= fall + 1 && r <= rise + 3) begin
       ring_finish(q.id, 1, '0);
       return;
@@ -1007,6 +1129,7 @@ module gully_sched_tb;
     bit            quiet;
     int            pick;
     rcycle++;
+    ring_fall_ns = $realtime;
     ring_evaluate(rcycle);
 
     if (rcycle == ring_reset_at) begin
@@ -1314,8 +1437,9 @@ module gully_sched_tb;
       void'(poll_queue.pop_front());
       if (any_dropped || syncs_done != item.syncs || reset_epoch != item.epoch)
         continue;
-      if (value[0][1] != 1'b1 || value[0][0] != item.saturated)
-        fail($sformatf("STATUS %h after %s, SATURATED %b and SET_TAKEN 1 expected", value[0], item.d.name, item.saturated));
+      if (value[0][1] != 1'b1 || value[0][0] != item.saturated || value[0][2] != item.frame_saturated)
+        fail($sformatf("STATUS %h after %s, SATURATED %b, SET_TAKEN 1 and FRAME_SATURATED %b expected",
+                       value[0], item.d.name, item.saturated, item.frame_saturated));
       if (!item.counters_ok)
         continue;
       if (value[1][15:0] != 16'(item.completed))
@@ -1714,7 +1838,7 @@ module gully_sched_tb;
       fail($sformatf("report offered in the first ready cycle %0d not taken (last taken %0d)", first_ready, last_taken));
     ring_idle(30);
     read_counters(value);
-    if (value[3][15:0] != 1 || value[1][15:0] != 0 || value[2][15:0] != 0 || value[7] != 0 || value[0][1] != 1)
+    if (value[3][15:0] != 1 || value[1][15:0] != 0 || value[2][15:0] != 0 || value[7] != 0 || value[0] != 32'h2)
       fail($sformatf("after the core reset: SKIPPED %0d FRAMES %0d OVERRUNS %0d START_WAVE %0d STATUS %h",
                      value[3], value[1], value[2], value[7], value[0]));
 
@@ -1730,6 +1854,8 @@ module gully_sched_tb;
     reg_read(8'h10, data);
     if (data[1] != 1)
       fail("set not received again after a core reset between frames");
+    if (data[2] != 0 || data[0] != 0)
+      fail($sformatf("STATUS %h after a core reset between frames, SATURATED and FRAME_SATURATED 0 expected", data));
     run_case(0, 1, 1, 1);
     drain();
 
@@ -1751,7 +1877,7 @@ module gully_sched_tb;
     idle(300);
     ring_idle(30);
     read_counters(value);
-    if (value[3][15:0] != 16'(SKIP_TRAIN) || value[1][15:0] != 0 || value[2][15:0] != 0 || value[0][1] != 0)
+    if (value[3][15:0] != 16'(SKIP_TRAIN) || value[1][15:0] != 0 || value[2][15:0] != 0 || value[0] != 0)
       fail($sformatf("after %0d frame syncs without a set: SKIPPED %0d FRAMES %0d OVERRUNS %0d STATUS %h",
                      SKIP_TRAIN, value[3], value[1], value[2], value[0]));
     else
@@ -2167,6 +2293,442 @@ module gully_sched_tb;
     check_overrun_ready("second overrun");
   endtask
 
+  // ------------------------------------------------------------------
+  // FRAME_SATURATED
+  // ------------------------------------------------------------------
+
+  // A STATUS copy on the ring is about 10 ring cycles old. We allow twice
+  // that before a change in the core must show in a read.
+  localparam real STATUS_AGE_NS = 200.0;
+  localparam int  STATUS_SETTLE = 25;
+
+  int  zero_set = -1;
+  int  busy_set = -1;
+  bit  watch_on = 0;
+  bit  watch_busy = 0;
+  bit  watch_failed = 0;
+  int  watch_reads = 0;
+  real core_rise_ns = 0.0;
+
+  always @(posedge core_rst_n)
+    core_rise_ns = $realtime;
+
+  function automatic int ring_push_timed(logic [7:0] addr, int not_before = 0, bit force_send = 0);
+    int id = ring_push(2'd2, NODE, addr, 0, 0, 0, force_send, not_before);
+    ring_timed[id] = 1;
+    return id;
+  endfunction
+
+  task automatic ring_wait_timed(int id, output logic [31:0] data, output bit dropped, output real taken_ns);
+    ring_wait(id, data, dropped);
+    taken_ns = ring_taken_ns.exists(id) ? ring_taken_ns[id] : -1.0;
+    ring_taken_ns.delete(id);
+    ring_timed.delete(id);
+  endtask
+
+  // ring cycle whose word is taken on the first ring edge after t_ns
+  function automatic int ring_cycle_after(real t_ns);
+    return rcycle + $rtoi($floor((t_ns - ring_fall_ns - 5.0) / 10.0)) + 1;
+  endfunction
+
+  // STATUS read over and over, each against the expected history
+  task automatic status_watch();
+    logic [31:0] value;
+    bit          dropped;
+    real         taken;
+    int          id;
+    forever begin
+      while (!watch_on || watch_failed)
+        @(posedge ring_clk);
+      watch_busy = 1;
+      id = ring_push_timed(8'h10);
+      ring_wait_timed(id, value, dropped, taken);
+      if (!dropped) begin
+        watch_reads++;
+        if (!saturated_track.accepts(taken, STATUS_AGE_NS, 10.0, value[0])) begin
+          fail($sformatf("STATUS %h taken at %0.3f ns: SATURATED %b, %b expected at that time",
+                         value, taken, value[0], saturated_track.expected_at(taken)));
+          watch_failed = 1;
+        end
+        if (!frame_track.accepts(taken, STATUS_AGE_NS, 10.0, value[2])) begin
+          fail($sformatf("STATUS %h taken at %0.3f ns: FRAME_SATURATED %b, %b expected at that time (it changes only on the edge that ends cycle 2 of a frame sync)",
+                         value, taken, value[2], frame_track.expected_at(taken)));
+          watch_failed = 1;
+        end
+      end
+      watch_busy = 0;
+      ring_idle(2);
+    end
+  endtask
+
+  task automatic watch_start();
+    saturated_track.restart($realtime, saturated_expected);
+    frame_track.restart($realtime, frame_saturated_expected);
+    watch_on = 1;
+  endtask
+
+  task automatic watch_stop();
+    watch_on = 0;
+    while (watch_busy)
+      @(posedge ring_clk);
+  endtask
+
+  task automatic check_status(string what, bit taken = 1);
+    logic [31:0] value;
+    logic [31:0] expected = {29'd0, frame_saturated_expected, taken, saturated_expected};
+    reg_read(8'h10, value);
+    if (value !== expected)
+      fail($sformatf("%s: STATUS %h, expected %h (FRAME_SATURATED %b, SET_TAKEN %b, SATURATED %b)",
+                     what, value, expected, expected[2], expected[1], expected[0]));
+  endtask
+
+  task automatic queue_report(int src, int dst, int count);
+    queued_src.push_back(src);
+    queued_dst.push_back(dst);
+    queued_count.push_back(count);
+  endtask
+
+  function automatic sync_plan_t demand_plan(string name);
+    sync_plan_t p = new();
+    p.from_demand = 1;
+    p.name = name;
+    return p;
+  endfunction
+
+  // A decomposition under the busy set that the next frame sync abandons
+  function automatic sync_plan_t busy_plan();
+    sync_plan_t p = new();
+    p.decomp = empty_decomp();
+    p.decomp.name = "abandoned frame";
+    return p;
+  endfunction
+
+  task automatic stage_set(int index);
+    for (int a = 1; a <= 6; a++)
+      reg_write(a, sets[index].written[a], sets[index].value[a]);
+  endtask
+
+  task automatic commit_staged(int index);
+    reg_write(0, 3, 1);
+    committed_set = index;
+    set_ready_cycle = cycle + commit_margin;
+  endtask
+
+  // Frame sync at the usual gap, with STATUS read shortly before it and again
+  // once the new copy has had time to arrive. frame_saturated is the value
+  // the scenario is built to give, and the bench's own count must agree.
+  task automatic status_sync(sync_plan_t p, string what, bit frame_saturated, bit taken = 1,
+                             bit commit_zero = 0);
+    wait_drained();
+    p.at = last_sync + FRAME_GAP;
+    if (p.at < set_ready_cycle)
+      p.at = set_ready_cycle;
+    if (p.at < cycle + 200)
+      p.at = cycle + 200;
+    wait_cycle(p.at - 150);
+    check_status($sformatf("last cycles of %s", what), taken);
+    if (cycle > p.at - 3)
+      fail("STATUS read ahead of the frame sync ran late");
+    issue_sync(p);
+    if (frame_saturated_expected != frame_saturated)
+      fail($sformatf("bench count gives FRAME_SATURATED %b for %s, the scenario %b",
+                     frame_saturated_expected, what, frame_saturated));
+    if (commit_zero)
+      commit_staged(zero_set);
+    ring_idle(STATUS_SETTLE);
+    check_status($sformatf("frame sync that closes %s", what), taken);
+  endtask
+
+  // The zero set must be in the core by the overrun, so that the newly frozen
+  // set is decomposed under F = 0.
+  task automatic early_overrun(sync_plan_t p, int offset, bit zero_needed);
+    wait_drained();
+    p.at = last_sync + offset;
+    p.overrun = 1;
+    p.wave_lost = 1;
+    p.cut_allowed = 1;
+    if (zero_needed && set_ready_cycle > p.at)
+      fail($sformatf("zero set committed too late for the overrun %0d cycles in", offset));
+    issue_sync(p);
+  endtask
+
+  // Ring reads on every edge from before the fall of core_rst_n to the 13th
+  // edge after its rise. The copy holds through the reset and the first edge
+  // after it, and from the tenth edge SATURATED and FRAME_SATURATED read 0.
+  task automatic core_reset_scan(int fall_at, int len, int index);
+    int          ids[$];
+    logic [31:0] data;
+    logic [31:0] last_copy = {29'd0, frame_saturated_expected, 1'b1, saturated_expected};
+    bit          dropped;
+    bit          cleared = 0;
+    bit          seen_first = 0;
+    bit          seen_tenth = 0;
+    real         taken;
+    real         fall_ns = fall_at * period_ns;
+    real         rise_ns = (fall_at + len) * period_ns;
+    int          first = ring_cycle_after(fall_ns - 25.0);
+    int          last = ring_cycle_after(rise_ns) + 12;
+    int          ring_edge;
+    int          cleared_edge = -1;
+
+    if (last_copy != 32'h7)
+      fail($sformatf("core reset %0d planned after a frame that did not saturate", index));
+    core_reset_len = len;
+    core_reset_at = fall_at;
+    queued_src.delete();
+    queued_dst.delete();
+    queued_count.delete();
+    for (int m = first; m <= last; m++)
+      ids.push_back(ring_push_timed(8'h10, m));
+
+    foreach (ids[k]) begin
+      ring_wait_timed(ids[k], data, dropped, taken);
+      if (dropped) begin
+        fail($sformatf("core reset %0d: STATUS read lost", index));
+        continue;
+      end
+      if (k == 0 && taken > fall_ns)
+        fail($sformatf("core reset %0d: first STATUS read at %0.3f ns, after the fall at %0.3f ns", index, taken, fall_ns));
+      if (taken < rise_ns) begin
+        if (data != last_copy)
+          fail($sformatf("core reset %0d: STATUS %h %0.1f ns after core_rst_n fell, the ring copy %h must stay",
+                         index, data, taken - fall_ns, last_copy));
+        continue;
+      end
+      ring_edge = $rtoi($ceil((taken - rise_ns) / 10.0));
+      seen_first |= ring_edge == 1;
+      seen_tenth |= ring_edge == 10;
+      if (ring_edge == 1) begin
+        if (data != last_copy)
+          fail($sformatf("core reset %0d: STATUS %h on the first ring edge after core_rst_n rises, the last copy %h expected",
+                         index, data, last_copy));
+      end else if (ring_edge >= 10) begin
+        if (data[2] || data[0])
+          fail($sformatf("core reset %0d: STATUS %h on ring edge %0d after core_rst_n rises, SATURATED and FRAME_SATURATED 0 expected",
+                         index, data, ring_edge));
+      end else if (data[2] != data[0] || (cleared && data[2]))
+        fail($sformatf("core reset %0d: STATUS %h on ring edge %0d after core_rst_n rises, bits 0 and 2 must go from the last copy to 0 together and stay",
+                       index, data, ring_edge));
+      else if (!data[2] && !cleared) begin
+        cleared = 1;
+        cleared_edge = ring_edge;
+      end
+    end
+    if (!seen_first || !seen_tenth)
+      fail($sformatf("core reset %0d: no STATUS read on the first or the tenth ring edge after the rise", index));
+    wait_cycle(core_rise + 4);
+    if (core_rise_ns < rise_ns - 0.01 || core_rise_ns > rise_ns + 0.01)
+      fail($sformatf("core_rst_n rose at %0.3f ns, planned for %0.3f ns", core_rise_ns, rise_ns));
+    note($sformatf("core reset %0d, %0d cycles: reset values on the ring from edge %0d after the rise",
+                   index, len, cleared_edge < 0 ? 10 : cleared_edge));
+  endtask
+
+  // A frame that saturates, a core reset in the middle of the next frame,
+  // and again, each reset 11 cycles later against the one before. The
+  // offsets span about two status transfers, so several resets fall inside
+  // one.
+  task automatic core_reset_sweep(int count);
+    int          anchor = cycle;
+    int          fall_at;
+    sync_plan_t  p;
+    logic [31:0] data;
+    for (int i = 0; i < count; i++) begin
+      fall_at = anchor + 3200 + 11 * i;
+      if (i > 0) begin
+        wait_ready();
+        ring_idle(20);
+        reg_read(8'h10, data);
+        if (data != 32'h2)
+          fail($sformatf("STATUS %h after core reset %0d, SET_TAKEN alone expected", data, i - 1));
+      end
+      queue_report(16 + i % 8, (3 * i) % 32, 65535);
+      wait_drained();
+      p = demand_plan($sformatf("saturated frame before core reset %0d", i));
+      p.at = anchor + 700;
+      issue_sync(p);
+      drain();
+      if (cycle > fall_at - 60)
+        fail($sformatf("saturated frame before core reset %0d ran into the reset", i));
+      core_reset_scan(fall_at, 10 + 10 * (i % 4), i);
+      anchor = core_rise;
+    end
+    wait_ready();
+    ring_idle(20);
+  endtask
+
+  // The copy returns to 0 with the ring registers (the first answered word
+  // reads 0) and comes back from the core by the tenth edge after the rise.
+  task automatic status_ring_reset(int phase, int len);
+    int          ids[$];
+    logic [31:0] data;
+    logic [31:0] core = {29'd0, frame_saturated_expected, 1'b1, saturated_expected};
+    bit          dropped;
+    bit          back = 0;
+    real         taken;
+    int          fall = rcycle + 4 + phase;
+    int          rise = fall + len;
+
+    ring_reset_len = len;
+    ring_reset_at = fall;
+    for (int k = 0; k < 13; k++)
+      ids.push_back(ring_push_timed(8'h10, rise + k, 1));
+    foreach (ids[k]) begin
+      ring_wait_timed(ids[k], data, dropped, taken);
+      // words before the fifth edge are dropped, and an answer fails in ring_evaluate
+      if (k < 4)
+        continue;
+      if (dropped)
+        fail($sformatf("ring reset at phase %0d: STATUS read on edge %0d after the rise lost", phase, k + 1));
+      else if (k == 4) begin
+        if (data != 0)
+          fail($sformatf("ring reset at phase %0d: STATUS %h on the first answered word, 0 expected", phase, data));
+      end else if (k >= 9) begin
+        if (data != core)
+          fail($sformatf("ring reset at phase %0d: STATUS %h on ring edge %0d after ring_rst_n rises, the core's %h expected",
+                         phase, data, k + 1, core));
+      end else if (data == core)
+        back = 1;
+      else if (data != 0 || back)
+        fail($sformatf("ring reset at phase %0d: STATUS %h on ring edge %0d after ring_rst_n rises, 0 or then the core's %h expected",
+                       phase, data, k + 1, core));
+    end
+    committed_set = -1;
+  endtask
+
+  task automatic test_frame_saturated();
+    sync_plan_t p;
+
+    sets.push_back(make_set(0, 32, 1, 0, 0, 1));
+    zero_set = sets.size() - 1;
+    sets.push_back(make_set(2048, 32, 1, 0, 0, 1));
+    busy_set = sets.size() - 1;
+    program_set(zero_set);
+    wait_set_taken();
+    fork
+      status_watch();
+    join_none
+    watch_start();
+
+    // limit of a counter
+    status_sync(demand_plan("frame after the reset"), "the empty frame after the reset", 0);
+    queue_report(6, 6, 65534);
+    queue_report(6, 7, 30000);
+    queue_report(6, 7, 35534);
+    status_sync(demand_plan("frame of 65,534"), "a frame whose counters reach 65,534", 0);
+    queue_report(3, 4, 40000);
+    queue_report(3, 4, 25535);
+    status_sync(demand_plan("frame of 65,535"), "a frame with a counter summed to exactly 65,535", 1);
+    queue_report(1, 1, 100);
+    status_sync(demand_plan("frame after a saturated one"), "a frame without saturation after a saturated one", 0);
+
+    // frame-sync cycle and the cycle after it
+    queue_report(2, 2, 5);
+    p = demand_plan("frame closed by a cycle-0 report");
+    p.report_valid = 1;
+    p.report_src = 9;
+    p.report_dst = 10;
+    p.report_count = 65535;
+    status_sync(p, "a frame closed by a saturating report in cycle 0", 1);
+    p = demand_plan("frame before a cycle-1 report");
+    p.late_valid = 1;
+    p.late_src = 12;
+    p.late_dst = 13;
+    p.late_count = 65535;
+    status_sync(p, "a frame without reports, with a saturating report in cycle 1 of its frame sync", 0);
+    status_sync(demand_plan("frame of the cycle-1 report"), "the frame of the cycle-1 report", 1);
+    queue_report(20, 21, 60000);
+    queue_report(20, 21, 10000);
+    status_sync(demand_plan("frame of a clipped sum"), "a frame with a counter clipped at 65,535", 1);
+    status_sync(demand_plan("frame without reports"), "a frame without reports", 0);
+
+    // overrun, newly frozen set clean, abandoned set saturated
+    program_set(busy_set);
+    stage_set(zero_set);
+    queue_report(4, 5, 700);
+    queue_report(8, 9, 65535);
+    status_sync(busy_plan(), "a saturated frame decomposed under F = 2048", 1, 1, 1);
+    early_overrun(demand_plan("overrun frame without saturation"), 400, 1);
+    ring_idle(STATUS_SETTLE);
+    if (frame_saturated_expected != 0)
+      fail("bench count gives FRAME_SATURATED 1 after an overrun on a clean set");
+    check_status("overrun freezing a set without saturation");
+    queue_report(1, 2, 3);
+    status_sync(demand_plan("frame after the overrun"), "the frame after the overrun", 0);
+
+    // overrun, newly frozen set saturated
+    program_set(busy_set);
+    stage_set(zero_set);
+    queue_report(4, 5, 700);
+    status_sync(busy_plan(), "a frame decomposed under F = 2048", 0, 1, 1);
+    queue_report(10, 11, 65535);
+    early_overrun(demand_plan("overrun frame with saturation"), 400, 1);
+    ring_idle(STATUS_SETTLE);
+    if (frame_saturated_expected != 1)
+      fail("bench count gives FRAME_SATURATED 0 after an overrun on a saturated set");
+    check_status("overrun freezing a saturated set");
+    status_sync(demand_plan("frame after the second overrun"), "the frame after the second overrun", 0);
+
+    // overrun, then a frame sync 100 cycles later that freezes the set still
+    // being cleared and skips it
+    program_set(busy_set);
+    queue_report(4, 5, 700);
+    queue_report(8, 9, 65535);
+    status_sync(busy_plan(), "a saturated frame before two overruns", 1);
+    queue_report(10, 11, 65535);
+    queue_report(4, 5, 700);
+    early_overrun(busy_plan(), 400, 0);
+    p = new();
+    p.skip = 1;
+    early_overrun(p, 100, 0);
+    program_set(zero_set);
+    if (frame_saturated_expected != 0)
+      fail("bench count gives FRAME_SATURATED 1 after a skipped frame");
+    check_status("frame sync that skips the set still being cleared");
+    queue_report(2, 3, 50);
+    status_sync(demand_plan("frame after the skipped one"), "the frame after the skipped one", 0);
+
+    // skipped for want of a set since the core reset, with a saturated set
+    reg_write(0, 0, 0);
+    committed_set = -1;
+    ring_idle(30);
+    watch_stop();
+    core_reset(10);
+    wait_ready();
+    ring_idle(20);
+    check_status("core reset with SET_VALID off", 0);
+    watch_start();
+    queue_report(14, 15, 65535);
+    queue_report(2, 2, 9);
+    p = new();
+    p.skip = 1;
+    status_sync(p, "a saturated frame with no set since the core reset", 1, 0);
+    program_set(zero_set);
+    wait_set_taken();
+    status_sync(demand_plan("frame after the frame without a set"), "the frame after the one without a set", 0);
+
+    // ring resets after a saturated frame
+    queue_report(18, 19, 65535);
+    status_sync(demand_plan("frame before the ring resets"), "a saturated frame before the ring resets", 1);
+    drain();
+    watch_stop();
+    for (int k = 0; k < 10; k++)
+      status_ring_reset(k, 4 + k % 3);
+    ensure_committed(zero_set);
+
+    // core resets after a saturated frame
+    core_reset_sweep(16);
+
+    watch_start();
+    status_sync(demand_plan("frame after the core resets"), "the frame after the core resets", 0);
+    queue_report(30, 31, 65535);
+    status_sync(demand_plan("last saturated frame"), "the last saturated frame", 1);
+    status_sync(demand_plan("last frame"), "the last frame", 0);
+    drain();
+    watch_stop();
+    note($sformatf("%0d STATUS reads watched; first reads of a change at most %0.1f ns (SATURATED) and %0.1f ns (FRAME_SATURATED) after it",
+                   watch_reads, saturated_track.slowest, frame_track.slowest));
+  endtask
+
   // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
@@ -2212,6 +2774,7 @@ module gully_sched_tb;
       "registers": test_registers();
       "directed": test_directed();
       "saturation", "random", "random_1", "random_2": test_case_run();
+      "frame_saturated": test_frame_saturated();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
