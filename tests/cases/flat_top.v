// Flat timing case: one slice copy beside a top flop on the clock pin

module aqm_top (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire launch;

  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(core_clk), .D(d), .QN(launch));
  aqm_slice u_slice0 (.core_clk(core_clk), .d(launch), .q(q));
endmodule
