// gully_sched extra testbench: clears after resets and overruns, cut streams
`timescale 1ns/1ps

module defect_tb;

  localparam int NODE = 9;
  localparam int FRAME_GAP = 5000;
  localparam int CLEAR_READY = 257;
  localparam int WATCHDOG_US = 200;
  localparam int SWEEP_WATCHDOG_US = 400;

  // Ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         rpt_valid = 1'b0;
  logic [4:0]   rpt_src = '0;
  logic [4:0]   rpt_dst = '0;
  logic [15:0]  rpt_count = '0;
  logic         rpt_ready;
  logic         frm_sync = 1'b0;

  logic         cfg_load;
  logic         cfg_guard;
  logic [31:0]  cfg_conn;
  logic [159:0] cfg_perm;

  logic         res_valid;
  logic         res_first;
  logic         res_last;
  logic [4:0]   res_src;
  logic [4:0]   res_dst;
  logic [20:0]  res_count;
  logic         res_ready = 1'b1;

  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic [5:0]   ring_node_id = 6'(NODE);
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  gully_sched dut (.*);

  // Clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts 3.301 ns in, so that its edges never meet a core
  // edge at 1.000 or 1.176 ns.
  initial begin
    #3.301;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Cycle n runs from rising edge n to rising edge n + 1. The bench drives
  // and samples on the falling edge in between.
  int cycle = 0;

  always @(posedge core_clk)
    cycle++;

  // The sweep runs 26 rounds of 7,000 to 9,500 cycles, past 200 us at 1.176 ns.
  initial begin
    string name = "";
    int    limit_us = WATCHDOG_US;
    void'($value$plusargs("test=%s", name));
    if (name == "cut_closing_sweep")
      limit_us = SWEEP_WATCHDOG_US;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us", limit_us);
    $finish;
  end

  // Reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // rpt_ready rises
  int   ready_rises[$];
  logic ready_before = 1'b0;

  always @(negedge core_clk) begin
    if (rpt_ready === 1'b1 && ready_before !== 1'b1)
      ready_rises.push_back(cycle);
    ready_before = rpt_ready;
  end

  function automatic int first_rise_after(int from);
    foreach (ready_rises[k])
      if (ready_rises[k] > from)
        return ready_rises[k];
    return -1;
  endfunction

  // Residual port
  typedef struct {
    int cycle;
    bit first;
    bit last;
    int source;
    int destination;
    int count;
  } beat_t;

  beat_t offered[$];
  beat_t taken[$];
  beat_t held;
  bit    stalled = 1'b0;
  bit    res_ready_next = 1'b1;

  function automatic beat_t make_beat(int source, int destination, int count, bit first, bit last);
    beat_t b;
    b.cycle = cycle;
    b.first = first;
    b.last = last;
    b.source = source;
    b.destination = destination;
    b.count = count;
    return b;
  endfunction

  function automatic bit same_beat(beat_t a, beat_t b);
    return a.first == b.first && a.last == b.last && a.source == b.source
        && a.destination == b.destination && a.count == b.count;
  endfunction

  function automatic string describe(beat_t b);
    string text = $sformatf("(%0d, %0d, %0d)", b.source, b.destination, b.count);
    if (b.first)
      text = {text, " first"};
    if (b.last)
      text = {text, " last"};
    return text;
  endfunction

  function automatic string describe_all(beat_t beats[$]);
    string text = "";
    foreach (beats[k])
      text = {text, k > 0 ? ", " : "", describe(beats[k])};
    return beats.size() == 0 ? "none" : text;
  endfunction

  always @(negedge core_clk) begin
    beat_t now;
    now = make_beat(res_src, res_dst, res_count, res_first, res_last);
    if (stalled && res_valid !== 1'b1)
      fail($sformatf("res_valid fell with beat %s on the port and res_ready low", describe(held)));
    else if (stalled && !same_beat(now, held))
      fail($sformatf("residual beat %s changed to %s while res_ready was low", describe(held), describe(now)));
    if (res_valid === 1'b1 && !stalled)
      offered.push_back(now);
    res_ready = res_ready_next;
    if (res_valid === 1'b1 && res_ready)
      taken.push_back(now);
    stalled = res_valid === 1'b1 && !res_ready;
    held = now;
  end

  // Core side drivers
  task automatic at_cycle(int target);
    if (cycle >= target) begin
      fail($sformatf("bench late for cycle %0d", target));
      return;
    end
    @(negedge core_clk);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  task automatic pulse_sync(int at);
    at_cycle(at);
    frm_sync = 1'b1;
    @(negedge core_clk);
    frm_sync = 1'b0;
  endtask

  task automatic send_report(int source, int destination, int count);
    int start = cycle;
    @(negedge core_clk);
    while (rpt_ready !== 1'b1) begin
      if (cycle > start + 2000) begin
        fail($sformatf("report (%0d, %0d, %0d) not taken, rpt_ready stayed low", source, destination, count));
        return;
      end
      @(negedge core_clk);
    end
    rpt_valid = 1'b1;
    rpt_src = 5'(source);
    rpt_dst = 5'(destination);
    rpt_count = 16'(count);
    @(negedge core_clk);
    rpt_valid = 1'b0;
  endtask

  // Ring master
  task automatic ring_access(logic [1:0] op, logic [7:0] address, logic [31:0] data,
                             output logic [31:0] answer, output bit answered);
    answer = '0;
    answered = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, 6'(NODE), address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int count = 0; count < 6 && !answered; count++) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_out_data[47:32] !== {2'd3, 6'(NODE), address})
          fail($sformatf("ring word %h, a response to address %h expected", ring_out_data, address));
        answer = ring_out_data[31:0];
        answered = 1;
      end else
        @(negedge ring_clk);
    end
    if (!answered)
      fail($sformatf("no ring response to address %h", address));
  endtask

  task automatic reg_write(int address, longint data, longint expected);
    logic [31:0] answer;
    bit          answered;
    ring_access(2'd1, 8'(address), 32'(data), answer, answered);
    if (answered && answer !== 32'(expected))
      fail($sformatf("write of %0d to register %h answered %0d, expected %0d", data, address, answer, expected));
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    bit answered;
    ring_access(2'd2, 8'(address), 32'd0, value, answered);
  endtask

  task automatic wait_set_taken();
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(8'h10, status);
      if (status[1])
        return;
      repeat (8) @(negedge ring_clk);
    end
    fail("STATUS.SET_TAKEN never set after the commit");
  endtask

  task automatic check_register(int address, int expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic read_counter(int address, output int value);
    logic [31:0] word;
    reg_read(address, word);
    value = int'(word[15:0]);
  endtask

  // Start and set
  // The core pin rises in cycle 40, so the internal reset is released on
  // edge 44. The ring master waits five ring cycles after its reset.
  task automatic bench_start(output int release_cycle);
    at_cycle(40);
    core_rst_n = 1'b1;
    release_cycle = 44;
    at_cycle(release_cycle);
    if (rpt_ready !== 1'b0)
      fail("rpt_ready not low in the first cycle after the core reset");
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    note($sformatf("core clock period %0.3f ns", period_ns));
  endtask

  task automatic commit_set(longint frame_slots, longint max_configs);
    reg_write(8'h01, frame_slots, frame_slots);
    reg_write(8'h02, max_configs, max_configs);
    reg_write(8'h00, 3, 1);
    wait_set_taken();
  endtask

  // Clear restart
  // The pin rises in cycle R - 4, so the four rising edges of the
  // synchronizer end with edge R, the first cycle out of reset.
  task automatic reset_before_sync(int sync_at, int k, int skipped_expected);
    int          release_cycle = sync_at - k;
    int          rise;
    int          skipped;
    logic [31:0] status;

    at_cycle(release_cycle - 10);
    core_rst_n = 1'b0;
    ready_rises.delete();
    at_cycle(release_cycle - 4);
    core_rst_n = 1'b1;
    at_cycle(release_cycle);
    if (rpt_ready !== 1'b0)
      fail($sformatf("k = %0d: rpt_ready high in cycle R = %0d, in the clear", k, release_cycle));
    pulse_sync(sync_at);

    at_cycle((sync_at > release_cycle + CLEAR_READY ? sync_at : release_cycle + CLEAR_READY) + 400);
    rise = first_rise_after(release_cycle - 8);
    if (rise < 0)
      fail($sformatf("k = %0d: rpt_ready never rose after the reset (R = %0d)", k, release_cycle));
    else if (rise != release_cycle + CLEAR_READY && rise > sync_at)
      fail($sformatf("k = %0d: rpt_ready rose in cycle R + %0d (R + k + %0d), expected R + %0d (R = %0d)",
                     k, rise - release_cycle, rise - sync_at, CLEAR_READY, release_cycle));
    else if (rise != release_cycle + CLEAR_READY)
      fail($sformatf("k = %0d: rpt_ready rose in cycle R + %0d, expected R + %0d (R = %0d)",
                     k, rise - release_cycle, CLEAR_READY, release_cycle));
    else
      note($sformatf("k = %0d: rpt_ready rose in cycle R + %0d", k, rise - release_cycle));

    reg_read(8'h10, status);
    if (!status[1])
      fail($sformatf("k = %0d: STATUS.SET_TAKEN 0 after the reset, the set did not come again", k));
    read_counter(8'h13, skipped);
    if (skipped != skipped_expected)
      fail($sformatf("k = %0d: SKIPPED reads %0d after the frame sync in cycle R + %0d, expected %0d",
                     k, skipped, k, skipped_expected));
  endtask

  task automatic test_clear_restart();
    int k_values[6] = '{2, 51, 128, 251, 254, 255};
    int release_cycle;
    int rise;
    int sync_at;

    bench_start(release_cycle);
    at_cycle(release_cycle + 400);
    rise = first_rise_after(release_cycle);
    if (rise != release_cycle + CLEAR_READY)
      fail($sformatf("first reset: rpt_ready rose in cycle R + %0d, expected R + %0d (R = %0d)",
                     rise - release_cycle, CLEAR_READY, release_cycle));
    commit_set(2048, 32);

    // frame timer
    sync_at = cycle + 100;
    pulse_sync(sync_at);
    sync_at += FRAME_GAP;
    reset_before_sync(sync_at, 1000, 0);

    // The clear's last write is in cycle R + 256, so a frame sync at
    // R + 255 swaps in that cycle, finds the set clear and is decomposed.
    foreach (k_values[n]) begin
      sync_at += FRAME_GAP;
      reset_before_sync(sync_at, k_values[n], k_values[n] <= 254 ? 1 : 0);
    end
  endtask

  // Close frame syncs
  // The reports before A make A's decomposition run long enough for B to
  // be an overrun, and the one after A gives B's set some demand. The
  // first round has no D.
  task automatic test_close_syncs();
    int gaps[5][3] = '{'{150, 70, 0}, '{150, 70, 60}, '{100, 20, 20}, '{200, 120, 120}, '{120, 100, 30}};
    string round;
    int release_cycle;
    int a, b, c, d;
    int next_a;
    int rise;
    bit ready_in_time;
    int overruns_before, skipped_before, overruns, skipped;

    bench_start(release_cycle);
    at_cycle(release_cycle + 400);
    commit_set(2048, 32);

    next_a = cycle + 100;
    foreach (gaps[n]) begin
      read_counter(8'h12, overruns_before);
      read_counter(8'h13, skipped_before);
      send_report(3, 4, 100);
      send_report(7, 9, 200);
      send_report(11, 30, 300);
      a = next_a > cycle + 10 ? next_a : cycle + 10;
      pulse_sync(a);
      send_report(13, 2, 40);
      b = a + gaps[n][0];
      pulse_sync(b);
      if (rpt_ready !== 1'b0)
        fail($sformatf("B = A + %0d: rpt_ready high in cycle B + 1, so B was no overrun", gaps[n][0]));
      c = b + gaps[n][1];
      pulse_sync(c);
      d = c + gaps[n][2];
      if (gaps[n][2] > 0) begin
        pulse_sync(d);
        round = $sformatf("B = A + %0d, C = B + %0d, D = C + %0d", gaps[n][0], gaps[n][1], gaps[n][2]);
      end else
        round = $sformatf("B = A + %0d, C = B + %0d, no D", gaps[n][0], gaps[n][1]);

      at_cycle(c + 261);
      ready_in_time = rpt_ready === 1'b1;
      at_cycle(c + 700);
      rise = first_rise_after(b);
      if (rise < 0)
        fail($sformatf("%s: rpt_ready still low in cycle C + 700", round));
      else if (!ready_in_time || rise > c + 261)
        fail($sformatf("%s: rpt_ready high again in cycle C + %0d, expected by C + 261", round, rise - c));
      else
        note($sformatf("%s: rpt_ready high again in cycle C + %0d", round, rise - c));

      read_counter(8'h12, overruns);
      read_counter(8'h13, skipped);
      if (16'(overruns - overruns_before) != 16'd2)
        fail($sformatf("%s: OVERRUNS went from %0d to %0d, two overruns (B and C) expected", round, overruns_before, overruns));
      if (16'(skipped - skipped_before) != (gaps[n][2] > 0 ? 16'd2 : 16'd1))
        fail($sformatf("%s: SKIPPED went from %0d to %0d, %0d skipped frames expected", round, skipped_before,
                       skipped, gaps[n][2] > 0 ? 2 : 1));
      next_a = d + FRAME_GAP;
    end
  endtask

  // Cut stream closing
  // With F = 5 and one configuration the peel takes 5 slots from each
  // reported pair, so A's stream starts with (5, 22, 43) and C's with
  // (21, 4, 45).
  task automatic test_cut_closing();
    int    release_cycle;
    int    a, b, c;
    beat_t expected[$];

    res_ready_next = 1'b0;
    bench_start(release_cycle);
    at_cycle(release_cycle + 400);
    commit_set(5, 1);

    send_report(5, 22, 48);
    send_report(9, 14, 40);
    send_report(12, 7, 60);
    a = cycle + 10;
    pulse_sync(a);
    at_cycle(a + 100);
    send_report(20, 3, 50);

    b = a + 2500;
    at_cycle(b - 1);
    if (offered.size() != 1 || taken.size() != 0)
      fail($sformatf("%0d beats offered and %0d taken between A and B, one held beat expected",
                     offered.size(), taken.size()));
    else if (!same_beat(offered[0], make_beat(5, 22, 43, 1, 0)))
      fail($sformatf("first beat of A's stream %s, expected (5, 22, 43) first", describe(offered[0])));
    else
      note($sformatf("A's stream offered %s in cycle A + %0d", describe(offered[0]), offered[0].cycle - a));
    pulse_sync(b);
    at_cycle(b + 100);
    send_report(21, 4, 50);

    c = b + 2500;
    pulse_sync(c);
    at_cycle(c + 600);
    if (offered.size() != 1 || taken.size() != 0)
      fail($sformatf("%0d beats offered and %0d taken before res_ready rose, only the held beat expected",
                     offered.size(), taken.size()));
    res_ready_next = 1'b1;

    at_cycle(c + 4300);
    expected = '{make_beat(5, 22, 43, 1, 0), make_beat(31, 31, 0, 0, 1), make_beat(31, 31, 0, 1, 1),
                 make_beat(21, 4, 45, 1, 0), make_beat(31, 31, 0, 0, 1)};
    if (taken.size() != expected.size())
      fail($sformatf("beats after res_ready rose: %s; expected %s", describe_all(taken), describe_all(expected)));
    else
      foreach (expected[k])
        if (!same_beat(taken[k], expected[k])) begin
          fail($sformatf("beats after res_ready rose: %s; expected %s", describe_all(taken), describe_all(expected)));
          break;
        end
    note($sformatf("beats taken: %s", describe_all(taken)));

    check_register(8'h14, 2, "RES_CUTS");
    check_register(8'h12, 0, "OVERRUNS");
    check_register(8'h13, 0, "SKIPPED");
  endtask

  // Cut stream closing, res_ready swept
  // The cut_closing rounds again, with res_ready rising in cycle C + x for x
  // around C + 262, where B's stream is cut. A's closing beat is then taken
  // before, in or after the cycle of that cut. The next round starts only
  // after C's stream has ended, so no frame sync ever cuts C's stream.
  // With res_ready up early, B's stream offers its beat (20, 3, 45) and its
  // last beat back to back after A's closing beat, in C + x + 2 and
  // C + x + 3. From cycle 262 nothing more of B is offered: a last beat on
  // the port by C + 261 ends B uncut (x up to 258), one due later gives
  // way to B's closing beat without res_first (x = 259), and from x = 260
  // B has sent nothing and its closing beat carries both flags.
  task automatic test_cut_closing_sweep();
    int    release_cycle;
    int    a, b, c;
    int    cuts_before, cuts, overruns, skipped;
    int    lasts;
    int    errors_before;
    int    closed_at;
    bit    matched;
    bit    closed_before = 1'b0, closed_at_cut = 1'b0, closed_after = 1'b0;
    string line;
    string relation;
    string verdict;
    int    cuts_expected;
    beat_t expected[$];
    res_ready_next = 1'b0;
    bench_start(release_cycle);
    at_cycle(release_cycle + 400);
    commit_set(5, 1);
    read_counter(8'h14, cuts_before);

    for (int x = 250; x <= 275; x++) begin
      if (x + 2 < 262)
        expected = '{make_beat(5, 22, 43, 1, 0), make_beat(31, 31, 0, 0, 1), make_beat(20, 3, 45, 1, 0),
                     make_beat(31, 31, 0, 0, 1), make_beat(21, 4, 45, 1, 0), make_beat(31, 31, 0, 0, 1)};
      else
        expected = '{make_beat(5, 22, 43, 1, 0), make_beat(31, 31, 0, 0, 1), make_beat(31, 31, 0, 1, 1),
                     make_beat(21, 4, 45, 1, 0), make_beat(31, 31, 0, 0, 1)};
      cuts_expected = (x + 3 < 262) ? 1 : 2;
      errors_before = errors;
      offered.delete();
      taken.delete();

      // A and B
      send_report(5, 22, 48);
      send_report(9, 14, 40);
      send_report(12, 7, 60);
      a = cycle + 10;
      pulse_sync(a);
      at_cycle(a + 100);
      send_report(20, 3, 50);

      b = a + 2500;
      at_cycle(b - 1);
      if (offered.size() != 1 || taken.size() != 0 || !same_beat(offered[0], expected[0]))
        fail($sformatf("x = %0d: beats offered between A and B: %s; expected %s held", x,
                       describe_all(offered), describe(expected[0])));
      pulse_sync(b);
      at_cycle(b + 100);
      send_report(21, 4, 50);

      // C and res_ready
      c = b + 2500;
      pulse_sync(c);
      at_cycle(c + x - 1);
      if (offered.size() != 1 || taken.size() != 0)
        fail($sformatf("x = %0d: %0d beats offered and %0d taken before res_ready rose, only the held beat expected",
                       x, offered.size(), taken.size()));

      // The beat monitor copies res_ready_next on the falling edge. Setting it
      // after the rising edge keeps the copy out of the falling edge of
      // cycle C + x - 1, where the two processes would race.
      @(posedge core_clk);
      res_ready_next = 1'b1;

      // Three streams end, the last one C's
      lasts = 0;
      while (lasts < 3 && cycle < c + 4300) begin
        @(negedge core_clk);
        lasts = 0;
        foreach (taken[k])
          lasts += int'(taken[k].last);
      end
      if (lasts < 3)
        fail($sformatf("x = %0d: %0d beats with res_last taken by cycle C + 4300, three expected (A's, B's and C's streams)",
                       x, lasts));

      read_counter(8'h14, cuts);
      read_counter(8'h12, overruns);
      read_counter(8'h13, skipped);

      // Beats and counters
      matched = taken.size() == expected.size();
      foreach (expected[k])
        if (matched && !same_beat(taken[k], expected[k]))
          matched = 1'b0;
      if (!matched)
        fail($sformatf("x = %0d: beats after res_ready rose: %s; expected %s", x, describe_all(taken),
                       describe_all(expected)));
      else if (taken[0].cycle != c + x)
        fail($sformatf("x = %0d: held beat taken in cycle C + %0d, expected C + %0d", x, taken[0].cycle - c, x));
      if (16'(cuts - cuts_before) != 16'(cuts_expected))
        fail($sformatf("x = %0d: RES_CUTS went from %0d to %0d, %0d cuts expected", x, cuts_before, cuts,
                       cuts_expected));
      if (overruns != 0 || skipped != 0)
        fail($sformatf("x = %0d: OVERRUNS reads %0d and SKIPPED %0d, both 0 expected", x, overruns, skipped));

      relation = "";
      if (matched) begin
        closed_at = taken[1].cycle - c;
        if (closed_at < 262) begin
          relation = "A closed before B's cut";
          closed_before = 1'b1;
        end else if (closed_at == 262) begin
          relation = "A closed in B's cut cycle";
          closed_at_cut = 1'b1;
        end else begin
          relation = "A closed after B's cut";
          closed_after = 1'b1;
        end
      end

      verdict = "ok";
      if (errors != errors_before)
        verdict = "failed";
      line = $sformatf("x = %0d %s, RES_CUTS +%0d", x, verdict, 16'(cuts - cuts_before));
      if (relation != "")
        line = {line, ", ", relation};
      line = {line, ":"};
      foreach (taken[k])
        line = {line, k > 0 ? "," : "", $sformatf(" %s in C + %0d", describe(taken[k]), taken[k].cycle - c)};
      if (taken.size() == 0)
        line = {line, " no beats"};
      note(line);

      res_ready_next = 1'b0;
      cuts_before = cuts;
    end

    if (!closed_before || !closed_at_cut || !closed_after)
      fail($sformatf("A's closing beat was not taken before, in and after cycle C + 262 across the sweep (%0d, %0d, %0d)",
                     closed_before, closed_at_cut, closed_after));
  endtask

  // Main
  string test_name = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "clear_restart": test_clear_restart();
      "close_syncs": test_close_syncs();
      "cut_closing": test_cut_closing();
      "cut_closing_sweep": test_cut_closing_sweep();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", errors, test_name);
    $finish;
  end

endmodule
