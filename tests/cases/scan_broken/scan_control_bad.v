// Chains that shift but break the scan rules: chain 0 ends on the first stage of a synchronizer,
// one flop takes scan_en inverted, a clock gate's test pin is tied low, scan_en drives four pins
// from one net (the check runs with a fanout limit of 3), and one flop has no scan input
module scan_control_bad (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire scan_en_n;
  wire gclk;
  wire stage1_q;
  wire sync_q;
  wire q2;
  wire q3;
  wire plain_q;

  TIELOx1_ASAP7_75t_L u_tie (.L(low));
  INVx1_ASAP7_75t_L u_enable_inv (.A(scan_en), .Y(scan_en_n));

  SDFHx1_ASAP7_75t_R \u_sync.q$_DFF_P_  (.CLK(clk), .D(stage1_q), .SE(scan_en), .SI(scan_in[0]), .QN(sync_q));
  SDFHx1_ASAP7_75t_R \u_sync.stage1$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(sync_q), .QN(stage1_q));
  BUFx2_ASAP7_75t_L u_out0 (.A(stage1_q), .Y(scan_out[0]));

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(d), .SE(low), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_flop2 (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(gclk), .D(q2), .SE(scan_en_n), .SI(q2), .QN(q3));
  BUFx2_ASAP7_75t_L u_out1 (.A(q3), .Y(scan_out[1]));

  DFFHQNx1_ASAP7_75t_L u_plain (.CLK(clk), .D(d), .QN(plain_q));
endmodule
