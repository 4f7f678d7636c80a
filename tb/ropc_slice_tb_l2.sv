`timescale 1ns/1ps

// L2 partner of the slice: plane memory with credited write, read and read-data channels
module ropc_slice_tb_l2
  import ropc_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2w_valid,
  input  logic [31:0]  l2w_addr,
  input  logic [511:0] l2w_data,
  input  logic [1:0]   l2w_mode,
  output logic         l2w_credit,
  input  logic         l2r_valid,
  input  logic [31:0]  l2r_addr,
  input  logic [3:0]   l2r_id,
  output logic         l2r_credit,
  output logic         l2d_valid,
  output logic [3:0]   l2d_id,
  output logic [511:0] l2d_data,
  input  logic         l2d_credit
);

  typedef struct {
    logic [31:0]  addr;
    logic [511:0] data;
    logic [1:0]   mode;
    longint       due;
  } write_entry_t;

  typedef struct {
    logic [31:0]  addr;
    logic [3:0]   id;
    logic [511:0] data;
    longint       due;
  } read_entry_t;

  // settings, changed by the bench between phases
  logic [31:0] base = '0;
  int write_delay_min = 4;
  int write_delay_max = 20;
  int write_budget = -1;
  int read_credit_budget = -1;
  int read_delay_min = 8;
  int read_delay_max = 24;
  bit read_reorder = 1'b0;
  bit freeze_when_torn = 1'b0;

  // committed image and write-back tracking
  logic [511:0] memory [logic [31:0]];
  logic [1:0]   memory_mode [logic [31:0]];
  bit           readable [logic [31:0]];
  int           wb_planes [logic [31:0]];
  int           wb_seq [logic [31:0]];
  logic [1:0]   wb_mode [logic [31:0]];
  int           wb_count = 0;
  int           write_count = 0;
  int           read_count = 0;
  int           error_count = 0;

  // channel state, cleared by rst_n
  write_entry_t pending_writes [$];
  read_entry_t  reads [$];
  longint       read_credit_due [$];
  int           read_requests_out = 0;
  int           data_credit = 1;
  longint       cycle = 0;
  logic [31:0]  rng = 32'h2545_f491;
  int           tile_reads [logic [31:0]];

  // The partner sees rst_n through a two-flop synchronizer as the slice does, so a short
  // pulse resets both channel ends at the same edge.
  logic         reset_stage1 = 1'b0;
  logic         reset_stage2 = 1'b0;

  initial begin
    l2w_credit = 1'b0;
    l2r_credit = 1'b0;
    l2d_valid  = 1'b0;
    l2d_id     = '0;
    l2d_data   = '0;
  end

  function automatic logic [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR L2 cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] tile_address(logic [31:0] addr);
    logic [31:0] offset;
    offset = addr - base;
    return base + {offset[31:8], 8'h00};
  endfunction

  function automatic int plane_of(logic [31:0] addr);
    logic [31:0] offset;
    offset = addr - base;
    return int'(offset[7:6]);
  endfunction

  function automatic logic [1:0] tile_bank(logic [31:0] addr);
    logic [31:0] offset;
    offset = addr - base;
    return offset[9:8];
  endfunction

  function automatic bit address_ok(logic [31:0] addr);
    logic [31:0] offset;
    offset = addr - base;
    return offset[5:0] == 6'd0 && offset[31:22] == 10'd0;
  endfunction

  // queries from the bench
  function automatic int planes_of(logic [31:0] tile_addr);
    if (!wb_planes.exists(tile_addr)) return 0;
    return wb_planes[tile_addr];
  endfunction

  function automatic int seq_of(logic [31:0] tile_addr);
    if (!wb_seq.exists(tile_addr)) return 0;
    return wb_seq[tile_addr];
  endfunction

  // mode that the last visible write of plane 0 carried, CLEAR for a tile never written
  function automatic logic [1:0] mode_of(logic [31:0] tile_addr);
    if (!memory_mode.exists(tile_addr)) return REF_CLEAR;
    return memory_mode[tile_addr];
  endfunction

  function automatic string mode_name(logic [1:0] mode);
    case (mode)
      REF_REDUCED:  return "REDUCED";
      REF_EXPANDED: return "EXPANDED";
      REF_CLEAR:    return "CLEAR";
      default:      return "reserved";
    endcase
  endfunction

  function automatic logic [511:0] plane_data(logic [31:0] addr);
    if (!memory.exists(addr)) return '0;
    return memory[addr];
  endfunction

  function automatic int writes_pending();
    return pending_writes.size();
  endfunction

  function automatic int reads_pending();
    return reads.size();
  endfunction

  function automatic int read_credits_out();
    return read_requests_out;
  endfunction

  function automatic bit torn_writeback();
    foreach (wb_planes[key]) begin
      if (wb_planes[key] == 2 || wb_planes[key] == 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int count_written_since(int seq);
    int count;
    count = 0;
    foreach (wb_seq[key]) begin
      if (wb_seq[key] > seq) count++;
    end
    return count;
  endfunction

  function automatic void forget_readable();
    readable.delete();
  endfunction

  function automatic int reads_of(logic [31:0] tile_addr);
    if (!tile_reads.exists(tile_addr)) return 0;
    return tile_reads[tile_addr];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    l2w_credit <= 1'b0;
    l2r_credit <= 1'b0;
    l2d_valid  <= 1'b0;
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;

    if (!reset_stage2) begin
      // the partner's channel state belongs to the core reset
      pending_writes.delete();
      reads.delete();
      read_credit_due.delete();
      read_requests_out = 0;
      data_credit = 1;
      freeze_when_torn = 1'b0;
      readable.delete();
      wb_planes.delete();
      wb_mode.delete();
    end else begin
      // write channel
      if (l2w_valid) begin
        write_entry_t entry;
        logic [31:0] tile_addr;
        int plane;
        write_count++;
        if (pending_writes.size() >= 4) fail($sformatf("write to %h beyond the four write credits", l2w_addr));
        if (!address_ok(l2w_addr)) fail($sformatf("write address %h outside the surface or misaligned", l2w_addr));
        tile_addr = tile_address(l2w_addr);
        plane = plane_of(l2w_addr);
        if (l2w_mode != REF_REDUCED && l2w_mode != REF_EXPANDED) begin
          fail($sformatf("write of %h with mode %b", l2w_addr, l2w_mode));
        end
        if (plane == 0) begin
          if (planes_of(tile_addr) == 2 || planes_of(tile_addr) == 3 ||
              (planes_of(tile_addr) == 1 && wb_mode[tile_addr] == REF_EXPANDED)) begin
            fail($sformatf("write-back of tile at %h started before the previous one ended", tile_addr));
          end
          wb_count++;
          wb_planes[tile_addr] = 1;
          wb_seq[tile_addr] = wb_count;
          wb_mode[tile_addr] = l2w_mode;
        end else if (!wb_mode.exists(tile_addr) || wb_mode[tile_addr] != REF_EXPANDED) begin
          fail($sformatf("plane %0d of tile at %h written in a write-back that is not EXPANDED", plane, tile_addr));
        end else if (l2w_mode != REF_EXPANDED) begin
          fail($sformatf("plane %0d of the EXPANDED write-back of tile at %h carries mode %b", plane, tile_addr, l2w_mode));
        end
        if (plane != 0) begin
          if (planes_of(tile_addr) != plane) begin
            fail($sformatf("plane %0d of tile at %h out of order (%0d planes before)", plane, tile_addr, planes_of(tile_addr)));
          end
          wb_planes[tile_addr] = plane + 1;
        end
        entry.addr = l2w_addr;
        entry.data = l2w_data;
        entry.mode = l2w_mode;
        entry.due  = cycle + longint'(pick(write_delay_min, write_delay_max));
        pending_writes.push_back(entry);
      end

      // write credits in write order, data visible from then on
      // the freeze keeps a half-sent write-back outstanding once the slice has no credit left
      if (pending_writes.size() > 0 && write_budget != 0 && pending_writes[0].due <= cycle &&
          !(freeze_when_torn && pending_writes.size() >= 4 && torn_writeback())) begin
        memory[pending_writes[0].addr] = pending_writes[0].data;
        memory_mode[pending_writes[0].addr] = pending_writes[0].mode;
        readable[pending_writes[0].addr] = 1'b1;
        void'(pending_writes.pop_front());
        l2w_credit <= 1'b1;
        if (write_budget > 0) write_budget--;
      end

      // read requests
      if (l2r_valid) begin
        read_entry_t entry;
        logic [31:0] tile_addr;
        read_count++;
        tile_reads[tile_address(l2r_addr)] = reads_of(tile_address(l2r_addr)) + 1;
        if (read_requests_out >= 4) fail($sformatf("read of %h beyond the four read credits", l2r_addr));
        read_requests_out++;
        if (!address_ok(l2r_addr)) fail($sformatf("read address %h outside the surface or misaligned", l2r_addr));
        tile_addr = tile_address(l2r_addr);
        if (int'(l2r_id[1:0]) != plane_of(l2r_addr)) fail($sformatf("read id %h does not match the plane of %h", l2r_id, l2r_addr));
        if (l2r_id[3:2] != tile_bank(l2r_addr)) fail($sformatf("read id %h does not match the bank of %h", l2r_id, l2r_addr));
        if (!readable.exists(l2r_addr)) fail($sformatf("read of %h, never written back since reset", l2r_addr));
        if (plane_of(l2r_addr) != 0 && mode_of(tile_addr) != REF_EXPANDED) begin
          fail($sformatf("read of plane %0d of tile at %h, last written as %s", plane_of(l2r_addr), tile_addr,
                         mode_name(mode_of(tile_addr))));
        end
        foreach (pending_writes[i]) begin
          if (tile_address(pending_writes[i].addr) == tile_addr) begin
            fail($sformatf("read of %h while a write of that tile waits for its credit", l2r_addr));
            break;
          end
        end
        entry.addr = l2r_addr;
        entry.id   = l2r_id;
        entry.data = plane_data(l2r_addr);
        entry.due  = cycle + longint'(pick(read_delay_min, read_delay_max));
        reads.push_back(entry);
        read_credit_due.push_back(cycle + longint'(pick(1, 6)));
      end

      if (read_credit_due.size() > 0 && read_credit_budget != 0 && read_credit_due[0] <= cycle) begin
        void'(read_credit_due.pop_front());
        read_requests_out--;
        l2r_credit <= 1'b1;
        if (read_credit_budget > 0) read_credit_budget--;
      end

      // read data, one beat per read-data credit
      if (l2d_credit) begin
        data_credit++;
        if (data_credit > 1) fail("read-data credit returned without a beat");
      end
      if (data_credit > 0 && reads.size() > 0) begin
        int chosen;
        int ready_count;
        chosen = -1;
        ready_count = 0;
        if (read_reorder) begin
          foreach (reads[i]) begin
            if (reads[i].due <= cycle) begin
              ready_count++;
              if (pick(0, ready_count - 1) == 0) chosen = i;
            end
          end
        end else if (reads[0].due <= cycle) begin
          chosen = 0;
        end
        if (chosen >= 0) begin
          l2d_valid <= 1'b1;
          l2d_id    <= reads[chosen].id;
          l2d_data  <= reads[chosen].data;
          reads.delete(chosen);
          data_credit--;
        end
      end
    end
  end

endmodule
