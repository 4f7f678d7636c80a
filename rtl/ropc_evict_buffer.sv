// Eviction buffer with its slot table and the L2 write channel
//
// Assembled planes are written round-robin into a 64-slot FIFO of two 64x256 macros, and
// each slot is read out to L2 against a write credit. A slot stays valid in the table until
// its credit returns, so a fill of the same tile can wait on it. The single macro port takes
// one write or one read a cycle, and the two alternate when both are wanted.
module ropc_evict_buffer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [3:0]        plane_full,
  input  logic [3:0]        update_pending,
  input  logic [3:0][511:0] plane_data,
  input  logic [3:0][11:0]  plane_tile,
  input  logic [3:0][1:0]   plane_index,
  input  logic [3:0]        plane_expanded,
  output logic [3:0]        plane_written,
  input  logic [13:0]       match_tile,
  output logic              tile_held,
  input  logic [31:0]       surface_base,
  output logic              l2w_valid,
  output logic [31:0]       l2w_addr,
  output logic [511:0]      l2w_data,
  output logic [1:0]        l2w_mode,
  input  logic              l2w_credit,
  output logic              writeback_idle
);

  logic [6:0]  used_slots;
  logic [6:0]  unsent_slots;
  logic [2:0]  write_credits;
  logic [5:0]  write_pointer;
  logic [5:0]  send_pointer;
  logic [5:0]  free_pointer;
  logic        write_go;
  logic [1:0]  write_bank;
  logic        read_go;
  logic        read_last;
  logic        data_phase;
  logic        credit_back;
  logic [16:0] read_entry;
  logic [1:0]  bank_priority;
  logic [63:0] slot_valid;
  logic [63:0] slot_match;
  logic [16:0] slot_entry [64];

  // write arbitration
  logic [3:0] eligible;
  logic [1:0] pick;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eligible[b] = plane_full[b] & ~update_pending[b] & ~(write_go & (write_bank == b[1:0]));
    end
  end

  always_comb begin
    pick = bank_priority;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[bank_priority + i[1:0]]) begin
        pick = bank_priority + i[1:0];
      end
    end
  end

  // macro port: one write or one read
  logic want_write;
  logic want_read;
  logic start_write;
  logic start_read;

  assign want_write  = (|eligible) & (used_slots != 7'd64);
  assign want_read   = (unsent_slots != 7'd0) & (write_credits != 3'd0);
  assign start_read  = want_read & (~want_write | ~read_last);
  assign start_write = want_write & ~start_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      plane_written[b] = write_go & (write_bank == b[1:0]);
    end
  end

  // buffer macros, bits 255:0 and 511:256
  logic         buffer_ce;
  logic [5:0]   buffer_addr;
  logic [511:0] buffer_wdata;
  logic [511:0] buffer_rdata;

  assign buffer_ce    = write_go | read_go;
  assign buffer_addr  = write_go ? write_pointer : send_pointer;
  assign buffer_wdata = plane_data[write_bank];

  ropc_sram_64x256 u_buffer_low (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (write_go),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[255:0]),
    .rdata (buffer_rdata[255:0])
  );

  ropc_sram_64x256 u_buffer_high (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (write_go),
    .addr  (buffer_addr),
    .wdata (buffer_wdata[511:256]),
    .rdata (buffer_rdata[511:256])
  );

  // slot table entries {expanded, tile, plane}
  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [16:0] slot_word;

    assign slot_load = write_go & (write_pointer == s[5:0]);

    ropc_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_load),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= {plane_expanded[write_bank], plane_tile[write_bank], write_bank, plane_index[write_bank]};
    end

    assign slot_entry[s] = slot_word;
  end

  // Slot bookkeeping and scheduling. A returned write credit is registered before it frees its
  // slot, because the port budget leaves too little time for the slot decode behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      used_slots     <= 7'd0;
      unsent_slots   <= 7'd0;
      write_credits  <= 3'd4;
      write_pointer  <= 6'd0;
      send_pointer   <= 6'd0;
      free_pointer   <= 6'd0;
      write_go       <= 1'b0;
      write_bank     <= 2'd0;
      read_go        <= 1'b0;
      read_last      <= 1'b0;
      data_phase     <= 1'b0;
      credit_back    <= 1'b0;
      bank_priority  <= 2'd0;
      slot_valid     <= '0;
      slot_match     <= '0;
      l2w_valid      <= 1'b0;
      writeback_idle <= 1'b1;
    end else begin
      write_go    <= start_write;
      read_go     <= start_read;
      data_phase  <= read_go;
      l2w_valid   <= data_phase;
      credit_back <= l2w_credit;

      if (start_write) begin
        write_bank    <= pick;
        bank_priority <= pick + 2'd1;
      end
      if (start_read | start_write) begin
        read_last <= start_read;
      end

      used_slots    <= used_slots + 7'(start_write) - 7'(credit_back);
      unsent_slots  <= unsent_slots + 7'(write_go) - 7'(start_read);
      write_credits <= write_credits + 3'(credit_back) - 3'(start_read);
      write_pointer <= write_pointer + 6'(write_go);
      send_pointer  <= send_pointer + 6'(read_go);
      free_pointer  <= free_pointer + 6'(credit_back);

      for (int s = 0; s < 64; s++) begin
        slot_valid[s] <= (slot_valid[s] & ~(credit_back & (free_pointer == s[5:0])))
                       | (write_go & (write_pointer == s[5:0]));
        slot_match[s] <= slot_valid[s] & (slot_entry[s][15:2] == match_tile);
      end

      writeback_idle <= (used_slots == 7'd0) & (write_credits == 3'd4);
    end
  end

  assign tile_held = |slot_match;

  // L2 write register; the slot entry is taken with the macro read to keep the address adder short
  always_ff @(posedge clk) begin
    if (read_go) begin
      read_entry <= slot_entry[send_pointer];
    end
  end

  logic l2w_clk;

  ropc_clock_gate u_l2w_gate (
    .clk     (clk),
    .enable  (data_phase),
    .test_en (scan_en),
    .gclk    (l2w_clk)
  );

  always_ff @(posedge l2w_clk) begin
    l2w_data <= buffer_rdata;
    l2w_addr <= surface_base + {10'd0, read_entry[15:0], 6'd0};
    l2w_mode <= {read_entry[16], ~read_entry[16]};
  end

endmodule
