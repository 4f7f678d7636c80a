// Five cells, three of them SLVT (60%): the share check must fail on this netlist
module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(y));
endmodule
