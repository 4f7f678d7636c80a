// Clock of the proofs, one edge every solver step, and the first step
module formal_clock (
  output reg  clk,
  output wire initial_step
);

  assign initial_step = $initstate;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
