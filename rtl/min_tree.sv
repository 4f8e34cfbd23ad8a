// Minimum over the lane minima in two registered levels, capped to the
// frame's remaining slots. Both levels use a four-way minimum built from all
// six pairwise compares, so each level is one compare deep.
module min_tree #(
  parameter  int LANES = 16,
  localparam int GROUPS = LANES / 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0][20:0] lane_min,
  input  logic [20:0]            remaining,
  output logic [20:0]            weight
);
  logic [GROUPS-1:0][20:0] level1_q;
  logic [20:0]             level2_q;
  logic [20:0]             level2;

  function automatic logic [20:0] min4(logic [20:0] a, logic [20:0] b,
                                       logic [20:0] c, logic [20:0] d);
    logic ab;
    logic ac;
    logic ad;
    logic bc;
    logic bd;
    logic cd;
    ab = a <= b;
    ac = a <= c;
    ad = a <= d;
    bc = b <= c;
    bd = b <= d;
    cd = c <= d;
    if (ab && ac && ad)
      return a;
    else if (!ab && bc && bd)
      return b;
    else if (!ac && !bc && cd)
      return c;
    else
      return d;
  endfunction

  // Level 1
  always_ff @(posedge clk) begin
    if (rst) begin
      level1_q <= '1;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        level1_q[g] <= min4(lane_min[4*g], lane_min[4*g+1],
                            lane_min[4*g+2], lane_min[4*g+3]);
    end
  end

  // Level 2
  if (GROUPS == 4) begin : g_four
    assign level2 = min4(level1_q[0], level1_q[1], level1_q[2], level1_q[3]);
  end else begin : g_two
    assign level2 = (level1_q[0] <= level1_q[1]) ? level1_q[0] : level1_q[1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      level2_q <= '1;
    else
      level2_q <= level2;
  end

  // Cap
  assign weight = (level2_q <= remaining) ? level2_q : remaining;
endmodule
