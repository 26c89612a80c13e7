// Bad case: one XOR of good.v made an XNOR, so the constant differs.
module t (clk, d, scan_en);
  input clk;
  input d;
  input scan_en;
  SDFHx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(n10), .QN(n00), .SE(scan_en), .SI(n02));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n11), .QN(n01), .SE(scan_en), .SI(n00));
  SDFHx1_ASAP7_75t_L \r2$_DFF_P_  (.CLK(clk), .D(n12), .QN(n02), .SE(scan_en), .SI(n01));
  BUFx2_ASAP7_75t_R b0 (.A(d), .Y(n20));
  XNOR2x1_ASAP7_75t_L x0 (.A(n01), .B(n20), .Y(n13));
  XNOR2x1_ASAP7_75t_L x1 (.A(n00), .B(n13), .Y(n12));
  INVx1_ASAP7_75t_R i0 (.A(n00), .Y(n10));
  INVx1_ASAP7_75t_R i1 (.A(n01), .Y(n11));
endmodule
