// Reset synchronizer: asynchronous assertion into two clear flops, then two plain flops
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);
  logic [1:0] release_stage;
  logic [1:0] reset_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // The plain flops clock the assertion as well, so every synchronous-reset flop
  // of the domain enters reset on the same edge.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], ~release_stage[1]};
  end

  // Scan shift keeps the raw pin in control of the domain
  assign rst = test_mode ? ~rst_n_in : reset_stage[1];
endmodule
