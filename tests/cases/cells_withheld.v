module cells_withheld (a, b, c, d, e, clk, y, q);
  input a, b, c, d, e, clk;
  output y, q;
  wire n1, n2;

  AO221x1_ASAP7_75t_R u_mux (.A1(a), .A2(b), .B1(c), .B2(d), .C(e), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(e), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
