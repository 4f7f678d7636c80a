// Two-flop reset synchronizer; assertion and release both follow the clock
module ropc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1     <= rst_n_async;
    rst_n_sync <= stage1;
  end

endmodule
