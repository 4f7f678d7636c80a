// Bank 1's assembly with its mode loaded every cycle, against the RTL at the outputs of ropc_evict_fill
//
// The two copies are compared register by register. Both read the same value of every register
// except those that the lemmas below need, which each copy keeps, and the proof shows that every
// next register value, clock gate enable, output, fill engine input and SRAM access agrees, as do
// the values compared below. The fill engine and the SRAMs are cut at their pins, and an SRAM
// access is compared only where the SRAM uses it.
module assembly_mode_lemmas (
  input logic            clk,
  input logic            rst,
  input logic [3:0]      evict_valid,
  input logic [3:0][1:0] evict_mode,
  input logic [3:0][1:0] evict_quad
);

  localparam logic [1:0] STORE_IDLE = 2'd0;

  // Bank 1's eviction port. After a reset the first word has quad 0, and from that word on the
  // mode changes only with a quad-0 word, because the bank loads its eviction mode with every
  // word and one write-back carries one mode.
  logic       mode_locked;
  logic [1:0] last_mode;
  logic       quad_0_word;

  assign quad_0_word = evict_valid[1] && evict_quad[1] == 2'd0;

  always_ff @(posedge clk) begin
    last_mode <= evict_mode[1];
    if (rst) begin
      mode_locked <= 1'b0;
    end else if (quad_0_word) begin
      mode_locked <= 1'b1;
    end
  end

  always_comb begin
    if (!rst && evict_valid[1] && !quad_0_word) begin
      quad_0_first: assume (mode_locked);
    end
    if (mode_locked && !quad_0_word) begin
      mode_with_quad_0: assume (evict_mode[1] == last_mode);
    end
  end

  // the mode is read only after a quad-0 word
  logic update_op;

  assign update_op = u_mode_store.state != STORE_IDLE && !u_mode_store.op_lookup;

  always_comb begin
    busy_after_quad_0: assert (!g_bank[1].u_assembly.busy || mode_locked);
    full_while_busy: assert (!g_bank[1].u_assembly.full || g_bank[1].u_assembly.busy);
    update_after_quad_0: assert (!u_mode_store.update_pending[1] || mode_locked);
    store_after_quad_0: assert (!update_op || u_mode_store.op_bank != 2'd1 || mode_locked);
    write_after_quad_0: assert (u_buffer.write_bank != 2'd1 || mode_locked);
`ifdef MUTANT
    mode_follows: assert (g_bank[1].u_assembly.mode == last_mode);
`else
    mode_held: assert (!mode_locked || g_bank[1].u_assembly.mode == last_mode);
`endif
  end

  // values compared between the copies
  (* keep *) logic [16:0] compare_control;
  (* keep *) logic [1:0]  compare_mode;
  (* keep *) logic [1:0]  compare_op_mode;

  assign compare_control = {mode_locked, last_mode, g_bank[1].u_assembly.busy, g_bank[1].u_assembly.full,
                            u_mode_store.update_pending, u_mode_store.state, u_mode_store.op_lookup, u_mode_store.op_bank,
                            u_buffer.write_go, u_buffer.write_bank};
  assign compare_mode    = mode_locked ? g_bank[1].u_assembly.mode : 2'd0;
  assign compare_op_mode = update_op ? u_mode_store.op_mode : 2'd0;

  // SRAM accesses: enable in every cycle, address and write enable with it, data when written
  (* keep *) logic [73:0]  compare_store_low;
  (* keep *) logic [73:0]  compare_store_high;
  (* keep *) logic [263:0] compare_buffer_low;
  (* keep *) logic [263:0] compare_buffer_high;

  function automatic logic [73:0] store_access(logic ce, logic we, logic [7:0] addr, logic [63:0] wdata);
    return {ce, ce & we, ce ? addr : 8'd0, (ce & we) ? wdata : 64'd0};
  endfunction

  function automatic logic [263:0] buffer_access(logic ce, logic we, logic [5:0] addr, logic [255:0] wdata);
    return {ce, ce & we, ce ? addr : 6'd0, (ce & we) ? wdata : 256'd0};
  endfunction

  assign compare_store_low   = store_access(u_mode_store.macro_ce[0], u_mode_store.macro_we,
                                            u_mode_store.macro_addr, u_mode_store.macro_wdata);
  assign compare_store_high  = store_access(u_mode_store.macro_ce[1], u_mode_store.macro_we,
                                            u_mode_store.macro_addr, u_mode_store.macro_wdata);
  assign compare_buffer_low  = buffer_access(u_buffer.buffer_ce, u_buffer.write_go,
                                             u_buffer.buffer_addr, u_buffer.buffer_wdata[255:0]);
  assign compare_buffer_high = buffer_access(u_buffer.buffer_ce, u_buffer.write_go,
                                             u_buffer.buffer_addr, u_buffer.buffer_wdata[511:256]);

endmodule

`ifdef MUTANT
bind ropc_evict_fill_mutant assembly_mode_lemmas u_lemmas (.*);
`else
bind ropc_evict_fill assembly_mode_lemmas u_lemmas (.*);
`endif
