// Eviction and fill path with the tile-state store
//
// Each bank's eviction words are assembled into planes, queued in the eviction buffer and sent
// to L2 against write credits, and the first word of a write-back updates the tile's mode in the
// store. Fills take their mode from the store once no write-back of the tile is pending, and
// are served from L2 reads or the clear color.
module ropc_evict_fill (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        miss_valid,
  input  logic [3:0][11:0]  miss_tile,
  output logic [3:0]        fill_valid,
  output logic [3:0][127:0] fill_data,
  output logic [3:0][1:0]   fill_plane,
  output logic [3:0][1:0]   fill_quad,
  output logic [3:0][1:0]   fill_mode,
  input  logic [3:0]        evict_valid,
  input  logic [3:0][127:0] evict_data,
  input  logic [3:0][11:0]  evict_tile,
  input  logic [3:0][1:0]   evict_mode,
  input  logic [3:0][1:0]   evict_plane,
  input  logic [3:0][1:0]   evict_quad,
  output logic [3:0]        evict_credit,
  output logic              l2w_valid,
  output logic [31:0]       l2w_addr,
  output logic [511:0]      l2w_data,
  output logic [1:0]        l2w_mode,
  input  logic              l2w_credit,
  output logic              l2r_valid,
  output logic [31:0]       l2r_addr,
  output logic [3:0]        l2r_id,
  input  logic              l2r_credit,
  input  logic              l2d_valid,
  input  logic [3:0]        l2d_id,
  input  logic [511:0]      l2d_data,
  output logic              l2d_credit,
  input  logic [31:0]       clear_color,
  input  logic [31:0]       surface_base,
  input  logic              modes_clear,
  output logic              modes_busy,
  output logic              path_idle,
  output logic              read_credits_back,
  output logic              writeback_idle
);

  logic [3:0]        first_word;
  logic [3:0]        assembly_busy;
  logic [3:0]        plane_full;
  logic [3:0]        plane_written;
  logic [3:0][511:0] plane_data;
  logic [3:0][11:0]  plane_tile;
  logic [3:0][1:0]   plane_index;
  logic [3:0][1:0]   plane_mode;
  logic [3:0]        plane_expanded;
  logic [3:0]        update_pending;
  logic [13:0]       match_tile;
  logic              tile_held;
  logic              lookup_request;
  logic              lookup_done;
  logic [1:0]        lookup_mode;

  // per-bank assembly
  for (genvar b = 0; b < 4; b++) begin : g_bank
    ropc_evict_assembly u_assembly (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .evict_valid  (evict_valid[b]),
      .evict_data   (evict_data[b]),
      .evict_tile   (evict_tile[b]),
      .evict_mode   (evict_mode[b]),
      .evict_plane  (evict_plane[b]),
      .evict_quad   (evict_quad[b]),
      .written      (plane_written[b]),
      .evict_credit (evict_credit[b]),
      .first_word   (first_word[b]),
      .busy         (assembly_busy[b]),
      .full         (plane_full[b]),
      .plane_data   (plane_data[b]),
      .tile         (plane_tile[b]),
      .plane        (plane_index[b]),
      .mode         (plane_mode[b])
    );

    assign plane_expanded[b] = (plane_mode[b] == ropc_pkg::MODE_EXPANDED);
  end

  ropc_evict_buffer u_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .plane_full     (plane_full),
    .update_pending (update_pending),
    .plane_data     (plane_data),
    .plane_tile     (plane_tile),
    .plane_index    (plane_index),
    .plane_expanded (plane_expanded),
    .plane_written  (plane_written),
    .match_tile     (match_tile),
    .tile_held      (tile_held),
    .surface_base   (surface_base),
    .l2w_valid      (l2w_valid),
    .l2w_addr       (l2w_addr),
    .l2w_data       (l2w_data),
    .l2w_mode       (l2w_mode),
    .l2w_credit     (l2w_credit),
    .writeback_idle (writeback_idle)
  );

  ropc_mode_store u_mode_store (
    .clk            (clk),
    .rst            (rst),
    .update_start   (first_word),
    .update_tile    (plane_tile),
    .update_mode    (plane_mode),
    .update_pending (update_pending),
    .lookup_request (lookup_request),
    .lookup_tile    (match_tile),
    .lookup_done    (lookup_done),
    .lookup_mode    (lookup_mode),
    .modes_clear    (modes_clear),
    .modes_busy     (modes_busy)
  );

  ropc_fill_engine u_fill (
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
    .assembly_busy  (assembly_busy),
    .update_pending (update_pending),
    .match_tile     (match_tile),
    .tile_held      (tile_held),
    .lookup_request (lookup_request),
    .lookup_done    (lookup_done),
    .lookup_mode    (lookup_mode),
    .l2r_valid      (l2r_valid),
    .l2r_addr       (l2r_addr),
    .l2r_id         (l2r_id),
    .l2r_credit     (l2r_credit),
    .l2d_valid      (l2d_valid),
    .l2d_id         (l2d_id),
    .l2d_data       (l2d_data),
    .l2d_credit     (l2d_credit),
    .clear_color    (clear_color),
    .surface_base   (surface_base),
    .path_idle      (path_idle),
    .read_credits_back (read_credits_back)
  );

endmodule
