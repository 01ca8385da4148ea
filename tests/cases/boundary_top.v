// Boundary slack case: one slice copy between a launching and a capturing top flop

module aqm_top (core_clk, a, z);
  input core_clk;
  input a;
  output z;
  wire launch, back;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(core_clk), .D(a), .QN(launch));
  aqm_slice u_slice0 (.core_clk(core_clk), .d(launch), .q(back));
  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(core_clk), .D(back), .QN(z));
endmodule
