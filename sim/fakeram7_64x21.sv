// Behavioural model of fakeram7_64x21: a write replaces the word
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [20:0] wd_in,
  input  logic clk,
  input  logic ce_in
);
  logic [20:0] memory [64];

  // Read before write, so a read in the write cycle returns the old word.
  // The output is unknown after a cycle without chip enable, as in the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
