module tiny (a, clk, y, unused);
  input a;
  input clk;
  output y;
  input unused;

  wire u_buf;
  wire q_n;

  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y(u_buf));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(u_buf), .QN(q_n));
  INVx1_ASAP7_75t_L u_inv (.A(q_n), .Y(y));
endmodule
