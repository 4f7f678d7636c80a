// Tag check and issue (stage T) of the bank pipeline.
// The request in A is compared with the four tags of its set. A reduced quad issues one
// operation, an expanded quad or a quad that expands (partial coverage) issues four, one per
// plane, in an order that starts on the half the W stage is not writing. The read is skipped
// when the word is still in R, B or W, and waits a cycle when W writes a fixed half that
// the read needs.
module ropc_bank_issue (
  input  logic            clk,
  input  logic            rst,
  input  logic            step,
  input  logic            sequencer_idle,

  // request in A
  input  logic            a_valid,
  input  logic            a_replay,
  input  logic [11:0]     a_tile,
  input  logic [1:0]      a_quad,
  input  logic [15:0]     a_coverage,

  // state of the set
  input  logic [3:0][8:0] set_tag,
  input  logic [3:0]      set_valid,
  input  logic [3:0][3:0] set_expanded,
  input  logic [3:0][3:0] set_location,

  // words in flight
  input  logic            r_valid,
  input  logic [4:0]      r_line,
  input  logic [1:0]      r_quad,
  input  logic [1:0]      r_plane,
  input  logic            b_valid,
  input  logic [4:0]      b_line,
  input  logic [1:0]      b_quad,
  input  logic [1:0]      b_plane,
  input  logic            w_valid,
  input  logic [4:0]      w_line,
  input  logic [1:0]      w_quad,
  input  logic [1:0]      w_plane,
  input  logic            w_fixed,

  // outcome
  output logic            issue,
  output logic            a_done,
  output logic            miss,
  output logic            count_hit,
  output logic            expand,

  // data array read
  output logic            t_read,
  output logic            t_half,
  output logic [7:0]      t_row,

  // operation for R
  output logic [4:0]      t_line,
  output logic [1:0]      t_plane,
  output logic            t_fixed,
  output logic            t_last,
  output logic            t_hold,
  output logic [3:0]      t_pixel_enable,
  output logic            t_from_blend,
  output logic            t_from_write,
  output logic            t_from_last
);

  logic [1:0] step_count;
  logic       start_plane_q;
  logic       converting;

  logic [2:0]      set;
  logic [3:0]      hit_way;
  logic            hit;
  logic [1:0]      way;
  logic            expanded_bit;
  logic            partial;
  logic            multi;
  logic            w_fixed_write;
  logic            w_fixed_half;
  logic            start_plane;
  logic [1:0]      plane;
  logic            r_near;
  logic            b_near;
  logic            w_near;
  logic [3:0]      way_half;
  logic [3:0]      way_want;
  logic [3:0]      way_go;
  logic [3:0][7:0] way_row;
  logic            want_read;

  assign set = a_tile[2:0];

  // tag compare
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = set_valid[w] && (set_tag[w] == a_tile[11:3]);
    end
  end

  assign hit = |hit_way;
  assign way = {hit_way[3] || hit_way[2], hit_way[3] || hit_way[1]};

  // partial coverage in any pixel
  always_comb begin
    partial = 1'b0;
    for (int p = 0; p < 4; p++) begin
      partial = partial || ((a_coverage[4*p +: 4] != 4'h0) && (a_coverage[4*p +: 4] != 4'hf));
    end
  end

  // plane order
  // The first plane read takes the half that W does not write with a fixed half, so the
  // reads of this quad alternate with the writes of the quad before it.
  assign w_fixed_write = w_valid && w_fixed;
  assign w_fixed_half = w_fixed_write && (w_plane[0] ^ w_quad[0]);
  assign start_plane = (step_count == 2'd0) ? (!w_fixed_half ^ a_quad[0]) : start_plane_q;
  assign plane = step_count ^ {1'b0, start_plane};

  // words in flight, same set and quad
  assign r_near = r_valid && (r_line[4:2] == set) && (r_quad == a_quad);
  assign b_near = b_valid && (b_line[4:2] == set) && (b_quad == a_quad);
  assign w_near = w_valid && (w_line[4:2] == set) && (w_quad == a_quad);

  // Read, forwarding and conflict are worked out for every way and picked by the tag
  // compare at the end, to keep the path to the array short.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic       e;
      logic [1:0] key_plane;
      logic [1:0] read_plane;
      logic       match;

      e = set_expanded[w][a_quad];
      key_plane = e ? plane : 2'd0;
      read_plane = e ? plane : {1'b0, set_location[w][a_quad]};
      match = (r_near && (r_line[1:0] == 2'(w)) && (r_plane == key_plane))
           || (b_near && (b_line[1:0] == 2'(w)) && (b_plane == key_plane))
           || (w_near && (w_line[1:0] == 2'(w)) && (w_plane == key_plane));
      way_half[w] = read_plane[0] ^ a_quad[0];
      way_want[w] = !converting && !match;
      way_go[w] = !(way_want[w] && w_fixed_write && (w_fixed_half == way_half[w]));
      way_row[w] = {set, 2'(w), read_plane[1], a_quad[1], read_plane[0]};
    end
  end

  assign want_read = |(hit_way & way_want);
  assign t_half = |(hit_way & way_half);
  assign t_row = ({8{hit_way[0]}} & way_row[0]) | ({8{hit_way[1]}} & way_row[1])
               | ({8{hit_way[2]}} & way_row[2]) | ({8{hit_way[3]}} & way_row[3]);

  // issue
  assign issue = a_valid && sequencer_idle && step && |(hit_way & way_go);
  assign t_read = issue && want_read;
  assign expanded_bit = |(hit_way & {set_expanded[3][a_quad], set_expanded[2][a_quad], set_expanded[1][a_quad], set_expanded[0][a_quad]});
  assign multi = expanded_bit || partial;
  assign t_last = !multi || (step_count == 2'd3);
  assign a_done = issue && t_last;
  assign miss = a_valid && !hit && sequencer_idle;
  assign count_hit = issue && (step_count == 2'd0) && !a_replay;
  assign expand = !expanded_bit && partial;

  assign t_line = {set, way};
  assign t_plane = multi ? plane : 2'd0;
  assign t_fixed = multi;
  assign t_hold = converting;

  // forwarding source, newest first
  always_comb begin
    logic match_r;
    logic match_b;
    logic match_w;
    logic [1:0] key_plane;

    key_plane = expanded_bit ? plane : 2'd0;
    match_r = r_near && (r_line[1:0] == way) && (r_plane == key_plane);
    match_b = b_near && (b_line[1:0] == way) && (b_plane == key_plane);
    match_w = w_near && (w_line[1:0] == way) && (w_plane == key_plane);
    t_from_blend = match_r;
    t_from_write = !match_r && match_b;
    t_from_last = !match_r && !match_b && match_w;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      t_pixel_enable[p] = a_coverage[4*p + int'(t_plane)];
    end
  end

  // operation sequence of a multi-plane quad
  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= 2'd0;
      converting <= 1'b0;
    end else if (issue && multi) begin
      step_count <= step_count + 2'd1;
      converting <= expand || (converting && (step_count != 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (issue && (step_count == 2'd0)) begin
      start_plane_q <= start_plane;
    end
  end

endmodule
