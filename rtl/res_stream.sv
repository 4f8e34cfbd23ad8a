// Residual stream. We walk the pairs in row-major order, one a cycle, ask
// wrf_stuff for each pair's filling, read its residual and queue a beat for every
// nonzero leftover and for pair (31, 31). Each pair holds a credit until its beat
// leaves the queue or is dropped, so back-pressure never overflows the queue. A
// cut stops the walk, empties the queue and owes a closing beat, sent after the
// beat already on the pins and after the closing beats owed before it.
module res_stream (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  input  logic              cut,

  output logic              str_re,
  output logic [3:0]        str_bank,
  output logic [5:0]        str_addr,
  input  logic [15:0][20:0] bank_rdata,

  output logic              rc_valid,
  output logic [4:0]        rc_row,
  output logic [4:0]        rc_col,
  input  logic [21:0]       rc_fill,

  input  logic              res_ready,
  output logic              res_valid,
  output logic              res_first,
  output logic              res_last,
  output logic [4:0]        res_src,
  output logic [4:0]        res_dst,
  output logic [20:0]       res_count,
  output logic [15:0]       res_cuts,
  output logic              busy
);
  localparam int DEPTH = 8;

  typedef struct packed {
    logic        last;
    logic [9:0]  pair;
    logic [20:0] count;
  } beat_t;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic [4:0]  src;
    logic [4:0]  dst;
    logic [20:0] count;
  } offer_t;

  // Walk
  logic       active;
  logic       walking;
  logic [9:0] walk_pair;
  logic [3:0] credits_used;
  logic       issue;
  logic       cut_hit;

  // Pair pipeline
  // A pair's filling arrives five cycles after its request, so the bank read
  // goes four cycles after the request to line the two up.
  logic [6:1]      stage_valid;
  logic [9:0]      stage_pair [6:1];
  logic [20:0]     residual;
  logic [21:0]     filling;
  logic [22:0]     difference;
  logic [20:0]     leftover;
  logic            keep;
  logic            push;
  logic            drop;

  // Queue
  beat_t      queue [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       empty;
  beat_t      head;

  // Output stage
  logic       closing;
  logic       closing_first;
  logic [15:0] closing_owed;
  logic       owed_moved;
  logic       close_request;
  logic       loaded_any;
  logic       load;
  logic       output_open;
  logic       pop;
  logic       pop_taken;
  logic       output_clk;

  (* keep *) offer_t     offer;
  (* keep *) offer_t     offer_idle;
  (* keep *) logic [3:0] read_next;
  (* keep *) logic [3:0] read_step;
  (* keep *) logic       pop_ready;
  (* keep *) logic       pop_last;
  (* keep *) logic       owed_more;
  (* keep *) logic       closing_taken;
  (* keep *) logic       closing_held;
  (* keep *) logic       first_taken;
  (* keep *) logic       first_held;

  // Walk
  assign cut_hit = cut & active;
  assign issue = walking & (credits_used < 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      walking <= 1'b0;
      walk_pair <= 10'd0;
      rc_valid <= 1'b0;
    end else if (cut_hit) begin
      active <= 1'b0;
      walking <= 1'b0;
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= issue;
      if (start) begin
        active <= 1'b1;
        walking <= 1'b1;
        walk_pair <= 10'd0;
      end else if (issue) begin
        walk_pair <= walk_pair + 10'd1;
        if (walk_pair == 10'h3ff)
          walking <= 1'b0;
      end
      if (load && pop_last)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rc_row <= walk_pair[9:5];
      rc_col <= walk_pair[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(start && active));
  end

  // Credits
  always_ff @(posedge clk) begin
    if (rst || cut_hit)
      credits_used <= 4'd0;
    else
      credits_used <= credits_used + 4'(issue) - 4'(drop) - 4'(pop_taken);
  end

  // Pair pipeline
  always_ff @(posedge clk) begin
    if (rst || cut_hit)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5:1], rc_valid};
    stage_pair[1] <= {rc_row, rc_col};
    for (int k = 2; k <= 6; k++)
      stage_pair[k] <= stage_pair[k - 1];
  end

  assign str_re = stage_valid[4];
  assign str_bank = stage_pair[4][9:6];
  assign str_addr = stage_pair[4][5:0];

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      residual <= bank_rdata[stage_pair[5][9:6]];
      filling <= rc_fill;
    end
  end

  assign difference = {2'b00, residual} - {1'b0, filling};
  assign leftover = (difference[22:21] != 2'b00) ? 21'd0 : difference[20:0];
  assign keep = {2'b00, residual} > {1'b0, filling} || stage_pair[6] == 10'h3ff;
  assign push = stage_valid[6] & keep & ~cut_hit;
  assign drop = stage_valid[6] & ~keep;

  // Queue
  assign empty = write_pointer == read_pointer;
  assign head = queue[read_pointer[2:0]];

  // Every pair leaving the pipeline writes the entry at the write pointer, and
  // only a kept pair moves the pointer on, so the entry enables wait for no
  // compare. That entry is always free, because the pair still holds a credit.
  always_ff @(posedge clk) begin
    if (stage_valid[6])
      queue[write_pointer[2:0]] <= '{stage_pair[6] == 10'h3ff, stage_pair[6], leftover};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      read_pointer <= res_ready ? read_next : read_pointer ^ read_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!stage_valid[6] || (write_pointer - read_pointer) != 4'(DEPTH));
  end

  // Output stage
  // res_ready goes straight to the output registers, the read pointer and
  // the load term, because a taken beat must be replaced on the same edge.
  // Synthesis times the pin from the clock edge rather than from its late
  // arrival, so what res_ready chooses between is formed ahead as kept nets,
  // and the pin meets them only in the last gates before each register. Where
  // res_ready is low the registers change by an OR or an XOR, not a select,
  // which would let synthesis rebuild the load term ahead of the pin.
  assign close_request = closing | cut_hit;
  assign load = res_ready | ~res_valid;
  assign pop_ready = ~close_request & ~empty;
  assign pop_last = pop_ready & head.last;
  assign pop = load & pop_ready;
  assign read_next = cut_hit ? write_pointer : read_pointer + 4'(pop_ready);
  assign read_step = (cut_hit || !res_valid) ? read_next ^ read_pointer : 4'd0;
  assign output_open = res_valid | close_request | ~empty;

  always_comb begin
    if (close_request)
      offer = '{1'b1, closing ? closing_first : ~loaded_any, 1'b1, 5'd31, 5'd31, 21'd0};
    else if (empty)
      offer = '0;
    else
      offer = '{1'b1, ~loaded_any, head.last, head.pair[9:5], head.pair[4:0], head.count};
  end

  assign offer_idle = res_valid ? '0 : offer;

  // Owed closing beats
  // closing holds the next closing beat and closing_owed counts those behind
  // it. A stream cut while a closing beat waits has sent nothing, since no
  // beat leaves ahead of a closing one, so every beat behind the next one
  // carries res_first. A waiting closing beat keeps res_valid high, so there
  // load is res_ready. To keep res_ready off the count, a cut always adds to
  // it and a beat moved up from it is taken off one cycle later, with
  // owed_more seeing that beat as gone in the meantime.
  assign owed_more = owed_moved ? closing_owed > 16'd1 : closing_owed != 16'd0;
  assign closing_taken = closing & (cut_hit | owed_more);
  assign closing_held = closing | cut_hit & res_valid;
  assign first_taken = closing ? owed_more | ~loaded_any
                               : cut_hit ? ~loaded_any : closing_first;
  assign first_held = (!closing && cut_hit) ? ~loaded_any : closing_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
      closing_first <= 1'b0;
      closing_owed <= 16'd0;
      owed_moved <= 1'b0;
      loaded_any <= 1'b0;
      pop_taken <= 1'b0;
      res_cuts <= 16'd0;
    end else begin
      pop_taken <= pop;
      closing <= res_ready ? closing_taken : closing_held;
      closing_first <= res_ready ? first_taken : first_held;
      owed_moved <= closing & res_ready;
      closing_owed <= closing_owed + 16'(closing & cut_hit) - 16'(owed_moved && closing_owed != 16'd0);
      if (cut_hit)
        res_cuts <= res_cuts + 16'd1;
      if (start)
        loaded_any <= 1'b0;
      else if (pop)
        loaded_any <= 1'b1;
    end
  end

  // res_ready stays off the gate's enable, whose check comes early in the
  // clock tree and would leave too little of the pin's budget. The gate opens
  // for any beat on the pins or waiting, so it still closes in idle.
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_open | rst),
    .test_enable(scan_en),
    .gclk       (output_clk)
  );

  // Every field is zero while res_valid is low, so without res_ready the OR
  // below holds a beat on the pins and otherwise takes the offer.
  always_ff @(posedge output_clk) begin
    if (rst)
      {res_valid, res_first, res_last, res_src, res_dst, res_count} <= '0;
    else if (res_ready)
      {res_valid, res_first, res_last, res_src, res_dst, res_count} <= offer;
    else
      {res_valid, res_first, res_last, res_src, res_dst, res_count} <=
        {res_valid, res_first, res_last, res_src, res_dst, res_count} | offer_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (res_valid || {res_first, res_last, res_src, res_dst, res_count} == '0);
      assert (closing || !owed_more);
      assert (!closing || res_valid);
      assert (!(closing && cut_hit && closing_owed == 16'hffff));
    end
  end

  assign busy = walking | rc_valid | (stage_valid != '0) | ~empty | res_valid
              | closing | (credits_used != 4'd0);
endmodule
