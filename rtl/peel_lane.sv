// One lane of the peel loop, serving rows ROWS * l to ROWS * l + ROWS - 1 in
// its own banks. On capture it reads its matched residuals one row a cycle and
// keeps their minimum, then takes the capped weight from the minimum tree,
// subtracts it, writes each row back and marks the cells whose new residual
// fell below the threshold. The row 0 read is started before the accept
// decision is known and the rest of the sequence is dropped if it is refused.
module peel_lane #(
  parameter  int LANES = 16,
  localparam int ROWS = 32 / LANES,
  localparam int BANKS = ROWS / 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        capture,
  input  logic                        accept,
  input  logic                        flush,
  input  logic [ROWS-1:0]             matched,
  input  logic [ROWS-1:0][4:0]        column,
  input  logic [20:0]                 threshold_mask,
  input  logic [20:0]                 weight,
  input  logic [BANKS-1:0][20:0]      bank_rdata,
  output logic [20:0]                 local_min,
  output logic [BANKS-1:0]            bank_ce,
  output logic [BANKS-1:0]            bank_we,
  output logic [BANKS-1:0][5:0]       bank_addr,
  output logic [BANKS-1:0][20:0]      bank_wdata,
  output logic [ROWS-1:0]             flag_clear
);
  localparam int WEIGHT_STEP = ROWS + 4;
  localparam int SUBTRACT_STEP = ROWS + 5;
  localparam int LAST_STEP = 2 * ROWS + 5;

  logic [4:0]              step_q;
  logic [ROWS-1:0]         matched_q;
  logic [ROWS-1:0][4:0]    column_q;
  logic [ROWS-1:0][20:0]   value_q;
  logic [20:0]             min_q;
  logic [20:0]             weight_q;
  logic [ROWS-1:0]         clear_q;

  logic [BANKS-1:0]        ce_q;
  logic [BANKS-1:0]        we_q;
  logic [BANKS-1:0][5:0]   addr_q;
  logic [BANKS-1:0]        odd_q;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      step_q <= '0;
    end else if (capture) begin
      step_q <= 5'd1;
    end else if (step_q == 5'd1 && !accept) begin
      step_q <= '0;
    end else if (step_q == 5'(LAST_STEP)) begin
      step_q <= '0;
    end else if (step_q != '0) begin
      step_q <= step_q + 5'd1;
    end
  end

  // The match result is loaded on every idle cycle, so capture itself only
  // has to start the sequence and its fan-out stays small.
  always_ff @(posedge clk) begin
    if (rst) begin
      matched_q <= '0;
      column_q <= '0;
    end else if (step_q == '0) begin
      matched_q <= matched;
      column_q <= column;
    end
  end

  // Bank ports
  // Only the chip enables must be low when idle, since work_matrix gates
  // address, write enable and data of each client with its chip enable.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ce_q <= '0;
      we_q <= '0;
      addr_q <= '0;
      odd_q <= '0;
    end else begin
      ce_q <= '0;
      we_q <= '0;

      if (step_q == '0) begin
        ce_q[0] <= capture & matched[0];
        addr_q[0] <= {1'b0, column[0]};
      end

      for (int r = 1; r < ROWS; r++) begin
        if (step_q == 5'(r) && (r > 1 || accept)) begin
          ce_q[r/2] <= matched_q[r];
          addr_q[r/2] <= {1'(r % 2), column_q[r]};
        end
      end

      for (int r = 0; r < ROWS; r++) begin
        if (step_q == 5'(SUBTRACT_STEP + r)) begin
          ce_q[r/2] <= matched_q[r];
          we_q[r/2] <= matched_q[r];
          addr_q[r/2] <= {1'(r % 2), column_q[r]};
          odd_q[r/2] <= 1'(r % 2);
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    assign bank_ce[b] = ce_q[b];
    assign bank_we[b] = we_q[b];
    assign bank_addr[b] = addr_q[b];
    assign bank_wdata[b] = value_q[2*b + int'(odd_q[b])];
  end

  // Read data and local minimum
  always_ff @(posedge clk) begin
    if (rst) begin
      value_q <= '0;
      min_q <= '1;
      weight_q <= '0;
      clear_q <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (step_q == 5'(r + 2)) begin
          logic [20:0] candidate;
          candidate = matched_q[r] ? bank_rdata[r/2] : '1;
          value_q[r] <= bank_rdata[r/2];
          if (r == 0 || candidate < min_q)
            min_q <= candidate;
        end
      end

      if (step_q == 5'(WEIGHT_STEP))
        weight_q <= weight;

      // Subtract and refresh
      for (int r = 0; r < ROWS; r++) begin
        if (step_q == 5'(SUBTRACT_STEP + r)) begin
          logic [20:0] residual;
          residual = value_q[r] - weight_q;
          value_q[r] <= residual;
          clear_q[r] <= matched_q[r] & ~|(residual & threshold_mask);
        end
      end
    end
  end

  assign local_min = min_q;
  assign flag_clear = clear_q;

  // An accepted lane never subtracts more than it read
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int r = 0; r < ROWS; r++)
        if (step_q == 5'(SUBTRACT_STEP + r) && matched_q[r])
          assert (weight_q <= value_q[r]);
    end
  end
endmodule
