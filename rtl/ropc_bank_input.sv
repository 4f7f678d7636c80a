// Bank request register (stage A) with a one-entry skid buffer.
// A request is taken into A when A is empty or leaves T this cycle, and into the skid
// otherwise, so ready can come from a flop and still allow one request a cycle.
module ropc_bank_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic [127:0] req_color,
  input  logic [15:0]  req_coverage,
  input  logic [11:0]  req_tile,
  input  logic [1:0]   req_quad,
  input  logic [26:0]  req_blend,
  input  logic [31:0]  req_const,
  input  logic [4:0]   req_index,
  output logic         req_ready,

  input  logic         block_next,
  input  logic         a_done,
  input  logic         a_missed,

  output logic         a_valid,
  output logic         a_replay,
  output logic [127:0] a_color,
  output logic [15:0]  a_coverage,
  output logic [11:0]  a_tile,
  output logic [1:0]   a_quad,
  output logic [26:0]  a_blend,
  output logic [31:0]  a_const,
  output logic [4:0]   a_index,
  output logic [7:0]   a_set_select,
  output logic [11:0]  miss_tile
);

  localparam int REQUEST_W = 128 + 16 + 12 + 2 + 27 + 32 + 5;
  localparam int SET_LSB = 128 + 16;

  logic [REQUEST_W-1:0] port_request;
  logic [REQUEST_W-1:0] skid_request;
  logic [REQUEST_W-1:0] next_request;
  logic [REQUEST_W-1:0] a_request;
  logic                 skid_valid;
  logic                 accept;
  logic                 a_free;
  logic                 a_load;
  logic                 skid_load;
  logic                 skid_valid_next;
  logic                 skid_clk;
  logic                 a_clk;

  assign port_request = {req_index, req_const, req_blend, req_quad, req_tile, req_coverage, req_color};
  assign accept = req_valid && req_ready;
  assign a_free = !a_valid || a_done;
  assign a_load = a_free && (skid_valid || accept);
  assign skid_load = accept && !a_free;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid && a_free) begin
      skid_valid_next = 1'b0;
    end else if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_replay <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (a_free) begin
        a_valid <= skid_valid || accept;
        a_replay <= 1'b0;
      end else if (a_missed) begin
        a_replay <= 1'b1;
      end
      skid_valid <= skid_valid_next;
      req_ready <= !skid_valid_next && !block_next;
    end
  end

  // request registers
  // The skid also takes a request that goes straight on into A, which is harmless and keeps
  // the tag check of T off the clock gate enable.
  ropc_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (accept && a_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request <= port_request;
  end

  ropc_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (a_load),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  assign next_request = skid_valid ? skid_request : port_request;

  always_ff @(posedge a_clk) begin
    a_request <= next_request;
  end

  // The set of A is also kept decoded for the state read of T. It is cleared while a
  // command runs, when the sequencer's own select takes the read port.
  always_ff @(posedge clk) begin
    if (block_next) begin
      a_set_select <= '0;
    end else if (a_load) begin
      a_set_select <= 8'b1 << next_request[SET_LSB +: 3];
    end
  end

  assign {a_index, a_const, a_blend, a_quad, a_tile, a_coverage, a_color} = a_request;

  // fill request tile, kept apart from the wide fan-out of A
  always_ff @(posedge clk) begin
    if (a_missed) begin
      miss_tile <= a_tile;
    end
  end

endmodule
