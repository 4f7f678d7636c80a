// Half 1's low data SRAM enabled in every cycle, against the RTL at the outputs of ropc_bank
//
// The two copies are compared register by register. Every SRAM macro is a read data register
// that loads a free word at each read, and one free word per macro and cycle is shared by both
// copies, because writes and addresses agree. The read data of the mutated macro, the read half
// and the flags that qualify the readers are kept in each copy. Read data of half 1's low macro
// agree after a read that the RTL makes itself, and the lemmas show that the readers only use
// them then.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  (* keep *) wire [63:0] word;

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= word;
    end
  end

endmodule

module sram_enable_lemmas (
  input logic clk,
  input logic scan_en
);

  // Scan enable forces every clock gate on, so the eviction data register then loads each
  // cycle's read data. It is asserted only to shift the scan chains, which the layout stitches.
  always_comb begin
    functional_mode: assume (!scan_en);
  end

  // The tag store fills a way only after a miss in its set, so no two valid ways hold one tag.
  always_comb begin
    one_way_hits: assume ((u_issue.hit_way & (u_issue.hit_way - 4'd1)) == 4'd0);
  end

  // The sequencer reads the array only after its drain state, and issue waits while it is busy.
  always_comb begin
    if (u_sequencer.array_access && !u_sequencer.array_write) begin
      sequencer_reads_drained: assume (!u_pipe.w_valid);
    end
  end

  // a real read of half 1 in the cycle before
  logic half_1_read;

  always_ff @(posedge clk) begin
    half_1_read <= u_array.g_half[1].ce && !u_array.g_half[1].we;
  end

  // read data used by the pipeline or by the eviction
  logic pipe_reads;
  logic sequencer_reads;

  assign pipe_reads = u_pipe.r_valid && !u_pipe.r_hold && !u_pipe.r_from_write && !u_pipe.r_from_last
                   && !u_pipe.r_from_blend;
  assign sequencer_reads = u_sequencer.test_read_q || u_sequencer.send_read_q;

  always_comb begin
    pipe_after_read: assert (!pipe_reads || !u_array.read_half || half_1_read);
    sequencer_after_read: assert (!sequencer_reads || !u_array.read_half || half_1_read);
  end

  // values compared between the copies
  (* keep *) logic [11:0]  compare_control;
  (* keep *) logic [63:0]  compare_read;
  (* keep *) logic [127:0] compare_destination;
  (* keep *) logic [127:0] compare_eviction;

  // The destination and eviction data registers are compared at their gated inputs, only when
  // their clock gates open, because their data inputs follow the read data in every cycle.
  logic destination_load;
  logic eviction_load;

  assign destination_load = u_pipe.r_valid && !u_pipe.r_hold && u_pipe.step;
  assign eviction_load = (u_sequencer.test_read_q && u_sequencer.test_first_q) || u_sequencer.send_read_q;

  assign compare_control = {half_1_read, u_array.read_half, u_pipe.r_valid, u_pipe.r_hold, u_pipe.r_from_write,
                            u_pipe.r_from_last, u_pipe.r_from_blend, u_sequencer.test_read_q,
                            u_sequencer.send_read_q, u_pipe.u_r_gate.u_icg.enable_latch,
                            u_pipe.u_dst_gate.u_icg.enable_latch, u_sequencer.u_hold_gate.u_icg.enable_latch};
  assign compare_read = half_1_read ? u_array.g_half[1].u_low.u_macro.rd_out : 64'd0;
  assign compare_destination = destination_load ? u_pipe.operand : 128'd0;
  assign compare_eviction = eviction_load ? u_sequencer.read_data : 128'd0;

endmodule

`ifdef MUTANT
bind ropc_bank_mutant sram_enable_lemmas u_lemmas (.*);
`else
bind ropc_bank sram_enable_lemmas u_lemmas (.*);
`endif
