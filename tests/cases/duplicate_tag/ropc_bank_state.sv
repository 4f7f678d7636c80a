// Bad copy of the bank line state: a fill also writes its tag into the neighbouring way
module ropc_bank_state (
  input  logic            clk,
  input  logic            rst,

  // one set read by T and the sequencer
  input  logic [7:0]      read_select,
  output logic [3:0][8:0] set_tag,
  output logic [3:0]      set_valid,
  output logic [3:0]      set_dirty,
  output logic [2:0]      set_lru,
  output logic [3:0][3:0] set_expanded,
  output logic [3:0][3:0] set_location,

  // hit issued by T
  input  logic            hit_update,
  input  logic [4:0]      hit_line,
  input  logic [1:0]      hit_quad,
  input  logic            hit_expand,
  input  logic            hit_write,

  // reduced write made by W
  input  logic            location_update,
  input  logic [4:0]      location_line,
  input  logic [1:0]      location_quad,
  input  logic            location_value,

  // fill finished, or every line dropped
  input  logic            fill_done,
  input  logic [4:0]      fill_line,
  input  logic [8:0]      fill_tag,
  input  logic            fill_expanded,
  input  logic            invalidate_all
);

  logic [31:0][8:0] tag;
  logic [31:0]      valid;
  logic [31:0]      dirty;
  logic [7:0][2:0]  lru;
  logic [31:0][3:0] expanded;
  logic [31:0][3:0] location;

  // read port, one-hot set select
  always_comb begin
    set_tag = '0;
    set_valid = '0;
    set_dirty = '0;
    set_expanded = '0;
    set_location = '0;
    set_lru = '0;
    for (int s = 0; s < 8; s++) begin
      for (int way = 0; way < 4; way++) begin
        set_tag[way] = set_tag[way] | ({9{read_select[s]}} & tag[4*s + way]);
        set_valid[way] = set_valid[way] | (read_select[s] & valid[4*s + way]);
        set_dirty[way] = set_dirty[way] | (read_select[s] & dirty[4*s + way]);
        set_expanded[way] = set_expanded[way] | ({4{read_select[s]}} & expanded[4*s + way]);
        set_location[way] = set_location[way] | ({4{read_select[s]}} & location[4*s + way]);
      end
      set_lru = set_lru | ({3{read_select[s]}} & lru[s]);
    end
  end

  // valid
  always_ff @(posedge clk) begin
    if (rst || invalidate_all) begin
      valid <= '0;
    end else if (fill_done) begin
      valid[fill_line] <= 1'b1;
    end
  end

  // pseudo-LRU: bit 0 names the pair to replace next, bits 1 and 2 the way inside each pair
  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else if (hit_update) begin
      lru[hit_line[4:2]][0] <= !hit_line[1];
      lru[hit_line[4:2]][1 + hit_line[1]] <= !hit_line[0];
    end
  end

  // tags and dirty
  always_ff @(posedge clk) begin
    if (fill_done) begin
      tag[fill_line] <= fill_tag;
      tag[fill_line ^ 5'd1] <= fill_tag;
      dirty[fill_line] <= 1'b0;
    end else if (hit_update && hit_write) begin
      dirty[hit_line] <= 1'b1;
    end
  end

  // quad state
  always_ff @(posedge clk) begin
    if (fill_done) begin
      expanded[fill_line] <= {4{fill_expanded}};
      location[fill_line] <= '0;
    end else begin
      if (hit_update && hit_expand) begin
        expanded[hit_line][hit_quad] <= 1'b1;
      end
      if (location_update) begin
        location[location_line][location_quad] <= location_value;
      end
    end
  end

endmodule
