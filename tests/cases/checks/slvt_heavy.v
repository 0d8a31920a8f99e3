module slvt_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire ab;
  wire abc;
  wire abc_n;
  wire q_n;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(ab));
  OR2x2_ASAP7_75t_SL u_or (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_SL u_inv (.A(abc), .Y(abc_n));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(abc_n), .QN(q_n));
  BUFx2_ASAP7_75t_L u_out (.A(q_n), .Y(y));
endmodule
