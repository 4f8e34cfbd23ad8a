// The 1,024 start-relative flags, row i position k holding the flag of column
// (s + k - i) mod 32. Every change is a left shift of whole rows: the scan
// shifts one compared flag into position 31 of the even or odd rows each
// cycle, and a rotation shifts every row by one with the refreshed cells of
// the last peel cleared on the way, so each flag sees only a 2:1 choice.
module flag_array (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [20:0]          threshold_mask,
  input  logic [15:0][20:0]    bank_rdata,
  input  logic                 scan_valid,
  input  logic                 scan_odd,
  input  logic                 rotate,
  input  logic [31:0]          flag_clear,
  input  logic [31:0][4:0]     match_position,
  output logic [31:0][31:0]    flags
);
  logic [20:0]       mask_q;
  logic [15:0]       scan_flag_q;
  logic              shift_q;
  logic              odd_q;
  logic [31:0][31:0] flags_q;

  // Local threshold copy
  // The mask changes at least two cycles before the first scan compare, so a
  // local copy is safe and keeps the peel_ctrl register off this fan-out.
  always_ff @(posedge clk) begin
    if (rst)
      mask_q <= '0;
    else
      mask_q <= threshold_mask;
  end

  // Scan compare
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_flag_q <= '0;
      shift_q <= 1'b0;
      odd_q <= 1'b0;
    end else begin
      for (int b = 0; b < 16; b++)
        scan_flag_q[b] <= |(bank_rdata[b] & mask_q);
      shift_q <= scan_valid;
      odd_q <= scan_odd;
    end
  end

  // Row shift
  for (genvar i = 0; i < 32; i++) begin : g_row
    logic        shift_row;
    logic [31:0] cleared;
    logic [31:0] source;
    logic        fill_bit;

    assign shift_row = rotate | (shift_q & (odd_q == i[0]));
    assign cleared = (rotate & flag_clear[i]) ? (32'd1 << match_position[i]) : 32'd0;
    assign source = flags_q[i] & ~cleared;
    assign fill_bit = shift_q ? scan_flag_q[i/2] : source[0];

    always_ff @(posedge clk) begin
      if (rst)
        flags_q[i] <= '0;
      else if (shift_row)
        flags_q[i] <= {fill_bit, source[31:1]};
    end
  end

  assign flags = flags_q;
endmodule
