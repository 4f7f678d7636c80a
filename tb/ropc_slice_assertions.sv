// Rules of each bank's eviction port at the eviction path, for the own simulation check
module ropc_evict_assertions (
  input logic            clk,
  input logic            rst,
  input logic [3:0]      evict_valid,
  input logic [3:0][1:0] evict_mode,
  input logic [3:0][1:0] evict_quad
);

  logic            armed = 1'b0;
  logic [3:0]      mode_locked;
  logic [3:0][1:0] last_mode;
  logic [3:0]      quad_0_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      quad_0_word[b] = evict_valid[b] && evict_quad[b] == 2'd0;
    end
  end

  // The first word after a reset of the path has quad 0, and from that word on the mode
  // changes only with a quad-0 word.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (armed && !rst && evict_valid[b] && !quad_0_word[b]) begin
        quad_0_first: assert (mode_locked[b])
          else $error("evict_quad_0_first: %m: bank %0d sends quad %0d before any quad-0 word since reset", b,
                      evict_quad[b]);
      end
      if (armed && mode_locked[b] && !quad_0_word[b]) begin
        mode_with_quad_0: assert (evict_mode[b] == last_mode[b])
          else $error("evict_mode_with_quad_0: %m: bank %0d mode changes from %0d to %0d without a quad-0 word", b,
                      last_mode[b], evict_mode[b]);
      end
      last_mode[b] <= evict_mode[b];
      if (rst) begin
        mode_locked[b] <= 1'b0;
      end else if (quad_0_word[b]) begin
        mode_locked[b] <= 1'b1;
      end
    end
    armed <= armed || rst;
  end

endmodule

bind ropc_evict_fill ropc_evict_assertions u_assertions (.*);
