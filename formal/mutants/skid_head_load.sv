// Port skid with second_valid stuck at 1 in the head load, against the RTL skid
//
// The mutant head also loads in a cycle in which it empties with nothing behind it. The proof
// shows that both copies agree on ready and on the valid flags in every cycle, and on the head
// and second entries whenever these are valid, for any inputs after a common reset.
module skid_head_load #(
  parameter int WIDTH = 163
) (
  input  logic             rst,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop
);

  logic clk;
  logic initial_step;

  formal_clock u_clock (
    .clk          (clk),
    .initial_step (initial_step)
  );

  ropc_port_skid #(
    .WIDTH (WIDTH)
  ) orig (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hold       (hold),
    .in_valid   (in_valid),
    .in_ready   (),
    .in_data    (in_data),
    .head_valid (),
    .head_data  (),
    .pop        (pop)
  );

  ropc_port_skid_mutant #(
    .WIDTH (WIDTH)
  ) mut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hold       (hold),
    .in_valid   (in_valid),
    .in_ready   (),
    .in_data    (in_data),
    .head_valid (),
    .head_data  (),
    .pop        (pop)
  );

  // both copies power up alike and are reset at the first edge
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (initial_step) begin
      assume (!started);
      assume (orig.head_valid == mut.head_valid);
      assume (orig.second_valid == mut.second_valid);
      assume (orig.in_ready == mut.in_ready);
      assume (orig.head_data == mut.head_data);
      assume (orig.second_data == mut.second_data);
    end
    if (!started) begin
      reset_first: assume (rst);
    end
  end

  // outputs, and the entries wherever they are valid
  always_comb begin
    ready_equal: assert (orig.in_ready == mut.in_ready);
    head_valid_equal: assert (orig.head_valid == mut.head_valid);
    head_equal_while_valid: assert (!orig.head_valid || orig.head_data == mut.head_data);
    second_valid_equal: assert (orig.second_valid == mut.second_valid);
    second_equal_while_valid: assert (!orig.second_valid || orig.second_data == mut.second_data);
    if (started) begin
      second_behind_head: assert (!orig.second_valid || orig.head_valid);
    end
  end

endmodule
