// Blend datapath types shared by the R and B stages
package ropc_blend_pkg;

  // factor codes
  localparam logic [3:0] FACTOR_ZERO            = 4'd0;
  localparam logic [3:0] FACTOR_ONE             = 4'd1;
  localparam logic [3:0] FACTOR_SRC_COLOR       = 4'd2;
  localparam logic [3:0] FACTOR_INV_SRC_COLOR   = 4'd3;
  localparam logic [3:0] FACTOR_SRC_ALPHA       = 4'd4;
  localparam logic [3:0] FACTOR_INV_SRC_ALPHA   = 4'd5;
  localparam logic [3:0] FACTOR_DST_COLOR       = 4'd6;
  localparam logic [3:0] FACTOR_INV_DST_COLOR   = 4'd7;
  localparam logic [3:0] FACTOR_DST_ALPHA       = 4'd8;
  localparam logic [3:0] FACTOR_INV_DST_ALPHA   = 4'd9;
  localparam logic [3:0] FACTOR_CONST_COLOR     = 4'd10;
  localparam logic [3:0] FACTOR_INV_CONST_COLOR = 4'd11;
  localparam logic [3:0] FACTOR_CONST_ALPHA     = 4'd12;
  localparam logic [3:0] FACTOR_INV_CONST_ALPHA = 4'd13;
  localparam logic [3:0] FACTOR_SRC_ALPHA_SAT   = 4'd14;

  // op codes, 5 to 7 act as ADD
  localparam logic [2:0] OP_ADD          = 3'd0;
  localparam logic [2:0] OP_SUBTRACT     = 3'd1;
  localparam logic [2:0] OP_REV_SUBTRACT = 3'd2;
  localparam logic [2:0] OP_MIN          = 3'd3;
  localparam logic [2:0] OP_MAX          = 3'd4;

  // Width of the scaled sum. It holds 257 * x + 32896 for every x from -65025 to 130050
  // in two's complement, so bit 25 is the sign and bit 24 the overflow past 255.
  localparam int SUM_W = 26;

  // Rounding constant plus the -2^(2k+9) that each Booth row k of the destination product owes
  localparam logic [SUM_W-1:0] SUM_OFFSET = SUM_W'(32896 - 257 * (2**9 + 2**11 + 2**13 + 2**15 + 2**17));

  // Decode of one factor pair and op, one for R, G, B and one for A. A multiplier that
  // depends on the destination is picked in B by the one-hot selects below and inverted by
  // flip. REV_SUBTRACT forms the source product as src * (255 - m) and takes 255 * src off
  // the sum (src_negate). SUBTRACT gives the destination multiplier m the form {1, ~m} plus
  // a carry-in, which is -m (dst_negate). A saturate factor picks 255 - dst alpha late and
  // falls back to the prepared multiplier when the source alpha is the smaller.
  typedef struct packed {
    logic src_dst_color;
    logic src_dst_alpha;
    logic src_saturate;
    logic src_flip;
    logic src_negate;
    logic dst_dst_color;
    logic dst_dst_alpha;
    logic dst_saturate;
    logic dst_flip;
    logic dst_negate;
  } blend_group_t;

  // result choice of one channel, at most one bit set
  typedef struct packed {
    logic keep_dst;
    logic pass_src;
    logic take_min;
    logic take_max;
  } blend_channel_t;

  typedef struct packed {
    blend_channel_t [3:0] channel;
    blend_group_t         alpha;
    blend_group_t         color;
  } blend_shared_t;

  // Per channel: the source multiplier, inverted for REV_SUBTRACT, and the destination
  // multiplier, inverted for SUBTRACT, where these factors do not depend on the destination
  // (src alpha for a saturate factor).
  typedef struct packed {
    logic [7:0] src_factor;
    logic [7:0] dst_factor;
  } blend_term_t;

  typedef struct packed {
    blend_term_t [3:0] channel;
    logic [31:0]       src;
  } blend_pixel_t;

  localparam int PREP_SHARED_W = $bits(blend_shared_t);
  localparam int PREP_PIXEL_W  = $bits(blend_pixel_t);

endpackage
