module tiny (a, clk, y, unused);
  input a;
  input clk;
  output y;
  input unused;

  wire n1;
  wire q_n;

  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(n1), .QN(q_n));
  INVx1_ASAP7_75t_L u_inv (.A(q_n), .Y(y));
endmodule
