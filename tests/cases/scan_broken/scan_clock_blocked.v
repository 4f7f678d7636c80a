// Two chains of two flops that trace correctly, but the second flop of chain 0 takes its clock
// through an AND gate whose enable is low, as behind a clock gate with no test enable, so it
// never shifts and the scan shift simulation must fail
module scan_clock_blocked (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire blocked_clk;
  wire q0;
  wire q1;
  wire q2;
  wire q3;

  TIELOx1_ASAP7_75t_L u_tie (.L(low));
  AND2x2_ASAP7_75t_L u_clock_and (.A(clk), .B(low), .Y(blocked_clk));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(blocked_clk), .D(d), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_L u_out0 (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L u_out1 (.A(q3), .Y(scan_out[1]));
endmodule
