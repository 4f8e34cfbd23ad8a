// Test netlist for flow/distinct_names.py and flow/register_map.py: the
// released form: two unnamed registers and one named one.
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  AND2x2_ASAP7_75t_R _004_ (.A(a), .B(b), .Y(_000_));
  DFFHQNx1_ASAP7_75t_R _005_ (.CLK(clk), .D(_000_), .QN(_001_));
  OR2x2_ASAP7_75t_R _006_ (.A(a), .B(y), .Y(_002_));
  DFFHQNx1_ASAP7_75t_R _007_ (.CLK(clk), .D(_002_), .QN(_003_));
  DFFHQNx1_ASAP7_75t_R \r.q$_DFF_P_  (.CLK(clk), .D(_001_), .QN(y));
endmodule
