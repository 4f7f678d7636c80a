// Stand-in for the bank whose ready flop has no reset, so the four-state check must fail on it
module ropc_bank (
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

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // ready toggles on each request and is never reset
  always_ff @(posedge clk) begin
    if (req_valid) begin
      req_ready <= !req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
      miss_valid <= 1'b0;
      evict_valid <= 1'b0;
      ctl_busy <= 1'b0;
    end else begin
      ret_valid <= req_valid && req_ready;
      miss_valid <= 1'b0;
      evict_valid <= 1'b0;
      ctl_busy <= ctl_flush || ctl_clear;
    end
  end

  assign scan_out = '0;
  assign ret_index = req_index;
  assign miss_tile = req_tile;
  assign evict_data = fill_data;
  assign evict_tile = req_tile;
  assign evict_mode = fill_mode;
  assign evict_plane = fill_plane;
  assign evict_quad = fill_quad;
  assign ctl_hit = ret_valid;
  assign ctl_miss = 1'b0;
  assign ctl_evict = 1'b0;

endmodule
