module small (clk, d, q);
  input clk, d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(d), .QN(qn));
  BUFx2_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
