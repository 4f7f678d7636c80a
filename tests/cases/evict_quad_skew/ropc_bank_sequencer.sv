// Bad copy of the bank sequencer: each eviction word carries the quad of the word after it
module ropc_bank_sequencer (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // commands and credits
  input  logic            ctl_flush,
  input  logic            ctl_clear,
  input  logic            evict_credit,
  output logic            ctl_busy,
  output logic            ctl_miss,
  output logic            ctl_evict,
  output logic            block_next,
  output logic            idle,
  output logic            miss_taken,

  // miss from T
  input  logic            miss,
  input  logic            drained,
  input  logic [2:0]      request_set,

  // state of the set under work
  output logic [4:0]      line,
  output logic [7:0]      line_select,
  input  logic [3:0][8:0] set_tag,
  input  logic [3:0]      set_valid,
  input  logic [3:0]      set_dirty,
  input  logic [2:0]      set_lru,
  input  logic [3:0][3:0] set_expanded,
  input  logic [3:0][3:0] set_location,

  // line update
  output logic            fill_done,
  output logic            fill_expanded,
  output logic            invalidate_all,

  // data array
  output logic            array_access,
  output logic            array_write,
  output logic            array_half,
  output logic [7:0]      array_row,
  input  logic [127:0]    read_data,

  // fill words
  input  logic            fill_valid,
  input  logic [127:0]    fill_data,
  input  logic [1:0]      fill_plane,
  input  logic [1:0]      fill_quad,
  input  logic [1:0]      fill_mode,
  output logic [127:0]    fill_word,

  // fill request and eviction words
  output logic            miss_valid,
  output logic            evict_valid,
  output logic [127:0]    evict_data,
  output logic [11:0]     evict_tile,
  output logic [1:0]      evict_mode,
  output logic [1:0]      evict_plane,
  output logic [1:0]      evict_quad
);

  import ropc_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    CHOOSE,
    SCAN,
    TEST,
    SEND,
    SETTLE,
    REQUEST,
    FILL,
    CLEAR
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [4:0] line_next;
  logic       command;
  logic       command_next;
  logic [3:0] count;
  logic       credit;
  logic       equal;

  logic       flush_q;
  logic       clear_q;
  logic       credit_q;
  logic       fill_valid_q;
  logic [1:0] fill_plane_q;
  logic [1:0] fill_quad_q;
  logic [1:0] fill_mode_q;
  logic       fill_clk;

  logic       test_read_q;
  logic       test_first_q;
  logic       send_read_q;
  logic [1:0] send_plane_q;
  logic [1:0] send_quad_q;
  logic       hold_clk;

  logic [1:0] victim;
  logic [3:0] line_expanded;
  logic [3:0] line_location;
  logic       line_dirty;
  logic [1:0] test_quad;
  logic [1:0] test_plane;
  logic [1:0] send_plane;
  logic [1:0] send_quad;
  logic       test_read;
  logic       test_last;
  logic       send_read;
  logic       send_last;
  logic       fill_last;
  logic [1:0] word_plane;
  logic [1:0] word_quad;
  logic       start_evict;

  // inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
      clear_q <= 1'b0;
      credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      flush_q <= ctl_flush;
      clear_q <= ctl_clear;
      credit_q <= evict_credit;
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_plane_q <= fill_plane;
    fill_quad_q <= fill_quad;
    fill_mode_q <= fill_mode;
  end

  ropc_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (fill_valid),
    .test_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_word <= fill_data;
  end

  // victim: first invalid way, else follow the pseudo-LRU tree
  always_comb begin
    if (!set_valid[0]) begin
      victim = 2'd0;
    end else if (!set_valid[1]) begin
      victim = 2'd1;
    end else if (!set_valid[2]) begin
      victim = 2'd2;
    end else if (!set_valid[3]) begin
      victim = 2'd3;
    end else begin
      victim = {set_lru[0], set_lru[0] ? set_lru[2] : set_lru[1]};
    end
  end

  // line under work
  assign line_expanded = set_expanded[line[1:0]];
  assign line_location = set_location[line[1:0]];
  assign line_dirty = set_valid[line[1:0]] && set_dirty[line[1:0]];

  // word sequence
  assign test_quad = count[3:2];
  assign test_plane = count[1:0];
  assign send_plane = count[3:2];
  assign send_quad = count[1:0];
  assign test_read = (state == TEST) && line_expanded[test_quad];
  assign test_last = (test_quad == 2'd3) && ((test_plane == 2'd3) || !line_expanded[3]);
  assign send_read = (state == SEND) && ((send_quad != 2'd0) || credit);
  assign send_last = (send_quad == 2'd3) && ((send_plane == 2'd3) || equal);
  assign fill_last = (count == 4'd15) || ((fill_mode_q != MODE_EXPANDED) && (count == 4'd3));
  assign fill_expanded = fill_mode_q == MODE_EXPANDED;
  assign fill_done = (state == FILL) && fill_valid_q && fill_last;
  assign invalidate_all = state == CLEAR;
  assign start_evict = ((state == CHOOSE) || (state == SCAN)) && line_dirty;

  // data array word
  // A reduced quad is sent from its reduced word for every plane. Fills of CLEAR and REDUCED
  // tiles go to the plane 0 row, which is location 0.
  always_comb begin
    word_plane = test_plane;
    word_quad = test_quad;
    if (state == SEND) begin
      word_plane = line_expanded[send_quad] ? send_plane : {1'b0, line_location[send_quad]};
      word_quad = send_quad;
    end else if (state == FILL) begin
      word_plane = fill_expanded ? fill_plane_q : 2'd0;
      word_quad = fill_quad_q;
    end
  end

  assign array_access = test_read || send_read || ((state == FILL) && fill_valid_q);
  assign array_write = state == FILL;
  assign array_half = word_plane[0] ^ word_quad[0];
  assign array_row = {line, word_plane[1], word_quad[1], word_plane[0]};

  // state machine
  always_comb begin
    state_next = state;
    command_next = command;
    case (state)
      IDLE: begin
        if (clear_q) begin
          state_next = CLEAR;
          command_next = 1'b1;
        end else if (flush_q) begin
          state_next = SCAN;
          command_next = 1'b1;
        end else if (miss) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = CHOOSE;
        end
      end
      CHOOSE: begin
        state_next = line_dirty ? TEST : REQUEST;
      end
      SCAN: begin
        if (line_dirty) begin
          state_next = TEST;
        end else if (line == 5'd31) begin
          state_next = CLEAR;
        end
      end
      TEST: begin
        if (test_last) begin
          state_next = SEND;
        end
      end
      SEND: begin
        if (send_read && send_last) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (!command) begin
          state_next = REQUEST;
        end else if (line == 5'd31) begin
          state_next = CLEAR;
        end else begin
          state_next = SCAN;
        end
      end
      REQUEST: begin
        state_next = FILL;
      end
      FILL: begin
        if (fill_done) begin
          state_next = IDLE;
        end
      end
      // CLEAR
      default: begin
        state_next = IDLE;
        command_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ctl_busy <= 1'b0;
      ctl_miss <= 1'b0;
      ctl_evict <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      state <= state_next;
      ctl_busy <= command_next;
      ctl_miss <= miss_taken;
      ctl_evict <= start_evict;
      miss_valid <= state == REQUEST;
    end
  end

  assign command = ctl_busy;
  assign idle = state == IDLE;
  assign miss_taken = (state == IDLE) && (state_next == DRAIN);
  assign block_next = command_next;

  // line under work, with its set decoded for the state read during a command
  always_comb begin
    line_next = line;
    case (state)
      IDLE: begin
        line_next = 5'd0;
      end
      DRAIN: begin
        line_next = {request_set, victim};
      end
      SCAN: begin
        if (!line_dirty) begin
          line_next = line + 5'd1;
        end
      end
      SETTLE: begin
        if (command) begin
          line_next = line + 5'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    line <= line_next;
    line_select <= command_next ? (8'b1 << line_next[4:2]) : 8'd0;
  end

  // word count and mode
  always_ff @(posedge clk) begin
    if (start_evict || (state == REQUEST) || (test_last && (state == TEST))) begin
      count <= 4'd0;
    end else if ((state == TEST) && !line_expanded[test_quad]) begin
      count <= {test_quad + 2'd1, 2'd0};
    end else if (test_read || send_read || ((state == FILL) && fill_valid_q)) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_evict) begin
      equal <= 1'b1;
      evict_tile <= {set_tag[line[1:0]], line[4:2]};
    end else if (test_read_q && !test_first_q && (read_data != evict_data)) begin
      equal <= 1'b0;
    end
  end

  // credit for one plane
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b1;
    end else if (credit_q) begin
      credit <= 1'b1;
    end else if (send_read && (send_quad == 2'd0)) begin
      credit <= 1'b0;
    end
  end

  // eviction words
  // The eviction data register also holds plane 0 for the reduce test, when no word is sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      test_read_q <= 1'b0;
      send_read_q <= 1'b0;
      evict_valid <= 1'b0;
    end else begin
      test_read_q <= test_read;
      send_read_q <= send_read;
      evict_valid <= send_read_q;
    end
  end

  always_ff @(posedge clk) begin
    test_first_q <= test_plane == 2'd0;
    send_plane_q <= send_plane;
    send_quad_q <= send_quad;
  end

  ropc_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  ((test_read_q && test_first_q) || send_read_q),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    evict_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (send_read_q) begin
      evict_plane <= send_plane_q;
      evict_quad <= send_quad;
      evict_mode <= equal ? MODE_REDUCED : MODE_EXPANDED;
    end
  end

endmodule
