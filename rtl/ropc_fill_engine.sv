// Fill path: miss queue, mode lookup, L2 reads and fill word distribution
//
// Misses are served one at a time, round-robin over the banks. A fill waits until its bank has
// handed every eviction plane to the buffer, the bank's mode update is written and no buffer slot
// holds the tile, and only then reads the tile's mode, so it sees the newest write-back. A CLEAR
// tile gets four clear-color words, any other tile one or four L2 reads, whose beats are split
// into quad words for the bank named in the read id.
module ropc_fill_engine (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        miss_valid,
  input  logic [3:0][11:0]  miss_tile,
  output logic [3:0]        fill_valid,
  output logic [3:0][127:0] fill_data,
  output logic [3:0][1:0]   fill_plane,
  output logic [3:0][1:0]   fill_quad,
  output logic [3:0][1:0]   fill_mode,
  input  logic [3:0]        assembly_busy,
  input  logic [3:0]        update_pending,
  output logic [13:0]       match_tile,
  input  logic              tile_held,
  output logic              lookup_request,
  input  logic              lookup_done,
  input  logic [1:0]        lookup_mode,
  output logic              l2r_valid,
  output logic [31:0]       l2r_addr,
  output logic [3:0]        l2r_id,
  input  logic              l2r_credit,
  input  logic              l2d_valid,
  input  logic [3:0]        l2d_id,
  input  logic [511:0]      l2d_data,
  output logic              l2d_credit,
  input  logic [31:0]       clear_color,
  input  logic [31:0]       surface_base,
  output logic              path_idle,
  output logic              read_credits_back
);

  import ropc_pkg::*;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_LOOKUP,
    FILL_READ,
    FILL_CLEAR
  } fill_state_t;

  fill_state_t     state;
  logic [3:0]      miss_pending;
  logic [11:0]     miss_tiles [4];
  logic [1:0]      bank_priority;
  logic [1:0]      bank;
  logic [11:0]     tile;
  logic            primed;
  logic            quiet;
  logic [1:0]      plane;
  logic [1:0]      last_plane;
  logic [3:0][1:0] bank_mode;
  logic [2:0]      read_credits;
  logic [4:0]      reads_outstanding;

  // beat and word distribution state
  logic         beat_full;
  logic [3:0]   beat_id;
  logic [511:0] beat_data;
  logic         clear_busy;
  logic [1:0]   clear_bank;
  logic [1:0]   word_count;
  logic         word_send;
  logic         word_last;
  logic         beat_done;
  logic [1:0]   word_bank;
  logic [127:0] word_data;
  logic [1:0]   word_plane;
  logic [1:0]   word_quad;
  logic [1:0]   word_mode;

  // miss registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (miss_valid[b]) begin
        miss_tiles[b] <= miss_tile[b];
      end
    end
  end

  // next miss, round-robin over banks
  logic [1:0] pick;

  always_comb begin
    pick = bank_priority;
    for (int i = 3; i >= 0; i--) begin
      if (miss_pending[bank_priority + i[1:0]]) begin
        pick = bank_priority + i[1:0];
      end
    end
  end

  logic issue_read;
  logic read_finished;
  logic clear_start;
  logic served;

  assign match_tile     = {tile, bank};
  assign lookup_request = (state == FILL_LOOKUP);
  assign issue_read     = (state == FILL_READ) & (read_credits != 3'd0);
  assign read_finished  = issue_read & (plane == last_plane);
  assign clear_start    = (state == FILL_CLEAR) & ~clear_busy & ~beat_full;
  assign served         = read_finished | clear_start;
  assign read_credits_back = (read_credits == 3'd4);

  // fill sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= FILL_IDLE;
      miss_pending      <= 4'd0;
      bank_priority     <= 2'd0;
      primed            <= 1'b0;
      read_credits      <= 3'd4;
      reads_outstanding <= 5'd0;
      l2r_valid         <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        miss_pending[b] <= (miss_pending[b] | miss_valid[b]) & ~(served & (bank == b[1:0]));
      end
      primed            <= (state == FILL_WAIT);
      l2r_valid         <= issue_read;
      read_credits      <= read_credits + 3'(l2r_credit) - 3'(issue_read);
      reads_outstanding <= reads_outstanding + 5'(issue_read) - 5'(beat_done);
      case (state)
        FILL_IDLE: begin
          if (|miss_pending) begin
            state         <= FILL_WAIT;
            bank_priority <= pick + 2'd1;
          end
        end
        FILL_WAIT: begin
          if (primed & quiet & ~tile_held) begin
            state <= FILL_LOOKUP;
          end
        end
        FILL_LOOKUP: begin
          if (lookup_done) begin
            case (lookup_mode)
              MODE_REDUCED,
              MODE_EXPANDED: state <= FILL_READ;
              default:       state <= FILL_CLEAR;
            endcase
          end
        end
        FILL_READ: begin
          if (read_finished) begin
            state <= FILL_IDLE;
          end
        end
        default: begin
          if (clear_start) begin
            state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // The registered tile match and the bank's quiet flag are sampled in the same cycle, so a
  // plane that leaves the assembly is already in the slot table when quiet is seen.
  always_ff @(posedge clk) begin
    quiet <= ~assembly_busy[bank] & ~update_pending[bank];
    if ((state == FILL_IDLE) & (|miss_pending)) begin
      bank <= pick;
      tile <= miss_tiles[pick];
    end
    if (lookup_done) begin
      plane            <= 2'd0;
      last_plane       <= (lookup_mode == MODE_EXPANDED) ? 2'd3 : 2'd0;
      bank_mode[bank]  <= lookup_mode;
    end else if (issue_read) begin
      plane <= plane + 2'd1;
    end
  end

  // L2 read request register
  logic l2r_clk;

  ropc_clock_gate u_l2r_gate (
    .clk     (clk),
    .enable  (issue_read),
    .test_en (scan_en),
    .gclk    (l2r_clk)
  );

  always_ff @(posedge l2r_clk) begin
    l2r_addr <= surface_base + {10'd0, tile, bank, plane, 6'd0};
    l2r_id   <= {bank, plane};
  end

  // read data beat, one credit held by L2
  logic beat_clk;

  ropc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (l2d_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2d_data;
    beat_id   <= l2d_id;
  end

  // word distribution; clear words go first, a beat that arrives meanwhile waits
  assign word_send = clear_busy | beat_full;
  assign word_last = word_send & (word_count == 2'd3);
  assign beat_done = word_last & ~clear_busy;
  assign word_bank = clear_busy ? clear_bank : beat_id[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full  <= 1'b0;
      clear_busy <= 1'b0;
      word_count <= 2'd0;
      l2d_credit <= 1'b0;
      fill_valid <= 4'd0;
      word_plane <= 2'd0;
      word_quad  <= 2'd0;
      word_mode  <= MODE_CLEAR;
      path_idle  <= 1'b1;
    end else begin
      beat_full  <= l2d_valid | (beat_full & ~beat_done);
      clear_busy <= clear_start | (clear_busy & ~word_last);
      word_count <= word_count + 2'(word_send);
      l2d_credit <= beat_done;
      for (int b = 0; b < 4; b++) begin
        fill_valid[b] <= word_send & (word_bank == b[1:0]);
      end
      path_idle  <= ~(|miss_pending) & (reads_outstanding == 5'd0) & ~clear_busy
                  & ~(|assembly_busy) & ~(|update_pending);
      if (word_send) begin
        word_plane <= clear_busy ? 2'd0 : beat_id[1:0];
        word_quad  <= word_count;
        word_mode  <= clear_busy ? MODE_CLEAR : bank_mode[beat_id[3:2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_bank <= bank;
    end
  end

  logic word_clk;

  ropc_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_send),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= clear_busy ? {4{clear_color}} : beat_data[128*word_count +: 128];
  end

  // one word register serves every bank, valid is per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fill_data[b]  = word_data;
      fill_plane[b] = word_plane;
      fill_quad[b]  = word_quad;
      fill_mode[b]  = word_mode;
    end
  end

endmodule
