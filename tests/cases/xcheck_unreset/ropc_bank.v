// Netlist stand-in for the bank whose ready flop has no reset and holds its own complement, so the
// four-state check of a netlist must fail on req_ready
module ropc_bank (clk, rst_n, scan_en, scan_in, scan_out, req_valid, req_ready, req_color, req_coverage,
    req_tile, req_quad, req_blend, req_const, req_index, ret_valid, ret_index, miss_valid, miss_tile,
    fill_valid, fill_data, fill_plane, fill_quad, fill_mode, evict_valid, evict_data, evict_tile, evict_mode,
    evict_plane, evict_quad, evict_credit, ctl_flush, ctl_clear, ctl_busy, ctl_hit, ctl_miss, ctl_evict);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input req_valid;
  output req_ready;
  input [127:0] req_color;
  input [15:0] req_coverage;
  input [11:0] req_tile;
  input [1:0] req_quad;
  input [26:0] req_blend;
  input [31:0] req_const;
  input [4:0] req_index;
  output ret_valid;
  output [4:0] ret_index;
  output miss_valid;
  output [11:0] miss_tile;
  input fill_valid;
  input [127:0] fill_data;
  input [1:0] fill_plane;
  input [1:0] fill_quad;
  input [1:0] fill_mode;
  output evict_valid;
  output [127:0] evict_data;
  output [11:0] evict_tile;
  output [1:0] evict_mode;
  output [1:0] evict_plane;
  output [1:0] evict_quad;
  input evict_credit;
  input ctl_flush;
  input ctl_clear;
  output ctl_busy;
  output ctl_hit;
  output ctl_miss;
  output ctl_evict;
  wire low;
  wire ready_n;

  SDFHx1_ASAP7_75t_R u_ready (.CLK(clk), .D(ready_n), .SE(scan_en), .SI(scan_in[0]), .QN(ready_n));
  INVx1_ASAP7_75t_L u_ready_out (.A(ready_n), .Y(req_ready));
  BUFx2_ASAP7_75t_L u_scan_out (.A(ready_n), .Y(scan_out[0]));

  TIELOx1_ASAP7_75t_L u_tie (.L(low));
  BUFx2_ASAP7_75t_L u_ret_valid (.A(low), .Y(ret_valid));
  BUFx2_ASAP7_75t_L u_miss_valid (.A(low), .Y(miss_valid));
  BUFx2_ASAP7_75t_L u_evict_valid (.A(low), .Y(evict_valid));
  BUFx2_ASAP7_75t_L u_ctl_busy (.A(low), .Y(ctl_busy));
  BUFx2_ASAP7_75t_L u_ctl_hit (.A(low), .Y(ctl_hit));
  BUFx2_ASAP7_75t_L u_ctl_miss (.A(low), .Y(ctl_miss));
  BUFx2_ASAP7_75t_L u_ctl_evict (.A(low), .Y(ctl_evict));
endmodule
