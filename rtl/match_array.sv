// Wrapped wavefront arbiter over the start-relative flags. Wave k is the 32
// cells (i, k), with row-free passed along the row and column-free passed on
// to (i + 1, k + 1), and the chain of 32 waves is cut by registers after every
// eighth wave. Every register is loaded on every edge, so the result is valid
// four cycles after the flags settle and holds while they are held.
module match_array (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [31:0][31:0]    flags,
  input  logic [4:0]           start_wave,
  output logic [31:0]          granted,
  output logic [31:0][4:0]     position,
  output logic [31:0][4:0]     column
);
  logic [2:0][31:0] row_free_q;
  logic [2:0][31:0] col_free_q;

  logic [2:0][31:0] row_free_out;
  logic [2:0][31:0] col_free_out;
  logic [3:0][31:0] stage_grant;
  logic [2:0] stage_offset [4][32];

  logic [31:0]      granted_q;
  logic [31:0][4:0] position_q;

  // Wave chain
  always_comb begin
    logic [31:0] row_free;
    logic [31:0] col_free;
    logic [31:0] col_next;
    logic [31:0] grant;
    logic [31:0] flag_row;

    for (int m = 0; m < 4; m++) begin
      if (m == 0) begin
        row_free = '1;
        col_free = '1;
      end else begin
        row_free = row_free_q[m-1];
        col_free = col_free_q[m-1];
      end
      stage_grant[m] = '0;
      for (int i = 0; i < 32; i++)
        stage_offset[m][i] = 3'd0;

      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < 32; i++) begin
          flag_row = flags[i];
          grant[i] = flag_row[8*m+w] & row_free[i] & col_free[i];
        end

        for (int i = 0; i < 32; i++) begin
          col_next[(i+1)%32] = col_free[i] & ~grant[i];
          stage_offset[m][i] = stage_offset[m][i] | ({3{grant[i]}} & 3'(w));
        end
        row_free = row_free & ~grant;
        col_free = col_next;
        stage_grant[m] = stage_grant[m] | grant;
      end

      if (m < 3) begin
        row_free_out[m] = row_free;
        col_free_out[m] = col_free;
      end
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      row_free_q <= '0;
      col_free_q <= '0;
    end else begin
      row_free_q <= row_free_out;
      col_free_q <= col_free_out;
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= '0;
      position_q <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        granted_q[i] <= |{stage_grant[3][i], stage_grant[2][i],
                          stage_grant[1][i], stage_grant[0][i]};
        position_q[i] <= {stage_grant[3][i] | stage_grant[2][i],
                          stage_grant[3][i] | stage_grant[1][i],
                          stage_offset[3][i] | stage_offset[2][i]
                          | stage_offset[1][i] | stage_offset[0][i]};
      end
    end
  end

  // Back to columns
  always_comb begin
    for (int i = 0; i < 32; i++)
      column[i] = start_wave + position_q[i] - 5'(i);
  end

  assign granted = granted_q;
  assign position = position_q;
endmodule
