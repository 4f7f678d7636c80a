// Slice rules on internal signals, bound in by the own simulation check

// eviction port rules of each bank at the eviction path
module ropc_evict_assertions (
  input logic            clk,
  input logic            rst,
  input logic [3:0]      evict_valid,
  input logic [3:0][1:0] evict_mode,
  input logic [3:0][1:0] evict_quad
);

  logic            armed = 1'b0;
  logic [3:0]      mode_locked;
  logic [3:0][1:0] last_mode;
  logic [3:0]      quad_0_word;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      quad_0_word[b] = evict_valid[b] && evict_quad[b] == 2'd0;
    end
  end

  // The first word after a reset of the path has quad 0, and from that word on the mode
  // changes only with a quad-0 word.
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (armed && !rst && evict_valid[b] && !quad_0_word[b]) begin
        quad_0_first: assert (mode_locked[b])
          else $error("evict_quad_0_first: %m: bank %0d sends quad %0d before any quad-0 word since reset", b,
                      evict_quad[b]);
      end
      if (armed && mode_locked[b] && !quad_0_word[b]) begin
        mode_with_quad_0: assert (evict_mode[b] == last_mode[b])
          else $error("evict_mode_with_quad_0: %m: bank %0d mode changes from %0d to %0d without a quad-0 word", b,
                      last_mode[b], evict_mode[b]);
      end
      last_mode[b] <= evict_mode[b];
      if (rst) begin
        mode_locked[b] <= 1'b0;
      end else if (quad_0_word[b]) begin
        mode_locked[b] <= 1'b1;
      end
    end
    armed <= armed || rst;
  end

endmodule

bind ropc_evict_fill ropc_evict_assertions u_assertions (.*);

// APB answer against the pclk side's view of the acknowledge
module ropc_answer_assertions (
  input logic        clk,
  input logic        rst,
  input logic        ack,
  input logic [1:0]  ack_seen,
  input logic [31:0] ack_rdata,
  input logic        ack_err
);

  logic        armed = 1'b0;
  logic        checking = 1'b0;
  logic        rst_before;
  logic [2:0]  level_before;
  logic [31:0] rdata_before;
  logic        err_before;

  // The bridge samples the answer two pclk edges after its synchronizer first sees the
  // acknowledge. A change of the answer is therefore judged by the levels at the clk edge
  // that made it, where ack and both synchronizer stages must be low. The error bit may
  // still rise at a core reset, because PSLVERR and OKAY with the held data are both
  // allowed outcomes then.
  always @(posedge clk) begin
    if (checking && ack_rdata !== rdata_before) begin
      answer_data_held: assert (level_before == 3'b000)
        else $error("answer_data_held: %m: ack_rdata changes from %h to %h while the pclk side can see the acknowledge (ack %b, synchronizer %b)",
                    rdata_before, ack_rdata, level_before[2], level_before[1:0]);
    end
    if (checking && ack_err !== err_before) begin
      answer_error_held: assert (level_before == 3'b000 || (rst_before && ack_err === 1'b1))
        else $error("answer_error_held: %m: ack_err changes from %b to %b while the pclk side can see the acknowledge (ack %b, synchronizer %b, reset %b)",
                    err_before, ack_err, level_before[2], level_before[1:0], rst_before);
    end
    rdata_before <= ack_rdata;
    err_before <= ack_err;
    level_before <= {ack, ack_seen};
    rst_before <= rst;
    checking <= armed;
    armed <= armed || rst;
  end

endmodule

bind ropc_slice ropc_answer_assertions u_answer_assertions (
  .clk       (clk),
  .rst       (u_reg_access.rst),
  .ack       (u_reg_access.ack),
  .ack_seen  ({u_apb_bridge.u_sync.stage1[0], u_apb_bridge.u_sync.q[0]}),
  .ack_rdata (u_reg_access.ack_rdata),
  .ack_err   (u_reg_access.ack_err)
);
