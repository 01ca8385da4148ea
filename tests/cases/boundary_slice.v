// Boundary slack case: a slice with a registered input and a registered output behind a four-buffer clock tree

module aqm_slice (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire clk1, clk2, clk3, clk4, held;

  BUFx2_ASAP7_75t_L u_clock0 (.A(core_clk), .Y(clk1));
  BUFx2_ASAP7_75t_L u_clock1 (.A(clk1), .Y(clk2));
  BUFx2_ASAP7_75t_L u_clock2 (.A(clk2), .Y(clk3));
  BUFx2_ASAP7_75t_L u_clock3 (.A(clk3), .Y(clk4));
  DFFHQNx1_ASAP7_75t_L u_in (.CLK(clk4), .D(d), .QN(held));
  DFFHQNx1_ASAP7_75t_L u_out (.CLK(clk4), .D(held), .QN(q));
endmodule
