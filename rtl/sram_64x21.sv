// fakeram7_64x21 with the project's SRAM port names
module sram_64x21 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);
  fakeram7_64x21 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (ce)
  );
endmodule
