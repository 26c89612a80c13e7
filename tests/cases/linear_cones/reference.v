// Reference of the linear-cone check's cases (eco/check_linear_cones.py): the D of r2 is the inverted parity of r0, r1 and d, as
// the patched synthesis might build it.
module t (clk, d);
  input clk;
  input d;
  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(_10_), .QN(_00_));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(_11_), .QN(_01_));
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (.CLK(clk), .D(_12_), .QN(_02_));
  XOR2x2_ASAP7_75t_R _20_ (.A(_00_), .B(_01_), .Y(_13_));
  XNOR2x2_ASAP7_75t_R _21_ (.A(_13_), .B(d), .Y(_12_));
  INVx1_ASAP7_75t_R _22_ (.A(_00_), .Y(_10_));
  INVx1_ASAP7_75t_R _23_ (.A(_01_), .Y(_11_));
endmodule
