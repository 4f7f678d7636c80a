// Cache bank partition: 32 tile lines in 8 sets of 4 ways, a data array of four 256x64
// macros and a five-stage blend pipeline (A, T, R, B, W). Hits on reduced quads run at one
// a cycle, expanded quads at one in four cycles. A miss stops the pipeline while the
// sequencer writes the victim back, fetches the tile and replays the request.
module ropc_bank #(
  parameter int BLEND_PIXELS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_color,
  input  logic [15:0]  req_coverage,
  input  logic [11:0]  req_tile,
  input  logic [1:0]   req_quad,
  input  logic [26:0]  req_blend,
  input  logic [31:0]  req_const,
  input  logic [4:0]   req_index,

  output logic         ret_valid,
  output logic [4:0]   ret_index,

  output logic         miss_valid,
  output logic [11:0]  miss_tile,

  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  input  logic [1:0]   fill_plane,
  input  logic [1:0]   fill_quad,
  input  logic [1:0]   fill_mode,

  output logic         evict_valid,
  output logic [127:0] evict_data,
  output logic [11:0]  evict_tile,
  output logic [1:0]   evict_mode,
  output logic [1:0]   evict_plane,
  output logic [1:0]   evict_quad,
  input  logic         evict_credit,

  input  logic         ctl_flush,
  input  logic         ctl_clear,
  output logic         ctl_busy,
  output logic         ctl_hit,
  output logic         ctl_miss,
  output logic         ctl_evict
);

  logic rst;

  // request in A
  logic         a_valid;
  logic         a_replay;
  logic [127:0] a_color;
  logic [15:0]  a_coverage;
  logic [11:0]  a_tile;
  logic [1:0]   a_quad;
  logic [26:0]  a_blend;
  logic [31:0]  a_const;
  logic [4:0]   a_index;

  // set state
  logic [7:0]      a_set_select;
  logic [7:0]      read_select;
  logic [3:0][8:0] set_tag;
  logic [3:0]      set_valid;
  logic [3:0]      set_dirty;
  logic [2:0]      set_lru;
  logic [3:0][3:0] set_expanded;
  logic [3:0][3:0] set_location;

  // T stage
  logic       step;
  logic       issue;
  logic       a_done;
  logic       miss;
  logic       count_hit;
  logic       expand;
  logic       t_read;
  logic       t_half;
  logic [7:0] t_row;
  logic [4:0] t_line;
  logic [1:0] t_plane;
  logic       t_fixed;
  logic       t_last;
  logic       t_hold;
  logic [3:0] t_pixel_enable;
  logic       t_from_blend;
  logic       t_from_write;
  logic       t_from_last;

  // R, B and W stages
  logic         r_valid;
  logic [4:0]   r_line;
  logic [1:0]   r_quad;
  logic [1:0]   r_plane;
  logic         b_valid;
  logic [4:0]   b_line;
  logic [1:0]   b_quad;
  logic [1:0]   b_plane;
  logic         w_valid;
  logic [4:0]   w_line;
  logic [1:0]   w_quad;
  logic [1:0]   w_plane;
  logic         w_fixed;
  logic [127:0] w_data;
  logic         w_location;
  logic [127:0] read_data;

  // sequencer
  logic         block_next;
  logic         sequencer_idle;
  logic         miss_taken;
  logic [4:0]   sequencer_line;
  logic [7:0]   sequencer_select;
  logic         fill_done;
  logic         fill_expanded;
  logic         invalidate_all;
  logic         array_access;
  logic         array_write;
  logic         array_half;
  logic [7:0]   array_row;
  logic [127:0] fill_word;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // reset, registered once
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  ropc_bank_input u_input (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_color    (req_color),
    .req_coverage (req_coverage),
    .req_tile     (req_tile),
    .req_quad     (req_quad),
    .req_blend    (req_blend),
    .req_const    (req_const),
    .req_index    (req_index),
    .req_ready    (req_ready),
    .block_next   (block_next),
    .a_done       (a_done),
    .a_missed     (miss_taken),
    .a_valid      (a_valid),
    .a_replay     (a_replay),
    .a_color      (a_color),
    .a_coverage   (a_coverage),
    .a_tile       (a_tile),
    .a_quad       (a_quad),
    .a_blend      (a_blend),
    .a_const      (a_const),
    .a_index      (a_index),
    .a_set_select (a_set_select),
    .miss_tile    (miss_tile)
  );

  // T reads the set of A, the sequencer the set of its line while a command runs
  assign read_select = a_set_select | sequencer_select;

  ropc_bank_state u_state (
    .clk             (clk),
    .rst             (rst),
    .read_select     (read_select),
    .set_tag         (set_tag),
    .set_valid       (set_valid),
    .set_dirty       (set_dirty),
    .set_lru         (set_lru),
    .set_expanded    (set_expanded),
    .set_location    (set_location),
    .hit_update      (issue),
    .hit_line        (t_line),
    .hit_quad        (a_quad),
    .hit_expand      (expand),
    .hit_write       (a_coverage != 16'h0000),
    .location_update (w_valid && !w_fixed && step),
    .location_line   (w_line),
    .location_quad   (w_quad),
    .location_value  (w_location),
    .fill_done       (fill_done),
    .fill_line       (sequencer_line),
    .fill_tag        (a_tile[11:3]),
    .fill_expanded   (fill_expanded),
    .invalidate_all  (invalidate_all)
  );

  ropc_bank_issue u_issue (
    .clk            (clk),
    .rst            (rst),
    .step           (step),
    .sequencer_idle (sequencer_idle),
    .a_valid        (a_valid),
    .a_replay       (a_replay),
    .a_tile         (a_tile),
    .a_quad         (a_quad),
    .a_coverage     (a_coverage),
    .set_tag        (set_tag),
    .set_valid      (set_valid),
    .set_expanded   (set_expanded),
    .set_location   (set_location),
    .r_valid        (r_valid),
    .r_line         (r_line),
    .r_quad         (r_quad),
    .r_plane        (r_plane),
    .b_valid        (b_valid),
    .b_line         (b_line),
    .b_quad         (b_quad),
    .b_plane        (b_plane),
    .w_valid        (w_valid),
    .w_line         (w_line),
    .w_quad         (w_quad),
    .w_plane        (w_plane),
    .w_fixed        (w_fixed),
    .issue          (issue),
    .a_done         (a_done),
    .miss           (miss),
    .count_hit      (count_hit),
    .expand         (expand),
    .t_read         (t_read),
    .t_half         (t_half),
    .t_row          (t_row),
    .t_line         (t_line),
    .t_plane        (t_plane),
    .t_fixed        (t_fixed),
    .t_last         (t_last),
    .t_hold         (t_hold),
    .t_pixel_enable (t_pixel_enable),
    .t_from_blend   (t_from_blend),
    .t_from_write   (t_from_write),
    .t_from_last    (t_from_last)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_hit <= 1'b0;
    end else begin
      ctl_hit <= count_hit;
    end
  end

  ropc_bank_pipe #(
    .BLEND_PIXELS (BLEND_PIXELS)
  ) u_pipe (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .step           (step),
    .issue          (issue),
    .t_line         (t_line),
    .t_quad         (a_quad),
    .t_plane        (t_plane),
    .t_fixed        (t_fixed),
    .t_last         (t_last),
    .t_hold         (t_hold),
    .t_pixel_enable (t_pixel_enable),
    .t_from_blend   (t_from_blend),
    .t_from_write   (t_from_write),
    .t_from_last    (t_from_last),
    .t_index        (a_index),
    .t_color        (a_color),
    .t_blend        (a_blend),
    .t_const        (a_const),
    .read_data      (read_data),
    .r_valid        (r_valid),
    .r_line         (r_line),
    .r_quad         (r_quad),
    .r_plane        (r_plane),
    .b_valid        (b_valid),
    .b_line         (b_line),
    .b_quad         (b_quad),
    .b_plane        (b_plane),
    .w_valid        (w_valid),
    .w_line         (w_line),
    .w_quad         (w_quad),
    .w_plane        (w_plane),
    .w_fixed        (w_fixed),
    .w_data         (w_data),
    .ret_valid      (ret_valid),
    .ret_index      (ret_index)
  );

  ropc_bank_array u_array (
    .clk              (clk),
    .step             (step),
    .t_read           (t_read),
    .t_half           (t_half),
    .t_row            (t_row),
    .w_valid          (w_valid),
    .w_fixed          (w_fixed),
    .w_line           (w_line),
    .w_quad           (w_quad),
    .w_plane          (w_plane),
    .w_data           (w_data),
    .w_location       (w_location),
    .sequencer_access (array_access),
    .sequencer_write  (array_write),
    .sequencer_half   (array_half),
    .sequencer_row    (array_row),
    .fill_data        (fill_word),
    .read_data        (read_data)
  );

  ropc_bank_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ctl_flush      (ctl_flush),
    .ctl_clear      (ctl_clear),
    .evict_credit   (evict_credit),
    .ctl_busy       (ctl_busy),
    .ctl_miss       (ctl_miss),
    .ctl_evict      (ctl_evict),
    .block_next     (block_next),
    .idle           (sequencer_idle),
    .miss_taken     (miss_taken),
    .miss           (miss),
    .drained        (!r_valid && !b_valid && !w_valid),
    .request_set    (a_tile[2:0]),
    .line           (sequencer_line),
    .line_select    (sequencer_select),
    .set_tag        (set_tag),
    .set_valid      (set_valid),
    .set_dirty      (set_dirty),
    .set_lru        (set_lru),
    .set_expanded   (set_expanded),
    .set_location   (set_location),
    .fill_done      (fill_done),
    .fill_expanded  (fill_expanded),
    .invalidate_all (invalidate_all),
    .array_access   (array_access),
    .array_write    (array_write),
    .array_half     (array_half),
    .array_row      (array_row),
    .read_data      (read_data),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_plane     (fill_plane),
    .fill_quad      (fill_quad),
    .fill_mode      (fill_mode),
    .fill_word      (fill_word),
    .miss_valid     (miss_valid),
    .evict_valid    (evict_valid),
    .evict_data     (evict_data),
    .evict_tile     (evict_tile),
    .evict_mode     (evict_mode),
    .evict_plane    (evict_plane),
    .evict_quad     (evict_quad)
  );

endmodule
