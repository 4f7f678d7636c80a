// Bank pipeline stages R, B and W with the blend datapath.
// R picks the destination word (array read, blend output of the word in B, the W register,
// or the word written last) and registers the source-side blend work. B blends BLEND_PIXELS
// pixels a cycle, in two passes when fewer than four. W holds the result for the array.
module ropc_bank_pipe #(
  parameter int BLEND_PIXELS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         step,

  // operation from T
  input  logic         issue,
  input  logic [4:0]   t_line,
  input  logic [1:0]   t_quad,
  input  logic [1:0]   t_plane,
  input  logic         t_fixed,
  input  logic         t_last,
  input  logic         t_hold,
  input  logic [3:0]   t_pixel_enable,
  input  logic         t_from_blend,
  input  logic         t_from_write,
  input  logic         t_from_last,
  input  logic [4:0]   t_index,
  input  logic [127:0] t_color,
  input  logic [26:0]  t_blend,
  input  logic [31:0]  t_const,

  input  logic [127:0] read_data,

  // stage keys
  output logic         r_valid,
  output logic [4:0]   r_line,
  output logic [1:0]   r_quad,
  output logic [1:0]   r_plane,
  output logic         b_valid,
  output logic [4:0]   b_line,
  output logic [1:0]   b_quad,
  output logic [1:0]   b_plane,
  output logic         w_valid,
  output logic [4:0]   w_line,
  output logic [1:0]   w_quad,
  output logic [1:0]   w_plane,
  output logic         w_fixed,
  output logic [127:0] w_data,

  output logic         ret_valid,
  output logic [4:0]   ret_index
);

  import ropc_blend_pkg::*;

  localparam int PASSES = (BLEND_PIXELS == 4) ? 1 : 2;

  // R stage registers
  logic         r_fixed;
  logic         r_last;
  logic         r_hold;
  logic [3:0]   r_pixel_enable;
  logic         r_from_blend;
  logic         r_from_write;
  logic         r_from_last;
  logic [4:0]   r_index;
  logic [127:0] r_color;
  logic [26:0]  r_blend;
  logic [31:0]  r_const;
  logic         r_clk;

  // B stage registers
  logic                      b_fixed;
  logic                      b_last;
  logic [3:0]                b_pixel_enable;
  logic [4:0]                b_index;
  logic [PREP_SHARED_W-1:0]  b_shared;
  logic [4*PREP_PIXEL_W-1:0] b_pixel;
  logic [127:0]              b_dst;
  logic                      b_clk;
  logic                      dst_clk;

  // W stage registers
  logic         w_last;
  logic [4:0]   w_index;
  logic         w_clk;

  logic [127:0] last_data;
  logic         last_clk;

  logic [PREP_SHARED_W-1:0]  prep_shared;
  logic [4*PREP_PIXEL_W-1:0] prep_pixel;
  logic [127:0]              stored;
  logic [127:0]              operand;
  logic [127:0]              blended;

  // R stage
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else if (step) begin
      r_valid <= issue;
    end
  end

  ropc_clock_gate u_r_gate (
    .clk     (clk),
    .enable  (issue),
    .test_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_line <= t_line;
    r_quad <= t_quad;
    r_plane <= t_plane;
    r_fixed <= t_fixed;
    r_last <= t_last;
    r_hold <= t_hold;
    r_pixel_enable <= t_pixel_enable;
    r_from_blend <= t_from_blend;
    r_from_write <= t_from_write;
    r_from_last <= t_from_last;
    r_index <= t_index;
    r_color <= t_color;
    r_blend <= t_blend;
    r_const <= t_const;
  end

  ropc_blend_prep u_prep (
    .src_color   (r_color),
    .blend       (r_blend),
    .const_color (r_const),
    .prep_shared (prep_shared),
    .prep_pixel  (prep_pixel)
  );

  // destination operand
  // The blend output comes last in the select because it arrives late in the cycle.
  always_comb begin
    if (r_from_write) begin
      stored = w_data;
    end else if (r_from_last) begin
      stored = last_data;
    end else begin
      stored = read_data;
    end
    operand = r_from_blend ? blended : stored;
  end

  // B stage
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (step) begin
      b_valid <= r_valid;
    end
  end

  ropc_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (r_valid && step),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_line <= r_line;
    b_quad <= r_quad;
    b_plane <= r_plane;
    b_fixed <= r_fixed;
    b_last <= r_last;
    b_pixel_enable <= r_pixel_enable;
    b_index <= r_index;
    b_shared <= prep_shared;
    b_pixel <= prep_pixel;
  end

  // The later planes of an expanding quad blend into the word read for the first one, so the
  // destination register holds for them.
  ropc_clock_gate u_dst_gate (
    .clk     (clk),
    .enable  (r_valid && !r_hold && step),
    .test_en (scan_en),
    .gclk    (dst_clk)
  );

  always_ff @(posedge dst_clk) begin
    b_dst <= operand;
  end

  // blend
  if (PASSES == 1) begin : g_single
    assign step = 1'b1;

    ropc_blend_unit #(
      .PIXELS (4)
    ) u_blend (
      .prep_shared (b_shared),
      .prep_pixel  (b_pixel),
      .dst         (b_dst),
      .pix_en      (b_pixel_enable),
      .result      (blended)
    );
  end else begin : g_passes
    localparam int SLOTS = PASSES * BLEND_PIXELS;

    logic                          pass;
    logic [SLOTS*PREP_PIXEL_W-1:0] all_pixel;
    logic [32*SLOTS-1:0]           all_dst;
    logic [SLOTS-1:0]              all_enable;
    logic [32*BLEND_PIXELS-1:0]    pass_result;
    logic [127:0]                  partial_result;
    logic                          partial_clk;

    // With two or three pixels a cycle a quad takes two passes, and the whole pipeline
    // advances on the second.
    always_ff @(posedge clk) begin
      if (rst) begin
        pass <= 1'b0;
      end else begin
        pass <= !pass;
      end
    end

    assign step = pass;

    assign all_pixel = {{(SLOTS-4)*PREP_PIXEL_W{1'b0}}, b_pixel};
    assign all_dst = {{(SLOTS-4)*32{1'b0}}, b_dst};
    assign all_enable = {{(SLOTS-4){1'b0}}, b_pixel_enable};

    ropc_blend_unit #(
      .PIXELS (BLEND_PIXELS)
    ) u_blend (
      .prep_shared (b_shared),
      .prep_pixel  (all_pixel[int'(pass)*BLEND_PIXELS*PREP_PIXEL_W +: BLEND_PIXELS*PREP_PIXEL_W]),
      .dst         (all_dst[int'(pass)*BLEND_PIXELS*32 +: BLEND_PIXELS*32]),
      .pix_en      (all_enable[int'(pass)*BLEND_PIXELS +: BLEND_PIXELS]),
      .result      (pass_result)
    );

    // pixels of the earlier passes
    ropc_clock_gate u_partial_gate (
      .clk     (clk),
      .enable  (b_valid && !step),
      .test_en (scan_en),
      .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      for (int p = 0; p < 4; p++) begin
        if (p / BLEND_PIXELS == int'(pass)) begin
          partial_result[32*p +: 32] <= pass_result[32*(p % BLEND_PIXELS) +: 32];
        end
      end
    end

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        if (p / BLEND_PIXELS == PASSES - 1) begin
          blended[32*p +: 32] = pass_result[32*(p % BLEND_PIXELS) +: 32];
        end else begin
          blended[32*p +: 32] = partial_result[32*p +: 32];
        end
      end
    end
  end

  // W stage
  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else if (step) begin
      w_valid <= b_valid;
    end
  end

  ropc_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (b_valid && step),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_line <= b_line;
    w_quad <= b_quad;
    w_plane <= b_plane;
    w_fixed <= b_fixed;
    w_last <= b_last;
    w_index <= b_index;
    w_data <= blended;
  end

  // word written last
  ropc_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (w_valid && step),
    .test_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= w_data;
  end

  // retire
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= w_valid && w_last && step;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid && w_last && step) begin
      ret_index <= w_index;
    end
  end

endmodule
