// Blend of up to four pixels in the B stage.
// Each pixel takes its prepared multipliers and its destination word and runs four channel
// blenders. The compare behind the saturate factor min(src alpha, 255 - dst alpha) is made
// once a pixel and shared by its R, G and B channels.
module ropc_blend_unit
  import ropc_blend_pkg::*;
#(
  parameter int PIXELS = 4
) (
  input  logic [PREP_SHARED_W-1:0]       prep_shared,
  input  logic [PIXELS*PREP_PIXEL_W-1:0] prep_pixel,
  input  logic [32*PIXELS-1:0]           dst,
  input  logic [PIXELS-1:0]              pix_en,
  output logic [32*PIXELS-1:0]           result
);

  // Carry out of a + b by a prefix tree. The compare behind the saturate factor opens the
  // slowest multiplier choice, so we write it out rather than leave it to a ripple compare.
  function automatic logic carry_out(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] generate_bit;
    logic [7:0] propagate_bit;
    logic [3:0] generate_pair;
    logic [3:0] propagate_pair;
    logic [1:0] generate_quad;
    logic       propagate_quad;

    generate_bit  = a & b;
    propagate_bit = a | b;
    for (int i = 0; i < 4; i++) begin
      generate_pair[i]  = generate_bit[2*i+1] | (propagate_bit[2*i+1] & generate_bit[2*i]);
      propagate_pair[i] = propagate_bit[2*i+1] & propagate_bit[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      generate_quad[i] = generate_pair[2*i+1] | (propagate_pair[2*i+1] & generate_pair[2*i]);
    end
    propagate_quad = propagate_pair[3] & propagate_pair[2];
    return generate_quad[1] | (propagate_quad & generate_quad[0]);
  endfunction

  blend_shared_t shared;

  assign shared = prep_shared;

  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    blend_pixel_t pixel;
    logic [7:0]   dst_alpha;
    logic         alpha_smaller;

    assign pixel         = prep_pixel[p*PREP_PIXEL_W +: PREP_PIXEL_W];
    assign dst_alpha     = dst[32*p+24 +: 8];
    assign alpha_smaller = !carry_out(pixel.src[31:24], dst_alpha);

    for (genvar c = 0; c < 4; c++) begin : g_channel
      ropc_blend_channel u_channel (
        .group         (c == 3 ? shared.alpha : shared.color),
        .control       (shared.channel[c]),
        .prepared      (pixel.channel[c]),
        .pix_en        (pix_en[p]),
        .src           (pixel.src[8*c +: 8]),
        .dst           (dst[32*p+8*c +: 8]),
        .dst_alpha     (dst_alpha),
        .alpha_smaller (c == 3 ? 1'b0 : alpha_smaller),
        .result        (result[32*p+8*c +: 8])
      );
    end
  end

endmodule
