// Bank rules on internal signals, bound into every ropc_bank by the own simulation check
module ropc_bank_assertions (
  input logic             clk,
  input logic             rst,

  // data SRAM pins, [deep half][wide half]
  input logic [1:0][1:0]  sram_ce,
  input logic [1:0][1:0]  sram_we,

  // readers of the array's read data
  input logic             read_half,
  input logic             step,
  input logic             r_valid,
  input logic             r_hold,
  input logic             r_from_write,
  input logic             r_from_last,
  input logic             r_from_blend,
  input logic             test_read_q,
  input logic             send_read_q,

  // tag store and tag compare
  input logic [31:0][8:0] tag,
  input logic [31:0]      valid,
  input logic [3:0]       hit_way,

  // sequencer access and W
  input logic             array_access,
  input logic             array_write,
  input logic             w_valid
);

  logic            armed = 1'b0;
  logic [1:0][1:0] read_before;
  logic            pipe_takes;
  logic            pipe_waits;
  logic            sequencer_takes;
  logic            takes;

  // The destination register takes the read data when R holds a micro-op with no forwarding
  // source. The sequencer takes it into the eviction data register or compares it with that.
  assign pipe_takes = r_valid && !r_hold && !r_from_write && !r_from_last && !r_from_blend && step;

  // Below four blend pixels the pipeline steps every second cycle, so R takes its read data at
  // the next step. Until then no read of that half may replace the data.
  assign pipe_waits = r_valid && !r_hold && !r_from_write && !r_from_last && !r_from_blend && !step;
  assign sequencer_takes = test_read_q || send_read_q;
  assign takes = pipe_takes || sequencer_takes;

  always @(posedge clk) begin
    if (armed) begin
      // data SRAM enable
      for (int h = 0; h < 2; h++) begin
        for (int w = 0; w < 2; w++) begin
          if (read_before[h][w] && pipe_waits) begin
            sram_read_held: assert (!(sram_ce[h][w] && !sram_we[h][w]) && read_half == 1'(h))
              else $error("sram_enable: %m: half %0d %s SRAM read again while R waits for its data", h,
                          w ? "high" : "low");
          end else if (read_before[h][w]) begin
            sram_read_taken: assert (takes && read_half == 1'(h))
              else $error("sram_enable: %m: half %0d %s SRAM read with no reader taking its data", h,
                          w ? "high" : "low");
          end
        end
      end
      if (takes) begin
        sram_taken_after_read: assert (read_before[read_half] == 2'b11)
          else $error("sram_enable: %m: read data of half %0d taken without a read of both its SRAMs", read_half);
      end

      // one way hits
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 3; i++) begin
          for (int j = i + 1; j < 4; j++) begin
            one_tag_per_set: assert (!(valid[4*s + i] && valid[4*s + j] && tag[4*s + i] == tag[4*s + j]))
              else $error("one_way_hits: %m: set %0d ways %0d and %0d both hold tag %03h", s, i, j, tag[4*s + i]);
          end
        end
      end
      one_way_hits: assert ($onehot0(hit_way))
        else $error("one_way_hits: %m: ways %b hit at once", hit_way);

      // sequencer reads
      if (array_access && !array_write) begin
        sequencer_reads_drained: assert (!w_valid)
          else $error("sequencer_reads_drained: %m: the sequencer reads the array while W holds a write");
      end
    end

    // A read in a reset cycle is dropped by the reset, so no reader owes it anything.
    for (int h = 0; h < 2; h++) begin
      for (int w = 0; w < 2; w++) begin
        read_before[h][w] <= ((sram_ce[h][w] && !sram_we[h][w]) || (read_before[h][w] && pipe_waits)) && !rst;
      end
    end
    armed <= armed || rst;
  end

endmodule

bind ropc_bank ropc_bank_assertions u_assertions (
  .clk          (clk),
  .rst          (rst),
  .sram_ce      ({u_array.g_half[1].u_high.u_macro.ce_in, u_array.g_half[1].u_low.u_macro.ce_in,
                  u_array.g_half[0].u_high.u_macro.ce_in, u_array.g_half[0].u_low.u_macro.ce_in}),
  .sram_we      ({u_array.g_half[1].u_high.u_macro.we_in, u_array.g_half[1].u_low.u_macro.we_in,
                  u_array.g_half[0].u_high.u_macro.we_in, u_array.g_half[0].u_low.u_macro.we_in}),
  .read_half    (u_array.read_half),
  .step         (step),
  .r_valid      (r_valid),
  .r_hold       (u_pipe.r_hold),
  .r_from_write (u_pipe.r_from_write),
  .r_from_last  (u_pipe.r_from_last),
  .r_from_blend (u_pipe.r_from_blend),
  .test_read_q  (u_sequencer.test_read_q),
  .send_read_q  (u_sequencer.send_read_q),
  .tag          (u_state.tag),
  .valid        (u_state.valid),
  .hit_way      (u_issue.hit_way),
  .array_access (array_access),
  .array_write  (array_write),
  .w_valid      (w_valid)
);
