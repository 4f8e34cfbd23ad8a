// row_amount_hi as loaded with s1_valid ignored, against the design's own
`timescale 1ns/1ps

module wrf_row_amount_check (
  input logic                     clk,
  input logic                     s1_fill,
  input logic                     s4_valid,
  input logic [3:0][15:0]         demand_s1,
  input logic [3:0][20:0]         stuffing,
  input logic                     row_update,
  input logic                     row_init,
  input logic                     row_clamp,
  input logic                     row_total_add,
  input logic [20:0]              frame,
  input logic signed [21:0]       row_base_hi,
  input logic signed [21:0]       row_write_hi,
  input logic [20:0]              row_slack_hi
);
  logic [21:0]        mutant_amount;
  logic signed [21:0] mutant_new;
  logic signed [21:0] mutant_write;
  logic [20:0]        mutant_slack;

  always_ff @(posedge clk) begin
    if (!s1_fill)
      mutant_amount <= 22'(demand_s1[2]) + 22'(demand_s1[3]);
    else if (s4_valid)
      mutant_amount <= 22'(stuffing[2]) + 22'(stuffing[3]);
  end

  assign mutant_new = (row_init ? $signed({1'b0, frame}) : row_base_hi) - $signed(mutant_amount);
  assign mutant_write = (row_clamp && mutant_new < 0) ? 22'sd0 : mutant_new;

  always_ff @(posedge clk)
    mutant_slack <= mutant_write[20:0];

  // Readers of the register
  // row_state takes row_write_hi only when row_update is set, and row_total
  // adds row_slack_hi only when row_total_add is set.
  always_comb begin
    if (row_update)
      state_write: assert (mutant_write == row_write_hi);
    if (row_total_add)
      total_add: assert (mutant_slack == row_slack_hi);
  end
endmodule

bind wrf_stuff wrf_row_amount_check u_row_amount_check (.*);
