// Reference model of the blend, the per-sample quad update and the tile write-back rule
package ropc_ref_pkg;

  localparam logic [1:0] REF_CLEAR    = 2'b00;
  localparam logic [1:0] REF_REDUCED  = 2'b01;
  localparam logic [1:0] REF_EXPANDED = 2'b10;

  // One quad of one tile, every sample: [s] is the plane s word, pixel p at [32p+31:32p]
  typedef logic [3:0][127:0] quad_samples_t;

  // One tile: [s][q] is the word of quad q in plane s, so [s] is the 512-bit plane
  typedef logic [3:0][3:0][127:0] tile_samples_t;

  // factor codes
  function automatic logic [7:0] blend_factor(logic [3:0] code, int channel, logic [31:0] src,
                                              logic [31:0] dst, logic [31:0] const_color);
    logic [7:0] sc;
    logic [7:0] dc;
    logic [7:0] kc;
    logic [7:0] sa;
    logic [7:0] da;
    logic [7:0] ka;
    sc = src[8*channel +: 8];
    dc = dst[8*channel +: 8];
    kc = const_color[8*channel +: 8];
    sa = src[31:24];
    da = dst[31:24];
    ka = const_color[31:24];
    case (code)
      4'd0:  return 8'd0;
      4'd1:  return 8'd255;
      4'd2:  return sc;
      4'd3:  return 8'd255 - sc;
      4'd4:  return sa;
      4'd5:  return 8'd255 - sa;
      4'd6:  return dc;
      4'd7:  return 8'd255 - dc;
      4'd8:  return da;
      4'd9:  return 8'd255 - da;
      4'd10: return kc;
      4'd11: return 8'd255 - kc;
      4'd12: return ka;
      4'd13: return 8'd255 - ka;
      4'd14: begin
        if (channel == 3) return 8'd255;
        return (sa < (8'd255 - da)) ? sa : (8'd255 - da);
      end
      default: return 8'd0;
    endcase
  endfunction

  // Rounded division by 255 with the clamp, on the signed op result
  function automatic logic [7:0] blend_scale(int x);
    int y;
    if (x <= 0) return 8'd0;
    y = ((x + 128) * 257) >>> 16;
    if (y > 255) return 8'd255;
    return y[7:0];
  endfunction

  // Signed op result x of ADD, SUBTRACT and REV_SUBTRACT before the scaling
  function automatic int blend_sum(int channel, logic [31:0] src, logic [31:0] dst, logic [26:0] blend,
                                   logic [31:0] const_color);
    logic [3:0] src_code;
    logic [3:0] dst_code;
    logic [2:0] op;
    int sterm;
    int dterm;
    if (channel == 3) begin
      src_code = blend[14:11];
      dst_code = blend[18:15];
      op = blend[21:19];
    end else begin
      src_code = blend[3:0];
      dst_code = blend[7:4];
      op = blend[10:8];
    end
    sterm = int'(src[8*channel +: 8]) * int'(blend_factor(src_code, channel, src, dst, const_color));
    dterm = int'(dst[8*channel +: 8]) * int'(blend_factor(dst_code, channel, src, dst, const_color));
    case (op)
      3'd1: return sterm - dterm;
      3'd2: return dterm - sterm;
      default: return sterm + dterm;
    endcase
  endfunction

  function automatic logic [7:0] blend_channel(int channel, logic [31:0] src, logic [31:0] dst,
                                               logic [26:0] blend, logic [31:0] const_color);
    logic [2:0] op;
    logic [7:0] s;
    logic [7:0] d;
    s = src[8*channel +: 8];
    d = dst[8*channel +: 8];
    if (!blend[22 + channel]) return d;
    if (!blend[26]) return s;
    op = (channel == 3) ? blend[21:19] : blend[10:8];
    case (op)
      3'd3: return (s < d) ? s : d;
      3'd4: return (s > d) ? s : d;
      default: return blend_scale(blend_sum(channel, src, dst, blend, const_color));
    endcase
  endfunction

  function automatic logic [31:0] blend_pixel(logic [31:0] src, logic [31:0] dst, logic [26:0] blend,
                                              logic [31:0] const_color);
    logic [31:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      result[8*channel +: 8] = blend_channel(channel, src, dst, blend, const_color);
    end
    return result;
  endfunction

  // Per-sample quad update: covered samples take blend(source pixel, old sample)
  function automatic quad_samples_t quad_update(quad_samples_t old, logic [127:0] color,
                                                logic [15:0] coverage, logic [26:0] blend,
                                                logic [31:0] const_color);
    quad_samples_t result;
    result = old;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (coverage[4*p + s]) begin
          result[s][32*p +: 32] = blend_pixel(color[32*p +: 32], old[s][32*p +: 32], blend, const_color);
        end
      end
    end
    return result;
  endfunction

  // Coverage that is partial in some pixel expands a reduced quad
  function automatic bit coverage_partial(logic [15:0] coverage);
    for (int p = 0; p < 4; p++) begin
      if (coverage[4*p +: 4] != 4'h0 && coverage[4*p +: 4] != 4'hF) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic quad_samples_t tile_get_quad(tile_samples_t tile, int quad);
    quad_samples_t result;
    for (int s = 0; s < 4; s++) result[s] = tile[s][quad];
    return result;
  endfunction

  function automatic tile_samples_t tile_put_quad(tile_samples_t tile, int quad, quad_samples_t value);
    tile_samples_t result;
    result = tile;
    for (int s = 0; s < 4; s++) result[s][quad] = value[s];
    return result;
  endfunction

  // Write-back mode: REDUCED when every pixel's four samples are equal
  function automatic logic [1:0] writeback_mode(tile_samples_t tile);
    for (int s = 1; s < 4; s++) begin
      if (tile[s] != tile[0]) return REF_EXPANDED;
    end
    return REF_REDUCED;
  endfunction

  function automatic tile_samples_t clear_tile(logic [31:0] clear_color);
    tile_samples_t result;
    result = {64{clear_color}};
    return result;
  endfunction

  // Sample contents of a tile held in L2 as a mode and its stored planes
  function automatic tile_samples_t tile_from_l2(logic [1:0] mode, tile_samples_t planes,
                                                 logic [31:0] clear_color);
    tile_samples_t result;
    case (mode)
      REF_REDUCED: begin
        for (int s = 0; s < 4; s++) result[s] = planes[0];
      end
      REF_EXPANDED: result = planes;
      default: result = clear_tile(clear_color);
    endcase
    return result;
  endfunction

  // Sample store of every tile, for a bank (12-bit tiles) or the slice (14-bit tiles)
  class tile_store;
    tile_samples_t tiles[int];
    logic [31:0] clear_color;

    function new(logic [31:0] clear_color_init);
      clear_color = clear_color_init;
    endfunction

    function tile_samples_t get(int tile);
      if (tiles.exists(tile)) return tiles[tile];
      return clear_tile(clear_color);
    endfunction

    function void put(int tile, tile_samples_t value);
      tiles[tile] = value;
    endfunction

    function void apply(int tile, int quad, logic [127:0] color, logic [15:0] coverage,
                        logic [26:0] blend, logic [31:0] const_color);
      tile_samples_t value;
      value = get(tile);
      value = tile_put_quad(value, quad,
                            quad_update(tile_get_quad(value, quad), color, coverage, blend, const_color));
      tiles[tile] = value;
    endfunction

    function logic [1:0] mode(int tile);
      return writeback_mode(get(tile));
    endfunction

    // Drop every tile back to the clear color
    function void reset_all();
      tiles.delete();
    endfunction
  endclass

endpackage
