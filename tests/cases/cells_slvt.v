module cells_slvt (a, b, c, clk, y, q);
  input a, b, c, clk;
  output y, q;
  wire n1, n2, n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  NOR2x1_ASAP7_75t_SL u_nor (.A(n1), .B(c), .Y(n2));
  INVx2_ASAP7_75t_R u_inverter (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
endmodule
