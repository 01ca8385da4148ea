// SLVT case: a small module, repeated, that is mostly SLVT

module slvt_hot (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule

module slvt_case (a, b, y);
  input a;
  input b;
  output [3:0] y;
  wire n0;

  INVx2_ASAP7_75t_L u_in (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_R u_out (.A(b), .Y(y[3]));
  slvt_hot u_hot0 (.a(n0), .b(b), .y(y[0]));
  slvt_hot u_hot1 (.a(n0), .b(b), .y(y[1]));
  slvt_hot u_hot2 (.a(n0), .b(b), .y(y[2]));
endmodule
