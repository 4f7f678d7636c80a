// Two-entry skid buffer with ready from a flop.
// The head always sits in the first entry, so the ordering check and the arbiters
// read their fields straight from flops. Ready is computed one cycle ahead from the
// next fill level, which keeps one transfer per cycle while the head pops every cycle.
module ropc_port_skid #(
  parameter int WIDTH = 163
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             accept;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             head_valid_next;
  logic             second_valid_next;
  logic             head_load;
  logic             second_load;
  logic             head_clk;
  logic             second_clk;

  assign accept = in_valid & in_ready;

  // fill level
  assign head_valid_next   = second_valid | accept | (head_valid & ~pop);
  assign second_valid_next = (second_valid & ~pop) | (accept & head_valid & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready     <= ~second_valid_next & ~hold;
    end
  end

  // entry loads
  assign head_load   = (accept & ~head_valid) | (pop & (second_valid | accept));
  assign second_load = accept & head_valid & ~pop;

  ropc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  ropc_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  // payload registers carry no reset: every use is qualified by the valid flags
  always_ff @(posedge head_clk) begin
    head_data <= second_valid ? second_data : in_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

endmodule
