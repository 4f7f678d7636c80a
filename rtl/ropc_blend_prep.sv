// Source-side blend work of the R stage for one quad.
// We decode the factors and ops once for the quad and resolve, per channel, every factor that
// does not need the destination. Both multipliers leave here ready for B: the source one
// inverted for REV_SUBTRACT and the destination one signed, negated for SUBTRACT.
module ropc_blend_prep
  import ropc_blend_pkg::*;
(
  input  logic [127:0]              src_color,
  input  logic [26:0]               blend,
  input  logic [31:0]               const_color,
  output logic [PREP_SHARED_W-1:0]  prep_shared,
  output logic [4*PREP_PIXEL_W-1:0] prep_pixel
);

  function automatic logic is_dst_factor(input logic [3:0] code, input logic is_alpha);
    case (code)
      FACTOR_DST_COLOR,
      FACTOR_INV_DST_COLOR,
      FACTOR_DST_ALPHA,
      FACTOR_INV_DST_ALPHA: return 1'b1;
      FACTOR_SRC_ALPHA_SAT: return !is_alpha;
      default:              return 1'b0;
    endcase
  endfunction

  // SRC_ALPHA_SAT counts as inverted, its late multiplier being 255 - dst alpha
  function automatic logic is_inverted_dst_factor(input logic [3:0] code);
    return code == FACTOR_INV_DST_COLOR || code == FACTOR_INV_DST_ALPHA || code == FACTOR_SRC_ALPHA_SAT;
  endfunction

  // factor value where the destination is not needed
  function automatic logic [7:0] factor_value(
    input logic [3:0] code,
    input logic [7:0] src,
    input logic [7:0] src_alpha,
    input logic [7:0] const_value,
    input logic [7:0] const_alpha
  );
    case (code)
      FACTOR_ONE:             return 8'hFF;
      FACTOR_SRC_COLOR:       return src;
      FACTOR_INV_SRC_COLOR:   return ~src;
      FACTOR_SRC_ALPHA:       return src_alpha;
      FACTOR_INV_SRC_ALPHA:   return ~src_alpha;
      FACTOR_CONST_COLOR:     return const_value;
      FACTOR_INV_CONST_COLOR: return ~const_value;
      FACTOR_CONST_ALPHA:     return const_alpha;
      FACTOR_INV_CONST_ALPHA: return ~const_alpha;
      FACTOR_SRC_ALPHA_SAT:   return 8'hFF;
      default:                return 8'h00;
    endcase
  endfunction

  function automatic blend_group_t decode_group(
    input logic [3:0] src_code,
    input logic [3:0] dst_code,
    input logic [2:0] op,
    input logic       is_alpha
  );
    blend_group_t group;
    logic         src_late;
    logic         dst_late;
    logic         reverse;
    logic         subtract;

    src_late = is_dst_factor(src_code, is_alpha);
    dst_late = is_dst_factor(dst_code, is_alpha);
    reverse  = op == OP_REV_SUBTRACT;
    subtract = op == OP_SUBTRACT;

    group.src_saturate  = src_code == FACTOR_SRC_ALPHA_SAT && !is_alpha;
    group.src_dst_color = src_code == FACTOR_DST_COLOR || src_code == FACTOR_INV_DST_COLOR;
    group.src_dst_alpha = src_code == FACTOR_DST_ALPHA || src_code == FACTOR_INV_DST_ALPHA || group.src_saturate;
    group.src_flip      = src_late && (is_inverted_dst_factor(src_code) ^ reverse);
    group.src_negate    = reverse;

    group.dst_dst_color = dst_code == FACTOR_DST_COLOR || dst_code == FACTOR_INV_DST_COLOR;
    group.dst_saturate  = dst_code == FACTOR_SRC_ALPHA_SAT && !is_alpha;
    group.dst_dst_alpha = dst_code == FACTOR_DST_ALPHA || dst_code == FACTOR_INV_DST_ALPHA || group.dst_saturate;
    group.dst_flip      = dst_late && (is_inverted_dst_factor(dst_code) ^ subtract);
    group.dst_negate    = subtract;
    return group;
  endfunction

  function automatic blend_channel_t decode_channel(
    input logic       write,
    input logic       enable,
    input logic [2:0] op
  );
    blend_channel_t control;

    control.keep_dst = !write;
    control.pass_src = write && !enable;
    control.take_min = write && enable && op == OP_MIN;
    control.take_max = write && enable && op == OP_MAX;
    return control;
  endfunction

  // multipliers of one channel
  function automatic blend_term_t prepare_channel(
    input logic [3:0] src_code,
    input logic [3:0] dst_code,
    input logic [2:0] op,
    input logic       is_alpha,
    input logic [7:0] src,
    input logic [7:0] src_alpha,
    input logic [7:0] const_value,
    input logic [7:0] const_alpha
  );
    blend_term_t prepared;
    logic [7:0]  src_factor;
    logic [7:0]  dst_factor;

    src_factor = factor_value(src_code, src, src_alpha, const_value, const_alpha);
    dst_factor = factor_value(dst_code, src, src_alpha, const_value, const_alpha);

    // A saturate factor is src alpha whenever that is the smaller.
    if (src_code == FACTOR_SRC_ALPHA_SAT && !is_alpha) begin
      src_factor = src_alpha;
    end else if (is_dst_factor(src_code, is_alpha)) begin
      src_factor = 8'h00;
    end
    prepared.src_factor = src_factor ^ {8{op == OP_REV_SUBTRACT}};

    if (dst_code == FACTOR_SRC_ALPHA_SAT && !is_alpha) begin
      dst_factor = src_alpha;
    end else if (is_dst_factor(dst_code, is_alpha)) begin
      dst_factor = 8'h00;
    end
    prepared.dst_factor = dst_factor ^ {8{op == OP_SUBTRACT}};
    return prepared;
  endfunction

  blend_shared_t      shared;
  blend_pixel_t [3:0] pixel;

  // quad-wide decode
  always_comb begin
    shared.color = decode_group(blend[3:0], blend[7:4], blend[10:8], 1'b0);
    shared.alpha = decode_group(blend[14:11], blend[18:15], blend[21:19], 1'b1);
    for (int c = 0; c < 3; c++) begin
      shared.channel[c] = decode_channel(blend[22+c], blend[26], blend[10:8]);
    end
    shared.channel[3] = decode_channel(blend[25], blend[26], blend[21:19]);
  end

  // per-pixel terms
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pixel[p].src = src_color[32*p +: 32];
      for (int c = 0; c < 3; c++) begin
        pixel[p].channel[c] = prepare_channel(blend[3:0], blend[7:4], blend[10:8], 1'b0,
                                              src_color[32*p+8*c +: 8], src_color[32*p+24 +: 8],
                                              const_color[8*c +: 8], const_color[31:24]);
      end
      pixel[p].channel[3] = prepare_channel(blend[14:11], blend[18:15], blend[21:19], 1'b1,
                                            src_color[32*p+24 +: 8], src_color[32*p+24 +: 8],
                                            const_color[31:24], const_color[31:24]);
    end
  end

  assign prep_shared = shared;
  assign prep_pixel  = pixel;

endmodule
