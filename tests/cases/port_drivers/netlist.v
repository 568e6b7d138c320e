// Two outputs of a block, for the cases of scripts/port_drivers.py.
module block (clk, d, q, p);
  input clk;
  input d;
  output q;
  output p;
  wire n1, n2, n3, n4, n5;
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(n1));
  INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L b1 (.A(n2), .Y(q));
  SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(n3));
  INVx2_ASAP7_75t_L i2 (.A(n3), .Y(n4));
  BUFx3_ASAP7_75t_SL b2 (.A(n4), .Y(p));
endmodule
