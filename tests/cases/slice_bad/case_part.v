// partition of the bad slice: two registers in series
module case_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire n_mid;

  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(d), .QN(n_mid));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(n_mid), .QN(q));
endmodule
