// Four-state check of the slice: no control output unknown once each reset has acted
module ropc_slice_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 60;
  localparam int CORE_RESET_SETTLE = 8;
  localparam int APB_RESET_CYCLES = 5;
  localparam int APB_RESET_SETTLE = 3;
  localparam int WAIT_LIMIT = 4000;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONST_COLOR = 12'h014;
  localparam logic [11:0] REG_BLEND_STATE1 = 12'h024;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // dut ports, inputs known from time zero
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [56:0]  scan_in = '0;
  logic [56:0]  scan_out;
  logic [3:0]   blend_valid = '0;
  logic [3:0]   blend_ready;
  logic [127:0] blend_color [4];
  logic [15:0]  blend_coverage [4];
  logic [13:0]  blend_tile [4];
  logic [1:0]   blend_quad [4];
  logic [2:0]   blend_state [4];
  logic         l2w_valid;
  logic [31:0]  l2w_addr;
  logic [511:0] l2w_data;
  logic         l2w_credit = 1'b0;
  logic         l2r_valid;
  logic [31:0]  l2r_addr;
  logic [3:0]   l2r_id;
  logic         l2r_credit = 1'b0;
  logic         l2d_valid = 1'b0;
  logic [3:0]   l2d_id = '0;
  logic [511:0] l2d_data = '0;
  logic         l2d_credit;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  initial begin
    for (int port = 0; port < 4; port++) begin
      blend_color[port] = '0;
      blend_coverage[port] = '0;
      blend_tile[port] = '0;
      blend_quad[port] = '0;
      blend_state[port] = '0;
    end
  end

  ropc_slice dut (
    .clk, .rst_n, .pclk, .presetn, .scan_en, .scan_in, .scan_out,
    .blend0_valid (blend_valid[0]), .blend0_ready (blend_ready[0]), .blend0_color (blend_color[0]),
    .blend0_coverage (blend_coverage[0]), .blend0_tile (blend_tile[0]), .blend0_quad (blend_quad[0]),
    .blend0_state (blend_state[0]),
    .blend1_valid (blend_valid[1]), .blend1_ready (blend_ready[1]), .blend1_color (blend_color[1]),
    .blend1_coverage (blend_coverage[1]), .blend1_tile (blend_tile[1]), .blend1_quad (blend_quad[1]),
    .blend1_state (blend_state[1]),
    .blend2_valid (blend_valid[2]), .blend2_ready (blend_ready[2]), .blend2_color (blend_color[2]),
    .blend2_coverage (blend_coverage[2]), .blend2_tile (blend_tile[2]), .blend2_quad (blend_quad[2]),
    .blend2_state (blend_state[2]),
    .blend3_valid (blend_valid[3]), .blend3_ready (blend_ready[3]), .blend3_color (blend_color[3]),
    .blend3_coverage (blend_coverage[3]), .blend3_tile (blend_tile[3]), .blend3_quad (blend_quad[3]),
    .blend3_state (blend_state[3]),
    .l2w_valid, .l2w_addr, .l2w_data, .l2w_credit,
    .l2r_valid, .l2r_addr, .l2r_id, .l2r_credit,
    .l2d_valid, .l2d_id, .l2d_data, .l2d_credit,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr
  );

  task automatic fail(input string what);
    $display("XCHECK FAIL %s", what);
    $display("BENCH FAIL");
    $error("%s", what);
    $finish;
  endtask

  // control outputs; data buses, addresses, ids and scan_out may be unknown
  logic [6:0] core_control;
  logic [1:0] apb_control;
  assign core_control = {blend_ready, l2w_valid, l2r_valid, l2d_credit};
  assign apb_control = {apb_pready, apb_pslverr};
  localparam string CORE_NAMES [7] = '{"blend3_ready", "blend2_ready", "blend1_ready", "blend0_ready",
                                       "l2w_valid", "l2r_valid", "l2d_credit"};
  localparam string APB_NAMES [2] = '{"apb_pready", "apb_pslverr"};

  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (core_checking && $isunknown(core_control)) begin
      for (int i = 0; i < 7; i++)
        if ($isunknown(core_control[6 - i]))
          $display("XCHECK FAIL %s is %b at clk cycle %0d (%0t)", CORE_NAMES[i], core_control[6 - i], cycle,
                   $realtime);
      fail("core control output unknown after reset");
    end
  end

  always @(negedge pclk) begin
    pcycle++;
    if (apb_checking && $isunknown(apb_control)) begin
      for (int i = 0; i < 2; i++)
        if ($isunknown(apb_control[1 - i]))
          $display("XCHECK FAIL %s is %b at pclk cycle %0d (%0t)", APB_NAMES[i], apb_control[1 - i], pcycle,
                   $realtime);
      fail("APB control output unknown after reset");
    end
  end

  // L2 partner: credits back after a few cycles, read data from a fixed pattern
  int writes = 0;
  int reads = 0;
  logic [3:0] read_ids [$];
  int data_credit = 1;

  always @(negedge clk) begin
    l2w_credit <= 1'b0;
    l2r_credit <= 1'b0;
    if (rst_n && l2w_valid === 1'b1) begin
      writes++;
      l2w_credit <= 1'b1;
    end
    if (rst_n && l2r_valid === 1'b1) begin
      reads++;
      read_ids.push_back(l2r_id);
      l2r_credit <= 1'b1;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      l2d_valid = 1'b0;
      if (rst_n && l2d_credit === 1'b1)
        data_credit++;
      if (rst_n && read_ids.size() > 0 && data_credit > 0) begin
        data_credit--;
        l2d_valid = 1'b1;
        l2d_id = read_ids.pop_front();
        l2d_data = {16{32'h6a_5b_4c_3d}};
      end
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > WAIT_LIMIT)
        fail("APB access not done in time");
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // requests, one on each port in the same cycle
  int sent = 0;

  task automatic send_all(input logic [13:0] tile_base, input logic [1:0] quad, input logic [15:0] coverage,
                          input logic [2:0] state);
    logic [3:0] pending;
    int waited = 0;
    @(negedge clk);
    for (int port = 0; port < 4; port++) begin
      blend_tile[port] = tile_base + 14'(port);
      blend_quad[port] = quad;
      blend_coverage[port] = coverage;
      blend_state[port] = state;
      blend_color[port] = {4{32'h20_40_60_80 + 32'(port)}};
    end
    pending = 4'hf;
    blend_valid = pending;
    while (pending != 0) begin
      @(posedge clk);
      pending &= ~blend_ready;
      @(negedge clk);
      blend_valid = pending;
      waited++;
      if (waited > WAIT_LIMIT)
        fail("requests not taken in time");
    end
    sent += 4;
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_access(1'b0, REG_STATUS, '0, status);
      polls++;
      if (polls > 200)
        fail("STATUS bit not reached in time");
    end while (status[bit_index] !== value);
  endtask

  // resets, idle, traffic
  initial begin
    logic [31:0] rdata;

    fork
      begin
        repeat (APB_RESET_SETTLE) @(negedge pclk);
        apb_checking = 1'b1;
        repeat (APB_RESET_CYCLES - APB_RESET_SETTLE) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_SETTLE) @(negedge clk);
        core_checking = 1'b1;
        repeat (CORE_RESET_CYCLES - CORE_RESET_SETTLE) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (300) @(negedge clk);

    // registers
    apb_access(1'b0, REG_ID, '0, rdata);
    $display("xcheck: ID reads %h", rdata);
    apb_access(1'b1, REG_CONST_COLOR, 32'h40_40_40_40, rdata);
    apb_access(1'b1, REG_BLEND_STATE1, 32'h07C0_8811, rdata);
    wait_status(2, 1'b1);

    // misses and hits on four banks, a partial quad, then a flush and refills from L2
    send_all(14'h0010, 2'd0, 16'hffff, 3'd0);
    send_all(14'h0010, 2'd1, 16'hffff, 3'd1);
    send_all(14'h0010, 2'd2, 16'h8421, 3'd1);
    send_all(14'h0020, 2'd3, 16'hffff, 3'd0);
    wait_status(2, 1'b1);
    apb_access(1'b1, REG_CONTROL, 32'h1, rdata);
    wait_status(0, 1'b0);
    send_all(14'h0010, 2'd3, 16'hffff, 3'd1);
    wait_status(2, 1'b1);
    apb_access(1'b1, REG_CONTROL, 32'h2, rdata);
    wait_status(1, 1'b0);
    repeat (20) @(negedge clk);

    $display("xcheck: %0d requests, %0d L2 writes, %0d L2 reads", sent, writes, reads);
    if (writes == 0 || reads == 0)
      fail("traffic did not reach the L2 channels");
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    fail("watchdog");
  end

endmodule
