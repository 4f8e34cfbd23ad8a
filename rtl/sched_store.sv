// Schedule store: one 64 x 256 macro with two halves of 32 configurations. A
// play-out read always goes in its own cycle, and a write that meets a read
// waits in a one-entry buffer and goes in the next cycle without a read.
module sched_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [5:0]   wr_addr,
  input  logic [212:0] wr_data,
  output logic         wr_busy,
  input  logic         rd_req,
  input  logic [5:0]   rd_addr,
  output logic [212:0] rd_data
);
  logic         buffer_full;
  logic [5:0]   buffer_addr;
  logic [212:0] buffer_data;

  logic         write_now;
  logic [5:0]   write_addr;
  logic [212:0] write_data;
  // The top 43 bits of the word are always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write buffer
  assign write_now = !rd_req && (buffer_full || wr_valid);
  assign write_addr = buffer_full ? buffer_addr : wr_addr;
  assign write_data = buffer_full ? buffer_data : wr_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else begin
      assert (!(rd_req && wr_valid && buffer_full));
      if (wr_valid && (rd_req || buffer_full))
        buffer_full <= 1'b1;
      else if (!rd_req)
        buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && (rd_req || buffer_full)) begin
      buffer_addr <= wr_addr;
      buffer_data <= wr_data;
    end
  end

  assign wr_busy = buffer_full;

  // Macro
  sram_64x256 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (rd_req || write_now),
    .we     (write_now),
    .addr   (rd_req ? rd_addr : write_addr),
    .wdata  ({43'd0, write_data}),
    .rdata  (macro_rdata)
  );

  assign rd_data = macro_rdata[212:0];
endmodule
