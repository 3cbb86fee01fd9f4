module bad_level(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R r_q$_DFF_P_ (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(q));
  always @(posedge clk) q <= d;
endmodule
