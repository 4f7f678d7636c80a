// Two chains of two flops; chain 1 runs through a NAND gate, so the scan shift check must fail
module scan_broken (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire si0;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire cut;
  wire gclk;

  BUFx2_ASAP7_75t_L u_in_buf (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(si0), .QN(q0));
  SDFHx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_L u_out_inv (.A(q1), .Y(scan_out[0]));

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R u_flop2 (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
  NAND2xp5_ASAP7_75t_L u_cut (.A(q2), .B(d), .Y(cut));
  SDFHx1_ASAP7_75t_R u_flop3 (.CLK(gclk), .D(q2), .SE(scan_en), .SI(cut), .QN(q3));
  BUFx2_ASAP7_75t_L u_out_buf (.A(q3), .Y(scan_out[1]));
endmodule
