// One 8-bit channel of the B stage.
// The scaled sum 257 * x + 32896 is built as one adder tree. Its rows are those of two
// products, each row taken twice (once shifted by 8 for the factor 257): the source times its
// multiplier, two multiplier bits a row with 3 times the source formed here, and the
// destination times its signed multiplier in radix-4 Booth rows. Bits 23:16 of the sum are
// the rounded quotient by 255, bit 24 flags a result past 255 and bit 25 a result at or
// below zero.
module ropc_blend_channel
  import ropc_blend_pkg::*;
(
  input  blend_group_t   group,
  input  blend_channel_t control,
  input  blend_term_t    prepared,
  input  logic           pix_en,
  input  logic [7:0]     src,
  input  logic [7:0]     dst,
  input  logic [7:0]     dst_alpha,
  input  logic           alpha_smaller,
  output logic [7:0]     result
);

  localparam int SRC_ROWS = 4;
  localparam int DST_ROWS = 5;
  localparam int ROWS     = SRC_ROWS + DST_ROWS + 1;

  logic [7:0]       src_pick;
  logic             src_prepared;
  logic [7:0]       src_multiplier;
  logic [9:0]       src_triple;
  logic [14:0]      color_digits;
  logic [14:0]      alpha_digits;
  logic [14:0]      prepared_digits;
  logic             dst_prepared;
  logic [14:0]      booth_digits;
  logic [SUM_W-1:0] row [ROWS];
  logic [SUM_W-1:0] negate_row;
  logic [SUM_W-1:0] sum;
  logic [7:0]       blended;
  logic             src_below;

  // {neg, two, one} of each radix-4 Booth digit, bit 0 of bits being the carry-in
  function automatic logic [14:0] booth_encode(input logic [10:0] bits);
    logic [14:0] digits;

    for (int k = 0; k < 5; k++) begin
      digits[3*k+2] = bits[2*k+2];
      digits[3*k+1] = (bits[2*k+2] && !bits[2*k+1] && !bits[2*k])
                   || (!bits[2*k+2] && bits[2*k+1] && bits[2*k]);
      digits[3*k]   = bits[2*k+1] ^ bits[2*k];
    end
    return digits;
  endfunction

  // Booth digits of a late multiplier {negate, negate, value ^ flip, negate}. Inverting all
  // three bits of a digit keeps its one and two, so the flip only reaches the signs and the
  // digits at both ends, and the decode flops stay off the path from dst.
  function automatic logic [14:0] booth_encode_late(
    input logic [7:0] value,
    input logic       flip,
    input logic       negate
  );
    logic [14:0] digits;
    logic        high;
    logic        middle;

    high      = value[1] ^ flip;
    middle    = value[0] ^ flip;
    digits[2] = high;
    digits[1] = (high && !middle && !negate) || (!high && middle && negate);
    digits[0] = middle ^ negate;
    for (int k = 1; k < 4; k++) begin
      digits[3*k+2] = value[2*k+1] ^ flip;
      digits[3*k+1] = (value[2*k+1] && !value[2*k] && !value[2*k-1])
                   || (!value[2*k+1] && value[2*k] && value[2*k-1]);
      digits[3*k]   = value[2*k] ^ value[2*k-1];
    end
    digits[14:12] = {negate, 1'b0, negate ^ value[7] ^ flip};
    return digits;
  endfunction

  // Source multiplier. The compare of a saturate factor only steers the last choice. The
  // flip reorders the row multiples instead of inverting the late multiplier, and the
  // prepared multiplier is inverted back to match.
  assign src_pick     = group.src_dst_color ? dst : dst_alpha;
  assign src_prepared = !(group.src_dst_color || group.src_dst_alpha)
                     || (group.src_saturate && alpha_smaller);
  assign src_multiplier = src_prepared ? prepared.src_factor ^ {8{group.src_flip}} : src_pick;

  // source rows
  assign src_triple = {2'b00, src} + {1'b0, src, 1'b0};

  always_comb begin
    for (int k = 0; k < SRC_ROWS; k++) begin
      case (src_multiplier[2*k +: 2] ^ {2{group.src_flip}})
        2'd0:    row[k] = '0;
        2'd1:    row[k] = SUM_W'(src) << (2 * k);
        2'd2:    row[k] = SUM_W'(src) << (2 * k + 1);
        default: row[k] = SUM_W'(src_triple) << (2 * k);
      endcase
    end
  end

  // Destination multiplier, encoded for each candidate before the choice so that the late
  // compare of a saturate factor meets only the last multiplexer.
  assign color_digits    = booth_encode_late(dst, group.dst_flip, group.dst_negate);
  assign alpha_digits    = booth_encode_late(dst_alpha, group.dst_flip, group.dst_negate);
  assign prepared_digits = booth_encode({group.dst_negate, group.dst_negate, prepared.dst_factor,
                                         group.dst_negate});

  assign dst_prepared = !(group.dst_dst_color || group.dst_dst_alpha)
                     || (group.dst_saturate && alpha_smaller);

  always_comb begin
    if (dst_prepared) begin
      booth_digits = prepared_digits;
    end else if (group.dst_dst_color) begin
      booth_digits = color_digits;
    end else begin
      booth_digits = alpha_digits;
    end
  end

  // Booth rows, their sign bits in the last row and the rest of the sign in SUM_OFFSET
  always_comb begin
    row[ROWS-1] = '0;
    for (int k = 0; k < DST_ROWS; k++) begin
      logic       high;
      logic       one;
      logic       two;
      logic [8:0] magnitude;

      high = booth_digits[3*k+2];
      two  = booth_digits[3*k+1];
      one  = booth_digits[3*k];
      if (one) begin
        magnitude = {1'b0, dst};
      end else if (two) begin
        magnitude = {dst, 1'b0};
      end else begin
        magnitude = '0;
      end
      row[SRC_ROWS+k]    = SUM_W'(magnitude ^ {9{high}}) << (2 * k);
      row[ROWS-1][2*k]   = high;
      row[ROWS-1][2*k+9] = !high;
    end
  end

  // REV_SUBTRACT owes 257 * -255 * src = src - src * 2^16, written as
  // src + ~src * 2^16 + 2^16 - 2^24.
  always_comb begin
    negate_row = '0;
    if (group.src_negate) begin
      negate_row = {2'b11, ~src, 8'h00, src};
    end
  end

  // scaled sum, one adder tree
  always_comb begin
    sum = SUM_OFFSET + negate_row + {9'h000, group.src_negate, 16'h0000};
    for (int i = 0; i < ROWS; i++) begin
      sum = sum + row[i] + (row[i] << 8);
    end
  end

  // clamp to 0..255
  assign blended = sum[SUM_W-1] ? 8'h00 : (sum[SUM_W-2] ? 8'hFF : sum[SUM_W-3 -: 8]);

  // result choice
  assign src_below = src < dst;

  always_comb begin
    if (!pix_en || control.keep_dst) begin
      result = dst;
    end else if (control.pass_src) begin
      result = src;
    end else if (control.take_min) begin
      result = src_below ? src : dst;
    end else if (control.take_max) begin
      result = src_below ? dst : src;
    end else begin
      result = blended;
    end
  end

endmodule
