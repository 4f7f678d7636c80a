// Eviction word assembly of one bank into a 512-bit plane
module ropc_evict_assembly (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         evict_valid,
  input  logic [127:0] evict_data,
  input  logic [11:0]  evict_tile,
  input  logic [1:0]   evict_mode,
  input  logic [1:0]   evict_plane,
  input  logic [1:0]   evict_quad,
  input  logic         written,
  output logic         evict_credit,
  output logic         first_word,
  output logic         busy,
  output logic         full,
  output logic [511:0] plane_data,
  output logic [11:0]  tile,
  output logic [1:0]   plane,
  output logic [1:0]   mode
);

  assign first_word = evict_valid & (evict_plane == 2'd0) & (evict_quad == 2'd0);

  // quad words; quad 3 stays here until the plane is written
  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic         quad_load;
    logic         quad_clk;
    logic [127:0] quad_word;

    assign quad_load = evict_valid & (evict_quad == q[1:0]);

    ropc_clock_gate u_gate (
      .clk     (clk),
      .enable  (quad_load),
      .test_en (scan_en),
      .gclk    (quad_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_word <= evict_data;
    end

    assign plane_data[128*q +: 128] = quad_word;
  end

  // plane header
  always_ff @(posedge clk) begin
    if (evict_valid & (evict_quad == 2'd0)) begin
      tile  <= evict_tile;
      plane <= evict_plane;
      mode  <= evict_mode;
    end
  end

  // occupancy and plane credit
  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      full         <= 1'b0;
      evict_credit <= 1'b0;
    end else begin
      evict_credit <= written;
      if (written) begin
        busy <= 1'b0;
        full <= 1'b0;
      end else if (evict_valid) begin
        busy <= 1'b1;
        full <= (evict_quad == 2'd3);
      end
    end
  end

endmodule
