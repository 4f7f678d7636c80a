// Render output cache slice: four blend ports, the ordering table and per-bank
// arbiters, four cache banks, the eviction and fill path to L2, and the APB registers.
// Every bank input is driven from a flop on this side, and every bank output is taken
// into logic here, so each path across a bank boundary is split at the pin.
module ropc_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic [56:0]  scan_in,
  output logic [56:0]  scan_out,

  input  logic         blend0_valid,
  output logic         blend0_ready,
  input  logic [127:0] blend0_color,
  input  logic [15:0]  blend0_coverage,
  input  logic [13:0]  blend0_tile,
  input  logic [1:0]   blend0_quad,
  input  logic [2:0]   blend0_state,

  input  logic         blend1_valid,
  output logic         blend1_ready,
  input  logic [127:0] blend1_color,
  input  logic [15:0]  blend1_coverage,
  input  logic [13:0]  blend1_tile,
  input  logic [1:0]   blend1_quad,
  input  logic [2:0]   blend1_state,

  input  logic         blend2_valid,
  output logic         blend2_ready,
  input  logic [127:0] blend2_color,
  input  logic [15:0]  blend2_coverage,
  input  logic [13:0]  blend2_tile,
  input  logic [1:0]   blend2_quad,
  input  logic [2:0]   blend2_state,

  input  logic         blend3_valid,
  output logic         blend3_ready,
  input  logic [127:0] blend3_color,
  input  logic [15:0]  blend3_coverage,
  input  logic [13:0]  blend3_tile,
  input  logic [1:0]   blend3_quad,
  input  logic [2:0]   blend3_state,

  output logic         l2w_valid,
  output logic [31:0]  l2w_addr,
  output logic [511:0] l2w_data,
  output logic [1:0]   l2w_mode,
  input  logic         l2w_credit,
  output logic         l2r_valid,
  output logic [31:0]  l2r_addr,
  output logic [3:0]   l2r_id,
  input  logic         l2r_credit,
  input  logic         l2d_valid,
  input  logic [3:0]   l2d_id,
  input  logic [511:0] l2d_data,
  output logic         l2d_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int HEAD_W = 3 + 2 + 16 + 128 + 14;

  // core reset
  logic       core_rst_n;
  logic [1:0] release_hold_n;
  logic       rst;

  ropc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  // The banks see the reset two cycles later (bank_rst_n and the bank's own flop), so the top
  // enters reset with the synchronizer but leaves it two cycles later, together with the banks.
  // No top unit then runs against a bank that has not been reset yet.
  always_ff @(posedge clk) begin
    release_hold_n <= {release_hold_n[0], core_rst_n};
  end

  assign rst = ~(core_rst_n & release_hold_n[0] & release_hold_n[1]);

  // blend ports
  logic [3:0]              port_valid;
  logic [3:0]              port_ready;
  logic [3:0][HEAD_W-1:0]  port_data;
  logic [3:0]              port_accept;
  logic [3:0]              head_valid;
  logic [3:0][HEAD_W-1:0]  head_data;
  logic [3:0][2:0]         head_state;
  logic [3:0][1:0]         head_quad;
  logic [3:0][15:0]        head_coverage;
  logic [3:0][127:0]       head_color;
  logic [3:0][13:0]        head_tile;
  logic [3:0]              port_grant;
  logic                    port_hold;

  assign port_valid = {blend3_valid, blend2_valid, blend1_valid, blend0_valid};
  assign port_data[0] = {blend0_state, blend0_quad, blend0_coverage, blend0_color, blend0_tile};
  assign port_data[1] = {blend1_state, blend1_quad, blend1_coverage, blend1_color, blend1_tile};
  assign port_data[2] = {blend2_state, blend2_quad, blend2_coverage, blend2_color, blend2_tile};
  assign port_data[3] = {blend3_state, blend3_quad, blend3_coverage, blend3_color, blend3_tile};
  assign {blend3_ready, blend2_ready, blend1_ready, blend0_ready} = port_ready;
  assign port_accept = port_valid & port_ready;

  for (genvar p = 0; p < 4; p++) begin : g_port
    ropc_port_skid #(
      .WIDTH (HEAD_W)
    ) u_skid (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .hold       (port_hold),
      .in_valid   (port_valid[p]),
      .in_ready   (port_ready[p]),
      .in_data    (port_data[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .pop        (port_grant[p])
    );

    assign {head_state[p], head_quad[p], head_coverage[p], head_color[p], head_tile[p]} = head_data[p];
  end

  // ordering check
  logic            stall;
  logic [3:0]      eligible;
  logic [3:0][4:0] entry_index;
  logic            table_empty;
  logic [3:0]      ret_valid;
  logic [3:0][4:0] ret_index;

  ropc_order_table u_order_table (
    .clk         (clk),
    .rst         (rst),
    .stall       (stall),
    .head_valid  (head_valid),
    .head_tile   (head_tile),
    .eligible    (eligible),
    .entry_index (entry_index),
    .grant       (port_grant),
    .ret_valid   (ret_valid),
    .ret_index   (ret_index),
    .empty       (table_empty)
  );

  // registers
  logic [31:0]      clear_color;
  logic [31:0]      fill_color;
  logic [31:0]      surface_base;
  logic [31:0]      const_color;
  logic [7:0][26:0] blend_state;

  // blend state of each head
  logic [3:0][26:0] head_blend;

  for (genvar p = 0; p < 4; p++) begin : g_blend
    assign head_blend[p] = blend_state[head_state[p]];
  end

  // bank arbiters and request registers
  logic [3:0][3:0]   bank_grant;
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][127:0] req_color;
  logic [3:0][15:0]  req_coverage;
  logic [3:0][11:0]  req_tile;
  logic [3:0][1:0]   req_quad;
  logic [3:0][26:0]  req_blend;
  logic [3:0][31:0]  req_const;
  logic [3:0][4:0]   req_index;
  logic [3:0][11:0]  head_partition_tile;

  for (genvar p = 0; p < 4; p++) begin : g_head_tile
    assign head_partition_tile[p] = head_tile[p][13:2];
  end

  for (genvar b = 0; b < 4; b++) begin : g_arb
    logic [3:0] request;

    for (genvar p = 0; p < 4; p++) begin : g_request
      assign request[p] = eligible[p] & (head_tile[p][1:0] == 2'(b));
    end

    ropc_bank_arb u_arb (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .request       (request),
      .grant         (bank_grant[b]),
      .head_color    (head_color),
      .head_coverage (head_coverage),
      .head_tile     (head_partition_tile),
      .head_quad     (head_quad),
      .head_blend    (head_blend),
      .head_index    (entry_index),
      .const_color   (const_color),
      .req_valid     (req_valid[b]),
      .req_ready     (req_ready[b]),
      .req_color     (req_color[b]),
      .req_coverage  (req_coverage[b]),
      .req_tile      (req_tile[b]),
      .req_quad      (req_quad[b]),
      .req_blend     (req_blend[b]),
      .req_const     (req_const[b]),
      .req_index     (req_index[b])
    );
  end

  assign port_grant = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];

  // banks
  logic [3:0]        bank_rst_n;
  logic [3:0]        miss_valid;
  logic [3:0][11:0]  miss_tile;
  logic [3:0]        fill_valid;
  logic [3:0][127:0] fill_data;
  logic [3:0][1:0]   fill_plane;
  logic [3:0][1:0]   fill_quad;
  logic [3:0][1:0]   fill_mode;
  logic [3:0]        evict_valid;
  logic [3:0][127:0] evict_data;
  logic [3:0][11:0]  evict_tile;
  logic [3:0][1:0]   evict_mode;
  logic [3:0][1:0]   evict_plane;
  logic [3:0][1:0]   evict_quad;
  logic [3:0]        evict_credit;
  logic              ctl_flush;
  logic              ctl_clear;
  logic [3:0]        bank_busy;
  logic [3:0]        hit_event;
  logic [3:0]        miss_event;
  logic [3:0]        evict_event;

  // one reset flop per bank, placed beside its partition
  always_ff @(posedge clk) begin
    bank_rst_n <= {4{core_rst_n}};
  end

  ropc_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .req_valid    (req_valid[0]),
    .req_ready    (req_ready[0]),
    .req_color    (req_color[0]),
    .req_coverage (req_coverage[0]),
    .req_tile     (req_tile[0]),
    .req_quad     (req_quad[0]),
    .req_blend    (req_blend[0]),
    .req_const    (req_const[0]),
    .req_index    (req_index[0]),
    .ret_valid    (ret_valid[0]),
    .ret_index    (ret_index[0]),
    .miss_valid   (miss_valid[0]),
    .miss_tile    (miss_tile[0]),
    .fill_valid   (fill_valid[0]),
    .fill_data    (fill_data[0]),
    .fill_plane   (fill_plane[0]),
    .fill_quad    (fill_quad[0]),
    .fill_mode    (fill_mode[0]),
    .evict_valid  (evict_valid[0]),
    .evict_data   (evict_data[0]),
    .evict_tile   (evict_tile[0]),
    .evict_mode   (evict_mode[0]),
    .evict_plane  (evict_plane[0]),
    .evict_quad   (evict_quad[0]),
    .evict_credit (evict_credit[0]),
    .ctl_flush    (ctl_flush),
    .ctl_clear    (ctl_clear),
    .ctl_busy     (bank_busy[0]),
    .ctl_hit      (hit_event[0]),
    .ctl_miss     (miss_event[0]),
    .ctl_evict    (evict_event[0])
  );

  ropc_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .req_valid    (req_valid[1]),
    .req_ready    (req_ready[1]),
    .req_color    (req_color[1]),
    .req_coverage (req_coverage[1]),
    .req_tile     (req_tile[1]),
    .req_quad     (req_quad[1]),
    .req_blend    (req_blend[1]),
    .req_const    (req_const[1]),
    .req_index    (req_index[1]),
    .ret_valid    (ret_valid[1]),
    .ret_index    (ret_index[1]),
    .miss_valid   (miss_valid[1]),
    .miss_tile    (miss_tile[1]),
    .fill_valid   (fill_valid[1]),
    .fill_data    (fill_data[1]),
    .fill_plane   (fill_plane[1]),
    .fill_quad    (fill_quad[1]),
    .fill_mode    (fill_mode[1]),
    .evict_valid  (evict_valid[1]),
    .evict_data   (evict_data[1]),
    .evict_tile   (evict_tile[1]),
    .evict_mode   (evict_mode[1]),
    .evict_plane  (evict_plane[1]),
    .evict_quad   (evict_quad[1]),
    .evict_credit (evict_credit[1]),
    .ctl_flush    (ctl_flush),
    .ctl_clear    (ctl_clear),
    .ctl_busy     (bank_busy[1]),
    .ctl_hit      (hit_event[1]),
    .ctl_miss     (miss_event[1]),
    .ctl_evict    (evict_event[1])
  );

  ropc_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .req_valid    (req_valid[2]),
    .req_ready    (req_ready[2]),
    .req_color    (req_color[2]),
    .req_coverage (req_coverage[2]),
    .req_tile     (req_tile[2]),
    .req_quad     (req_quad[2]),
    .req_blend    (req_blend[2]),
    .req_const    (req_const[2]),
    .req_index    (req_index[2]),
    .ret_valid    (ret_valid[2]),
    .ret_index    (ret_index[2]),
    .miss_valid   (miss_valid[2]),
    .miss_tile    (miss_tile[2]),
    .fill_valid   (fill_valid[2]),
    .fill_data    (fill_data[2]),
    .fill_plane   (fill_plane[2]),
    .fill_quad    (fill_quad[2]),
    .fill_mode    (fill_mode[2]),
    .evict_valid  (evict_valid[2]),
    .evict_data   (evict_data[2]),
    .evict_tile   (evict_tile[2]),
    .evict_mode   (evict_mode[2]),
    .evict_plane  (evict_plane[2]),
    .evict_quad   (evict_quad[2]),
    .evict_credit (evict_credit[2]),
    .ctl_flush    (ctl_flush),
    .ctl_clear    (ctl_clear),
    .ctl_busy     (bank_busy[2]),
    .ctl_hit      (hit_event[2]),
    .ctl_miss     (miss_event[2]),
    .ctl_evict    (evict_event[2])
  );

  ropc_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .req_valid    (req_valid[3]),
    .req_ready    (req_ready[3]),
    .req_color    (req_color[3]),
    .req_coverage (req_coverage[3]),
    .req_tile     (req_tile[3]),
    .req_quad     (req_quad[3]),
    .req_blend    (req_blend[3]),
    .req_const    (req_const[3]),
    .req_index    (req_index[3]),
    .ret_valid    (ret_valid[3]),
    .ret_index    (ret_index[3]),
    .miss_valid   (miss_valid[3]),
    .miss_tile    (miss_tile[3]),
    .fill_valid   (fill_valid[3]),
    .fill_data    (fill_data[3]),
    .fill_plane   (fill_plane[3]),
    .fill_quad    (fill_quad[3]),
    .fill_mode    (fill_mode[3]),
    .evict_valid  (evict_valid[3]),
    .evict_data   (evict_data[3]),
    .evict_tile   (evict_tile[3]),
    .evict_mode   (evict_mode[3]),
    .evict_plane  (evict_plane[3]),
    .evict_quad   (evict_quad[3]),
    .evict_credit (evict_credit[3]),
    .ctl_flush    (ctl_flush),
    .ctl_clear    (ctl_clear),
    .ctl_busy     (bank_busy[3]),
    .ctl_hit      (hit_event[3]),
    .ctl_miss     (miss_event[3]),
    .ctl_evict    (evict_event[3])
  );

  // top scan chains are stitched after synthesis
  assign scan_out[56:32] = '0;

  // eviction and fill path
  logic modes_clear;
  logic modes_busy;
  logic path_idle;
  logic read_credits_back;
  logic writeback_idle;

  ropc_evict_fill u_evict_fill (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_tile      (miss_tile),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_plane     (fill_plane),
    .fill_quad      (fill_quad),
    .fill_mode      (fill_mode),
    .evict_valid    (evict_valid),
    .evict_data     (evict_data),
    .evict_tile     (evict_tile),
    .evict_mode     (evict_mode),
    .evict_plane    (evict_plane),
    .evict_quad     (evict_quad),
    .evict_credit   (evict_credit),
    .l2w_valid      (l2w_valid),
    .l2w_addr       (l2w_addr),
    .l2w_data       (l2w_data),
    .l2w_mode       (l2w_mode),
    .l2w_credit     (l2w_credit),
    .l2r_valid      (l2r_valid),
    .l2r_addr       (l2r_addr),
    .l2r_id         (l2r_id),
    .l2r_credit     (l2r_credit),
    .l2d_valid      (l2d_valid),
    .l2d_id         (l2d_id),
    .l2d_data       (l2d_data),
    .l2d_credit     (l2d_credit),
    .clear_color    (fill_color),
    .surface_base   (surface_base),
    .modes_clear    (modes_clear),
    .modes_busy     (modes_busy),
    .path_idle      (path_idle),
    .read_credits_back (read_credits_back),
    .writeback_idle (writeback_idle)
  );

  // flush, clear and start-up sequencing
  logic flush_start;
  logic clear_start;
  logic flush_busy;
  logic clear_busy;
  logic slice_idle;
  logic clear_taken;

  ropc_ctl_seq u_ctl_seq (
    .clk            (clk),
    .rst            (rst),
    .flush_start    (flush_start),
    .clear_start    (clear_start),
    .table_empty    (table_empty),
    .ports_empty    (~|head_valid),
    .path_idle      (path_idle),
    .read_credits_back (read_credits_back),
    .writeback_idle (writeback_idle),
    .modes_busy     (modes_busy),
    .bank_busy      (bank_busy),
    .stall          (stall),
    .port_hold      (port_hold),
    .ctl_flush      (ctl_flush),
    .ctl_clear      (ctl_clear),
    .modes_clear    (modes_clear),
    .flush_busy     (flush_busy),
    .clear_busy     (clear_busy),
    .idle           (slice_idle),
    .clear_taken    (clear_taken)
  );

  // APB bridge and register access
  logic        apb_req;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_req_write;
  logic        core_ack;
  logic [31:0] core_ack_rdata;
  logic        core_ack_err;
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_err;

  ropc_apb_bridge u_apb_bridge (
    .pclk       (pclk),
    .presetn    (presetn),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .req        (apb_req),
    .req_addr   (apb_req_addr),
    .req_wdata  (apb_req_wdata),
    .req_write  (apb_req_write),
    .ack        (core_ack),
    .ack_rdata  (core_ack_rdata),
    .ack_err    (core_ack_err)
  );

  ropc_reg_access u_reg_access (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req          (apb_req),
    .req_addr     (apb_req_addr),
    .req_wdata    (apb_req_wdata),
    .req_write    (apb_req_write),
    .ack          (core_ack),
    .ack_rdata    (core_ack_rdata),
    .ack_err      (core_ack_err),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_err   (access_err)
  );

  ropc_regfile u_regfile (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_err   (access_err),
    .flush_start  (flush_start),
    .clear_start  (clear_start),
    .flush_busy   (flush_busy),
    .clear_busy   (clear_busy),
    .idle         (slice_idle),
    .clear_taken  (clear_taken),
    .clear_applied (modes_clear),
    .hit_event    (hit_event),
    .miss_event   (miss_event),
    .evict_event  (evict_event),
    .quad_event   (port_accept),
    .clear_color  (clear_color),
    .fill_color   (fill_color),
    .surface_base (surface_base),
    .const_color  (const_color),
    .blend_state  (blend_state)
  );

endmodule
