// In-flight ordering table: 32 entries of {tile, owner port, count, fresh}.
// Every cycle each port's skid head is compared with all entries and with the other
// heads. A head may go ahead when its tile is new (it then takes a free entry when the
// bank arbiter grants it), or when its port owns the entry and no other port waits on
// it, or when the entry was just handed to its port. When a count has drained to zero
// the entry passes to the oldest waiting port (age matrix, ties round-robin) or is freed.
// An entry that nobody waits on is freed with its last return, so that a new tile holds
// an entry for 8 cycles and 32 entries carry four new tiles a cycle.
module ropc_order_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic [3:0]       head_valid,
  input  logic [3:0][13:0] head_tile,
  output logic [3:0]       eligible,
  output logic [3:0][4:0]  entry_index,
  input  logic [3:0]       grant,
  input  logic [3:0]       ret_valid,
  input  logic [3:0][4:0]  ret_index,
  output logic             empty
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0]       fresh_q;
  logic [ENTRIES-1:0][13:0] tile_q;
  logic [ENTRIES-1:0][1:0]  owner_q;
  logic [ENTRIES-1:0][4:0]  count_q;

  logic [3:0]               waiting_q;
  logic [3:0][3:0]          older_q;
  logic [1:0]               new_pointer_q;
  logic [1:0]               handoff_pointer_q;
  logic [1:0]               slot_pointer_q;
  logic [3:0]               ret_valid_q;
  logic [3:0][4:0]          ret_index_q;

  // rotating priority: ahead(q, p) is true when q ranks ahead of p
  function automatic logic ahead(input logic [1:0] q, input logic [1:0] p, input logic [1:0] start);
    logic [1:0] q_rank;
    logic [1:0] p_rank;
    q_rank = q - start;
    p_rank = p - start;
    return q_rank < p_rank;
  endfunction

  // lowest set bit as one-hot
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // highest set bit as one-hot
  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] above;
    above = '0;
    for (int i = ENTRIES - 2; i >= 0; i--) begin
      above[i] = above[i+1] | bits[i+1];
    end
    return bits & ~above;
  endfunction

  function automatic logic [4:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({5{onehot[i]}} & 5'(i));
    end
    return index;
  endfunction

  // entry compares
  logic [3:0][ENTRIES-1:0] match;
  logic [3:0]              hit;
  logic [3:0][4:0]         hit_index;
  logic [3:0][1:0]         hit_owner;
  logic [3:0]              hit_fresh;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit_owner[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        match[p][e]  = valid_q[e] & (tile_q[e] == head_tile[p]);
        hit_owner[p] = hit_owner[p] | ({2{match[p][e]}} & owner_q[e]);
      end
      hit[p]       = |match[p];
      hit_index[p] = encode(match[p]);
      hit_fresh[p] = |(match[p] & fresh_q);
    end
  end

  // head compares
  logic [3:0][3:0] same;
  logic [3:0]      other_same;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        same[p][q] = (p != q) & head_valid[q] & (head_tile[p] == head_tile[q]);
      end
      other_same[p] = |same[p];
    end
  end

  // free entry picks
  logic [ENTRIES-1:0]      free;
  logic [3:0][ENTRIES-1:0] pick;
  logic [3:0][4:0]         pick_index;
  logic [3:0]              pick_valid;

  assign free    = ~valid_q;
  assign pick[0] = lowest(free);
  assign pick[1] = lowest(free & ~pick[0]);
  assign pick[2] = highest(free);
  assign pick[3] = highest(free & ~pick[2]);

  // with n free entries the first n picks are distinct
  assign pick_valid[0] = |free;
  assign pick_valid[1] = |pick[1];
  assign pick_valid[2] = pick_valid[1] & ~|(pick[2] & pick[1]);
  assign pick_valid[3] = pick_valid[2] & ~|(pick[3] & pick[1]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pick_index[k] = encode(pick[k]);
    end
  end

  // New tiles: round-robin among equal heads. Each port owns one of the four free picks,
  // and the assignment rotates every cycle, so near a full table no port waits for long
  // and the check does not wait for the other ports' compares.
  logic [3:0]      want_new;
  logic [3:0][1:0] rank;
  logic [3:0]      new_ok;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want_new[p] = head_valid[p] & ~hit[p];
      for (int q = 0; q < 4; q++) begin
        if (same[p][q] && ahead(2'(q), 2'(p), new_pointer_q)) begin
          want_new[p] = 1'b0;
        end
      end
      rank[p]   = 2'(p) + slot_pointer_q;
      new_ok[p] = want_new[p] & pick_valid[rank[p]];
    end
  end

  // check result
  logic [3:0] own_ok;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      own_ok[p]      = (hit_owner[p] == 2'(p)) & (hit_fresh[p] | ~other_same[p]);
      eligible[p]    = head_valid[p] & ~stall & (hit[p] ? own_ok[p] : new_ok[p]);
      entry_index[p] = hit[p] ? hit_index[p] : pick_index[rank[p]];
    end
  end

  // waiters and their age
  logic [3:0] waiting;
  logic [3:0] oldest;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = head_valid[p] & hit[p] & (hit_owner[p] != 2'(p));
    end
    for (int p = 0; p < 4; p++) begin
      oldest[p] = waiting[p];
      for (int q = 0; q < 4; q++) begin
        if (waiting[q] && same[p][q] &&
            (older_q[q][p] || (!older_q[p][q] && ahead(2'(q), 2'(p), handoff_pointer_q)))) begin
          oldest[p] = 1'b0;
        end
      end
    end
  end

  // entry updates
  logic [ENTRIES-1:0] increment;
  logic [ENTRIES-1:0] decrement;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] handoff;
  logic [ENTRIES-1:0] release_entry;
  logic [ENTRIES-1:0][13:0] new_tile;
  logic [ENTRIES-1:0][1:0]  new_owner;
  logic [ENTRIES-1:0][1:0]  next_owner;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic drained;
      logic last_return;
      logic waited;
      increment[e] = 1'b0;
      decrement[e] = 1'b0;
      allocate[e]  = 1'b0;
      waited       = 1'b0;
      new_tile[e]  = '0;
      new_owner[e] = '0;
      next_owner[e] = '0;
      for (int p = 0; p < 4; p++) begin
        logic takes;
        takes        = grant[p] & ~hit[p] & pick[rank[p]][e];
        increment[e] = increment[e] | (grant[p] & match[p][e]);
        allocate[e]  = allocate[e] | takes;
        new_tile[e]  = new_tile[e] | ({14{takes}} & head_tile[p]);
        new_owner[e] = new_owner[e] | ({2{takes}} & 2'(p));
        waited       = waited | (waiting[p] & match[p][e]);
        next_owner[e] = next_owner[e] | ({2{waiting[p] & oldest[p] & match[p][e]}} & 2'(p));
      end
      for (int b = 0; b < 4; b++) begin
        decrement[e] = decrement[e] | (ret_valid_q[b] & (ret_index_q[b] == 5'(e)));
      end
      drained          = valid_q[e] & (count_q[e] == '0) & ~fresh_q[e];
      last_return      = valid_q[e] & (count_q[e] == 5'd1) & ~fresh_q[e] & decrement[e];
      handoff[e]       = drained & waited;
      release_entry[e] = (drained | last_return) & ~waited & ~increment[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      fresh_q <= '0;
      tile_q  <= '0;
      owner_q <= '0;
      count_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          valid_q[e] <= 1'b1;
          fresh_q[e] <= 1'b0;
          tile_q[e]  <= new_tile[e];
          owner_q[e] <= new_owner[e];
          count_q[e] <= 5'd1;
        end else begin
          if (release_entry[e]) begin
            valid_q[e] <= 1'b0;
          end
          if (handoff[e]) begin
            owner_q[e] <= next_owner[e];
            fresh_q[e] <= 1'b1;
          end else if (increment[e]) begin
            fresh_q[e] <= 1'b0;
          end
          if (increment[e] && !decrement[e]) begin
            count_q[e] <= count_q[e] + 5'd1;
          end else if (decrement[e] && !increment[e]) begin
            count_q[e] <= count_q[e] - 5'd1;
          end
        end
      end
    end
  end

  // returns from the banks, registered at the boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= '0;
      ret_index_q <= '0;
    end else begin
      ret_valid_q <= ret_valid;
      ret_index_q <= ret_index;
    end
  end

  // age matrix: a port that starts waiting is younger than every port already waiting
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= '0;
      older_q   <= '0;
    end else begin
      waiting_q <= waiting;
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          if (p != q) begin
            older_q[p][q] <= waiting[p] & waiting[q] & (older_q[p][q] | (waiting_q[p] & ~waiting_q[q]));
          end
        end
      end
    end
  end

  // tie pointers and slot rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      new_pointer_q     <= '0;
      handoff_pointer_q <= '0;
      slot_pointer_q    <= '0;
    end else begin
      slot_pointer_q <= slot_pointer_q + 2'd1;
      if (|(grant & ~hit)) begin
        new_pointer_q <= new_pointer_q + 2'd1;
      end
      if (|handoff) begin
        handoff_pointer_q <= handoff_pointer_q + 2'd1;
      end
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      empty = empty & (count_q[e] == '0);
    end
  end

endmodule
