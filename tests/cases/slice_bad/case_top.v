// top of the bad slice: u_bank1 is clocked through fourteen buffers, so the path into it from
// u_bank0 misses hold, and the partition pin arrival and the skew exceed their budgets
module case_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire a, b, c;
  wire clk_delay_0;
  wire clk_delay_1;
  wire clk_delay_2;
  wire clk_delay_3;
  wire clk_delay_4;
  wire clk_delay_5;
  wire clk_delay_6;
  wire clk_delay_7;
  wire clk_delay_8;
  wire clk_delay_9;
  wire clk_delay_10;
  wire clk_delay_11;
  wire clk_delay_12;
  wire clk_delay_13;

  DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk), .D(in), .QN(a));
  case_part u_bank0 (.clk(clk), .d(a), .q(b));
  BUFx2_ASAP7_75t_R clock_delay_0 (.A(clk), .Y(clk_delay_0));
  BUFx2_ASAP7_75t_R clock_delay_1 (.A(clk_delay_0), .Y(clk_delay_1));
  BUFx2_ASAP7_75t_R clock_delay_2 (.A(clk_delay_1), .Y(clk_delay_2));
  BUFx2_ASAP7_75t_R clock_delay_3 (.A(clk_delay_2), .Y(clk_delay_3));
  BUFx2_ASAP7_75t_R clock_delay_4 (.A(clk_delay_3), .Y(clk_delay_4));
  BUFx2_ASAP7_75t_R clock_delay_5 (.A(clk_delay_4), .Y(clk_delay_5));
  BUFx2_ASAP7_75t_R clock_delay_6 (.A(clk_delay_5), .Y(clk_delay_6));
  BUFx2_ASAP7_75t_R clock_delay_7 (.A(clk_delay_6), .Y(clk_delay_7));
  BUFx2_ASAP7_75t_R clock_delay_8 (.A(clk_delay_7), .Y(clk_delay_8));
  BUFx2_ASAP7_75t_R clock_delay_9 (.A(clk_delay_8), .Y(clk_delay_9));
  BUFx2_ASAP7_75t_R clock_delay_10 (.A(clk_delay_9), .Y(clk_delay_10));
  BUFx2_ASAP7_75t_R clock_delay_11 (.A(clk_delay_10), .Y(clk_delay_11));
  BUFx2_ASAP7_75t_R clock_delay_12 (.A(clk_delay_11), .Y(clk_delay_12));
  BUFx2_ASAP7_75t_R clock_delay_13 (.A(clk_delay_12), .Y(clk_delay_13));
  case_part u_bank1 (.clk(clk_delay_13), .d(b), .q(c));
  DFFHQNx1_ASAP7_75t_R r_capture (.CLK(clk), .D(c), .QN(out));
endmodule
