// Test netlist for flow/distinct_names.py and flow/register_map.py: the
// same registers synthesized again with one gate more, so the generated
// names shift and the two unnamed registers swap names.
module top(clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  INVx1_ASAP7_75t_R _004_ (.A(c), .Y(z));
  OR2x2_ASAP7_75t_R _006_ (.A(a), .B(y), .Y(_000_));
  DFFHQNx1_ASAP7_75t_R _005_ (.CLK(clk), .D(_000_), .QN(_001_));
  AND2x2_ASAP7_75t_R _008_ (.A(a), .B(b), .Y(_002_));
  DFFHQNx1_ASAP7_75t_R _007_ (.CLK(clk), .D(_002_), .QN(_003_));
  DFFHQNx1_ASAP7_75t_R \r.q$_DFF_P_  (.CLK(clk), .D(_003_), .QN(y));
endmodule
