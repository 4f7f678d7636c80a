`timescale 1ns/1ps

// Top-level testbench of the render output cache slice
module ropc_slice_tb;

  import ropc_ref_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_CLEAR_COLOR  = 12'h00C;
  localparam logic [11:0] ADDR_SURFACE_BASE = 12'h010;
  localparam logic [11:0] ADDR_CONST_COLOR  = 12'h014;
  localparam logic [11:0] ADDR_BLEND_STATE  = 12'h020;
  localparam logic [11:0] ADDR_HITS         = 12'h040;
  localparam logic [11:0] ADDR_MISSES       = 12'h044;
  localparam logic [11:0] ADDR_EVICTIONS    = 12'h048;
  localparam logic [11:0] ADDR_QUADS        = 12'h04C;

  localparam logic [31:0] ID_VALUE          = 32'h524F_5043;
  localparam logic [31:0] BLEND_RESET       = 32'h03C0_0000;

  // blend codes
  localparam int F_ZERO = 0;
  localparam int F_ONE = 1;
  localparam int F_SRC_ALPHA = 4;
  localparam int F_INV_SRC_ALPHA = 5;
  localparam int F_CONST_COLOR = 10;
  localparam int F_INV_CONST_COLOR = 11;
  localparam int OP_ADD = 0;
  localparam int OP_MIN = 3;
  localparam int OP_MAX = 4;

  typedef struct packed {
    logic [127:0] color;
    logic [15:0]  coverage;
    logic [13:0]  tile;
    logic [1:0]   quad;
    logic [2:0]   state;
  } quad_t;

  typedef struct {
    quad_t       request;
    int          port;
    int          index;
    logic [26:0] blend;
    logic [31:0] constant;
    logic [31:0] fill_color;
    longint      cycle;
  } record_t;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  // pclk near 100 MHz at a non-integer ratio to clk, so the two phases drift
  real    pclk_half_ns = 5.015;
  int     error_count = 0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // blend ports
  logic [3:0] port_valid = '0;
  logic [3:0] port_ready;
  quad_t      port_data [4];

  // L2 channels
  logic         l2w_valid;
  logic [31:0]  l2w_addr;
  logic [511:0] l2w_data;
  logic [1:0]   l2w_mode;
  logic         l2w_credit;
  logic         l2r_valid;
  logic [31:0]  l2r_addr;
  logic [3:0]   l2r_id;
  logic         l2r_credit;
  logic         l2d_valid;
  logic [3:0]   l2d_id;
  logic [511:0] l2d_data;
  logic         l2d_credit;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [56:0] scan_out;

  ropc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (1'b0),
    .scan_in          (57'd0),
    .scan_out         (scan_out),
    .blend0_valid     (port_valid[0]),
    .blend0_ready     (port_ready[0]),
    .blend0_color     (port_data[0].color),
    .blend0_coverage  (port_data[0].coverage),
    .blend0_tile      (port_data[0].tile),
    .blend0_quad      (port_data[0].quad),
    .blend0_state     (port_data[0].state),
    .blend1_valid     (port_valid[1]),
    .blend1_ready     (port_ready[1]),
    .blend1_color     (port_data[1].color),
    .blend1_coverage  (port_data[1].coverage),
    .blend1_tile      (port_data[1].tile),
    .blend1_quad      (port_data[1].quad),
    .blend1_state     (port_data[1].state),
    .blend2_valid     (port_valid[2]),
    .blend2_ready     (port_ready[2]),
    .blend2_color     (port_data[2].color),
    .blend2_coverage  (port_data[2].coverage),
    .blend2_tile      (port_data[2].tile),
    .blend2_quad      (port_data[2].quad),
    .blend2_state     (port_data[2].state),
    .blend3_valid     (port_valid[3]),
    .blend3_ready     (port_ready[3]),
    .blend3_color     (port_data[3].color),
    .blend3_coverage  (port_data[3].coverage),
    .blend3_tile      (port_data[3].tile),
    .blend3_quad      (port_data[3].quad),
    .blend3_state     (port_data[3].state),
    .l2w_valid        (l2w_valid),
    .l2w_addr         (l2w_addr),
    .l2w_data         (l2w_data),
    .l2w_mode         (l2w_mode),
    .l2w_credit       (l2w_credit),
    .l2r_valid        (l2r_valid),
    .l2r_addr         (l2r_addr),
    .l2r_id           (l2r_id),
    .l2r_credit       (l2r_credit),
    .l2d_valid        (l2d_valid),
    .l2d_id           (l2d_id),
    .l2d_data         (l2d_data),
    .l2d_credit       (l2d_credit),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  ropc_slice_tb_l2 u_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .l2w_valid  (l2w_valid),
    .l2w_addr   (l2w_addr),
    .l2w_data   (l2w_data),
    .l2w_mode   (l2w_mode),
    .l2w_credit (l2w_credit),
    .l2r_valid  (l2r_valid),
    .l2r_addr   (l2r_addr),
    .l2r_id     (l2r_id),
    .l2r_credit (l2r_credit),
    .l2d_valid  (l2d_valid),
    .l2d_id     (l2d_id),
    .l2d_data   (l2d_data),
    .l2d_credit (l2d_credit)
  );

  ropc_slice_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Common helpers

  longint      cycle = 0;
  logic [31:0] rng = 32'h1234_5679;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic logic [13:0] make_tile(int tag, int set, int bank);
    return {tag[8:0], set[2:0], bank[1:0]};
  endfunction

  function automatic logic [26:0] blend_cfg(bit enable, logic [3:0] mask,
                                            int color_src, int color_dst, int color_op,
                                            int alpha_src, int alpha_dst, int alpha_op);
    return {enable, mask, alpha_op[2:0], alpha_dst[3:0], alpha_src[3:0],
            color_op[2:0], color_dst[3:0], color_src[3:0]};
  endfunction

  function automatic logic [26:0] blend_add();
    return blend_cfg(1, 4'hF, F_ONE, F_ONE, OP_ADD, F_ONE, F_ONE, OP_ADD);
  endfunction

  function automatic logic [26:0] blend_max();
    return blend_cfg(1, 4'hF, F_ONE, F_ONE, OP_MAX, F_ONE, F_ONE, OP_MAX);
  endfunction

  function automatic logic [26:0] blend_min();
    return blend_cfg(1, 4'hF, F_ONE, F_ONE, OP_MIN, F_ONE, F_ONE, OP_MIN);
  endfunction

  function automatic logic [26:0] blend_alpha();
    return blend_cfg(1, 4'hF, F_SRC_ALPHA, F_INV_SRC_ALPHA, OP_ADD, F_ONE, F_INV_SRC_ALPHA, OP_ADD);
  endfunction

  function automatic logic [26:0] blend_const();
    return blend_cfg(1, 4'hF, F_CONST_COLOR, F_INV_CONST_COLOR, OP_ADD, F_ONE, F_ZERO, OP_ADD);
  endfunction

  function automatic logic [26:0] blend_random();
    logic [26:0] value;
    value = rand32();
    value[26] = chance(85);
    if (chance(70)) value[25:22] = 4'hF;
    return value;
  endfunction

  function automatic logic [127:0] random_color();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // every channel of every pixel a small value, so ADD chains stay below saturation
  function automatic logic [127:0] small_color(int limit);
    logic [127:0] color;
    for (int i = 0; i < 16; i++) color[8*i +: 8] = rand_range(0, limit);
    return color;
  endfunction

  function automatic logic [127:0] flat_color(logic [7:0] value);
    return {16{value}};
  endfunction

  function automatic logic [15:0] random_coverage(int full_percent);
    logic [15:0] coverage;
    if (chance(full_percent)) return 16'hFFFF;
    for (int p = 0; p < 4; p++) begin
      case (rand_range(0, 3))
        0: coverage[4*p +: 4] = 4'hF;
        1: coverage[4*p +: 4] = 4'h0;
        default: coverage[4*p +: 4] = rand32();
      endcase
    end
    if (coverage == 16'h0000) coverage[rand_range(0, 15)] = 1'b1;
    return coverage;
  endfunction

  // at least one pixel with some samples covered and some not
  function automatic logic [15:0] partial_coverage();
    logic [15:0] coverage;
    int pixel;
    coverage = random_coverage(0);
    pixel = rand_range(0, 3);
    coverage[4*pixel +: 4] = 4'(rand_range(1, 14));
    return coverage;
  endfunction

  function automatic quad_t make_quad(logic [13:0] tile, int quad, int state,
                                      logic [15:0] coverage, logic [127:0] color);
    /*verilator no_inline_task*/
    quad_t q;
    q.color    = color;
    q.coverage = coverage;
    q.tile     = tile;
    q.quad     = quad[1:0];
    q.state    = state[2:0];
    return q;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Register model and APB access

  logic [31:0] model_blend [8];
  logic [31:0] model_const = '0;
  logic [31:0] model_clear_color = '0;
  logic [31:0] model_fill_color = '0;
  logic [31:0] model_base = '0;

  function automatic void model_registers_reset();
    for (int i = 0; i < 8; i++) model_blend[i] = BLEND_RESET;
    model_const = '0;
    model_clear_color = '0;
    model_fill_color = '0;
    model_base = '0;
    u_l2.base = '0;
  endfunction

  // CLEAR tiles fill with the color that CLEAR_COLOR held when the last Clear was taken.
  // The bench writes CONTROL only when no command runs, so every Clear written is taken.
  function automatic void model_register_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      ADDR_CONTROL: begin
        if (data[1:0] == 2'b10) model_fill_color = model_clear_color;
      end
      ADDR_CLEAR_COLOR: model_clear_color = data;
      ADDR_SURFACE_BASE: begin
        model_base = data;
        u_l2.base = data;
      end
      ADDR_CONST_COLOR: model_const = data;
      default: begin
        if (addr >= ADDR_BLEND_STATE && addr < ADDR_BLEND_STATE + 12'h20 && addr[1:0] == 2'b00) begin
          model_blend[(addr - ADDR_BLEND_STATE) >> 2] = {5'b0, data[26:0]};
        end
      end
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic err;
    bit abandoned;
    u_apb.transfer(1'b1, addr, data, 1'b0, unused, err, abandoned);
    if (err || abandoned) fail($sformatf("APB write %h: error %0b abandoned %0b", addr, err, abandoned));
    else model_register_write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic err;
    bit abandoned;
    u_apb.transfer(1'b0, addr, 32'd0, 1'b0, data, err, abandoned);
    if (err || abandoned) fail($sformatf("APB read %h: error %0b abandoned %0b", addr, err, abandoned));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic check_registers(string when);
    reg_expect(ADDR_ID, ID_VALUE, {when, " ID"});
    reg_expect(ADDR_CLEAR_COLOR, model_clear_color, {when, " CLEAR_COLOR"});
    reg_expect(ADDR_SURFACE_BASE, model_base, {when, " SURFACE_BASE"});
    reg_expect(ADDR_CONST_COLOR, model_const, {when, " CONST_COLOR"});
    for (int i = 0; i < 8; i++) begin
      reg_expect(ADDR_BLEND_STATE + 12'(4 * i), model_blend[i], $sformatf("%s BLEND_STATE%0d", when, i));
    end
  endtask

  task automatic set_blend(int index, logic [26:0] value);
    reg_write(ADDR_BLEND_STATE + 12'(4 * index), {5'b0, value});
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS stays %h waiting for %s", status, what));
        break;
      end
    end
  endtask

  task automatic flush_wait();
    reg_write(ADDR_CONTROL, 32'h1);
    poll_status(32'h1, 32'h0, 400, "FLUSH_BUSY low");
  endtask

  task automatic clear_wait();
    reg_write(ADDR_CONTROL, 32'h2);
    poll_status(32'h2, 32'h0, 400, "CLEAR_BUSY low");
  endtask

  // ---------------------------------------------------------------------------
  // Blend port drivers

  logic [13:0] port_tiles [4][$];

  quad_t      port_queue [4][$];
  logic [3:0] port_hold = '0;
  int         port_gap_percent = 0;

  // A gated port presents its request number gate_from and later ones only once
  // gate_port has had gate_count requests taken.
  int         gate_from [4] = '{-1, -1, -1, -1};
  int         gate_port [4];
  int         gate_count [4];

  // from a core reset until the next request is taken, L2 sees neither reads nor writes
  bit         l2_quiet = 1'b0;
  int         since_reset_low = 1000000;

  int         port_accepted [4] = '{0, 0, 0, 0};
  longint     quads_total = 0;
  record_t    records [$];

  // measured window of the workload run
  bit         window_active = 1'b0;
  longint     window_cycles = 0;
  longint     window_quads = 0;

  initial begin
    for (int p = 0; p < 4; p++) port_data[p] = '0;
    for (int i = 0; i < 8; i++) model_blend[i] = BLEND_RESET;
  end

  function automatic bit port_gated(int port);
    if (gate_from[port] < 0 || port_accepted[port] < gate_from[port]) return 1'b0;
    return port_accepted[gate_port[port]] < gate_count[port];
  endfunction

  function automatic void record_accept(int port, quad_t request);
    record_t r;
    r.request     = request;
    r.port        = port;
    r.index       = port_accepted[port];
    r.blend       = model_blend[request.state][26:0];
    r.constant    = model_const;
    r.fill_color  = model_fill_color;
    r.cycle       = cycle;
    records.push_back(r);
    l2_quiet = 1'b0;
    port_accepted[port]++;
    quads_total++;
  endfunction

  always @(posedge clk) begin
    int accepted_now;
    cycle <= cycle + 1;
    accepted_now = 0;
    for (int p = 0; p < 4; p++) begin
      if (port_valid[p] && port_ready[p] && port_queue[p].size() > 0) begin
        record_accept(p, port_queue[p].pop_front());
        accepted_now++;
      end
    end
    if (window_active) begin
      window_cycles++;
      window_quads += accepted_now;
    end

    // a valid that was not taken stays up with the same data
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() == 0) begin
        port_valid[p] <= 1'b0;
      end else begin
        port_data[p] <= port_queue[p][0];
        if (!(port_valid[p] && !port_ready[p])) begin
          port_valid[p] <= !port_hold[p] && !port_gated(p) && !(port_gap_percent > 0 && chance(port_gap_percent));
        end
      end
    end
  end

  // first offer and last acceptance of each port, for the spread streams
  longint     rate_first [4] = '{-1, -1, -1, -1};
  longint     rate_last [4] = '{-1, -1, -1, -1};

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (port_valid[p] && rate_first[p] < 0) rate_first[p] = cycle;
      if (port_valid[p] && port_ready[p]) rate_last[p] = cycle;
    end
  end

  function automatic bit ports_empty();
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() > 0) return 1'b0;
    end
    return port_valid == 4'b0000;
  endfunction

  task automatic wait_ports_empty(int limit);
    int waited;
    waited = 0;
    while (!ports_empty()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ports still hold requests after %0d cycles (accepted %0d %0d %0d %0d)",
                       limit, port_accepted[0], port_accepted[1], port_accepted[2], port_accepted[3]));
        for (int p = 0; p < 4; p++) port_queue[p].delete();
        break;
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_ports_empty(60000);
    poll_status(32'h7, 32'h4, 400, "IDLE");
  endtask

  function automatic void ports_discard();
    for (int p = 0; p < 4; p++) port_queue[p].delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and interface monitors

  int         core_reset_edges = 0;
  int         core_release_edges = 1000000;
  longint     ready_return_cycle [4];
  logic [3:0] watch_ready = '0;
  int         preset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      for (int p = 0; p < 4; p++) ready_return_cycle[p] = -1;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
      for (int p = 0; p < 4; p++) begin
        if (port_ready[p] && ready_return_cycle[p] < 0) ready_return_cycle[p] = cycle;
      end
    end

    if (!rst_n) begin
      since_reset_low = 0;
      l2_quiet = 1'b1;
    end else begin
      since_reset_low++;
    end
    if (l2_quiet && since_reset_low >= 4 && (l2w_valid || l2r_valid)) begin
      fail($sformatf("L2 %s after a core reset with no request taken since", l2w_valid ? "write" : "read"));
    end

    // three edges of synchroniser and register delay, then silence
    if (core_reset_edges >= 4) begin
      if (port_ready != 4'b0000) fail($sformatf("blend ready %b in core reset", port_ready));
      if (l2w_valid) fail("l2w_valid in core reset");
      if (l2r_valid) fail("l2r_valid in core reset");
      if (l2d_credit) fail("l2d_credit in core reset");
    end
    if (rst_n && core_release_edges <= 256 && since_reset_low >= 3 && port_ready != 4'b0000) begin
      fail($sformatf("blend ready %b %0d cycles after core reset, inside the mode clear", port_ready, core_release_edges));
    end
    if (rst_n && (watch_ready & ~port_ready) != 4'b0000) begin
      fail($sformatf("blend ready %b dropped with no traffic", port_ready));
    end
  end

  always @(posedge pclk) begin
    if (!presetn) preset_edges++;
    else preset_edges = 0;
    if (preset_edges >= 4 && apb_pready) fail("apb_pready in APB reset");
  end

  // ---------------------------------------------------------------------------
  // Reference model of the tile image

  int epoch_seq = 0;


  function automatic void start_epoch();
    records.delete();
    epoch_seq = u_l2.wb_count;
  endfunction

  function automatic logic [2047:0] flat_tile(logic [31:0] color);
    /*verilator no_inline_task*/
    logic [2047:0] state;
    for (int i = 0; i < 64; i++) state[32*i +: 32] = color;
    return state;
  endfunction

  // Sample i of the tile is {quad, pixel, sample}. The model functions are kept out of
  // line, because inlined at every caller they made the compiled bench too large.
  function automatic logic [2047:0] apply_record(logic [2047:0] state, record_t r);
    /*verilator no_inline_task*/
    int i;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        if (r.request.coverage[4*p + s]) begin
          i = 16 * int'(r.request.quad) + 4 * p + s;
          state[32*i +: 32] = blend_pixel(r.request.color[32*p +: 32], state[32*i +: 32], r.blend, r.constant);
        end
      end
    end
    return state;
  endfunction

  function automatic bit is_reduced(logic [2047:0] state);
    /*verilator no_inline_task*/
    for (int qp = 0; qp < 16; qp++) begin
      for (int s = 1; s < 4; s++) begin
        if (state[32*(4*qp + s) +: 32] != state[32*(4*qp) +: 32]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [511:0] state_plane(logic [2047:0] state, int s);
    /*verilator no_inline_task*/
    logic [511:0] plane;
    for (int qp = 0; qp < 16; qp++) plane[32*qp +: 32] = state[32*(4*qp + s) +: 32];
    return plane;
  endfunction

  function automatic logic [31:0] tile_address(logic [13:0] tile);
    return model_base + {10'd0, tile, 8'h00};
  endfunction

  // Compares the last write-back of a tile with a model state. The samples are rebuilt
  // from L2 by the mode that the write-back carried, so a REDUCED tile is read from plane 0
  // alone and its older planes 1 to 3 play no part.
  function automatic bit image_matches(logic [13:0] tile, logic [2047:0] state, bit report);
    logic [31:0] address;
    logic [511:0] expected;
    logic [511:0] actual;
    logic [1:0] mode;
    logic [1:0] expected_mode;
    int planes;
    address = tile_address(tile);
    planes = u_l2.planes_of(address);
    mode = u_l2.mode_of(address);
    expected_mode = is_reduced(state) ? REF_REDUCED : REF_EXPANDED;
    if (u_l2.seq_of(address) <= epoch_seq) begin
      if (report) fail($sformatf("tile %h was not written back", tile));
      return 1'b0;
    end
    if (mode != expected_mode || planes != (mode == REF_EXPANDED ? 4 : 1)) begin
      if (report) fail($sformatf("tile %h written back as %s with %0d planes, expected %s", tile, u_l2.mode_name(mode),
                                 planes, u_l2.mode_name(expected_mode)));
      return 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      expected = state_plane(state, s);
      actual = u_l2.plane_data(address + 32'(mode == REF_EXPANDED ? 64 * s : 0));
      if (actual != expected) begin
        if (report) begin
          for (int qp = 0; qp < 16; qp++) begin
            if (actual[32*qp +: 32] != expected[32*qp +: 32]) begin
              fail($sformatf("tile %h sample %0d quad %0d pixel %0d: L2 %h, model %h", tile, s, qp / 4, qp % 4,
                             actual[32*qp +: 32], expected[32*qp +: 32]));
              break;
            end
          end
        end
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  logic [13:0] epoch_tile_list [$];

  function automatic void collect_epoch_tiles();
    bit seen [logic [13:0]];
    epoch_tile_list.delete();
    foreach (records[i]) begin
      if (records[i].index >= model_limit[records[i].port]) continue;
      if (!seen.exists(records[i].request.tile)) begin
        seen[records[i].request.tile] = 1'b1;
        epoch_tile_list.push_back(records[i].request.tile);
      end
    end
  endfunction

  function automatic logic [2047:0] replay_tile(logic [13:0] tile);
    logic [2047:0] state;
    bit started;
    started = 1'b0;
    foreach (records[i]) begin
      if (records[i].index >= model_limit[records[i].port]) continue;
      if (records[i].request.tile == tile) begin
        if (!started) state = flat_tile(records[i].fill_color);
        started = 1'b1;
        state = apply_record(state, records[i]);
      end
    end
    return state;
  endfunction

  // after a flush: every tile of the epoch against the model, and nothing else written back
  task automatic check_image(string when);
    int reduced;
    int written;
    logic [2047:0] state;
    collect_epoch_tiles();
    reduced = 0;
    foreach (epoch_tile_list[t]) begin
      state = replay_tile(epoch_tile_list[t]);
      if (is_reduced(state)) reduced++;
      void'(image_matches(epoch_tile_list[t], state, 1'b1));
    end
    written = u_l2.count_written_since(epoch_seq);
    if (written > epoch_tile_list.size()) begin
      fail($sformatf("%s: %0d tiles written back, only %0d touched", when, written, epoch_tile_list.size()));
    end
    $display("CHECK %s: %0d requests, %0d tiles (%0d reduced, %0d expanded) compared", when, records.size(),
             epoch_tile_list.size(), reduced, epoch_tile_list.size() - reduced);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic power_up();
    model_registers_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(63.3);
    presetn = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    wait_ready(4'hF, 2000);
    poll_status(32'h3, 32'h0, 50, "mode clear after power-up");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  // STATUS reads with no command running; with IDLE in the mask the slice must also be idle
  task automatic expect_quiet_status(int count, logic [31:0] mask, string what);
    for (int i = 0; i < count; i++) begin
      logic [31:0] status;
      reg_read(ADDR_STATUS, status);
      if ((status & mask) != (32'h4 & mask)) fail($sformatf("%s: STATUS %h", what, status));
    end
  endtask

  task automatic wait_ready(logic [3:0] mask, int limit);
    int waited;
    waited = 0;
    while ((port_ready & mask) != mask) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("blend ready %b not back after %0d cycles", port_ready, limit));
        break;
      end
    end
  endtask

  // accesses while the core is held in reset end with PSLVERR and have no effect
  task automatic apb_during_core_reset();
    logic [31:0] data;
    logic err;
    bit abandoned;
    int waited;
    waited = 0;
    while (apb_psel && waited < 50) begin
      @(posedge pclk);
      waited++;
    end
    if (apb_psel) fail("APB transfer in flight at the core reset never ended");
    u_apb.transfer(1'b0, ADDR_ID, 32'd0, 1'b0, data, err, abandoned);
    if (!err) fail($sformatf("read of ID during core reset ended without PSLVERR (%h)", data));
    u_apb.transfer(1'b1, ADDR_CONST_COLOR, 32'h5555_AAAA, 1'b0, data, err, abandoned);
    if (!err) fail("write of CONST_COLOR during core reset ended without PSLVERR");
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    logic [13:0] tiles [4][4];
    logic [31:0] quads;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] evictions;
    longint milli;
    int stream;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h8000_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h2040_6080);
    reg_write(ADDR_CONST_COLOR, 32'h8040_2010);
    set_blend(0, blend_alpha());
    set_blend(1, blend_add());
    set_blend(2, blend_max());
    set_blend(3, blend_const());
    start_epoch();

    // warm-up: four tiles a port, one a set, in the port's own bank
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        tiles[p][s] = make_tile(3 * p + 1, s, p);
        port_queue[p].push_back(make_quad(tiles[p][s], s, 0, 16'hFFFF, random_color()));
      end
    end
    wait_idle();

    stream = 1200;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < stream; i++) begin
        port_queue[p].push_back(make_quad(tiles[p][i % 4], (i / 4) % 4, (i + p) % 4, 16'hFFFF,
                                          (i % 4 == 1) ? small_color(3) : random_color()));
      end
    end
    while (port_accepted[0] < 16 + 64 || port_accepted[1] < 16 + 64 ||
           port_accepted[2] < 16 + 64 || port_accepted[3] < 16 + 64) begin
      @(posedge clk);
      if (cycle > 100000) break;
    end
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    window_quads = 0;
    window_cycles = 0;
    window_active = 1'b1;
    wait_cycles(1000);
    window_active = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    milli = window_cycles > 0 ? (window_quads * 1000) / window_cycles : 0;
    $display("FIGURE quads_per_cycle %0d.%03d", milli / 1000, milli % 1000);
    $display("INFO %0d quads in %0d cycles", window_quads, window_cycles);
    if (milli < 4000) fail($sformatf("sustained rate %0d.%03d quads per cycle, below 4.0", milli / 1000, milli % 1000));

    wait_idle();
    reg_read(ADDR_QUADS, quads);
    reg_read(ADDR_HITS, hits);
    reg_read(ADDR_MISSES, misses);
    if (quads != 32'(quads_total)) fail($sformatf("QUADS %0d, %0d quads accepted", quads, quads_total));
    if (misses != 32'd16) fail($sformatf("MISSES %0d, expected 16 cold misses", misses));
    if (hits + misses != quads) fail($sformatf("HITS %0d + MISSES %0d differ from QUADS %0d", hits, misses, quads));
    flush_wait();
    check_image("workload");
    reg_read(ADDR_EVICTIONS, evictions);
    if (evictions != 32'(u_l2.wb_count)) fail($sformatf("EVICTIONS %0d, L2 saw %0d write-backs", evictions, u_l2.wb_count));
  endtask

  // Order between ports on a tile is the slice's, so shared tiles take order-free blends
  task automatic run_same_tile();
    logic [13:0] shared [$];
    int          op_of [$];
    logic [3:0]  ports_of [$];
    int          choice;
    int          op;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0020_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h1020_3040);
    set_blend(0, blend_add());
    set_blend(1, blend_max());
    set_blend(2, blend_min());
    set_blend(3, blend_add() & ~(27'h1 << 24));
    start_epoch();
    u_l2.read_reorder = 1'b1;

    // pairs and quartets of ports on tiles, six of them crowding bank 0 set 0
    for (int t = 0; t < 6; t++) begin
      shared.push_back(make_tile(t + 1, 0, 0));
      op_of.push_back(t % 3);
      ports_of.push_back(t < 3 ? 4'b0011 : 4'b1111);
    end
    shared.push_back(make_tile(2, 1, 1));
    op_of.push_back(1);
    ports_of.push_back(4'b1100);
    shared.push_back(make_tile(3, 5, 2));
    op_of.push_back(2);
    ports_of.push_back(4'b0101);
    shared.push_back(make_tile(4, 2, 3));
    op_of.push_back(3);
    ports_of.push_back(4'b1010);
    shared.push_back(make_tile(9, 7, 1));
    op_of.push_back(0);
    ports_of.push_back(4'b1111);

    // a new tile from several ports in the same cycle
    for (int p = 0; p < 4; p++) begin
      port_queue[p].push_back(make_quad(shared[9], p, 0, 16'hFFFF, small_color(3)));
    end

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 300; i++) begin
        do choice = rand_range(0, shared.size() - 1); while (!ports_of[choice][p]);
        op = op_of[choice];
        port_queue[p].push_back(make_quad(shared[choice], rand_range(0, 3), op, random_coverage(50),
                                          (op == 0 || op == 3) ? small_color(2) : random_color()));
      end
    end
    wait_idle();
    flush_wait();
    check_image("same_tile");

    // port 1 first checks its tile in every cycle around the retire of port 0's quad
    set_blend(4, {1'b0, 4'hF, 22'd0});
    start_epoch();
    waiter_sweep(1'b1, 12, 300);
    waiter_sweep(1'b0, 12, 330);
    waiter_sweep(1'b0, 31, 360);
    flush_wait();
    check_image("same_tile waiter at zero count");

    // Streams of one port to one tile, each started one cycle later than the last in the
    // rotation of the free entries, so that every pick slot holds a count that is raised and
    // lowered in the same cycle.
    start_epoch();
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 24; i++) port_queue[0].push_back(make_quad(make_tile(440 + k, k, 0), i % 4, 0, 16'hFFFF, small_color(3)));
      wait_ports_empty(3000);
      wait_cycles(20 + k);
    end
    wait_idle();
    flush_wait();
    check_image("same_tile entry streams");
  endtask

  // Port 0 sends X, port 1 sends Y d cycles later, and port 0 sends Z in the cycle after
  // Y is taken. Z was sent after Y was taken, so every tile must end as Z.
  task automatic waiter_sweep(bit warm, int last_d, int tag_base);
    logic [13:0] tile;
    logic [31:0] address;
    logic [511:0] plane;
    quad_t z_quad [$];

    if (warm) begin
      for (int d = 0; d <= last_d; d++) begin
        port_queue[2].push_back(make_quad(make_tile(tag_base + d, d % 8, d % 4), 0, 4, 16'hFFFF, random_color()));
      end
      wait_idle();
    end
    for (int d = 0; d <= last_d; d++) begin
      tile = make_tile(tag_base + d, d % 8, d % 4);
      z_quad.push_back(make_quad(tile, d % 4, 4, 16'hFFFF, random_color()));
      @(posedge clk);
      #(0.1 * period_ns);
      gate_from[0] = port_accepted[0] + 1;
      gate_port[0] = 1;
      gate_count[0] = port_accepted[1] + 1;
      port_queue[0].push_back(make_quad(tile, d % 4, 4, 16'hFFFF, random_color()));
      port_queue[0].push_back(z_quad[d]);
      wait_cycles(d);
      #(0.1 * period_ns);
      port_queue[1].push_back(make_quad(tile, d % 4, 4, 16'hFFFF, random_color()));
      wait_ports_empty(2000);
      gate_from[0] = -1;
    end
    wait_idle();
    flush_wait();
    for (int d = 0; d <= last_d; d++) begin
      tile = z_quad[d].tile;
      address = tile_address(tile);
      plane = u_l2.plane_data(address);
      if (u_l2.mode_of(address) != REF_REDUCED || plane[128*(d % 4) +: 128] != z_quad[d].color) begin
        fail($sformatf("%s tile %h with Y sent at cycle %0d: quad %0d holds %h, not Z %h", warm ? "resident" : "new",
                       tile, d, d % 4, plane[128*(d % 4) +: 128], z_quad[d].color));
      end
    end
  endtask

  // Port 1 must be served within one drain of port 0's stream
  task automatic run_starve();
    logic [13:0] tile;
    logic [31:0] address;
    logic [511:0] plane;
    longint port1_cycle;
    int ahead_limit;
    int after;
    int ahead;
    record_t stream [$];
    record_t replace;
    logic [2047:0] state;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0030_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h0506_0708);
    set_blend(0, blend_add());
    set_blend(1, {1'b0, 4'hF, 22'd0});
    start_epoch();

    tile = make_tile(12, 3, 0);
    for (int i = 0; i < 64; i++) port_queue[0].push_back(make_quad(tile, 0, 0, 16'hFFFF, flat_color(8'h01)));
    while (port_accepted[0] < 12) @(posedge clk);
    port_queue[1].push_back(make_quad(tile, 0, 1, 16'hFFFF, {32'h2323_2323, 32'h2222_2222, 32'h2121_2121, 32'h2020_2020}));
    while (port_accepted[1] < 1) begin
      @(posedge clk);
      if (cycle > 100000) break;
    end
    wait_idle();
    flush_wait();

    port1_cycle = -1;
    foreach (records[i]) begin
      if (records[i].port == 1) begin
        port1_cycle = records[i].cycle;
        replace = records[i];
      end else begin
        stream.push_back(records[i]);
      end
    end
    ahead_limit = 0;
    foreach (stream[i]) begin
      if (stream[i].cycle <= port1_cycle) ahead_limit++;
    end

    // port 1 wrote 0x20 into pixel 0, every later port-0 quad adds one
    address = tile_address(tile);
    plane = u_l2.plane_data(address);
    after = int'(plane[7:0]) - 'h20;
    ahead = 64 - after;
    $display("FIGURE starve_quads_after %0d", after);
    $display("INFO port 1 accepted at cycle %0d with %0d port-0 quads accepted by the next edge; %0d blended ahead of it",
             port1_cycle, ahead_limit, ahead);
    if (after < 0 || after > 64) begin
      fail($sformatf("tile value %h fits no order of the two streams", plane[31:0]));
    end else begin
      if (ahead > ahead_limit) begin
        fail($sformatf("port 1 waited for %0d port-0 quads, at most %0d were ahead of it", ahead, ahead_limit));
      end
      state = flat_tile(replace.fill_color);
      for (int i = 0; i < stream.size(); i++) begin
        if (i == ahead) state = apply_record(state, replace);
        state = apply_record(state, stream[i]);
      end
      if (ahead == 64) state = apply_record(state, replace);
      void'(image_matches(tile, state, 1'b1));
    end
  endtask

  // An expanded tile misses again while its write-back waits for write credits
  task automatic run_writeback_remiss();
    logic [13:0] target [2];
    logic [31:0] status;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0040_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h0102_0304);
    set_blend(0, blend_add());
    set_blend(1, {1'b0, 4'hF, 22'd0});
    set_blend(2, blend_alpha());
    start_epoch();
    remiss_case();

    // port 0 owns a tile of bank 1 set 2, port 1 a tile of bank 2 set 3
    target[0] = make_tile(5, 2, 1);
    target[1] = make_tile(5, 3, 2);

    // reduced image in L2 first
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 4; q++) port_queue[p].push_back(make_quad(target[p], q, 1, 16'hFFFF, random_color()));
    end
    wait_idle();
    flush_wait();

    // expand
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 4; q++) port_queue[p].push_back(make_quad(target[p], q, 2, random_coverage(0), random_color()));
    end
    wait_idle();

    // withhold write credits and push the tiles out with four others of their set
    u_l2.write_budget = 0;
    for (int p = 0; p < 2; p++) begin
      for (int t = 6; t < 10; t++) begin
        port_queue[p].push_back(make_quad(make_tile(t, 2 + p, 1 + p), t % 4, 0, 16'hFFFF, small_color(3)));
      end
    end
    wait_ports_empty(5000);
    wait_cycles(300);
    if (u_l2.writes_pending() != 4) fail($sformatf("%0d writes outstanding with credits withheld, expected 4", u_l2.writes_pending()));

    // miss again on both tiles, then hold the credits a while longer
    for (int p = 0; p < 2; p++) begin
      port_queue[p].push_back(make_quad(target[p], 1, 0, random_coverage(0), small_color(3)));
      port_queue[p].push_back(make_quad(target[p], 2, 0, 16'hFFFF, small_color(3)));
    end
    wait_ports_empty(5000);
    wait_cycles(400);
    reg_read(ADDR_STATUS, status);
    if (status[2]) fail("STATUS reads IDLE while write-backs wait for credits");
    u_l2.write_budget = -1;
    wait_idle();
    flush_wait();
    check_image("writeback_remiss");
  endtask

  // Tiles 0, 32, 64, 96 and 128 share bank 0 set 0. Tile 0 is expanded, pushed out
  // with its write credits withheld, and missed again from port 1.
  task automatic remiss_case();
    logic [13:0] tiles [5];
    logic [31:0] address;

    for (int t = 0; t < 5; t++) tiles[t] = make_tile(t, 0, 0);
    address = tile_address(tiles[0]);
    for (int q = 0; q < 4; q++) port_queue[0].push_back(make_quad(tiles[0], q, 2, partial_coverage(), random_color()));
    wait_idle();

    u_l2.write_budget = 0;
    for (int t = 1; t < 5; t++) port_queue[0].push_back(make_quad(tiles[t], t % 4, 0, 16'hFFFF, small_color(3)));
    wait_ports_empty(5000);
    wait_cycles(200);
    if (u_l2.writes_pending() != 4 || u_l2.planes_of(address) != 4) begin
      fail($sformatf("tile 0 not pushed out as four planes held in L2 (%0d planes, %0d writes waiting)",
                     u_l2.planes_of(address), u_l2.writes_pending()));
    end

    port_queue[1].push_back(make_quad(tiles[0], 1, 0, 16'hFFFF, small_color(3)));
    wait_ports_empty(5000);
    wait_cycles(200);
    if (u_l2.reads_of(address) != 0) fail($sformatf("%0d reads of tile 0 while its write-back waits for credits", u_l2.reads_of(address)));
    u_l2.write_budget = -1;
    wait_idle();
    if (u_l2.reads_of(address) != 4) fail($sformatf("tile 0 filled with %0d reads, expected the four planes", u_l2.reads_of(address)));
  endtask

  // A BLEND_STATE4 write under a core reset pulse that starts delay_ns after the write
  // is driven. It must end, either with PSLVERR and the reset value (never run, or run and
  // then reset) or OKAY with the written value. OKAY with the reset value is a lost write.
  task automatic write_under_reset(logic [31:0] wdata, real delay_ns, int pulse);
    logic [31:0] data;
    logic [31:0] value;
    logic err;
    bit abandoned;
    int waited;

    @(posedge pclk);
    #1;
    fork
      u_apb.transfer(1'b1, ADDR_BLEND_STATE + 12'h10, wdata, 1'b1, data, err, abandoned);
    join_none
    #(delay_ns);
    rst_n = 1'b0;
    #(real'(pulse) * period_ns);
    rst_n = 1'b1;
    model_registers_reset();
    start_epoch();
    waited = 0;
    while (apb_psel && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (apb_psel) fail("APB write under a short core reset never ended");
    wait_ready(4'hF, 600);
    reg_read(ADDR_BLEND_STATE + 12'h10, value);
    $display("INFO write with a %0d-cycle core reset %0.2f ns after it ended with PSLVERR %0b, BLEND_STATE4 %h",
             pulse, delay_ns, err, value);
    if (err ? (value != BLEND_RESET) : (value != wdata)) begin
      fail($sformatf("BLEND_STATE4 %h after a write of %h that ended with PSLVERR %0b across a %0d-cycle core reset",
                     value, wdata, err, pulse));
    end
    model_blend[4] = value;
    watch_ready = 4'hF;
    expect_quiet_status(4, 32'h7, "STATUS after a short core reset");
    watch_ready = 4'h0;
  endtask

  // rst_n alone: once idle after a CLEAR, once in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] straddle_data;
    logic err;
    logic straddle_err;
    bit abandoned;
    bit straddle_abandoned;
    int waited;
    int pulse_cycles [4] = '{4, 14, 23, 31};
    real between_offsets [6] = '{0.5, 1.0, 1.5, 2.0, 2.5, 3.0};
    int between_pulses [6] = '{8, 3, 6, 5, 4, 6};
    quad_t first_request;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0100_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h0A0B_0C0D);
    set_blend(0, blend_add());
    set_blend(1, blend_alpha());
    start_epoch();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 5; i++) port_queue[p].push_back(make_quad(make_tile(20 + i, p, p), i % 4, 1, 16'hFFFF, random_color()));
    end
    wait_idle();

    // reset 1: after an odd number of accesses, CONTROL.CLEAR the last of them
    if (u_apb.accesses % 2 == 1) reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_CONTROL, 32'h2);
    $display("INFO core reset after %0d APB accesses, the last a CLEAR", u_apb.accesses);
    wait_cycles(800);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    ports_discard();
    wait_cycles(50);
    apb_during_core_reset();
    wait_cycles(40);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    model_registers_reset();
    start_epoch();
    wait_ready(4'hF, 600);
    poll_status(32'h3, 32'h0, 50, "mode clear after core reset");
    watch_ready = 4'hF;
    expect_quiet_status(12, 32'h7, "STATUS after core reset 1");
    watch_ready = 4'h0;
    check_registers("after core reset 1");
    reg_expect(ADDR_QUADS, 32'd0, "QUADS after core reset");
    reg_expect(ADDR_HITS, 32'd0, "HITS after core reset");

    // phase A: expanded and reduced tiles written back to L2
    reg_write(ADDR_SURFACE_BASE, 32'h0100_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h0A0B_0C0D);
    set_blend(0, blend_add());
    set_blend(1, blend_alpha());
    start_epoch();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 8; t++) port_tiles[p].push_back(make_tile(8 * p + t + 1, t % 3, (p + t) % 4));
      for (int i = 0; i < 120; i++) begin
        port_queue[p].push_back(make_quad(port_tiles[p][rand_range(0, 7)], rand_range(0, 3), 1, random_coverage(40), random_color()));
      end
    end
    wait_idle();
    flush_wait();
    check_image("core_reset before reset");

    // phase B: reads, writes and a write-back outstanding when rst_n falls
    u_l2.read_delay_min = 60;
    u_l2.read_delay_max = 90;
    u_l2.write_delay_min = 30;
    u_l2.write_delay_max = 60;
    u_l2.freeze_when_torn = 1'b1;
    if (u_apb.accesses % 2 == 0) reg_expect(ADDR_ID, ID_VALUE, "ID");
    set_blend(7, 27'h123_4567);
    $display("INFO core reset after %0d APB accesses, the last a BLEND_STATE7 write", u_apb.accesses);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 150; i++) begin
        if (chance(60)) begin
          port_queue[p].push_back(make_quad(port_tiles[p][rand_range(0, 7)], rand_range(0, 3), 1, random_coverage(40), random_color()));
        end else begin
          port_queue[p].push_back(make_quad(make_tile(100 + 8 * p + rand_range(0, 7), rand_range(0, 2), rand_range(0, 3)),
                                            rand_range(0, 3), 1, random_coverage(40), random_color()));
        end
      end
    end
    waited = 0;
    while (!(u_l2.reads_pending() > 0 && u_l2.writes_pending() >= 4 && u_l2.torn_writeback())) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("traffic never had reads, writes and a partial write-back outstanding together");
        break;
      end
    end
    $display("INFO rst_n falls with %0d reads and %0d writes outstanding, partial write-back %0b",
             u_l2.reads_pending(), u_l2.writes_pending(), u_l2.torn_writeback());

    // an APB write in flight as the reset comes; it may run before it, never after
    @(posedge pclk);
    #1;
    fork
      u_apb.transfer(1'b1, ADDR_BLEND_STATE + 12'h18, 32'h00AB_CDEF, 1'b1, data, err, abandoned);
    join_none
    #(1.5 * 2.0 * pclk_half_ns);
    rst_n = 1'b0;
    ports_discard();
    wait_cycles(60);
    apb_during_core_reset();
    wait_cycles(100);

    // first request goes in at the first ready edge, on a tile that L2 still holds
    first_request = make_quad(port_tiles[0][0], 0, 0, 16'h0013, flat_color(8'h5A));
    port_queue[0].push_back(first_request);
    @(posedge pclk);
    #1.3;
    rst_n = 1'b1;
    model_registers_reset();
    u_l2.read_delay_min = 8;
    u_l2.read_delay_max = 24;
    start_epoch();
    u_apb.transfer(1'b1, ADDR_BLEND_STATE + 12'h14, 32'h0055_AA55, 1'b1, straddle_data, straddle_err, straddle_abandoned);
    if (!straddle_err) model_blend[5] = 32'h0055_AA55;
    $display("INFO write straddling the core reset release ended with PSLVERR %0b", straddle_err);
    wait_ready(4'hF, 600);
    watch_ready = 4'b1110;
    while (records.size() == 0) @(posedge clk);
    if (records[0].cycle != ready_return_cycle[0]) begin
      fail($sformatf("first request after reset taken at cycle %0d, ready returned at %0d", records[0].cycle, ready_return_cycle[0]));
    end
    expect_quiet_status(12, 32'h3, "STATUS after core reset 2");
    watch_ready = 4'h0;
    check_registers("after core reset 2");
    reg_expect(ADDR_QUADS, 32'd1, "QUADS after core reset 2");
    flush_wait();
    check_image("first fill after core reset 2");

    // resets 3 to 6: short pulses under an APB write, which the pclk side sees or not
    foreach (pulse_cycles[i]) begin
      write_under_reset(32'h0044_4400 + 32'(i), 12.0 + 3.0 * i, pulse_cycles[i]);
    end

    // resets 7 to 12: pulses between two pclk edges, starting 0.5 to 3 ns after the edge
    // that raised the request, so the pclk side never sees them
    foreach (between_offsets[i]) begin
      write_under_reset(32'h0033_3300 + 32'(i), 2.0 * pclk_half_ns - 1.0 + between_offsets[i], between_pulses[i]);
    end
    check_registers("after short core resets");
    reg_expect(ADDR_QUADS, 32'd0, "QUADS after short core resets");

    // every tile reads CLEAR now, with fill color 0 from the reset whatever CLEAR_COLOR holds
    reg_write(ADDR_SURFACE_BASE, 32'h0100_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h0F1E_2D3C);
    set_blend(0, blend_add());
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < port_tiles[p].size(); t++) begin
        port_queue[p].push_back(make_quad(port_tiles[p][t], rand_range(0, 3), 0, random_coverage(50), small_color(5)));
      end
    end
    wait_idle();

    // the slice holds exactly four write credits again
    u_l2.write_budget = 0;
    reg_write(ADDR_CONTROL, 32'h1);
    wait_cycles(600);
    if (u_l2.writes_pending() != 4) fail($sformatf("%0d writes sent with credits withheld after the resets, expected 4", u_l2.writes_pending()));
    u_l2.write_budget = -1;
    poll_status(32'h1, 32'h0, 400, "FLUSH_BUSY low");
    check_image("core_reset after reset");
  endtask

  // presetn alone: one abandoned transfer, then a read at the first pclk edge after release
  task automatic apb_reset_event(logic write, logic [11:0] addr, logic [31:0] wdata, int edges,
                                 logic [11:0] next_addr, output logic [31:0] next_data);
    logic [31:0] data;
    logic err;
    bit abandoned;
    logic next_err;
    bit next_abandoned;
    @(posedge pclk);
    #1;
    fork
      u_apb.transfer(write, addr, wdata, 1'b1, data, err, abandoned);
    join_none
    repeat (edges) @(posedge pclk);
    #3.3;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    u_apb.probe_in_reset(3);
    @(posedge pclk);
    #3.3;
    presetn = 1'b1;
    u_apb.transfer(1'b0, next_addr, 32'd0, 1'b1, next_data, next_err, next_abandoned);
    if (next_err || next_abandoned) fail($sformatf("first read after APB reset: error %0b abandoned %0b", next_err, next_abandoned));
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] quads;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0200_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h1133_5577);
    reg_write(ADDR_CONST_COLOR, 32'h40C0_8020);
    set_blend(0, blend_add());
    set_blend(1, blend_alpha());
    set_blend(2, blend_const());
    set_blend(3, blend_max());
    set_blend(7, 27'h011_2233);
    start_epoch();
    u_l2.read_reorder = 1'b1;
    port_gap_percent = 10;

    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 12; t++) port_tiles[p].push_back(make_tile(16 * p + t, t % 2, (p + t) % 4));
      for (int i = 0; i < 800; i++) begin
        port_queue[p].push_back(make_quad(port_tiles[p][rand_range(0, 11)], rand_range(0, 3), rand_range(0, 3),
                                          random_coverage(50), random_color()));
      end
    end
    wait_cycles(300);

    apb_reset_event(1'b0, ADDR_CLEAR_COLOR, 32'd0, 2, ADDR_BLEND_STATE + 12'h8, data);
    if (data != model_blend[2]) fail($sformatf("BLEND_STATE2 read after APB reset %h, expected %h", data, model_blend[2]));

    apb_reset_event(1'b1, ADDR_BLEND_STATE + 12'h1C, 32'h0000_7777, 3, ADDR_BLEND_STATE + 12'h1C, data);
    if (data != model_blend[7] && data != 32'h0000_7777) fail($sformatf("BLEND_STATE7 %h after an abandoned write", data));
    model_blend[7] = data;
    wait_cycles(400);
    reg_read(ADDR_BLEND_STATE + 12'h1C, again);
    if (again != data) fail($sformatf("BLEND_STATE7 changed from %h to %h after the abandoned write", data, again));

    apb_reset_event(1'b0, ADDR_ID, 32'd0, 4, ADDR_CONST_COLOR, data);
    if (data != model_const) fail($sformatf("CONST_COLOR read after APB reset %h, expected %h", data, model_const));

    apb_reset_event(1'b1, ADDR_BLEND_STATE + 12'h1C, 32'h0000_1111, 1, ADDR_SURFACE_BASE, data);
    if (data != model_base) fail($sformatf("SURFACE_BASE read after APB reset %h, expected %h", data, model_base));
    reg_read(ADDR_BLEND_STATE + 12'h1C, again);
    if (again != model_blend[7] && again != 32'h0000_1111) fail($sformatf("BLEND_STATE7 %h after an abandoned write", again));
    model_blend[7] = again;

    if (ports_empty()) fail("traffic ended before the APB resets; the run no longer overlaps them");
    check_registers("after APB resets");
    wait_idle();
    reg_read(ADDR_QUADS, quads);
    if (quads != 32'(quads_total)) fail($sformatf("QUADS %0d, %0d quads accepted", quads, quads_total));
    flush_wait();
    check_image("apb_reset");
  endtask

  // A command is written while the ports still present quads, and the ports are held once
  // the write has ended. Ready stays low from the command to its end, which comes after the
  // write has ended, so mark[p] quads of port p were taken before ready fell and the rest
  // only after the command.
  int mark [4];

  task automatic command_in_traffic(logic [31:0] command);
    reg_write(ADDR_CONTROL, command);
    port_hold = 4'hF;
    for (int p = 0; p < 4; p++) mark[p] = port_accepted[p];
  endtask

  // The quad still presented at the hold is taken after the command, then the ports are free
  task automatic release_ports();
    int waited;
    waited = 0;
    while (port_valid != 4'b0000 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (port_valid != 4'b0000) fail("a quad presented at the hold was never taken");
    ports_discard();
    port_hold = 4'h0;
  endtask

  // Requests of a port from model_limit[p] on are left out of the model
  int model_limit [4] = '{default: 32'h7FFF_FFFF};

  function automatic void drop_before_mark();
    record_t kept [$];
    foreach (records[i]) begin
      if (records[i].index >= mark[records[i].port]) kept.push_back(records[i]);
    end
    records = kept;
  endfunction

  task automatic queue_traffic(int count, int full_percent);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < count; i++) begin
        port_queue[p].push_back(make_quad(port_tiles[p][rand_range(0, port_tiles[p].size() - 1)], rand_range(0, 3),
                                          rand_range(0, 3), random_coverage(full_percent), random_color()));
      end
    end
  endtask

  // After a Clear every tile must fill with the fill color. The records hold only the quads
  // taken after the Clear, and a flush may write back only their tiles. Then one more quad
  // a tile covers a single sample (an EXPANDED write-back) or a whole pixel (REDUCED), and
  // every tile is compared after a flush.
  task automatic check_cleared(logic [13:0] tiles [$], string when);
    int written;

    wait_idle();
    u_l2.forget_readable();
    epoch_seq = u_l2.wb_count;
    collect_epoch_tiles();
    flush_wait();
    written = u_l2.count_written_since(epoch_seq);
    if (written > epoch_tile_list.size()) begin
      fail($sformatf("%s: a flush after the Clear wrote back %0d tiles, %0d touched since", when, written,
                     epoch_tile_list.size()));
    end

    foreach (tiles[i]) begin
      port_queue[i % 4].push_back(make_quad(tiles[i], i % 4, 0, (i % 2 == 0) ? 16'h0001 << (i % 16) : 16'h000F << (4 * (i % 4)),
                                            small_color(5)));
    end
    wait_idle();
    flush_wait();
    check_image(when);
  endtask

  // A bank waits for a slow fill of a tile that L2 holds as REDUCED, and three skid buffers
  // hold more quads for that bank, when the command is written. The quads are sent only
  // once the fill has gone to L2, so the bank can no longer take them.
  task automatic command_behind_fill(logic [31:0] command, int bank, int tag);
    logic [13:0] tile;
    logic [13:0] neighbour [2];
    logic [13:0] cleared [$];
    int other;
    int reads_before;
    int waited;
    int waiting;
    string name;

    name = (command == 32'h1) ? "FLUSH" : "CLEAR";
    tile = make_tile(tag, 4, bank);
    for (int n = 0; n < 2; n++) neighbour[n] = make_tile(tag + 1 + n, 5, bank);

    start_epoch();
    for (int q = 0; q < 4; q++) port_queue[bank].push_back(make_quad(tile, q, 0, 16'hFFFF, small_color(5)));
    wait_idle();
    flush_wait();
    if (u_l2.mode_of(tile_address(tile)) != REF_REDUCED) fail($sformatf("tile %h not held as REDUCED in L2", tile));

    u_l2.read_delay_min = 150;
    u_l2.read_delay_max = 300;
    reads_before = u_l2.reads_of(tile_address(tile));
    port_queue[bank].push_back(make_quad(tile, 3, 0, random_coverage(50), small_color(5)));
    waited = 0;
    while (u_l2.reads_of(tile_address(tile)) == reads_before && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    for (int i = 0; i < 2; i++) port_queue[bank].push_back(make_quad(tile, i, 0, random_coverage(50), small_color(5)));
    for (int n = 0; n < 2; n++) begin
      other = (bank + 1 + n) % 4;
      for (int i = 0; i < 2; i++) port_queue[other].push_back(make_quad(neighbour[n], i + n, 1, random_coverage(50), random_color()));
    end
    wait_ports_empty(2000);
    command_in_traffic(command);
    waiting = u_l2.reads_pending();
    if (u_l2.reads_of(tile_address(tile)) != reads_before + 1 || waiting == 0) begin
      fail($sformatf("%s: the fill of tile %h was not in flight when the command was taken", name, tile));
    end
    $display("CHECK %s behind a fill: %0d L2 read in flight as the command was taken", name, waiting);
    poll_status(command, 32'h0, 400, {name, " done"});
    release_ports();
    u_l2.read_delay_min = 30;
    u_l2.read_delay_max = 70;

    if (command == 32'h1) begin
      check_image("FLUSH behind a fill");
    end else begin
      cleared.push_back(tile);
      cleared.push_back(neighbour[0]);
      cleared.push_back(neighbour[1]);
      drop_before_mark();
      check_cleared(cleared, "CLEAR behind a fill");
    end
  endtask

  // Fills of CLEAR tiles take the color of the last Clear that ran. A CLEAR_COLOR write
  // alone, a Flush, a CLEAR_COLOR write during a Clear and a Clear written while one runs
  // all leave it as it is.
  task automatic fill_color_rule();
    logic [13:0] drawn [2];
    logic [13:0] untouched [4];
    logic [31:0] status;
    logic [31:0] data;
    logic err;
    bit abandoned;

    for (int b = 0; b < 2; b++) drawn[b] = make_tile(330 + b, 4, b);
    for (int b = 0; b < 4; b++) untouched[b] = make_tile(340 + b, 5, b);

    reg_write(ADDR_CLEAR_COLOR, 32'h1122_3344);
    clear_wait();
    u_l2.forget_readable();
    start_epoch();
    for (int b = 0; b < 2; b++) port_queue[b].push_back(make_quad(drawn[b], 0, 0, 16'hFFFF, random_color()));
    wait_idle();

    // register write alone, then a write of both command bits, which starts a Flush only
    reg_write(ADDR_CLEAR_COLOR, 32'h5566_7788);
    reg_write(ADDR_CONTROL, 32'h3);
    poll_status(32'h3, 32'h0, 400, "FLUSH_BUSY low after both command bits");
    for (int b = 0; b < 2; b++) port_queue[b].push_back(make_quad(untouched[b], b, 0, 16'h0001 << (5 * b), small_color(5)));
    wait_idle();
    flush_wait();
    check_image("fill color after a CLEAR_COLOR write and a Flush");

    // register write and a second Clear while a Clear runs
    reg_write(ADDR_CONTROL, 32'h2);
    reg_write(ADDR_CLEAR_COLOR, 32'h99AA_BBCC);
    u_apb.transfer(1'b1, ADDR_CONTROL, 32'h2, 1'b0, data, err, abandoned);
    if (err || abandoned) fail("CONTROL.CLEAR write during a Clear failed");
    reg_read(ADDR_STATUS, status);
    if (!status[1]) fail($sformatf("STATUS %h: the Clear ended before the writes made during it", status));
    poll_status(32'h2, 32'h0, 400, "CLEAR_BUSY low");
    u_l2.forget_readable();
    start_epoch();
    port_queue[2].push_back(make_quad(untouched[2], 2, 0, 16'h0100, small_color(5)));
    port_queue[0].push_back(make_quad(drawn[0], 1, 0, 16'h00F0, small_color(5)));
    port_queue[0].push_back(make_quad(untouched[0], 3, 0, 16'h8000, small_color(5)));
    wait_idle();
    flush_wait();
    check_image("fill color after writes during a Clear");

    // the next Clear takes the register
    clear_wait();
    u_l2.forget_readable();
    start_epoch();
    port_queue[3].push_back(make_quad(untouched[3], 0, 0, 16'h0010, small_color(5)));
    port_queue[1].push_back(make_quad(drawn[1], 2, 0, 16'h0F00, small_color(5)));
    wait_idle();
    flush_wait();
    check_image("fill color of the next Clear");
  endtask

  // With each write credit held back for 200 to 300 cycles, the first STATUS read that shows
  // FLUSH_BUSY low must find every write of the flush visible in L2
  task automatic flush_end();
    logic [31:0] status;
    int polls;
    int waiting;
    int most_waiting;

    start_epoch();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 3; t++) begin
        port_queue[p].push_back(make_quad(make_tile(360 + 4 * t + p, 2 + t % 2, p), t, 0,
                                          (t == 1) ? partial_coverage() : 16'hFFFF, small_color(5)));
      end
    end
    wait_idle();

    u_l2.write_delay_min = 200;
    u_l2.write_delay_max = 300;
    reg_write(ADDR_CONTROL, 32'h1);
    polls = 0;
    most_waiting = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      waiting = u_l2.writes_pending();
      if (waiting > most_waiting) most_waiting = waiting;
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) fail("FLUSH_BUSY stays high with slow write credits");
    if (waiting != 0) fail($sformatf("FLUSH_BUSY read low with %0d writes still waiting for their credits", waiting));
    if (most_waiting == 0) fail("no write waited for its credit during the flush");
    check_image("flush end with slow write credits");
    $display("CHECK flush end: FLUSH_BUSY low at STATUS read %0d, %0d writes waiting then, up to %0d before",
             polls, waiting, most_waiting);
    u_l2.write_delay_min = 4;
    u_l2.write_delay_max = 20;
  endtask

  task automatic run_flush_clear();
    int counted;
    logic [13:0] all_tiles [$];

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0300_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h0809_0A0B);
    reg_write(ADDR_CONST_COLOR, 32'h3366_99CC);
    set_blend(0, blend_add());
    set_blend(1, blend_alpha());
    set_blend(2, blend_max());
    set_blend(3, blend_const());
    clear_wait();
    start_epoch();
    u_l2.read_reorder = 1'b1;
    u_l2.read_delay_min = 30;
    u_l2.read_delay_max = 70;

    // five tiles in each set 0 and 1 of every bank
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 10; t++) begin
        port_tiles[p].push_back(make_tile(10 * p + t + 1, t % 2, (p + 3 * t) % 4));
        all_tiles.push_back(port_tiles[p][t]);
      end
    end

    // FLUSH in traffic: at FLUSH_BUSY low L2 holds exactly the quads taken before it
    queue_traffic(250, 50);
    while (quads_total < 400) @(posedge clk);
    command_in_traffic(32'h1);
    poll_status(32'h1, 32'h0, 400, "FLUSH_BUSY low");
    model_limit = mark;
    check_image("FLUSH in traffic");
    model_limit = '{default: 32'h7FFF_FFFF};
    $display("CHECK FLUSH in traffic: %0d %0d %0d %0d quads taken before it", mark[0], mark[1], mark[2], mark[3]);
    release_ports();
    wait_idle();
    flush_wait();
    check_image("FLUSH in traffic and the quads after it");

    // CLEAR in traffic: no quad taken before it survives
    start_epoch();
    queue_traffic(250, 50);
    counted = int'(quads_total);
    while (int'(quads_total) < counted + 400) @(posedge clk);
    command_in_traffic(32'h2);
    poll_status(32'h2, 32'h0, 400, "CLEAR_BUSY low");
    $display("CHECK CLEAR in traffic: %0d %0d %0d %0d quads taken before it", mark[0], mark[1], mark[2], mark[3]);
    release_ports();
    wait_idle();
    drop_before_mark();
    check_cleared(all_tiles, "CLEAR in traffic");

    command_behind_fill(32'h1, 1, 300);
    command_behind_fill(32'h2, 2, 310);
    fill_color_rule();
    flush_end();

    // CLEAR at rest with a new color and a base that is not tile aligned: every tile fills with that color
    reg_write(ADDR_CLEAR_COLOR, 32'h7172_7374);
    reg_write(ADDR_SURFACE_BASE, 32'h0123_4540);
    clear_wait();
    u_l2.forget_readable();
    start_epoch();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < port_tiles[p].size(); t++) begin
        port_queue[p].push_back(make_quad(port_tiles[p][t], rand_range(0, 3), 0, random_coverage(50), small_color(5)));
        port_queue[p].push_back(make_quad(port_tiles[p][t], rand_range(0, 3), 2, 16'hFFFF, random_color()));
      end
    end
    wait_idle();
    flush_wait();
    check_image("flush_clear after CLEAR");
    store_after_clear();
  endtask

  // Each bank's last write-back before a CLEAR must stay cleared in the store while other
  // banks write back, one bank at a time so that a bank follows itself in the store updates.
  task automatic store_after_clear();
    logic [13:0] earlier [4];
    int order [4] = '{0, 2, 1, 3};

    for (int b = 0; b < 4; b++) begin
      earlier[b] = make_tile(400 + b, 6, b);
      port_queue[b].push_back(make_quad(earlier[b], b, 2, 16'hFFFF, random_color()));
      port_queue[b].push_back(make_quad(earlier[b], (b + 1) % 4, 0, partial_coverage(), random_color()));
    end
    wait_idle();
    flush_wait();
    clear_wait();
    u_l2.forget_readable();
    start_epoch();

    foreach (order[i]) begin
      for (int t = 0; t < 2; t++) begin
        port_queue[order[i]].push_back(make_quad(make_tile(420 + t, 6 + t, order[i]), t, 0, 16'hFFFF, small_color(5)));
      end
      wait_idle();
      flush_wait();
    end
    for (int b = 0; b < 4; b++) port_queue[b].push_back(make_quad(earlier[b], b, 0, 16'hFFFF, small_color(5)));
    wait_idle();
    flush_wait();
    check_image("flush_clear store after CLEAR");
  endtask

  task automatic run_random();
    bit used [logic [13:0]];
    logic [13:0] tile;
    logic [31:0] data;
    logic [31:0] quads;
    logic [31:0] evictions;
    logic err;
    bit abandoned;

    power_up();
    data = rand32();
    reg_write(ADDR_SURFACE_BASE, {data[31:24], 24'd0});
    reg_write(ADDR_CLEAR_COLOR, rand32());
    reg_write(ADDR_CONST_COLOR, rand32());
    for (int i = 0; i < 8; i++) set_blend(i, blend_random());
    clear_wait();
    start_epoch();
    u_l2.read_reorder = 1'b1;
    u_l2.read_delay_min = 4;
    u_l2.read_delay_max = 50;
    u_l2.write_delay_min = 2;
    u_l2.write_delay_max = 40;
    port_gap_percent = 15;

    // disjoint tiles, crowded into two sets so that lines are evicted
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 9; t++) begin
        do tile = make_tile(rand_range(0, 511), rand_range(0, 1), rand_range(0, 3)); while (used.exists(tile));
        used[tile] = 1'b1;
        port_tiles[p].push_back(tile);
      end
    end

    for (int phase = 0; phase < 3; phase++) begin
      queue_traffic(150, 40);
      if (phase == 1) begin
        wait_cycles(600);
        u_l2.write_budget = 0;
        wait_cycles(500);
        u_l2.write_budget = -1;
      end
      wait_idle();
      for (int i = 0; i < 8; i++) set_blend(i, blend_random());
      reg_write(ADDR_CONST_COLOR, rand32());
    end

    // register map corners
    u_apb.transfer(1'b0, 12'h018, 32'd0, 1'b0, data, err, abandoned);
    if (!err || data != 32'd0) fail($sformatf("unmapped read: PSLVERR %0b data %h", err, data));
    u_apb.transfer(1'b1, 12'h018, 32'hFFFF_FFFF, 1'b0, data, err, abandoned);
    if (!err) fail("unmapped write ended without PSLVERR");
    u_apb.transfer(1'b0, 12'h022, 32'd0, 1'b0, data, err, abandoned);
    if (!err || data != 32'd0) fail($sformatf("misaligned read: PSLVERR %0b data %h", err, data));
    u_apb.transfer(1'b1, 12'h00E, 32'hFFFF_FFFF, 1'b0, data, err, abandoned);
    if (!err) fail("misaligned write ended without PSLVERR");
    u_apb.transfer(1'b1, ADDR_ID, 32'h0, 1'b0, data, err, abandoned);
    if (err) fail("write to ID ended with PSLVERR");
    u_apb.transfer(1'b1, ADDR_HITS, 32'h0, 1'b0, data, err, abandoned);
    if (err) fail("write to HITS ended with PSLVERR");
    u_apb.transfer(1'b0, 12'h0FC, 32'd0, 1'b0, data, err, abandoned);
    if (!err || data != 32'd0) fail($sformatf("read beyond the map: PSLVERR %0b data %h", err, data));
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    reg_write(ADDR_BLEND_STATE + 12'h1C, 32'hFFFF_FFFF);
    check_registers("random");

    queue_traffic(100, 60);
    wait_idle();
    reg_read(ADDR_QUADS, quads);
    if (quads != 32'(quads_total)) fail($sformatf("QUADS %0d, %0d quads accepted", quads, quads_total));
    flush_wait();
    check_image("random");
    reg_read(ADDR_EVICTIONS, evictions);
    if (evictions != 32'(u_l2.wb_count)) fail($sformatf("EVICTIONS %0d, L2 saw %0d write-backs", evictions, u_l2.wb_count));
  endtask

  // alpha near 128 in half of the pixels, so that s.a meets 255 - d.a
  function automatic logic [127:0] alpha_edge_color();
    logic [127:0] color;
    color = random_color();
    for (int p = 0; p < 4; p++) begin
      if (chance(50)) color[32*p+24 +: 8] = 8'(rand_range(118, 137));
    end
    return color;
  endfunction

  int lru_order [9] = '{0, 1, 2, 3, 0, 4, 0, 1, 3};

  // Every line of every bank, tag bits set in every way, every quad partial and then expanded.
  // Round A takes way w for tag 1FF with bit w clear, round B finds the same tiles with
  // the clear bit moved one way on, so each way also holds each of tag bits 0 to 3.
  task automatic run_lines();
    logic [13:0] tile;
    logic [13:0] round_tiles [$];
    logic [31:0] misses;
    logic [31:0] hits;
    logic [31:0] quads;
    logic [31:0] misses_after;
    int tag;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0600_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h8033_6699);
    reg_write(ADDR_CONST_COLOR, 32'h7F20_C040);
    set_blend(0, blend_cfg(1, 4'hF, 14, F_ZERO, OP_ADD, F_ONE, F_ZERO, OP_ADD));
    set_blend(1, blend_cfg(1, 4'hF, F_ZERO, 14, OP_ADD, F_ONE, F_ZERO, OP_ADD));
    set_blend(2, blend_cfg(1, 4'hF, 14, F_INV_SRC_ALPHA, 2, 14, F_ZERO, OP_ADD));
    set_blend(3, blend_cfg(1, 4'hF, 14, 14, 1, F_ONE, F_ZERO, OP_ADD));
    for (int i = 4; i < 8; i++) set_blend(i, blend_random());
    clear_wait();
    start_epoch();
    u_l2.read_reorder = 1'b1;

    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++) begin
        for (int set = 0; set < 8; set++) begin
          for (int way = 0; way < 4; way++) begin
            tag = 9'h1FF ^ (9'h1 << ((way + round) % 4));
            tile = make_tile(tag, set, b);
            round_tiles.push_back(tile);
            for (int q = 0; q < 4; q++) begin
              port_queue[b].push_back(make_quad(tile, q, rand_range(0, 7), round == 0 ? partial_coverage() : 16'hFFFF,
                                                alpha_edge_color()));
            end
            port_queue[b].push_back(make_quad(tile, rand_range(0, 3), rand_range(0, 7), random_coverage(30),
                                              alpha_edge_color()));
          end
        end
      end
      wait_idle();

      // four tiles a set fit the ways, so each tile misses and is filled exactly once a round
      reg_read(ADDR_MISSES, misses);
      reg_read(ADDR_HITS, hits);
      reg_read(ADDR_QUADS, quads);
      if (misses != 32'(128 * (round + 1))) fail($sformatf("MISSES %0d after lines round %0d, expected %0d", misses, round, 128 * (round + 1)));
      if (hits + misses != quads) fail($sformatf("HITS %0d + MISSES %0d differ from QUADS %0d", hits, misses, quads));
      foreach (round_tiles[i]) begin
        if (u_l2.reads_of(tile_address(round_tiles[i])) != 4 * round) begin
          fail($sformatf("tile %h read %0d times from L2 in lines round %0d, expected %0d", round_tiles[i],
                         u_l2.reads_of(tile_address(round_tiles[i])), round, 4 * round));
        end
      end
      round_tiles.delete();
      flush_wait();
      check_image(round == 0 ? "lines round A" : "lines round B");
      for (int i = 4; i < 8; i++) set_blend(i, blend_random());
    end

    // pseudo-LRU in set 7 of every bank: ways 0 to 3 in order, way 0 again, then a fifth
    // tile takes way 2, so ways 0, 1 and 3 still hit
    reg_read(ADDR_MISSES, misses);
    for (int b = 0; b < 4; b++) begin
      foreach (lru_order[i]) begin
        port_queue[b].push_back(make_quad(make_tile(9'h0A0 + lru_order[i], 7, b), i % 4, 4, 16'hFFFF, random_color()));
      end
    end
    wait_idle();
    reg_read(ADDR_MISSES, misses_after);
    if (misses_after != misses + 32'd20) begin
      fail($sformatf("%0d misses in the pseudo-LRU sequence, expected 5 in each bank", misses_after - misses));
    end
    flush_wait();
    check_image("lines pseudo-LRU");
  endtask


  // Every line of every bank is resident, then each port streams over its own quarter of
  // the lines and moves to the next bank with every request. More tiles are in flight than
  // the ordering table holds, so every entry is taken again and again by each bank, and the
  // closing Flush ends only if every entry has drained to a zero count.
  task automatic run_full_table();
    logic [13:0] lines [4][32];
    logic [31:0] misses;
    logic [31:0] hits;
    logic [31:0] quads;
    int bank;
    int line;
    longint start_cycle;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0A00_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h4060_8020);
    reg_write(ADDR_CONST_COLOR, 32'h1030_5070);
    set_blend(0, blend_alpha());
    set_blend(1, blend_max());
    set_blend(2, blend_const());
    set_blend(3, blend_min());
    start_epoch();

    // cold misses fill the four ways of every set
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 32; l++) begin
        lines[b][l] = make_tile(9'h0C0 + l / 8, l % 8, b);
        port_queue[b].push_back(make_quad(lines[b][l], l % 4, 0, 16'hFFFF, random_color()));
      end
    end
    wait_idle();
    reg_read(ADDR_MISSES, misses);
    if (misses != 32'd128) fail($sformatf("MISSES %0d after filling every line, expected 128", misses));

    // port p owns lines p, p + 4, ... of every bank, so no tile waits on another port
    start_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 384; i++) begin
        bank = (i + p) % 4;
        line = 4 * ((i / 4) % 8) + p;
        port_queue[p].push_back(make_quad(lines[bank][line], (i / 32) % 4, rand_range(0, 3), 16'hFFFF,
                                          random_color()));
      end
    end
    wait_ports_empty(20000);
    $display("INFO full_table: 1536 resident quads taken in %0d cycles", cycle - start_cycle);
    wait_idle();
    reg_read(ADDR_MISSES, misses);
    reg_read(ADDR_HITS, hits);
    reg_read(ADDR_QUADS, quads);
    if (misses != 32'd128) fail($sformatf("MISSES %0d after the resident stream, expected 128", misses));
    if (quads != 32'(quads_total)) fail($sformatf("QUADS %0d, %0d quads accepted", quads, quads_total));
    if (hits + misses != quads) fail($sformatf("HITS %0d + MISSES %0d differ from QUADS %0d", hits, misses, quads));
    flush_wait();
    check_image("full_table");
  endtask

  // Every port streams over many resident tiles of its own bank with valid held high, first
  // over 16 tiles and then over 2 to 32. Tile k of a bank is set k % 8 and tag 10 + k / 8,
  // so 32 tiles fill the bank. BLEND_STATE0 keeps its reset value, so every quad replaces
  // its pixels.
  logic [13:0] spread_tiles [4][32];

  // A port that takes one quad a cycle takes a stream in as many cycles as it has quads. We
  // allow four more for a stall at the start, which still fails 1,000 quads below 0.996 a cycle.
  localparam int SPREAD_START_CYCLES = 4;

  task automatic spread_stream(int tile_count, int count, output int worst);
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    int taken [4];
    int span [4];

    reg_read(ADDR_MISSES, misses_before);
    reg_read(ADDR_HITS, hits_before);
    for (int p = 0; p < 4; p++) begin
      taken[p] = port_accepted[p];
      rate_first[p] = -1;
      rate_last[p] = -1;
    end

    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < count; i++) begin
        port_queue[p].push_back(make_quad(spread_tiles[p][i % tile_count], rand_range(0, 3), 0, 16'hFFFF,
                                          random_color()));
      end
    end
    wait_ports_empty(20000);

    worst = 0;
    for (int p = 0; p < 4; p++) begin
      taken[p] = port_accepted[p] - taken[p];
      span[p] = (rate_first[p] < 0 || rate_last[p] < 0) ? 1000000 : int'(rate_last[p] - rate_first[p]) + 1;
      if (taken[p] != count) fail($sformatf("port %0d took %0d of %0d quads over %0d tiles", p, taken[p], count, tile_count));
      if (span[p] > count + SPREAD_START_CYCLES) begin
        fail($sformatf("port %0d took %0d quads over %0d resident tiles in %0d cycles, at most %0d allowed", p, count,
                       tile_count, span[p], count + SPREAD_START_CYCLES));
      end
      if (span[p] > worst) worst = span[p];
    end
    $display("INFO %0d tiles a port: %0d quads a port taken in %0d, %0d, %0d and %0d cycles", tile_count, count,
             span[0], span[1], span[2], span[3]);

    wait_idle();
    reg_read(ADDR_MISSES, misses_after);
    reg_read(ADDR_HITS, hits_after);
    if (misses_after != misses_before) begin
      fail($sformatf("%0d misses in a stream over %0d resident tiles a port", misses_after - misses_before, tile_count));
    end
    if (hits_after - hits_before != 32'(4 * count)) begin
      fail($sformatf("HITS rose by %0d in a stream of %0d quads", hits_after - hits_before, 4 * count));
    end
  endtask

  task automatic run_tile_rate();
    int sweep [6] = '{2, 4, 8, 12, 16, 32};
    int worst;
    longint milli;
    longint lowest;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0B00_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h3050_7090);
    start_epoch();
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 32; k++) spread_tiles[b][k] = make_tile(10 + k / 8, k % 8, b);
    end

    // tags 10 and 11 of every set resident and REDUCED
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 16; k++) port_queue[p].push_back(make_quad(spread_tiles[p][k], rand_range(0, 3), 0, 16'hFFFF, random_color()));
    end
    wait_idle();

    spread_stream(16, 1000, worst);
    milli = 4000000 / worst;
    $display("FIGURE tile_rate_quads_per_cycle %0d.%03d", milli / 1000, milli % 1000);

    // tags 12 and 13 as well, so that every line holds a tile of the sweep
    for (int p = 0; p < 4; p++) begin
      for (int k = 16; k < 32; k++) port_queue[p].push_back(make_quad(spread_tiles[p][k], rand_range(0, 3), 0, 16'hFFFF, random_color()));
    end
    wait_idle();

    lowest = 4000;
    foreach (sweep[i]) begin
      spread_stream(sweep[i], 400, worst);
      milli = 1600000 / worst;
      if (milli < lowest) lowest = milli;
    end
    $display("FIGURE tile_rate_sweep_quads_per_cycle %0d.%03d", lowest / 1000, lowest % 1000);

    flush_wait();
    check_image("tile_rate");
  endtask

  // An ID read under a core reset of the given number of edges: a read that ends without
  // PSLVERR returns ID, and one started after the release that ends within the core's
  // first 64 cycles carries PSLVERR.
  task automatic apb_straddle(int edges, int offset);
    logic [31:0] data;
    logic [31:0] late_data;
    logic err;
    logic late_err;
    bit abandoned;
    bit done;
    realtime release_time;
    int waited;

    @(posedge pclk);
    #1;
    done = 1'b0;
    fork
      begin
        u_apb.transfer(1'b0, ADDR_ID, 32'd0, 1'b1, data, err, abandoned);
        done = 1'b1;
      end
    join_none
    wait_cycles(offset);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    wait_cycles(edges);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    model_registers_reset();
    wait_cycles(4);
    waited = 0;
    while (!done && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!done) begin
      fail($sformatf("ID read under a %0d-edge core reset never ended", edges));
      return;
    end
    if (!err && data != ID_VALUE) fail($sformatf("ID read under a %0d-edge core reset at %0d ended without PSLVERR, data %h",
                                                 edges, offset, data));

    @(posedge pclk);
    #1;
    u_apb.transfer(1'b0, ADDR_ID, 32'd0, 1'b1, late_data, late_err, abandoned);
    if (!late_err && late_data != ID_VALUE) fail($sformatf("ID read after a %0d-edge core reset ended without PSLVERR, data %h",
                                                      edges, late_data));
    if (!late_err && $realtime < release_time + 64.0 * period_ns) begin
      fail($sformatf("ID read ended without PSLVERR %0.1f ns after a core reset", $realtime - release_time));
    end
    wait_ready(4'hF, 800);
    poll_status(32'h3, 32'h0, 50, "mode clear after a short core reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a short core reset");
  endtask

  // A core reset of one or two edges as the eviction buffer starts a read: the released
  // credit lets the buffer read at the third edge after it, and the reset is placed on
  // that edge and its neighbours. Nothing may reach L2 after the reset.
  task automatic send_reset(int edges, int shift);
    reg_write(ADDR_SURFACE_BASE, 32'h0700_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h1357_9BDF);
    set_blend(0, blend_add());
    start_epoch();
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 2; t++) port_queue[b].push_back(make_quad(make_tile(500 + t, t + 2 * shift + 2, b), t, 0, 16'hFFFF, random_color()));
    end
    wait_idle();
    u_l2.write_budget = 0;
    reg_write(ADDR_CONTROL, 32'h1);
    wait_cycles(400);
    if (u_l2.writes_pending() != 4) fail($sformatf("%0d writes sent with credits withheld, expected 4", u_l2.writes_pending()));

    @(posedge clk);
    #(0.1 * period_ns);
    u_l2.write_budget = 1;
    repeat (1 + shift) @(posedge clk);
    #(0.5 * period_ns);
    rst_n = 1'b0;
    wait_cycles(edges);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    ports_discard();
    model_registers_reset();
    u_l2.write_budget = -1;
    wait_cycles(4);
    wait_ready(4'hF, 800);
    poll_status(32'h3, 32'h0, 50, "mode clear after a core reset under write-backs");

    // the slice starts again from four write credits and an empty buffer
    reg_write(ADDR_SURFACE_BASE, 32'h0700_0000);
    reg_write(ADDR_CLEAR_COLOR, 32'h1357_9BDF);
    set_blend(0, blend_add());
    start_epoch();
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 3; t++) port_queue[b].push_back(make_quad(make_tile(520 + t, t, b), t, 0, random_coverage(50), random_color()));
    end
    wait_idle();
    flush_wait();
    check_image($sformatf("reset of %0d edges at buffer read %0d", edges, shift));
  endtask

  // A core reset of one to three edges in the middle of traffic, then a full check of the
  // slice from a cleared cache
  task automatic run_short_reset();
    power_up();
    for (int edges = 1; edges <= 3; edges++) begin
      for (int trial = 0; trial < 4; trial++) begin
        reg_write(ADDR_SURFACE_BASE, 32'h0800_0000);
        set_blend(0, blend_add());
        set_blend(1, blend_alpha());
        start_epoch();
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 200; i++) begin
            port_queue[p].push_back(make_quad(make_tile(600 + rand_range(0, 15), rand_range(0, 1), rand_range(0, 3)),
                                              rand_range(0, 3), rand_range(0, 1), random_coverage(50), random_color()));
          end
        end
        wait_cycles(rand_range(100, 400));
        @(posedge clk);
        #(0.5 * period_ns);
        rst_n = 1'b0;
        wait_cycles(edges);
        #(0.3 * period_ns);
        rst_n = 1'b1;
        ports_discard();
        model_registers_reset();
        wait_cycles(4);
        wait_ready(4'hF, 800);
        poll_status(32'h3, 32'h0, 50, "mode clear after a short core reset in traffic");

        reg_write(ADDR_SURFACE_BASE, 32'h0800_0000);
        set_blend(0, blend_add());
        start_epoch();
        for (int p = 0; p < 4; p++) begin
          for (int i = 0; i < 40; i++) begin
            port_queue[p].push_back(make_quad(make_tile(600 + rand_range(0, 15), rand_range(0, 1), rand_range(0, 3)),
                                              rand_range(0, 3), 0, random_coverage(50), random_color()));
          end
        end
        wait_idle();
        flush_wait();
        check_image($sformatf("after a %0d-edge core reset in traffic", edges));
      end
    end
  endtask

  task automatic run_reset_corners();
    int lengths [8] = '{1, 2, 3, 5, 9, 17, 40, 80};
    int offsets [8] = '{0, 3, 6, 9, 12, 16, 22, 30};

    power_up();
    foreach (lengths[i]) begin
      foreach (offsets[j]) apb_straddle(lengths[i], offsets[(i + j) % 8]);
    end
    for (int edges = 1; edges <= 2; edges++) begin
      for (int shift = -1; shift <= 2; shift++) send_reset(edges, shift);
    end
    check_registers("after the reset corners");
  endtask

  // ---------------------------------------------------------------------------
  // Core resets of one and two edges

  // Called at an edge: rst_n falls 0.3 ns later and rises 0.3 ns after the edges-th edge
  // that follows, so exactly those edges sample it low
  task automatic reset_pulse(int edges);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    ports_discard();
    repeat (edges) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;

    // L2 takes requests made with the old SURFACE_BASE until the synchronized reset acts
    wait_cycles(3);
    #(0.3 * period_ns);
    model_registers_reset();
  endtask

  // A ten-edge reset brings back a slice that a short one left stuck, so the later trials still run
  task automatic recover_reset();
    @(posedge clk);
    reset_pulse(10);
    start_epoch();
    wait_cycles(4);
    wait_ready(4'hF, 800);
    poll_status(32'h3, 32'h0, 50, "mode clear after the recovery reset");
  endtask

  // Nothing is valid after a core reset, so this Flush writes nothing back. Its drain and its
  // wait for the banks' busy flags take 3 cycles each and every bank looks once at each of its
  // 32 lines, so the Flush must have ended 100 cycles after the CONTROL write.
  task automatic flush_after_pulse(string when);
    logic [31:0] status;

    reg_write(ADDR_CONTROL, 32'h1);
    wait_cycles(100);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != 3'b100) begin
      fail($sformatf("%s: STATUS %h 100 cycles after a Flush of the empty slice", when, status));
      recover_reset();
    end
  endtask

  // Checked traffic on the cleared cache. Five tags of each port share every set 0 and 1, so
  // lines are evicted and filled again from L2.
  task automatic traffic_after_pulse(string when);
    logic [31:0] quads;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] evictions;
    longint quads_before;
    int writebacks_before;

    reg_write(ADDR_SURFACE_BASE, 32'h0900_0000);
    set_blend(0, blend_add());
    set_blend(1, blend_alpha());
    start_epoch();
    quads_before = quads_total;
    writebacks_before = u_l2.wb_count;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 48; i++) begin
        port_queue[p].push_back(make_quad(make_tile(200 + 5 * p + rand_range(0, 4), rand_range(0, 1), rand_range(0, 3)),
                                          rand_range(0, 3), rand_range(0, 1), random_coverage(50), random_color()));
      end
    end
    wait_idle();

    reg_read(ADDR_QUADS, quads);
    reg_read(ADDR_HITS, hits);
    reg_read(ADDR_MISSES, misses);
    if (quads != 32'(quads_total - quads_before)) begin
      fail($sformatf("%s: QUADS %0d, %0d quads taken since the reset", when, quads, quads_total - quads_before));
    end
    if (hits + misses != quads) fail($sformatf("%s: HITS %0d + MISSES %0d differ from QUADS %0d", when, hits, misses, quads));
    flush_wait();
    check_image(when);
    reg_read(ADDR_EVICTIONS, evictions);
    if (evictions != 32'(u_l2.wb_count - writebacks_before)) begin
      fail($sformatf("%s: EVICTIONS %0d, L2 saw %0d write-backs since the reset", when, evictions,
                     u_l2.wb_count - writebacks_before));
    end
  endtask

  // After the mode clear nothing taken before the reset may be counted and every register
  // holds its reset value. A Flush and checked traffic follow.
  task automatic check_after_pulse(string when);
    start_epoch();
    wait_cycles(4);
    wait_ready(4'hF, 800);
    wait_cycles(104);
    reg_expect(ADDR_QUADS, 32'd0, {when, ": QUADS"});
    reg_expect(ADDR_HITS, 32'd0, {when, ": HITS"});
    reg_expect(ADDR_MISSES, 32'd0, {when, ": MISSES"});
    reg_expect(ADDR_EVICTIONS, 32'd0, {when, ": EVICTIONS"});
    expect_quiet_status(2, 32'h7, {when, ": STATUS"});
    check_registers(when);
    flush_after_pulse(when);
    traffic_after_pulse(when);
  endtask

  // Five reduced hits on tile 0x0128 (bank 0, set 2, tag 9) taken at edges 667 to 671, and
  // rst_n sampled low by edge 672 alone. The edge numbers hold when the first quad's fill
  // and the IDLE poll end before edge 665, as they do from power-up.
  task automatic pulse_after_hits();
    logic [13:0] tile;
    int first_edge;
    int taken;

    tile = 14'h0128;
    port_queue[0].push_back(make_quad(tile, 0, 0, 16'hFFFF, random_color()));
    wait_idle();
    #(0.3 * period_ns);
    while (cycle < 665) begin
      @(posedge clk);
      #(0.3 * period_ns);
    end
    first_edge = int'(cycle) + 2;
    if (first_edge != 667) $display("INFO the first quad's fill ended late, so the hits start at edge %0d", first_edge);
    for (int i = 0; i < 5; i++) port_queue[0].push_back(make_quad(tile, i % 4, 0, 16'hFFFF, random_color()));
    while (cycle < first_edge + 3) begin
      @(posedge clk);
      #(0.3 * period_ns);
    end
    @(posedge clk);
    reset_pulse(1);

    // records hold the cycle count before the edge that took the quad
    taken = 0;
    foreach (records[i]) begin
      if (records[i].port == 0 && records[i].request.tile == tile && records[i].cycle + 1 == first_edge + taken) taken++;
    end
    $display("INFO %0d quads taken at edges %0d to %0d, rst_n low at edge %0d alone", taken, first_edge,
             first_edge + taken - 1, first_edge + 5);
    if (taken != 5) fail($sformatf("only %0d of the five quads were taken at consecutive edges before the reset", taken));
    check_after_pulse("reset at the edge after five hits");
  endtask

  // Ports 0 and 1 stream reduced hits into banks 0 and 1. Ports 2 and 3 turn five expanded
  // tiles over in one set of banks 2 and 3, so each of their quads evicts a line and fills one
  // from L2. The reset comes offset edges after L2 has seen part of an expanded write-back
  // while a fill waits for its data.
  task automatic pulse_in_traffic(int edges, int offset);
    logic [13:0] tiles [4][5];
    int waited;
    int hits_before;
    string when;

    when = $sformatf("%0d-edge reset at offset %0d", edges, offset);
    reg_write(ADDR_SURFACE_BASE, 32'h0900_0000);
    set_blend(0, blend_add());
    set_blend(1, blend_alpha());
    start_epoch();
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 5; t++) tiles[b][t] = make_tile(240 + 8 * b + t, 3, b);
    end

    // resident lines, and one expanded write-back in banks 2 and 3
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 4; t++) begin
        for (int q = 0; q < 4; q++) port_queue[b].push_back(make_quad(tiles[b][t], q, 0, 16'hFFFF, random_color()));
      end
    end
    for (int b = 2; b < 4; b++) begin
      for (int t = 0; t < 5; t++) port_queue[b].push_back(make_quad(tiles[b][t], t % 4, 1, partial_coverage(), random_color()));
    end
    wait_idle();

    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 600; i++) port_queue[b].push_back(make_quad(tiles[b][i % 4], rand_range(0, 3), 0, 16'hFFFF, random_color()));
    end
    for (int b = 2; b < 4; b++) begin
      for (int i = 0; i < 40; i++) port_queue[b].push_back(make_quad(tiles[b][i % 5], i % 4, 1, partial_coverage(), random_color()));
    end
    waited = 0;
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
      waited++;
    end while (!(l2w_valid && l2w_mode == REF_EXPANDED && l2w_addr[7:6] == 2'd1 && u_l2.reads_pending() > 0) && waited < 3000);
    if (waited >= 3000) fail($sformatf("%s: no fill waited for data during an expanded write-back", when));
    repeat (offset + 1) @(posedge clk);
    hits_before = 0;
    foreach (records[i]) begin
      if (records[i].port < 2 && records[i].cycle + 8 >= cycle) hits_before++;
    end
    $display("INFO %s: %0d quads taken by ports 0 and 1 in the last 8 edges, %0d reads and %0d writes outstanding",
             when, hits_before, u_l2.reads_pending(), u_l2.writes_pending());
    if (hits_before == 0) fail($sformatf("%s: the hit streams had stopped before the reset", when));
    reset_pulse(edges);
    check_after_pulse(when);
  endtask

  task automatic run_pulse_reset();
    power_up();
    pulse_after_hits();
    for (int edges = 1; edges <= 2; edges++) begin
      for (int offset = 0; offset < 8; offset++) pulse_in_traffic(edges, offset);
    end
  endtask

  // A fill's read request whose credit L2 keeps after returning the data holds STATUS.IDLE low
  // until the credit comes back
  task automatic run_idle_credit();
    logic [13:0] tile;
    logic [31:0] address;
    logic [31:0] status;
    int reads_before;

    power_up();
    reg_write(ADDR_SURFACE_BASE, 32'h0B00_0000);
    set_blend(0, blend_add());
    start_epoch();
    tile = make_tile(44, 5, 0);
    address = tile_address(tile);
    port_queue[0].push_back(make_quad(tile, 0, 0, 16'hFFFF, small_color(5)));
    wait_idle();
    flush_wait();
    if (u_l2.mode_of(address) != REF_REDUCED) fail($sformatf("tile %h not written back as REDUCED", tile));

    // the miss sends one read, whose data come at once while its credit stays in L2
    u_l2.read_delay_min = 0;
    u_l2.read_delay_max = 0;
    u_l2.read_credit_budget = 0;
    reads_before = u_l2.reads_of(address);
    port_queue[0].push_back(make_quad(tile, 1, 0, 16'hFFFF, small_color(5)));
    wait_ports_empty(2000);
    wait_cycles(300);
    if (u_l2.reads_of(address) != reads_before + 1 || u_l2.reads_pending() != 0 || u_l2.read_credits_out() != 1) begin
      fail($sformatf("the miss made %0d reads, %0d wait for data and %0d credits are held, expected 1, 0 and 1",
                     u_l2.reads_of(address) - reads_before, u_l2.reads_pending(), u_l2.read_credits_out()));
    end
    reg_read(ADDR_STATUS, status);
    $display("INFO STATUS %h with one read-request credit held by L2", status);
    if (status[2:0] != 3'b000) fail($sformatf("STATUS %h with a read-request credit held by L2, expected IDLE 0", status));

    u_l2.read_credit_budget = -1;
    poll_status(32'h7, 32'h4, 4, "IDLE once the read-request credit is back");
    u_l2.read_delay_min = 8;
    u_l2.read_delay_max = 24;
    flush_wait();
    check_image("idle_credit");
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = 32'h1234_5679 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0) rng = 1;
    u_l2.rng = rng ^ 32'h5A5A_0F0F;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_half_ns * 0.37);
        forever #(pclk_half_ns) pclk = ~pclk;
      end
      begin
        #(400000.0 * period_ns);
        $display("ERROR watchdog: run %s did not end", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("INFO run %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":         run_workload();
      "same_tile":        run_same_tile();
      "starve": begin
        run_starve();
        run_idle_credit();
      end
      "writeback_remiss": run_writeback_remiss();
      "core_reset":       run_core_reset();
      "apb_reset":        run_apb_reset();
      "flush_clear":      run_flush_clear();
      "random":           run_random();
      "lines":            run_lines();
      "reset_corners":    run_reset_corners();
      "short_reset": begin
        run_short_reset();
        run_pulse_reset();
      end
      // The sign-off bench takes at most twelve runs, so three runs carry a second part.
      "full_table": begin
        run_full_table();
        run_tile_rate();
      end
      "tile_rate":        run_tile_rate();
      "pulse_reset":      run_pulse_reset();
      "idle_credit":      run_idle_credit();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase

    error_count += u_l2.error_count + u_apb.error_count;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
