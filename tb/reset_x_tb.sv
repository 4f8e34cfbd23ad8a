// Four-state reset testbench for gully_sched (Icarus)
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_NS = 200;
  localparam int  SETTLE_EDGES = 8;
  localparam int  CORE_CHECKS = 1200;
  localparam int  RING_CHECKS = 150;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  logic         rpt_valid = 1'b0;
  logic [4:0]   rpt_src = 'x;
  logic [4:0]   rpt_dst = 'x;
  logic [15:0]  rpt_count = 'x;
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

  // The ring input idles at op 0 with every other field unknown, so the op
  // bits that come out are known and are judged as well.
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = {2'b00, 46'bx};
  logic [5:0]   ring_node_id = 6'd13;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  gully_sched dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.301;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Judged outputs
  // Core: rpt_ready, cfg_load, cfg_guard and the res_valid, res_first and
  // res_last flags. cfg_conn and cfg_perm are judged too, because no valid
  // qualifies them and the optical driver holds them between loads. scan_out
  // is tied low. res_src, res_dst and res_count are not judged, since
  // res_valid qualifies them.
  // Ring: ring_out_valid and the op field ring_out_data[47:46]. The rest of
  // ring_out_data is qualified by ring_out_valid and is not judged.
  int unknown_samples = 0;
  int core_checked = 0;
  int ring_checked = 0;
  bit core_judging = 0;
  bit ring_judging = 0;

  task automatic judge(string name, bit unknown);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= 20)
        $display("unknown %s at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_judging && core_checked < CORE_CHECKS) begin
      judge("rpt_ready", $isunknown(rpt_ready));
      judge("cfg_load", $isunknown(cfg_load));
      judge("cfg_guard", $isunknown(cfg_guard));
      judge("cfg_conn", $isunknown(cfg_conn));
      judge("cfg_perm", $isunknown(cfg_perm));
      judge("res_valid", $isunknown(res_valid));
      judge("res_first", $isunknown(res_first));
      judge("res_last", $isunknown(res_last));
      judge("scan_out", $isunknown(scan_out));
      core_checked++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judging && ring_checked < RING_CHECKS) begin
      judge("ring_out_valid", $isunknown(ring_out_valid));
      judge("ring_out_data[47:46]", $isunknown(ring_out_data[47:46]));
      ring_checked++;
    end
  end

  // Resets and release
  initial begin
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge core_clk);
    core_judging = 1;
    $display("core outputs judged from %0d ps", $rtoi($realtime * 1000.0));
  end

  initial begin
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    ring_judging = 1;
    $display("ring outputs judged from %0d ps", $rtoi($realtime * 1000.0));
  end

  // Verdict
  initial begin
    wait (core_checked == CORE_CHECKS && ring_checked == RING_CHECKS);
    if (unknown_samples == 0)
      $display("RESET-X PASS: 11 outputs known in %0d core and %0d ring cycles after reset",
               core_checked, ring_checked);
    else
      $display("RESET-X FAIL: %0d unknown samples in %0d core and %0d ring cycles after reset",
               unknown_samples, core_checked, ring_checked);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET-X FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
