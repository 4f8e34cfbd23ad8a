// Behavioural model of fakeram7_256x32: a write replaces the word
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);
  logic [31:0] memory [256];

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
