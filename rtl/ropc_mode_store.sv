// Tile-state store: 2-bit mode of every tile in two 256x64 macros
//
// Each word holds the modes of 32 tiles. A bank's write-back mode goes in by a
// read-modify-write (read, then write the merged word in the next cycle), and a fill reads
// its tile's mode the same way without the write. After reset and on request all 512 words
// are written to CLEAR, both macros in parallel, and the clear takes the port from any
// operation, so an update that meets it is dropped.
module ropc_mode_store (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      update_start,
  input  logic [3:0][11:0] update_tile,
  input  logic [3:0][1:0] update_mode,
  output logic [3:0]      update_pending,
  input  logic            lookup_request,
  input  logic [13:0]     lookup_tile,
  output logic            lookup_done,
  output logic [1:0]      lookup_mode,
  input  logic            modes_clear,
  output logic            modes_busy
);

  typedef enum logic [1:0] {
    STORE_IDLE,
    STORE_READ,
    STORE_DATA
  } store_state_t;

  store_state_t state;
  logic         op_lookup;
  logic [1:0]   op_bank;
  logic [13:0]  op_tile;
  logic [1:0]   op_mode;
  logic [1:0]   update_priority;
  logic [7:0]   clear_row;

  // next update, round-robin over banks
  logic [1:0] pick;

  always_comb begin
    pick = update_priority;
    for (int i = 3; i >= 0; i--) begin
      if (update_pending[update_priority + i[1:0]]) begin
        pick = update_priority + i[1:0];
      end
    end
  end

  logic start;

  assign start = (state == STORE_IDLE) & ~modes_busy & ~modes_clear & (lookup_request | (|update_pending));

  // macro port
  logic        read_cycle;
  logic        merge_write;
  logic        merge_done;
  logic [1:0]  macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;
  logic [63:0] read_word;
  logic [63:0] merged_word;

  assign read_cycle  = (state == STORE_READ);
  assign merge_done  = (state == STORE_DATA) & ~op_lookup;
  assign merge_write = merge_done & ~modes_busy;
  assign macro_ce[0] = modes_busy | ((read_cycle | merge_write) & ~op_tile[13]);
  assign macro_ce[1] = modes_busy | ((read_cycle | merge_write) & op_tile[13]);
  assign macro_we    = modes_busy | merge_write;
  assign macro_addr  = modes_busy ? clear_row : op_tile[12:5];
  assign macro_wdata = modes_busy ? 64'd0 : merged_word;

  ropc_sram_256x64 u_store_low (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata_low)
  );

  ropc_sram_256x64 u_store_high (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata_high)
  );

  // field select and merge
  assign read_word = op_tile[13] ? rdata_high : rdata_low;

  always_comb begin
    for (int f = 0; f < 32; f++) begin
      merged_word[2*f +: 2] = (op_tile[4:0] == f[4:0]) ? op_mode : read_word[2*f +: 2];
    end
  end

  assign lookup_done = (state == STORE_DATA) & op_lookup;
  assign lookup_mode = read_word[2*op_tile[4:0] +: 2];

  // operation sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= STORE_IDLE;
      update_pending  <= 4'd0;
      update_priority <= 2'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        update_pending[b] <= (update_pending[b] | update_start[b]) & ~(merge_done & (op_bank == b[1:0]));
      end
      case (state)
        STORE_IDLE: begin
          if (start) begin
            state <= STORE_READ;
          end
        end
        STORE_READ: begin
          state <= STORE_DATA;
        end
        default: begin
          state <= STORE_IDLE;
        end
      endcase
      if (start & ~lookup_request) begin
        update_priority <= pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_lookup <= lookup_request;
      op_bank   <= pick;
      op_tile   <= lookup_request ? lookup_tile : {update_tile[pick], pick};
      op_mode   <= update_mode[pick];
    end
  end

  // mode clear, restarted by every request; operations start only outside it
  always_ff @(posedge clk) begin
    if (rst | modes_clear) begin
      modes_busy <= 1'b1;
      clear_row  <= 8'd0;
    end else if (modes_busy) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        modes_busy <= 1'b0;
      end
    end
  end

endmodule
