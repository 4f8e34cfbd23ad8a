// fakeram7_64x21 with the project's SRAM port names
module sram_64x21 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);
  logic gclk;

  // The macro sees a clock edge only in a cycle that accesses it. Without
  // an edge it keeps its last read word, where an edge with ce low would
  // leave rd_out undefined in the model, so no logic may use rdata later
  // than the cycle after its read.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  fakeram7_64x21 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (gclk),
    .ce_in  (ce)
  );
endmodule
