// Per-bank round-robin arbiter and the request register that drives the bank.
// Among the ports whose head passed the ordering check and maps to this bank, one is
// granted per cycle while the two-entry output register has room. The blend state and
// constant color are taken at the grant, so a register write applies to every request
// granted after it.
module ropc_bank_arb (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        request,
  output logic [3:0]        grant,
  input  logic [3:0][127:0] head_color,
  input  logic [3:0][15:0]  head_coverage,
  input  logic [3:0][11:0]  head_tile,
  input  logic [3:0][1:0]   head_quad,
  input  logic [3:0][26:0]  head_blend,
  input  logic [3:0][4:0]   head_index,
  input  logic [31:0]       const_color,
  output logic              req_valid,
  input  logic              req_ready,
  output logic [127:0]      req_color,
  output logic [15:0]       req_coverage,
  output logic [11:0]       req_tile,
  output logic [1:0]        req_quad,
  output logic [26:0]       req_blend,
  output logic [31:0]       req_const,
  output logic [4:0]        req_index
);

  localparam int WIDTH = 128 + 16 + 12 + 2 + 27 + 32 + 5;

  logic [1:0]       pointer_q;
  logic             room;
  logic [127:0]     pick_color;
  logic [15:0]      pick_coverage;
  logic [11:0]      pick_tile;
  logic [1:0]       pick_quad;
  logic [26:0]      pick_blend;
  logic [4:0]       pick_index;
  logic [WIDTH-1:0] head_data;

  // round-robin grant, starting at the port after the last winner
  always_comb begin
    grant = '0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] port;
      port = pointer_q + 2'(step);
      if (request[port] && room) begin
        grant       = '0;
        grant[port] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          pointer_q <= 2'(p + 1);
        end
      end
    end
  end

  // winner's fields
  always_comb begin
    pick_color    = '0;
    pick_coverage = '0;
    pick_tile     = '0;
    pick_quad     = '0;
    pick_blend    = '0;
    pick_index    = '0;
    for (int p = 0; p < 4; p++) begin
      pick_color    = pick_color | ({128{grant[p]}} & head_color[p]);
      pick_coverage = pick_coverage | ({16{grant[p]}} & head_coverage[p]);
      pick_tile     = pick_tile | ({12{grant[p]}} & head_tile[p]);
      pick_quad     = pick_quad | ({2{grant[p]}} & head_quad[p]);
      pick_blend    = pick_blend | ({27{grant[p]}} & head_blend[p]);
      pick_index    = pick_index | ({5{grant[p]}} & head_index[p]);
    end
  end

  // output register
  ropc_port_skid #(
    .WIDTH (WIDTH)
  ) u_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hold       (1'b0),
    .in_valid   (|grant),
    .in_ready   (room),
    .in_data    ({pick_color, pick_coverage, pick_tile, pick_quad, pick_blend, const_color, pick_index}),
    .head_valid (req_valid),
    .head_data  (head_data),
    .pop        (req_valid & req_ready)
  );

  assign {req_color, req_coverage, req_tile, req_quad, req_blend, req_const, req_index} = head_data;

endmodule
