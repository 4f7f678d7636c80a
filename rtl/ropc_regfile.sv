// Register file of the slice and its event counters.
// Accesses come one at a time from the handshake; read data and the error flag are
// decoded in the access cycle. The counters add the event pulses of the four banks and
// the accepted quads of the four ports, registered once first.
module ropc_regfile (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            access,
  input  logic            access_write,
  input  logic [11:0]     access_addr,
  input  logic [31:0]     access_wdata,
  output logic [31:0]     access_rdata,
  output logic            access_err,
  output logic            flush_start,
  output logic            clear_start,
  input  logic            flush_busy,
  input  logic            clear_busy,
  input  logic            idle,
  input  logic            clear_taken,
  input  logic            clear_applied,
  input  logic [3:0]      hit_event,
  input  logic [3:0]      miss_event,
  input  logic [3:0]      evict_event,
  input  logic [3:0]      quad_event,
  output logic [31:0]     clear_color,
  output logic [31:0]     fill_color,
  output logic [31:0]     surface_base,
  output logic [31:0]     const_color,
  output logic [7:0][26:0] blend_state
);

  localparam logic [31:0] ID_VALUE    = 32'h524F_5043;
  localparam logic [26:0] BLEND_RESET = 27'h3C0_0000;

  // address decode
  logic [9:0] word;
  logic       aligned;
  logic       sel_id;
  logic       sel_control;
  logic       sel_status;
  logic       sel_clear_color;
  logic       sel_surface_base;
  logic       sel_const_color;
  logic       sel_blend;
  logic       sel_hits;
  logic       sel_misses;
  logic       sel_evictions;
  logic       sel_quads;
  logic       write;

  assign word             = access_addr[11:2];
  assign aligned          = (access_addr[1:0] == 2'b00);
  assign sel_id           = aligned & (word == 10'h000);
  assign sel_control      = aligned & (word == 10'h001);
  assign sel_status       = aligned & (word == 10'h002);
  assign sel_clear_color  = aligned & (word == 10'h003);
  assign sel_surface_base = aligned & (word == 10'h004);
  assign sel_const_color  = aligned & (word == 10'h005);
  assign sel_blend        = aligned & (word[9:3] == 7'h01);
  assign sel_hits         = aligned & (word == 10'h010);
  assign sel_misses       = aligned & (word == 10'h011);
  assign sel_evictions    = aligned & (word == 10'h012);
  assign sel_quads        = aligned & (word == 10'h013);
  assign write            = access & access_write;

  assign access_err = ~(sel_id | sel_control | sel_status | sel_clear_color | sel_surface_base |
                        sel_const_color | sel_blend | sel_hits | sel_misses | sel_evictions |
                        sel_quads);

  // control commands
  assign flush_start = write & sel_control & access_wdata[0];
  assign clear_start = write & sel_control & access_wdata[1];

  // configuration registers
  logic clear_color_clk;
  logic surface_base_clk;
  logic const_color_clk;

  ropc_clock_gate u_clear_color_gate (
    .clk     (clk),
    .enable  ((write & sel_clear_color) | rst),
    .test_en (scan_en),
    .gclk    (clear_color_clk)
  );

  ropc_clock_gate u_surface_base_gate (
    .clk     (clk),
    .enable  ((write & sel_surface_base) | rst),
    .test_en (scan_en),
    .gclk    (surface_base_clk)
  );

  ropc_clock_gate u_const_color_gate (
    .clk     (clk),
    .enable  ((write & sel_const_color) | rst),
    .test_en (scan_en),
    .gclk    (const_color_clk)
  );

  always_ff @(posedge clear_color_clk) begin
    if (rst) begin
      clear_color <= '0;
    end else begin
      clear_color <= access_wdata;
    end
  end

  always_ff @(posedge surface_base_clk) begin
    if (rst) begin
      surface_base <= '0;
    end else begin
      surface_base <= access_wdata;
    end
  end

  // Fills take the color of the last Clear that ran, not the register, so a write to CLEAR_COLOR
  // recolors no tile until the next Clear. The color is taken when the Clear is accepted and
  // applied when its mode clear starts, because fills of tiles cleared earlier run in between.
  logic [31:0] taken_color;
  logic        taken_color_clk;
  logic        fill_color_clk;

  ropc_clock_gate u_taken_color_gate (
    .clk     (clk),
    .enable  (clear_taken | rst),
    .test_en (scan_en),
    .gclk    (taken_color_clk)
  );

  ropc_clock_gate u_fill_color_gate (
    .clk     (clk),
    .enable  (clear_applied | rst),
    .test_en (scan_en),
    .gclk    (fill_color_clk)
  );

  always_ff @(posedge taken_color_clk) begin
    if (rst) begin
      taken_color <= '0;
    end else begin
      taken_color <= clear_color;
    end
  end

  always_ff @(posedge fill_color_clk) begin
    if (rst) begin
      fill_color <= '0;
    end else begin
      fill_color <= taken_color;
    end
  end

  always_ff @(posedge const_color_clk) begin
    if (rst) begin
      const_color <= '0;
    end else begin
      const_color <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_state <= {8{BLEND_RESET}};
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (write && sel_blend && word[2:0] == 3'(i)) begin
          blend_state[i] <= access_wdata[26:0];
        end
      end
    end
  end

  // event counters
  logic [3:0][3:0]  event_q;
  logic [3:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {quad_event, evict_event, miss_event, hit_event};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic       counter_clk;
    logic [2:0] amount;

    assign amount = 3'(event_q[c][0]) + 3'(event_q[c][1]) + 3'(event_q[c][2]) + 3'(event_q[c][3]);

    ropc_clock_gate u_gate (
      .clk     (clk),
      .enable  ((|event_q[c]) | rst),
      .test_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter[c] + 32'(amount);
      end
    end
  end

  // read data
  always_comb begin
    access_rdata = '0;
    if (sel_id) begin
      access_rdata = ID_VALUE;
    end
    if (sel_status) begin
      access_rdata = {29'd0, idle, clear_busy, flush_busy};
    end
    if (sel_clear_color) begin
      access_rdata = clear_color;
    end
    if (sel_surface_base) begin
      access_rdata = surface_base;
    end
    if (sel_const_color) begin
      access_rdata = const_color;
    end
    if (sel_blend) begin
      access_rdata = {5'd0, blend_state[word[2:0]]};
    end
    if (sel_hits) begin
      access_rdata = counter[0];
    end
    if (sel_misses) begin
      access_rdata = counter[1];
    end
    if (sel_evictions) begin
      access_rdata = counter[2];
    end
    if (sel_quads) begin
      access_rdata = counter[3];
    end
  end

endmodule
