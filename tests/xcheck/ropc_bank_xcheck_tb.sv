// Four-state check of the bank: no control output unknown once reset has acted
module ropc_bank_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 12;
  localparam int RESET_SETTLE = 4;
  localparam int WAIT_LIMIT = 2000;
  localparam logic [31:0] CLEAR_COLOR = 32'h80_3c_a5_17;
  localparam logic [26:0] BLEND_COPY = 27'h03C_0000;
  localparam logic [26:0] BLEND_ADD = 27'h7C0_8811;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // dut ports, inputs known from time zero
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_color = '0;
  logic [15:0]  req_coverage = '0;
  logic [11:0]  req_tile = '0;
  logic [1:0]   req_quad = '0;
  logic [26:0]  req_blend = '0;
  logic [31:0]  req_const = 32'h40_40_40_40;
  logic [4:0]   req_index = '0;
  logic         ret_valid;
  logic [4:0]   ret_index;
  logic         miss_valid;
  logic [11:0]  miss_tile;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic [1:0]   fill_plane = '0;
  logic [1:0]   fill_quad = '0;
  logic [1:0]   fill_mode = '0;
  logic         evict_valid;
  logic [127:0] evict_data;
  logic [11:0]  evict_tile;
  logic [1:0]   evict_mode;
  logic [1:0]   evict_plane;
  logic [1:0]   evict_quad;
  logic         evict_credit = 1'b0;
  logic         ctl_flush = 1'b0;
  logic         ctl_clear = 1'b0;
  logic         ctl_busy;
  logic         ctl_hit;
  logic         ctl_miss;
  logic         ctl_evict;

  ropc_bank dut (.*);

  // control outputs; data buses and scan_out are qualified elsewhere and may be unknown
  logic [7:0] control;
  assign control = {req_ready, ret_valid, miss_valid, evict_valid, ctl_busy, ctl_hit, ctl_miss, ctl_evict};
  localparam string CONTROL_NAMES [8] = '{"req_ready", "ret_valid", "miss_valid", "evict_valid",
                                          "ctl_busy", "ctl_hit", "ctl_miss", "ctl_evict"};

  bit checking = 1'b0;
  int unknown_cycles = 0;
  longint cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(control[7 - i]))
          $display("XCHECK FAIL %s is %b at cycle %0d (%0t)", CONTROL_NAMES[i], control[7 - i], cycle, $realtime);
      end
      $display("BENCH FAIL");
      $error("control output unknown after reset");
      $finish;
    end
  end

  // fill responder: four CLEAR words per miss
  int misses = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (miss_valid === 1'b1) begin
        misses++;
        repeat (2) @(negedge clk);
        for (int quad = 0; quad < 4; quad++) begin
          fill_valid = 1'b1;
          fill_data = {4{CLEAR_COLOR}};
          fill_plane = 2'd0;
          fill_quad = quad[1:0];
          fill_mode = 2'b00;
          @(negedge clk);
        end
        fill_valid = 1'b0;
      end
    end
  end

  // eviction credits, one back after each plane
  int evict_words = 0;

  initial begin
    forever begin
      @(negedge clk);
      evict_credit = 1'b0;
      if (evict_valid === 1'b1) begin
        evict_words++;
        if (evict_quad == 2'd3)
          evict_credit = 1'b1;
      end
    end
  end

  // returns
  int returned = 0;

  always @(negedge clk)
    if (ret_valid === 1'b1)
      returned++;

  // requests
  int sent = 0;

  task automatic fail(input string what);
    $display("XCHECK FAIL %s", what);
    $display("BENCH FAIL");
    $error("%s", what);
    $finish;
  endtask

  task automatic send(input logic [11:0] tile, input logic [1:0] quad, input logic [15:0] coverage,
                      input logic [26:0] blend);
    int waited = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_tile = tile;
    req_quad = quad;
    req_coverage = coverage;
    req_blend = blend;
    req_color = {32'h10_20_30_40 + sent, 32'h01_02_03_04, 32'hff_00_ff_00, 32'h55_aa_55_aa};
    req_index = sent[4:0];
    while (req_ready !== 1'b1) begin
      waited++;
      if (waited > WAIT_LIMIT)
        fail("request not taken in time");
      @(negedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
    sent++;
  endtask

  task automatic drain();
    int waited = 0;
    while (returned != sent) begin
      waited++;
      if (waited > WAIT_LIMIT)
        fail("requests not returned in time");
      @(negedge clk);
    end
  endtask

  task automatic command(input bit flush);
    int waited = 0;
    @(negedge clk);
    ctl_flush = flush;
    ctl_clear = !flush;
    @(negedge clk);
    ctl_flush = 1'b0;
    ctl_clear = 1'b0;
    repeat (3) @(negedge clk);
    while (ctl_busy !== 1'b0) begin
      waited++;
      if (waited > WAIT_LIMIT)
        fail("command not done in time");
      @(negedge clk);
    end
  endtask

  // reset, idle, traffic
  initial begin
    repeat (RESET_SETTLE) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    // misses, hits and a partial quad on two tiles of one set
    send(12'h001, 2'd0, 16'hffff, BLEND_COPY);
    send(12'h001, 2'd1, 16'hffff, BLEND_ADD);
    send(12'h001, 2'd1, 16'hffff, BLEND_ADD);
    send(12'h001, 2'd2, 16'h1248, BLEND_ADD);
    send(12'h009, 2'd3, 16'hffff, BLEND_COPY);
    send(12'h001, 2'd0, 16'hffff, BLEND_ADD);
    drain();
    repeat (10) @(negedge clk);

    // write back and invalidate, then refill and clear
    command(1'b1);
    send(12'h009, 2'd0, 16'hffff, BLEND_ADD);
    drain();
    command(1'b0);
    repeat (20) @(negedge clk);

    $display("xcheck: %0d requests, %0d returned, %0d misses, %0d eviction words", sent, returned, misses,
             evict_words);
    if (misses == 0 || evict_words == 0)
      fail("traffic did not reach the fill and eviction paths");
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #50us;
    fail("watchdog");
  end

endmodule
