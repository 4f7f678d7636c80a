// Self-checking testbench of the bank partition, playing the slice top and its L2
module ropc_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ropc_ref_pkg::*;

  localparam logic [31:0] CLEAR_COLOR = 32'h80_3c_a5_17;
  localparam int TILES = 4096;
  localparam longint RUN_LIMIT = 60000;
  localparam longint STALL_LIMIT = 3000;
  localparam int PENDING_LIMIT = 20;

  localparam int KIND_REDUCED = 0;
  localparam int KIND_EXPANDED = 1;
  localparam int KIND_PARTIAL = 2;

  localparam int CMD_NONE = 0;
  localparam int CMD_FLUSH = 1;
  localparam int CMD_CLEAR = 2;

  // Source over destination by source alpha, so every result reads the destination
  localparam logic [26:0] BLEND_OVER = {1'b1, 4'hF, 3'd0, 4'd5, 4'd4, 3'd0, 4'd5, 4'd4};

  // clock
  real period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // dut ports
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_color;
  logic [15:0]  req_coverage;
  logic [11:0]  req_tile;
  logic [1:0]   req_quad;
  logic [26:0]  req_blend;
  logic [31:0]  req_const;
  logic [4:0]   req_index;
  logic         ret_valid;
  logic [4:0]   ret_index;
  logic         miss_valid;
  logic [11:0]  miss_tile;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic [1:0]   fill_plane;
  logic [1:0]   fill_quad;
  logic [1:0]   fill_mode;
  logic         evict_valid;
  logic [127:0] evict_data;
  logic [11:0]  evict_tile;
  logic [1:0]   evict_mode;
  logic [1:0]   evict_plane;
  logic [1:0]   evict_quad;
  logic         evict_credit;
  logic         ctl_flush;
  logic         ctl_clear;
  logic         ctl_busy;
  logic         ctl_hit;
  logic         ctl_miss;
  logic         ctl_evict;

  ropc_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_color    (req_color),
    .req_coverage (req_coverage),
    .req_tile     (req_tile),
    .req_quad     (req_quad),
    .req_blend    (req_blend),
    .req_const    (req_const),
    .req_index    (req_index),
    .ret_valid    (ret_valid),
    .ret_index    (ret_index),
    .miss_valid   (miss_valid),
    .miss_tile    (miss_tile),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_plane   (fill_plane),
    .fill_quad    (fill_quad),
    .fill_mode    (fill_mode),
    .evict_valid  (evict_valid),
    .evict_data   (evict_data),
    .evict_tile   (evict_tile),
    .evict_mode   (evict_mode),
    .evict_plane  (evict_plane),
    .evict_quad   (evict_quad),
    .evict_credit (evict_credit),
    .ctl_flush    (ctl_flush),
    .ctl_clear    (ctl_clear),
    .ctl_busy     (ctl_busy),
    .ctl_hit      (ctl_hit),
    .ctl_miss     (ctl_miss),
    .ctl_evict    (ctl_evict)
  );

  // request records
  typedef struct {
    logic [127:0] color;
    logic [15:0]  coverage;
    logic [11:0]  tile;
    logic [1:0]   quad;
    logic [26:0]  blend;
    logic [31:0]  const_color;
    logic [4:0]   index;
    longint       accepted;
    bit           uncontended;
    bit           missed;
    bit           cold;
    int           kind;
    longint       due;
  } request_t;

  typedef struct {
    logic [127:0] data;
    logic [1:0]   plane;
    logic [1:0]   quad;
    logic [1:0]   mode;
    longint       due;
  } fill_word_t;

  request_t waiting[$];
  request_t pending[$];
  int sequence_number;

  // reference state
  tile_store model;
  logic [1:0] image_mode [TILES];
  tile_samples_t image_planes [TILES];
  bit resident [TILES];
  bit touched [TILES];
  bit dirty [TILES];
  logic [3:0] quad_expanded [TILES];

  // run state
  string test_name;
  longint cycle;
  longint last_progress;
  int errors;
  bit seen_reset_1;
  bit seen_reset_2;
  bit live;
  bit was_live;
  int release_accepts;
  longint last_ret;
  int drained_evictions;

  // eviction port and write-back rules
  bit bank_reset;
  bit bank_reset_seen;
  bit evict_mode_locked;
  logic [1:0] evict_last_mode;
  bit writeback_open;

  // fill responder
  fill_word_t fill_words[$];
  bit fill_active;
  bit fill_finishing;
  logic [11:0] fill_tile;
  logic [1:0] fill_tile_mode;

  // Ways of each set as the bench predicts them: first invalid way, else the tree pseudo-LRU victim
  logic [11:0] way_tile [8][4];
  bit way_valid [8][4];
  bit [2:0] lru_bits [8];
  bit set_exact [8];
  longint set_touch [8];
  logic [11:0] last_victim;
  int victim_checks;

  // write-back receiver
  bit wb_active;
  logic [11:0] wb_tile;
  logic [1:0] wb_mode;
  int wb_count;
  tile_samples_t wb_expected;
  tile_samples_t wb_data;
  int bank_credits;
  longint credit_due[$];
  longint credit_hold_until;

  // flush and clear
  int cmd_request;
  int cmd_kind;
  bit cmd_active;
  longint cmd_pulse_edge;
  int cmd_finished;

  // counters
  int count_accepted;
  int count_hit;
  int count_miss;
  int count_evict;
  int misses_seen;
  int writebacks;
  int writebacks_started;
  int writebacks_since_miss;
  int reduced_writebacks;
  int expanded_writebacks;
  int dirty_victims;
  int clean_victims;
  int expanded_fills;
  int shared_set_misses;
  int first_check_misses;
  int release_requests;

  // blend codes seen on retired requests: color source, color destination, alpha source, alpha destination, ops
  bit [15:0] factors_seen [4];
  bit [7:0] color_ops_seen;
  bit [7:0] alpha_ops_seen;

  // latency of uncontended hits, per kind
  int latency_max [3];
  int latency_samples [3];
  int latency_last;

  // acceptance and retire edges by request index, for the timed sequences
  longint accept_edge [32];
  longint retire_edge [32];

  // blend boundary cases per pixel and channel
  localparam int EDGE_LOW = 0;
  localparam int EDGE_HIGH = 1;
  localparam int EDGE_MIDDLE = 2;
  localparam int EDGE_ZERO = 3;
  localparam int EDGE_CLAMP = 4;
  localparam int EDGE_ORDER = 5;
  int edge_cases [4][4][6];
  int edge_unsolved;

  // throughput window
  bit measure_armed;
  bit measuring;
  bit measure_done;
  bit measure_starved;
  longint measure_start;
  realtime measure_start_time;
  realtime measure_end_time;
  int measure_length;
  int measure_skip;
  int measure_count;
  int measure_misses;

  // traffic knobs
  int idle_pct;
  int fill_delay_min;
  int fill_delay_max;
  int fill_gap_max;
  bit fill_shuffle;
  int credit_delay_min;
  int credit_delay_max;

  // Own generator, so +seed gives the same stimulus in every simulator
  longint unsigned random_state;

  function automatic logic [31:0] random32();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int high, int low);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int set_of(logic [11:0] tile);
    return int'(tile[2:0]);
  endfunction

  function automatic logic [11:0] tile_at(int set, int tag);
    logic [11:0] tile;
    tile = 12'(tag << 3) | 12'(set);
    return tile;
  endfunction

  function automatic bit mask_writes(logic [26:0] blend);
    return blend[25:22] != 4'h0;
  endfunction

  // Model and image agree again after the bank lost its contents
  function automatic void resync_model();
    model.reset_all();
    for (int t = 0; t < TILES; t++) begin
      if (image_mode[t] != REF_CLEAR) model.put(t, tile_from_l2(image_mode[t], image_planes[t], CLEAR_COLOR));
    end
  endfunction

  function automatic void invalidate_all();
    clear_ways();
    for (int t = 0; t < TILES; t++) begin
      resident[t] = 1'b0;
      touched[t] = 1'b0;
      dirty[t] = 1'b0;
      quad_expanded[t] = 4'h0;
    end
  endfunction

  function automatic void compare_all(string when);
    int mismatches;
    tile_samples_t expected;
    tile_samples_t stored;
    mismatches = 0;
    for (int t = 0; t < TILES; t++) begin
      expected = model.get(t);
      stored = tile_from_l2(image_mode[t], image_planes[t], CLEAR_COLOR);
      if (expected != stored) begin
        mismatches++;
        if (mismatches <= 4) begin
          for (int s = 0; s < 4; s++) begin
            for (int q = 0; q < 4; q++) begin
              if (expected[s][q] != stored[s][q]) begin
                fail($sformatf("%s: tile %03h sample %0d quad %0d is %032h in L2, model %032h (L2 mode %0d)",
                               when, t, s, q, stored[s][q], expected[s][q], image_mode[t]));
              end
            end
          end
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d tiles differ from the model", when, mismatches));
  endfunction

  // first edge of a reset: the bank drops everything, so do we
  function automatic void start_reset();
    waiting.delete();
    pending.delete();
    fill_words.delete();
    credit_due.delete();
    fill_active = 1'b0;
    fill_finishing = 1'b0;
    wb_active = 1'b0;
    writeback_open = 1'b0;
    bank_credits = 1;
    cmd_request = CMD_NONE;
    if (cmd_active) cmd_finished++;
    cmd_active = 1'b0;
    measuring = 1'b0;
    measure_armed = 1'b0;
    count_accepted = 0;
    count_hit = 0;
    count_miss = 0;
    count_evict = 0;
    misses_seen = 0;
    writebacks_started = 0;
    shared_set_misses = 0;
    first_check_misses = 0;
    invalidate_all();
    resync_model();
  endfunction

  // eviction words
  function automatic void take_evict();
    int plane;
    int quad;
    tile_samples_t expected;
    if (!evict_valid) return;
    last_progress = cycle;
    if (cmd_active && cmd_kind == CMD_CLEAR) fail("eviction word during a clear");
    if (fill_active) fail($sformatf("eviction word for tile %03h while the fill of %03h runs", evict_tile, fill_tile));
    if (!wb_active) begin
      if (evict_plane != 2'd0 || evict_quad != 2'd0) begin
        fail($sformatf("write-back of tile %03h starts at plane %0d quad %0d", evict_tile, evict_plane, evict_quad));
      end
      if (evict_mode != REF_REDUCED && evict_mode != REF_EXPANDED) begin
        fail($sformatf("write-back of tile %03h has mode %0d", evict_tile, evict_mode));
      end
      if (!resident[evict_tile]) fail($sformatf("write-back of tile %03h, which is not in the bank", evict_tile));
      if (!touched[evict_tile]) fail($sformatf("write-back of clean tile %03h", evict_tile));
      if (pending.size() == 0 && !(cmd_active && cmd_kind == CMD_FLUSH)) begin
        fail($sformatf("write-back of tile %03h without a miss or a flush", evict_tile));
      end
      expected = model.get(evict_tile);
      if (evict_mode != writeback_mode(expected)) begin
        fail($sformatf("write-back of tile %03h in mode %0d, model gives %0d", evict_tile, evict_mode,
                       writeback_mode(expected)));
      end
      wb_active = 1'b1;
      wb_tile = evict_tile;
      wb_mode = evict_mode;
      wb_count = 0;
      wb_expected = expected;
      wb_data = '0;
      writebacks_started++;
    end else begin
      if (evict_tile != wb_tile) fail($sformatf("eviction word of tile %03h inside the write-back of %03h", evict_tile, wb_tile));
      if (evict_mode != wb_mode) fail($sformatf("eviction mode changed to %0d inside a write-back", evict_mode));
    end

    plane = wb_count / 4;
    quad = wb_count % 4;
    if (evict_plane != 2'(plane) || evict_quad != 2'(quad)) begin
      fail($sformatf("tile %03h eviction word plane %0d quad %0d, expected plane %0d quad %0d", wb_tile,
                     evict_plane, evict_quad, plane, quad));
    end
    if (evict_quad == 2'd0) begin
      if (bank_credits <= 0) fail($sformatf("tile %03h plane %0d sent without a credit", wb_tile, evict_plane));
      bank_credits--;
    end
    if (evict_quad == 2'd3) begin
      longint due;
      due = cycle + longint'(random_range(credit_delay_max, credit_delay_min));
      if (due < credit_hold_until) due = credit_hold_until;
      if (credit_due.size() > 0 && due <= credit_due[$]) due = credit_due[$] + 1;
      credit_due.push_back(due);
    end
    if (evict_data != wb_expected[evict_plane][evict_quad]) begin
      fail($sformatf("tile %03h evicted plane %0d quad %0d = %032h, model %032h", wb_tile, evict_plane, evict_quad,
                     evict_data, wb_expected[evict_plane][evict_quad]));
    end
    wb_data[evict_plane][evict_quad] = evict_data;
    wb_count++;

    if (wb_count == ((wb_mode == REF_EXPANDED) ? 16 : 4)) begin
      image_mode[wb_tile] = wb_mode;
      image_planes[wb_tile] = wb_data;
      resident[wb_tile] = 1'b0;
      touched[wb_tile] = 1'b0;
      dirty[wb_tile] = 1'b0;
      quad_expanded[wb_tile] = 4'h0;
      wb_active = 1'b0;
      writeback_open = 1'b0;
      writebacks++;
      writebacks_since_miss++;
      last_victim = wb_tile;
      if (wb_mode == REF_EXPANDED) expanded_writebacks++;
      else reduced_writebacks++;
    end
  endfunction

  function automatic void give_credit();
    if (evict_credit) begin
      bank_credits++;
      if (bank_credits > 1) fail("bench returned more eviction credits than planes sent");
    end
  endfunction

  function automatic void shuffle(ref int order [4]);
    int pick;
    int held;
    for (int i = 3; i > 0; i--) begin
      pick = random_range(i, 0);
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
  endfunction

  // fill words leave in the order the top would send them
  function automatic void schedule_fill(logic [11:0] tile);
    logic [1:0] mode;
    int quads [4];
    int planes [4];
    longint due;
    fill_word_t word;
    mode = image_mode[tile];
    for (int i = 0; i < 4; i++) begin
      quads[i] = i;
      planes[i] = i;
    end
    due = cycle + longint'(random_range(fill_delay_max, fill_delay_min));
    if (mode == REF_EXPANDED) begin
      if (fill_shuffle) shuffle(planes);
      for (int i = 0; i < 4; i++) begin
        for (int q = 0; q < 4; q++) begin
          word.data = image_planes[tile][planes[i]][q];
          word.plane = 2'(planes[i]);
          word.quad = 2'(q);
          word.mode = REF_EXPANDED;
          word.due = due;
          fill_words.push_back(word);
          due = due + 1 + longint'(random_range(fill_gap_max, 0));
        end
      end
    end else begin
      shuffle(quads);
      for (int i = 0; i < 4; i++) begin
        word.data = (mode == REF_REDUCED) ? image_planes[tile][0][quads[i]] : {4{CLEAR_COLOR}};
        word.plane = 2'd0;
        word.quad = 2'(quads[i]);
        word.mode = (mode == REF_REDUCED) ? REF_REDUCED : REF_CLEAR;
        word.due = due;
        fill_words.push_back(word);
        due = due + 1 + longint'(random_range(fill_gap_max, 0));
      end
    end
    fill_active = 1'b1;
    fill_tile = tile;
    fill_tile_mode = (mode == REF_EXPANDED) ? REF_EXPANDED : ((mode == REF_REDUCED) ? REF_REDUCED : REF_CLEAR);
  endfunction

  function automatic void finish_fill();
    if (!fill_finishing) return;
    fill_finishing = 1'b0;
    fill_active = 1'b0;
    resident[fill_tile] = 1'b1;
    touched[fill_tile] = 1'b0;
    quad_expanded[fill_tile] = (fill_tile_mode == REF_EXPANDED) ? 4'hF : 4'h0;
    if (fill_tile_mode == REF_EXPANDED) expanded_fills++;
  endfunction

  function automatic bit only_tile(logic [11:0] tile);
    foreach (pending[i]) begin
      if (set_of(pending[i].tile) == set_of(tile) && pending[i].tile != tile) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void clear_ways();
    writebacks_since_miss = 0;
    for (int set = 0; set < 8; set++) begin
      for (int way = 0; way < 4; way++) way_valid[set][way] = 1'b0;
      set_exact[set] = 1'b1;
      set_touch[set] = 0;
    end
  endfunction

  function automatic int find_way(logic [11:0] tile);
    for (int way = 0; way < 4; way++) begin
      if (way_valid[set_of(tile)][way] && way_tile[set_of(tile)][way] == tile) return way;
    end
    return -1;
  endfunction

  // Point the tree away from the way just used
  function automatic void touch_way(int set, int way);
    lru_bits[set][0] = way < 2;
    if (way < 2) lru_bits[set][1] = way == 0;
    else lru_bits[set][2] = way == 2;
  endfunction

  function automatic int victim_way(int set);
    for (int way = 0; way < 4; way++) begin
      if (!way_valid[set][way]) return way;
    end
    if (!lru_bits[set][0]) return lru_bits[set][1] ? 1 : 0;
    return lru_bits[set][2] ? 3 : 2;
  endfunction

  function automatic void touch_hit(logic [11:0] tile);
    int way;
    way = find_way(tile);
    if (way < 0) return;
    touch_way(set_of(tile), way);
    set_touch[set_of(tile)] = cycle;
  endfunction

  // The victim is checked only when no other request of the set could have moved the tree
  // between the missing request's acceptance and the victim choice.
  function automatic void track_victim(logic [11:0] tile, longint accepted, bit others);
    int set;
    int way;
    bit exact;
    set = set_of(tile);
    exact = set_exact[set] && !others && set_touch[set] <= accepted;
    way = find_way(tile);
    if (way >= 0) begin
      if (exact) fail($sformatf("miss for tile %03h, which the bench holds in set %0d way %0d", tile, set, way));
      way_valid[set][way] = 1'b0;
    end
    way = victim_way(set);
    if (exact) begin
      if (writebacks_since_miss > 0) begin
        victim_checks++;
        if (!way_valid[set][way]) begin
          fail($sformatf("miss for tile %03h evicted tile %03h while set %0d had an empty way", tile, last_victim, set));
        end else if (way_tile[set][way] != last_victim) begin
          fail($sformatf("miss for tile %03h evicted tile %03h, pseudo-LRU victim is %03h", tile, last_victim,
                         way_tile[set][way]));
        end
      end else if (way_valid[set][way]) begin
        victim_checks++;
        clean_victims++;
        if (dirty[way_tile[set][way]]) begin
          fail($sformatf("miss for tile %03h dropped written tile %03h without a write-back", tile, way_tile[set][way]));
        end
        resident[way_tile[set][way]] = 1'b0;
      end
    end else begin
      set_exact[set] = 1'b0;
      if (writebacks_since_miss > 0) begin
        for (int w = 0; w < 4; w++) begin
          if (way_valid[set][w] && way_tile[set][w] == last_victim) way = w;
        end
      end
    end
    if (writebacks_since_miss > 0) dirty_victims++;
    way_tile[set][way] = tile;
    way_valid[set][way] = 1'b1;
    touch_way(set, way);
  endfunction

  function automatic void take_miss();
    bit requested;
    int same_set;
    longint oldest;
    if (!miss_valid) return;
    last_progress = cycle;
    misses_seen++;
    if (fill_active) fail($sformatf("miss for tile %03h while the fill of %03h runs", miss_tile, fill_tile));
    if (wb_active) fail($sformatf("miss for tile %03h before the write-back of %03h was sent", miss_tile, wb_tile));
    requested = 1'b0;
    same_set = 0;
    oldest = cycle;
    foreach (pending[i]) begin
      if (pending[i].tile == miss_tile) begin
        if (!requested) begin
          oldest = pending[i].accepted;
          if (pending[i].cold) first_check_misses++;
          pending[i].cold = 1'b0;
        end
        requested = 1'b1;
      end
      if (set_of(pending[i].tile) == set_of(miss_tile)) same_set++;
      pending[i].missed = 1'b1;
    end
    if (same_set > 1) shared_set_misses++;
    if (!requested) fail($sformatf("miss for tile %03h, which no request outstanding names", miss_tile));
    if (dirty[miss_tile]) fail($sformatf("miss for tile %03h, whose written line was never written back", miss_tile));

    resident[miss_tile] = 1'b0;
    track_victim(miss_tile, oldest, same_set > 1 && !only_tile(miss_tile));
    writebacks_since_miss = 0;

    if (measuring) measure_misses++;
    schedule_fill(miss_tile);
  endfunction

  function automatic void take_ret();
    int found;
    request_t entry;
    int latency;
    if (!ret_valid) return;
    last_progress = cycle;
    found = -1;
    foreach (pending[i]) begin
      if (found < 0 && pending[i].index == ret_index) found = i;
    end
    if (found < 0) begin
      fail($sformatf("ret_index %0d with no such request outstanding", ret_index));
      return;
    end
    entry = pending[found];
    pending.delete(found);
    retire_edge[entry.index] = cycle;
    if (!resident[entry.tile]) fail($sformatf("request to tile %03h retired without a fill since the line was dropped", entry.tile));
    model.apply(int'(entry.tile), int'(entry.quad), entry.color, entry.coverage, entry.blend, entry.const_color);
    touched[entry.tile] = 1'b1;
    if (entry.coverage != 16'h0 && mask_writes(entry.blend)) dirty[entry.tile] = 1'b1;
    if (coverage_partial(entry.coverage)) quad_expanded[entry.tile][entry.quad] = 1'b1;
    if (entry.coverage != 16'h0 && entry.blend[26]) begin
      factors_seen[0][entry.blend[3:0]] = 1'b1;
      factors_seen[1][entry.blend[7:4]] = 1'b1;
      factors_seen[2][entry.blend[14:11]] = 1'b1;
      factors_seen[3][entry.blend[18:15]] = 1'b1;
      color_ops_seen[entry.blend[10:8]] = 1'b1;
      alpha_ops_seen[entry.blend[21:19]] = 1'b1;
    end

    latency = int'(cycle - entry.accepted - 1);
    if (entry.uncontended && !entry.missed) begin
      latency_samples[entry.kind]++;
      latency_last = latency;
      if (latency > latency_max[entry.kind]) latency_max[entry.kind] = latency;
      if (entry.kind == KIND_REDUCED && latency != 4) fail($sformatf("uncontended reduced hit took %0d cycles, not 4", latency));
      if (entry.kind != KIND_REDUCED && latency != 7) fail($sformatf("uncontended expanded or partial hit took %0d cycles, not 7", latency));
    end
  endfunction

  function automatic void take_accept();
    request_t entry;
    if (!(req_valid && req_ready)) return;
    last_progress = cycle;
    if (waiting.size() == 0) begin
      fail("request accepted while the bench had none");
      return;
    end
    entry = waiting.pop_front();
    if (entry.tile != req_tile || entry.index != req_index) fail("bench driver out of step");
    if (entry.due != 0 && entry.due != cycle) begin
      fail($sformatf("request %0d accepted at edge %0d, planned for %0d", entry.index, cycle, entry.due));
    end
    entry.accepted = cycle;
    accept_edge[entry.index] = cycle;
    entry.missed = 1'b0;
    entry.uncontended = pending.size() == 0 && !fill_active && !wb_active && resident[entry.tile];
    entry.cold = !resident[entry.tile] && !(fill_active && fill_tile == entry.tile);
    touch_hit(entry.tile);
    if (coverage_partial(entry.coverage)) entry.kind = KIND_PARTIAL;
    else if (quad_expanded[entry.tile][entry.quad]) entry.kind = KIND_EXPANDED;
    else entry.kind = KIND_REDUCED;
    pending.push_back(entry);
    count_accepted++;
    if (measure_armed && !measuring && measure_skip > 0) begin
      measure_skip--;
    end else if (measure_armed && !measuring) begin
      measure_armed = 1'b0;
      measuring = 1'b1;
      measure_start = cycle;
      measure_start_time = $realtime;
      measure_count = 0;
      measure_misses = 0;
      measure_starved = 1'b0;
    end
    if (measuring) measure_count++;
  endfunction

  function automatic void count_events();
    if (ctl_hit) count_hit++;
    if (ctl_miss) count_miss++;
    if (ctl_evict) count_evict++;
  endfunction

  function automatic void finish_command();
    if (wb_active) fail("command ended with a write-back half sent");
    if (fill_active) fail("command ended with a fill running");
    if (cmd_kind == CMD_FLUSH) begin
      for (int t = 0; t < TILES; t++) begin
        if (dirty[t]) fail($sformatf("flush left written tile %03h without a write-back", t));
      end
      invalidate_all();
      compare_all("after flush");
    end else begin
      invalidate_all();
      resync_model();
    end
    cmd_active = 1'b0;
    cmd_finished++;
  endfunction

  function automatic void run_command();
    if (!cmd_active) return;
    if (cycle >= cmd_pulse_edge + 3 && !ctl_busy) finish_command();
  endfunction

  // outputs with the bank's registered reset applied
  function automatic void check_quiet();
    if (req_ready !== 1'b0) fail("req_ready high in reset");
    if (ret_valid !== 1'b0) fail("ret_valid in reset");
    if (miss_valid !== 1'b0) fail("miss_valid in reset");
    if (evict_valid !== 1'b0) fail("evict_valid in reset");
    if (ctl_hit !== 1'b0 || ctl_miss !== 1'b0 || ctl_evict !== 1'b0) fail("event pulse in reset");
  endfunction

  function automatic void check_levels();
    if ($isunknown({req_ready, ret_valid, miss_valid, evict_valid, ctl_busy, ctl_hit, ctl_miss, ctl_evict})) begin
      fail("control output unknown after reset");
    end
    if (ctl_busy && req_ready) fail("req_ready high while ctl_busy");
    if (ctl_busy && !cmd_active) fail("ctl_busy high with no command");
    if (ret_valid && $isunknown(ret_index)) fail("ret_index unknown");
    if (miss_valid && $isunknown(miss_tile)) fail("miss_tile unknown");
    if (evict_valid && $isunknown({evict_data, evict_tile, evict_mode, evict_plane, evict_quad})) fail("eviction word unknown");
  endfunction

  // The bank is empty after a reset, so it takes a request as soon as its registered reset
  // and the ready flop allow, which is the second edge after rst_n is sampled high.
  function automatic void check_release();
    if (!live || was_live) return;
    if (req_ready !== 1'b1) fail("req_ready low in the first cycle after reset");
    if (req_valid && req_ready) release_accepts++;
  endfunction

  // A write-back picks its victim only after the pipeline has drained, so ctl_evict comes at
  // least one edge after the ret_valid of the last request ahead of the miss.
  function automatic void check_drain();
    if (ctl_evict && ret_valid) fail("write-back started while the last write of a request was still in W");
    if (ctl_evict && !cmd_active && cycle - last_ret <= 3) drained_evictions++;
    if (ret_valid) last_ret = cycle;

    // The bank reads the words of a write-back only with W empty, so no request retires from
    // ctl_evict to the last eviction word.
    if (ctl_evict) writeback_open = 1'b1;
    writeback_drained: assert (!(ret_valid && writeback_open))
      else fail($sformatf("request %0d retired during a write-back", ret_index));
  endfunction

  // After the bank's reset the first eviction word has quad 0, and from that word on
  // evict_mode changes only with a quad-0 word. The bank's reset is rst_n registered once.
  function automatic void check_evict_port();
    bit quad_0_word;
    quad_0_word = evict_valid === 1'b1 && evict_quad == 2'd0;
    if (bank_reset_seen) begin
      if (!bank_reset && evict_valid === 1'b1 && !quad_0_word) begin
        evict_quad_0_first: assert (evict_mode_locked)
          else fail($sformatf("eviction port: quad %0d sent before any quad-0 word since reset", evict_quad));
      end
      if (evict_mode_locked && !quad_0_word) begin
        evict_mode_with_quad_0: assert (evict_mode === evict_last_mode)
          else fail($sformatf("eviction port: mode changed from %0d to %0d without a quad-0 word", evict_last_mode,
                              evict_mode));
      end
    end
    evict_last_mode = evict_mode;
    if (bank_reset) evict_mode_locked = 1'b0;
    else if (quad_0_word) evict_mode_locked = 1'b1;
    if (bank_reset) bank_reset_seen = 1'b1;
    bank_reset = !rst_n;
  endfunction

  // drivers
  function automatic void drive_request(bit accepted);
    bit keep;
    keep = req_valid && !accepted && waiting.size() > 0;
    if (keep) return;
    if (waiting.size() > 0 && pending.size() < PENDING_LIMIT && !cmd_active && cmd_request == CMD_NONE &&
        cycle + 1 >= waiting[0].due && int'(random_range(99, 0)) >= idle_pct) begin
      req_valid <= 1'b1;
      req_color <= waiting[0].color;
      req_coverage <= waiting[0].coverage;
      req_tile <= waiting[0].tile;
      req_quad <= waiting[0].quad;
      req_blend <= waiting[0].blend;
      req_const <= waiting[0].const_color;
      req_index <= waiting[0].index;
    end else begin
      req_valid <= 1'b0;
    end
  endfunction

  function automatic void drive_fill();
    fill_word_t word;
    if (live && fill_words.size() > 0 && fill_words[0].due <= cycle) begin
      word = fill_words.pop_front();
      fill_valid <= 1'b1;
      fill_data <= word.data;
      fill_plane <= word.plane;
      fill_quad <= word.quad;
      fill_mode <= word.mode;
      if (fill_words.size() == 0) fill_finishing = 1'b1;
    end else begin
      fill_valid <= 1'b0;
    end
  endfunction

  function automatic void drive_credit();
    if (live && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      evict_credit <= 1'b1;
    end else begin
      evict_credit <= 1'b0;
    end
  endfunction

  function automatic void drive_command();
    ctl_flush <= 1'b0;
    ctl_clear <= 1'b0;
    if (live && cmd_request != CMD_NONE && !cmd_active) begin
      if (cmd_request == CMD_FLUSH) ctl_flush <= 1'b1;
      else ctl_clear <= 1'b1;
      cmd_kind = cmd_request;
      cmd_request = CMD_NONE;
      cmd_active = 1'b1;
      cmd_pulse_edge = cycle + 1;
    end
  endfunction

  // every edge
  always @(posedge clk) begin
    bit accepted;
    cycle++;
    accepted = 1'b0;
    check_evict_port();
    live = rst_n && seen_reset_1 && seen_reset_2;
    if (rst_n && !seen_reset_1 && req_valid) release_requests++;
    if (!rst_n && seen_reset_1) start_reset();
    if (!seen_reset_2) check_quiet();
    check_release();
    was_live = live;
    if (live) begin
      check_levels();
      check_drain();
      finish_fill();
      take_ret();
      take_evict();
      give_credit();
      take_miss();
      accepted = req_valid && req_ready;
      take_accept();
      count_events();
      run_command();
      if (measuring && cycle >= measure_start + measure_length - 1) begin
        measuring = 1'b0;
        measure_done = 1'b1;
        measure_end_time = $realtime;
      end
      if (measuring && waiting.size() == 0) measure_starved = 1'b1;
    end
    drive_request(accepted);
    drive_fill();
    drive_credit();
    drive_command();
    if (cycle > RUN_LIMIT) begin
      $display("ERROR cycle %0d: watchdog, run limit reached", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (live && (pending.size() > 0 || fill_active || wb_active || cmd_active) && cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR cycle %0d: watchdog, no progress for %0d cycles (pending %0d, fill %0d, write-back %0d, command %0d)",
               cycle, STALL_LIMIT, pending.size(), fill_active, wb_active, cmd_active);
      $display("BENCH FAIL");
      $finish;
    end
    seen_reset_2 = seen_reset_1;
    seen_reset_1 = rst_n;
  end

  // stimulus helpers
  function automatic logic [127:0] random_color();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [26:0] random_blend();
    logic [26:0] blend;
    blend = 27'(random32());
    if (random_range(3, 0) != 0) blend[26] = 1'b1;
    if (random_range(3, 0) != 0) blend[25:22] = 4'hF;
    return blend;
  endfunction

  // every pixel all covered or not at all, so a reduced quad stays reduced
  function automatic logic [15:0] whole_pixel_coverage();
    logic [15:0] coverage;
    if (random_range(3, 0) != 0) return 16'hFFFF;
    for (int p = 0; p < 4; p++) coverage[4*p +: 4] = (random_range(3, 0) != 0) ? 4'hF : 4'h0;
    return coverage;
  endfunction

  function automatic logic [15:0] partial_coverage();
    logic [15:0] coverage;
    do begin
      coverage = 16'(random32());
    end while (!coverage_partial(coverage));
    return coverage;
  endfunction

  function automatic void push(logic [11:0] tile, int quad, logic [127:0] color, logic [15:0] coverage,
                               logic [26:0] blend, logic [31:0] const_color);
    request_t entry;
    entry.color = color;
    entry.coverage = coverage;
    entry.tile = tile;
    entry.quad = 2'(quad);
    entry.blend = blend;
    entry.const_color = const_color;
    entry.index = 5'(sequence_number);
    entry.accepted = 0;
    entry.uncontended = 1'b0;
    entry.missed = 1'b0;
    entry.kind = KIND_REDUCED;
    entry.due = 0;
    accept_edge[entry.index] = -1;
    retire_edge[entry.index] = -1;
    sequence_number++;
    waiting.push_back(entry);
  endfunction

  // request taken exactly at the given edge
  function automatic int push_at(longint due, logic [11:0] tile, int quad, logic [15:0] coverage);
    push(tile, quad, random_color(), coverage, BLEND_OVER, random32());
    waiting[$].due = due;
    return int'(waiting[$].index);
  endfunction

  function automatic void push_whole(logic [11:0] tile, int quad);
    push(tile, quad, random_color(), whole_pixel_coverage(), random_blend(), random32());
  endfunction

  function automatic void push_full(logic [11:0] tile, int quad);
    push(tile, quad, random_color(), 16'hFFFF, random_blend(), random32());
  endfunction

  function automatic void push_partial(logic [11:0] tile, int quad);
    push(tile, quad, random_color(), partial_coverage(), random_blend(), random32());
  endfunction

  // Covered samples take the source color, so the pixel's samples differ
  function automatic void push_split(logic [11:0] tile, int quad);
    push(tile, quad, random_color(), partial_coverage(), 27'h3C0_0000, random32());
  endfunction

  // Every sample of the quad takes the source color, so its pixels become equal again
  function automatic void push_flatten(logic [11:0] tile, int quad);
    push(tile, quad, random_color(), 16'hFFFF, 27'h3C0_0000, random32());
  endfunction

  // Blend boundary cases. A request gets, in every pixel and channel, its own op result x
  // at a rounding step (255k+127 and 255k+128), around zero or at the top of the clamp range,
  // or for MIN and MAX a source within one of the destination. A flatten request ahead of it
  // sets the destination, and every such quad is written only once before it is compared.

  // own channel value a factor reads: 1 the source, 2 the destination, 0 neither
  function automatic int factor_reads(logic [3:0] code, int channel);
    if (channel == 3) begin
      if (code >= 4'd2 && code <= 4'd5) return 1;
      if (code >= 4'd6 && code <= 4'd9) return 2;
      return 0;
    end
    if (code == 4'd2 || code == 4'd3) return 1;
    if (code == 4'd6 || code == 4'd7) return 2;
    return 0;
  endfunction

  function automatic int edge_target(output int category);
    int pick;
    int k;
    pick = random_range(99, 0);
    if (pick < 30) begin
      category = EDGE_LOW;
      return 255 * random_range(15, 0) + 127;
    end
    if (pick < 60) begin
      category = EDGE_HIGH;
      return 255 * random_range(254, 240) + 128;
    end
    if (pick < 78) begin
      category = EDGE_MIDDLE;
      return 255 * random_range(254, 0) + 127 + random_range(1, 0);
    end
    if (pick < 89) begin
      int near_zero [9] = '{-65025, -129, -128, -1, 0, 1, 127, 128, 255};
      category = EDGE_ZERO;
      return near_zero[random_range(8, 0)];
    end
    category = EDGE_CLAMP;
    case (random_range(5, 0))
      0: return 65152;
      1: return 65153;
      2: return 130050;
      3: return 65025;
      4: return random_range(130050, 65153);
      default: begin
        k = random_range(509, 256);
        return 255 * k + 127 + random_range(1, 0);
      end
    endcase
  endfunction

  // Set the channel's source and destination so that x equals the target. One of the two
  // is walked and the other solved, so a pair of factors that reads both is not solved.
  function automatic bit solve_lane(int channel, int target, logic [26:0] blend, logic [31:0] const_color,
                                    inout logic [31:0] src, inout logic [31:0] dst);
    logic [3:0] src_code;
    logic [3:0] dst_code;
    logic [2:0] op;
    int reads;
    int start;
    int stride;
    int value;
    int other;
    int term;
    int factor;
    int need;
    src_code = (channel == 3) ? blend[14:11] : blend[3:0];
    dst_code = (channel == 3) ? blend[18:15] : blend[7:4];
    op = (channel == 3) ? blend[21:19] : blend[10:8];
    reads = factor_reads(src_code, channel) | factor_reads(dst_code, channel);
    if (reads == 3) return 1'b0;
    start = random_range(255, 0);
    stride = 2 * random_range(127, 0) + 1;
    for (int i = 0; i < 256; i++) begin
      value = (start + i * stride) % 256;
      if (reads == 1) begin
        src[8*channel +: 8] = 8'(value);
        term = value * int'(blend_factor(src_code, channel, src, dst, const_color));
        factor = int'(blend_factor(dst_code, channel, src, dst, const_color));
        case (op)
          3'd1: need = term - target;
          3'd2: need = target + term;
          default: need = target - term;
        endcase
      end else begin
        dst[8*channel +: 8] = 8'(value);
        term = value * int'(blend_factor(dst_code, channel, src, dst, const_color));
        factor = int'(blend_factor(src_code, channel, src, dst, const_color));
        case (op)
          3'd1: need = target + term;
          3'd2: need = term - target;
          default: need = target - term;
        endcase
      end
      if (factor == 0) begin
        if (need != 0) continue;
        other = random_range(255, 0);
      end else begin
        if (need < 0 || need % factor != 0 || need / factor > 255) continue;
        other = need / factor;
      end
      if (reads == 1) dst[8*channel +: 8] = 8'(other);
      else src[8*channel +: 8] = 8'(other);
      if (blend_sum(channel, src, dst, blend, const_color) != target) fail("bench lane solver missed its target");
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void edge_lane(int pixel, int channel, logic [26:0] blend, logic [31:0] const_color,
                                    inout logic [31:0] src, inout logic [31:0] dst);
    logic [2:0] op;
    int category;
    int target;
    int value;
    op = (channel == 3) ? blend[21:19] : blend[10:8];
    if (op == 3'd3 || op == 3'd4) begin
      value = random_range(255, 0);
      dst[8*channel +: 8] = 8'(value);
      value = value + random_range(1, 0) - random_range(1, 0);
      if (value < 0) value = 1;
      if (value > 255) value = 254;
      src[8*channel +: 8] = 8'(value);
      edge_cases[pixel][channel][EDGE_ORDER]++;
      return;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      target = edge_target(category);
      if (solve_lane(channel, target, blend, const_color, src, dst)) begin
        edge_cases[pixel][channel][category]++;
        return;
      end
    end
    edge_unsolved++;
  endfunction

  function automatic logic [2:0] edge_op();
    int pick;
    pick = random_range(99, 0);
    if (pick < 75) return 3'(random_range(2, 0));
    if (pick < 85) return 3'(random_range(7, 5));
    return 3'(random_range(4, 3));
  endfunction

  // a factor pair that the lane solver can meet
  function automatic void edge_codes(int channel, output logic [3:0] src_code, output logic [3:0] dst_code);
    do begin
      src_code = 4'(random32());
      dst_code = 4'(random32());
    end while ((factor_reads(src_code, channel) | factor_reads(dst_code, channel)) == 3);
  endfunction

  function automatic void push_edges(logic [11:0] tile, int quad);
    logic [26:0] blend;
    logic [31:0] const_color;
    logic [127:0] src_quad;
    logic [127:0] dst_quad;
    logic [31:0] src;
    logic [31:0] dst;
    blend = '0;
    blend[26] = 1'b1;
    blend[25:22] = 4'hF;
    edge_codes(0, blend[3:0], blend[7:4]);
    blend[10:8] = edge_op();
    edge_codes(3, blend[14:11], blend[18:15]);
    blend[21:19] = edge_op();
    const_color = random32();
    for (int p = 0; p < 4; p++) begin
      src = random32();
      dst = random32();
      for (int c = 3; c >= 0; c--) edge_lane(p, c, blend, const_color, src, dst);
      src_quad[32*p +: 32] = src;
      dst_quad[32*p +: 32] = dst;
    end
    push(tile, quad, dst_quad, 16'hFFFF, 27'h3C0_0000, random32());
    push(tile, quad, src_quad, 16'hFFFF, blend, const_color);
  endfunction

  // every pixel and channel met each kind of boundary
  function automatic void edge_report(bit required);
    int fewest [6];
    for (int k = 0; k < 6; k++) begin
      fewest[k] = 1 << 30;
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          if (edge_cases[p][c][k] < fewest[k]) fewest[k] = edge_cases[p][c][k];
          if (required && edge_cases[p][c][k] == 0) begin
            fail($sformatf("pixel %0d channel %0d had no blend boundary case of kind %0d", p, c, k));
          end
        end
      end
    end
    $display("blend boundary cases, fewest in a pixel and channel: low %0d, high %0d, middle %0d, zero %0d, clamp %0d, min and max %0d; %0d lanes unsolved",
             fewest[EDGE_LOW], fewest[EDGE_HIGH], fewest[EDGE_MIDDLE], fewest[EDGE_ZERO], fewest[EDGE_CLAMP],
             fewest[EDGE_ORDER], edge_unsolved);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        $display("ERROR cycle %0d: watchdog, bank never went idle", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end while (waiting.size() > 0 || pending.size() > 0 || req_valid || fill_active || wb_active || cmd_active ||
               cmd_request != CMD_NONE || credit_due.size() > 0);
  endtask

  task automatic command(int kind);
    int finished;
    wait_idle();
    finished = cmd_finished;
    cmd_request = kind;
    while (cmd_finished == finished) @(posedge clk);
    @(posedge clk);
  endtask

  // One request alone in the bank, so its latency counts
  task automatic probe(logic [11:0] tile, int quad, bit partial);
    wait_idle();
    wait_cycles(2);
    if (partial) push_partial(tile, quad);
    else push_whole(tile, quad);
    wait_idle();
  endtask

  // The window opens at the ninth acceptance, once the pipeline runs full
  task automatic measure(int length);
    measure_skip = 8;
    measure_length = length;
    measure_done = 1'b0;
    measure_armed = 1'b1;
    while (!measure_done) @(posedge clk);
    if (measure_starved) fail("throughput window ran out of requests");
  endtask

  function automatic string rate_text(int count, int length);
    return $sformatf("%0d.%03d", count / length, ((count % length) * 1000) / length);
  endfunction

  task automatic rate_figure(string name, real target);
    real rate;
    rate = real'(measure_count) / real'(measure_length);
    $display("FIGURE %s %s", name, rate_text(measure_count, measure_length));
    $display("window %0d cycles, %0d quads accepted, %0d misses", measure_length, measure_count, measure_misses);
    if (rate < target) fail($sformatf("%s %s below %0.2f", name, rate_text(measure_count, measure_length), target));
  endtask

  task automatic latency_figure(int kind, int limit);
    if (latency_samples[kind] == 0) begin
      fail("no uncontended hit of the measured kind");
      return;
    end
    $display("FIGURE hit_latency_cycles %0d", latency_max[kind]);
    if (latency_max[kind] > limit) fail($sformatf("hit latency %0d above %0d", latency_max[kind], limit));
  endtask

  // Bring tiles into the bank with whole-pixel quads
  task automatic warm(logic [11:0] tiles[$]);
    foreach (tiles[i]) begin
      push_full(tiles[i], 0);
      wait_idle();
      for (int q = 1; q < 4; q++) push_full(tiles[i], q);
    end
    wait_idle();
  endtask

  // Give a tile random reduced contents in L2 and bring it in clean, with every quad except
  // the given one still at location 0 from the fill. Distinct words make a read of the wrong
  // word show in the data.
  task automatic load_clean(logic [11:0] tile, int quad);
    if (resident[tile]) fail($sformatf("tile %03h already in the bank", tile));
    image_mode[tile] = REF_REDUCED;
    image_planes[tile] = '0;
    for (int q = 0; q < 4; q++) image_planes[tile][0][q] = random_color();
    model.put(int'(tile), tile_from_l2(REF_REDUCED, image_planes[tile], CLEAR_COLOR));
    push(tile, quad, random_color(), 16'h0000, BLEND_OVER, random32());
    wait_idle();
  endtask

  // Latency of a timed request, with its edges counted from the start a of its sequence
  function automatic void check_latency(string name, string what, int index, longint start, int expected);
    int measured;
    if (accept_edge[index] < 0 || retire_edge[index] < 0) begin
      fail($sformatf("%s: %s was never retired", name, what));
      return;
    end
    measured = int'(retire_edge[index] - accept_edge[index] - 1);
    $display("CHECK %s %s accepted a+%0d, last write a+%0d, latency %0d, expected %0d", name, what,
             accept_edge[index] - start, retire_edge[index] - 1 - start, measured, expected);
    if (measured != expected) fail($sformatf("%s: %s took %0d cycles, expected %0d", name, what, measured, expected));
  endfunction

  task automatic check_tiles(string name);
    int errors_before;
    errors_before = errors;
    command(CMD_FLUSH);
    if (errors == errors_before) $display("CHECK %s tiles after flush match the model", name);
    else $display("CHECK %s tiles after flush differ from the model", name);
  endtask

  // Half of the write at a+4+k by an expanded or partial quad taken at a into an empty
  // pipeline. With no fixed-half write in W its first plane is in half 1, whatever the quad.
  function automatic int plane_write_half(int quad, int k);
    return (1 + k) % 2;
  endfunction

  // A reduced quad of another line taken at a+4 reads at a+5, in the cycle of the second plane
  // write. Its word comes fresh from the fill, so it lies in half quad[0].
  task automatic plane_write_meet(bit partial, int first_quad, int second_quad, int tag);
    string name;
    logic [11:0] first_tile;
    logic [11:0] second_tile;
    longint start;
    int first;
    int second;
    bit meets;
    string first_kind;
    string relation;
    first_kind = partial ? "partial" : "expanded";
    name = $sformatf("%s_q%0d_then_half%0d", first_kind, first_quad, second_quad % 2);
    first_tile = tile_at(4, tag);
    second_tile = tile_at(5, tag);
    load_clean(first_tile, 3);
    load_clean(second_tile, 3);
    if (!partial) begin
      push_split(first_tile, first_quad);
      wait_idle();
    end
    wait_cycles(2);
    start = cycle + 2;
    first = push_at(start, first_tile, first_quad, partial ? 16'h0001 : 16'hFFFF);
    second = push_at(start + 4, second_tile, second_quad, 16'hFFFF);
    wait_idle();
    meets = (second_quad % 2) == plane_write_half(first_quad, 1);
    relation = meets ? "meets" : "misses";
    $display("CHECK %s %s quad %0d, then reduced quad %0d in half %0d, which %s the plane 1 write", name, first_kind,
             first_quad, second_quad, second_quad % 2, relation);
    check_latency(name, {first_kind, " quad"}, first, start, 7);
    check_latency(name, "reduced quad", second, start, meets ? 5 : 4);
    check_tiles(name);
  endtask

  task automatic reset_bank(int cycles);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    rst_n <= 1'b1;
  endtask

  // runs
  task automatic run_workload();
    logic [11:0] tiles[$];
    for (int set = 0; set < 8; set++) begin
      for (int tag = 0; tag < 4; tag++) tiles.push_back(tile_at(set, tag + 8));
    end
    warm(tiles);
    for (int i = 0; i < 2400; i++) push_whole(tiles[random_range(31, 0)], random_range(3, 0));
    measure(2000);
    rate_figure("quads_per_cycle", 1.0);
    $display("FIGURE window_start_ns %0.1f", measure_start_time);
    $display("FIGURE window_end_ns %0.1f", measure_end_time);
    wait_idle();
    for (int i = 0; i < 8; i++) probe(tiles[random_range(31, 0)], random_range(3, 0), 1'b0);
    latency_figure(KIND_REDUCED, 4);

    // blend boundaries, after the window
    for (int round = 0; round < 2; round++) begin
      if (round > 0) command(CMD_FLUSH);
      foreach (tiles[i]) begin
        for (int q = 0; q < 4; q++) push_edges(tiles[i], q);
      end
      wait_idle();
    end
    edge_report(1'b1);
  endtask

  task automatic run_same_word();
    logic [11:0] tiles[$];
    tiles.push_back(tile_at(5, 17));
    warm(tiles);
    for (int i = 0; i < 600; i++) push_whole(tiles[0], 2);
    measure(500);
    rate_figure("quads_per_cycle", 1.0);
  endtask

  task automatic run_sparse_quads();
    logic [11:0] tiles[$];
    int order [3] = '{0, 1, 3};
    for (int i = 0; i < 12; i++) tiles.push_back(tile_at(i % 8, 20 + i / 8));
    foreach (tiles[i]) begin
      foreach (order[j]) push_full(tiles[i], order[j]);
    end
    wait_idle();
    for (int round = 0; round < 17; round++) begin
      foreach (tiles[i]) begin
        foreach (order[j]) push_whole(tiles[i], order[j]);
      end
    end
    measure(500);
    rate_figure("quads_per_cycle", 1.0);
  endtask

  // Interleaved Z-order streams, each over its own tiles
  task automatic run_streams(int streams);
    logic [11:0] tiles[$];
    for (int s = 0; s < streams; s++) begin
      for (int i = 0; i < 6; i++) tiles.push_back(tile_at((s * 6 + i) % 8, 40 + (s * 6 + i) / 8));
    end
    warm(tiles);
    for (int step = 0; step < 640 / streams; step++) begin
      for (int s = 0; s < streams; s++) push_whole(tiles[s * 6 + (step / 4) % 6], step % 4);
    end
    measure(500);
    rate_figure("quads_per_cycle", 1.0);
  endtask

  task automatic run_expanded();
    logic [11:0] tiles[$];
    for (int i = 0; i < 8; i++) tiles.push_back(tile_at(i, 3));
    warm(tiles);
    foreach (tiles[i]) begin
      for (int q = 0; q < 4; q++) push_partial(tiles[i], q);
    end
    wait_idle();
    for (int i = 0; i < 240; i++) push_whole(tiles[random_range(7, 0)], random_range(3, 0));
    measure(400);
    rate_figure("expanded_quads_per_cycle", 0.25);
    wait_idle();
    for (int i = 0; i < 6; i++) probe(tiles[random_range(7, 0)], random_range(3, 0), 1'b0);
    latency_figure(KIND_EXPANDED, 7);

    // reduced reads against the plane writes of an expanded quad
    command(CMD_FLUSH);
    plane_write_meet(1'b0, 0, 1, 60);
    plane_write_meet(1'b0, 0, 0, 61);
    plane_write_meet(1'b0, 1, 0, 62);
    plane_write_meet(1'b0, 1, 1, 63);
    expanded_after_partial();
  endtask

  // The expanded quad's first read comes while the partial quad ahead of it writes plane 2
  task automatic expanded_after_partial();
    logic [11:0] tile;
    longint start;
    int full;
    int split;
    int expanded;
    tile = tile_at(6, 64);
    load_clean(tile, 3);
    wait_cycles(2);
    start = cycle + 2;
    full = push_at(start, tile, 0, 16'hFFFF);
    split = push_at(start + 1, tile, 0, 16'h0001);
    expanded = push_at(start + 6, tile, 0, 16'hFFFF);
    wait_idle();
    check_latency("expanded_read_meets_plane_write", "quad 0 full", full, start, 4);
    check_latency("expanded_read_meets_plane_write", "quad 0 coverage 0001", split, start, 7);
    check_latency("expanded_read_meets_plane_write", "quad 0 expanded", expanded, start, 7);

    // alternating expanded quads 0 and 1 of the same tile
    push_split(tile, 1);
    wait_idle();
    for (int i = 0; i < 130; i++) push(tile, i % 2, random_color(), 16'hFFFF, BLEND_OVER, random32());
    measure(400);
    $display("CHECK expanded_read_meets_plane_write expanded_quads_per_cycle %s",
             rate_text(measure_count, measure_length));
    if (measure_count * 4 < measure_length) fail("alternating expanded quads run below one in four cycles");
    check_tiles("expanded_read_meets_plane_write");
  endtask

  task automatic run_partial();
    logic [11:0] tiles[$];
    for (int i = 0; i < 6; i++) tiles.push_back(tile_at(i, 9));
    warm(tiles);

    // alone on resident reduced tiles
    for (int i = 0; i < 4; i++) probe(tiles[i], i, 1'b1);
    latency_figure(KIND_PARTIAL, 7);

    // full quad then partial quad on one tile, back to back
    wait_idle();
    push_full(tiles[4], 0);
    push_split(tiles[4], 1);
    push_full(tiles[4], 2);
    push_partial(tiles[4], 2);
    push_full(tiles[4], 2);
    push_partial(tiles[4], 3);
    push_partial(tiles[4], 3);
    push_full(tiles[5], 1);
    push_partial(tiles[5], 1);
    push_full(tiles[5], 0);
    wait_idle();
    command(CMD_FLUSH);
    if (image_mode[tiles[4]] != REF_EXPANDED) fail("full-then-partial tile not written back expanded");

    // the pair again with the tile back in from L2
    push_full(tiles[4], 0);
    push_partial(tiles[4], 0);
    push_flatten(tiles[5], 1);
    push_partial(tiles[5], 2);
    wait_idle();

    // reduced reads against the plane writes of a partial quad
    command(CMD_FLUSH);
    plane_write_meet(1'b1, 0, 1, 70);
    plane_write_meet(1'b1, 0, 0, 71);
    plane_write_meet(1'b1, 1, 2, 72);
    plane_write_meet(1'b1, 1, 1, 74);
    reduced_after_partial();
  endtask

  // Quad 1 is read in the cycle of the partial quad's plane 3 write, in the same half (1)
  task automatic reduced_after_partial();
    logic [11:0] tile;
    longint start;
    int full;
    int split;
    int next;
    tile = tile_at(6, 73);
    load_clean(tile, 3);
    wait_cycles(2);
    start = cycle + 2;
    full = push_at(start, tile, 0, 16'hFFFF);
    split = push_at(start + 1, tile, 0, 16'h0001);
    next = push_at(start + 6, tile, 1, 16'hFFFF);
    wait_idle();
    check_latency("reduced_read_meets_plane_write", "quad 0 full", full, start, 4);
    check_latency("reduced_read_meets_plane_write", "quad 0 coverage 0001", split, start, 7);
    check_latency("reduced_read_meets_plane_write", "quad 1", next, start, 5);
    check_tiles("reduced_read_meets_plane_write");
  endtask

  // Ten tags on one set, with write-backs of both modes and credits held back
  task automatic run_miss_evict();
    logic [11:0] tiles[$];
    for (int tag = 0; tag < 10; tag++) tiles.push_back(tile_at(6, 100 + tag));
    credit_delay_min = 1;
    credit_delay_max = 8;
    for (int round = 0; round < 3; round++) begin
      foreach (tiles[i]) begin
        case ((i + round) % 5)
          0: for (int q = 0; q < 4; q++) push_full(tiles[i], q);
          1: begin
            push_partial(tiles[i], 1);
            push_whole(tiles[i], 3);
          end
          2: begin
            push_partial(tiles[i], 0);
            push_partial(tiles[i], 2);
            push_flatten(tiles[i], 0);
            push_flatten(tiles[i], 2);
          end
          3: push(tiles[i], 1, random_color(), 16'h0000, random_blend(), random32());
          default: push(tiles[i], 2, random_color(), 16'hFFFF, 27'h0000_000, random32());
        endcase
      end
      wait_idle();
    end

    // credits withheld across a run of misses
    credit_hold_until = cycle + 300;
    foreach (tiles[i]) begin
      push_partial(tiles[i], i % 4);
      push_whole(tiles[(i + 5) % 10], 0);
    end
    wait_idle();
    if (cycle < credit_hold_until) fail("credits withheld, yet the misses finished");
    credit_hold_until = 0;

    // one request at a time, so every victim can be predicted
    command(CMD_FLUSH);
    victim_checks = 0;
    tiles.delete();
    for (int tag = 0; tag < 6; tag++) tiles.push_back(tile_at(4, 300 + tag));
    for (int i = 0; i < 64; i++) begin
      case (random_range(3, 0))
        0: push(tiles[random_range(5, 0)], random_range(3, 0), random_color(), 16'h0000, random_blend(), random32());
        1: push(tiles[random_range(5, 0)], random_range(3, 0), random_color(), 16'hFFFF, 27'h0000_000, random32());
        default: push_whole(tiles[random_range(5, 0)], random_range(3, 0));
      endcase
      wait_idle();
    end
    if (victim_checks < 8) fail($sformatf("only %0d victims were predicted", victim_checks));

    // a lone hit right ahead of a miss whose victim is dirty
    drained_evictions = 0;
    tiles.delete();
    for (int tag = 0; tag < 6; tag++) tiles.push_back(tile_at(5, 320 + tag));
    for (int i = 0; i < 24; i++) begin
      logic [11:0] hit;
      logic [11:0] missing;
      hit = tiles[0];
      missing = tiles[0];
      foreach (tiles[t]) begin
        if (resident[tiles[t]]) hit = tiles[t];
        else missing = tiles[t];
      end
      push_full(hit, random_range(3, 0));
      push_full(missing, random_range(3, 0));
      wait_idle();
      wait_cycles(2);
    end
    if (drained_evictions < 4) fail($sformatf("only %0d write-backs started right behind a hit", drained_evictions));

    $display("write-backs %0d (reduced %0d, expanded %0d), misses with a dirty victim %0d, with a clean victim %0d",
             writebacks, reduced_writebacks, expanded_writebacks, dirty_victims, clean_victims);
    $display("victims checked against the pseudo-LRU order %0d", victim_checks);
    if (reduced_writebacks == 0 || expanded_writebacks == 0) fail("write-backs of both modes not seen");
    if (dirty_victims == 0) fail("no miss with a dirty victim");
    if (clean_victims == 0) fail("no miss with a clean victim: requests without coverage or write mask left no line clean");
  endtask

  task automatic run_refill_expanded();
    logic [11:0] tiles[$];
    logic [11:0] others[$];
    tiles.push_back(tile_at(2, 30));
    tiles.push_back(tile_at(2, 31));
    for (int tag = 0; tag < 4; tag++) others.push_back(tile_at(2, 40 + tag));
    warm(tiles);
    push_split(tiles[0], 2);
    push_partial(tiles[0], 2);
    push_split(tiles[1], 0);
    wait_idle();

    // tiles[0] leaves by conflict, tiles[1] by flush
    foreach (others[i]) push_full(others[i], i);
    wait_idle();
    if (image_mode[tiles[0]] != REF_EXPANDED) fail("expanded tile not written back expanded on a conflict miss");
    command(CMD_FLUSH);
    if (image_mode[tiles[1]] != REF_EXPANDED) fail("expanded tile not written back expanded on a flush");

    // refill with mode 2'b10 and blend again
    for (int i = 0; i < 2; i++) begin
      for (int q = 0; q < 4; q++) push_whole(tiles[i], q);
      push_partial(tiles[i], 3);
    end
    wait_idle();
    if (expanded_fills < 2) fail("no fill with mode EXPANDED");
    command(CMD_FLUSH);
    for (int i = 0; i < 2; i++) begin
      for (int q = 0; q < 4; q++) push_flatten(tiles[i], q);
    end
    wait_idle();
    command(CMD_FLUSH);
    if (image_mode[tiles[0]] != REF_REDUCED) fail("flattened expanded tile not written back reduced");
  endtask

  task automatic random_traffic(int count, int tags);
    int choice;
    logic [11:0] tile;
    for (int i = 0; i < count; i++) begin
      tile = tile_at(random_range(7, 0), 200 + random_range(tags - 1, 0));
      choice = random_range(99, 0);
      if (choice < 50) push_full(tile, random_range(3, 0));
      else if (choice < 70) push_whole(tile, random_range(3, 0));
      else if (choice < 88) push_partial(tile, random_range(3, 0));
      else if (choice < 94) push_flatten(tile, random_range(3, 0));
      else push(tile, random_range(3, 0), random_color(), 16'(random32()), random_blend(), random32());
    end
  endtask

  // A line written after a reset gives the exact uncontended latencies
  task automatic probe_exact(logic [11:0] tile, int quad, bit partial);
    int expected;
    expected = (partial || quad_expanded[tile][quad]) ? 7 : 4;
    latency_last = -1;
    probe(tile, quad, partial);
    if (latency_last != expected) fail($sformatf("tile %03h probe after reset measured no uncontended latency", tile));
  endtask

  task automatic run_reset_mid();
    logic [11:0] tile;
    idle_pct = 10;
    credit_delay_max = 6;
    random_traffic(200, 6);
    wait_cycles(150);

    // reset in the middle of a write-back, with credits held back
    credit_hold_until = cycle + 2000;
    while (!wb_active) @(posedge clk);
    wait_cycles(2);
    rst_n <= 1'b0;
    wait_cycles(4);
    tile = tile_at(1, 201);
    credit_hold_until = 0;
    idle_pct = 0;
    push_full(tile, 0);
    wait_cycles(2);
    rst_n <= 1'b1;
    wait_idle();
    probe_exact(tile, 0, 1'b0);
    probe_exact(tile, 1, 1'b1);
    idle_pct = 10;

    // reset while a fill runs
    random_traffic(200, 6);
    fill_delay_min = 6;
    fill_delay_max = 12;
    while (!fill_active) @(posedge clk);
    wait_cycles(3);
    rst_n <= 1'b0;
    wait_cycles(5);
    idle_pct = 0;
    push_partial(tile_at(1, 202), 3);
    wait_cycles(1);
    rst_n <= 1'b1;
    fill_delay_min = 2;
    fill_delay_max = 10;
    wait_idle();
    probe_exact(tile_at(1, 202), 3, 1'b0);
    probe_exact(tile_at(1, 202), 2, 1'b1);
    idle_pct = 10;
    random_traffic(100, 6);

    // reset while a flush writes lines back
    wait_idle();
    credit_hold_until = cycle + 2000;
    cmd_request = CMD_FLUSH;
    while (!wb_active) @(posedge clk);
    wait_cycles(1);
    rst_n <= 1'b0;
    wait_cycles(3);
    credit_hold_until = 0;
    idle_pct = 0;
    push_whole(tile_at(2, 203), 1);
    wait_cycles(1);
    rst_n <= 1'b1;
    wait_idle();
    probe_exact(tile_at(2, 203), 1, 1'b0);
    probe_exact(tile_at(2, 203), 0, 1'b1);
    idle_pct = 10;
    random_traffic(60, 6);
    wait_idle();
    if (release_requests != 3) fail($sformatf("%0d of 3 requests were waiting in the first cycle after reset", release_requests));
    if (release_accepts != 3) fail($sformatf("%0d of 3 requests were taken in the first cycle after reset", release_accepts));
  endtask

  task automatic run_flush_clear();
    int written;
    idle_pct = 5;
    random_traffic(120, 5);
    command(CMD_FLUSH);
    written = writebacks;
    if (written == 0) fail("flush wrote nothing back");
    random_traffic(100, 5);
    wait_idle();
    written = writebacks;
    command(CMD_CLEAR);
    if (writebacks != written) fail("clear wrote lines back");
    random_traffic(100, 5);
    wait_idle();
    command(CMD_CLEAR);
    command(CMD_FLUSH);
    random_traffic(80, 5);
    wait_idle();
  endtask

  // Random traffic with a boundary pair on each quad of its own tiles every few requests
  task automatic random_edges(int count, int tags);
    int quads;
    quads = 0;
    for (int i = 0; i < count; i++) begin
      random_traffic(1, tags);
      if (i % 3 == 2 && quads < 64) begin
        push_edges(tile_at(quads % 8, 400 + quads / 32), (quads / 8) % 4);
        quads++;
      end
    end
  endtask

  task automatic run_random();
    idle_pct = 15;
    fill_delay_min = 0;
    credit_delay_min = 0;
    fill_gap_max = 2;
    fill_shuffle = 1'b1;
    credit_delay_max = 10;
    random_edges(200, 6);
    wait_idle();
    command(CMD_FLUSH);
    random_edges(200, 6);
    wait_idle();
    edge_report(1'b0);
    foreach (factors_seen[i]) begin
      if (factors_seen[i] != 16'hFFFF) fail($sformatf("blend factor field %0d covered only %04h", i, factors_seen[i]));
    end
    if (color_ops_seen != 8'hFF || alpha_ops_seen != 8'hFF) fail("not every blend op was covered");
  endtask

  // main
  initial begin
    int seed;
    model = new(CLEAR_COLOR);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(random32());
    for (int t = 0; t < TILES; t++) begin
      image_mode[t] = REF_CLEAR;
      image_planes[t] = '0;
    end
    idle_pct = 0;
    fill_delay_min = 2;
    fill_delay_max = 10;
    fill_gap_max = 0;
    fill_shuffle = 1'b0;
    credit_delay_min = 1;
    credit_delay_max = 4;
    credit_hold_until = 0;
    cycle = 0;
    last_progress = 0;
    errors = 0;
    seen_reset_1 = 1'b1;
    seen_reset_2 = 1'b1;
    sequence_number = 0;
    writebacks = 0;
    writebacks_since_miss = 0;
    reduced_writebacks = 0;
    expanded_writebacks = 0;
    dirty_victims = 0;
    clean_victims = 0;
    victim_checks = 0;
    expanded_fills = 0;
    release_requests = 0;
    release_accepts = 0;
    was_live = 1'b0;
    last_ret = 0;
    drained_evictions = 0;
    bank_reset = 1'b0;
    bank_reset_seen = 1'b0;
    writeback_open = 1'b0;
    latency_last = -1;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 6; k++) edge_cases[p][c][k] = 0;
      end
    end
    edge_unsolved = 0;
    factors_seen = '{default: '0};
    color_ops_seen = '0;
    alpha_ops_seen = '0;
    live = 1'b0;
    fill_active = 1'b0;
    fill_finishing = 1'b0;
    wb_active = 1'b0;
    bank_credits = 1;
    measure_armed = 1'b0;
    measuring = 1'b0;
    measure_done = 1'b0;
    measure_starved = 1'b0;
    measure_length = 1;
    measure_skip = 0;
    cmd_request = CMD_NONE;
    cmd_active = 1'b0;
    cmd_finished = 0;
    for (int k = 0; k < 3; k++) begin
      latency_max[k] = 0;
      latency_samples[k] = 0;
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    req_valid = 1'b0;
    req_color = '0;
    req_coverage = '0;
    req_tile = '0;
    req_quad = '0;
    req_blend = '0;
    req_const = '0;
    req_index = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_plane = '0;
    fill_quad = '0;
    fill_mode = '0;
    evict_credit = 1'b0;
    ctl_flush = 1'b0;
    ctl_clear = 1'b0;

    $display("test %s", test_name);
    wait_cycles(6);
    rst_n <= 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": run_workload();
      "same_word": run_same_word();
      "sparse_quads": run_sparse_quads();
      "streams2": run_streams(2);
      "streams4": run_streams(4);
      "expanded": run_expanded();
      "partial": run_partial();
      "miss_evict": run_miss_evict();
      "refill_expanded": run_refill_expanded();
      "reset_mid": run_reset_mid();
      "flush_clear": run_flush_clear();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every run ends with a flush that compares every tile
    wait_idle();
    command(CMD_FLUSH);
    if (count_miss != misses_seen) fail($sformatf("ctl_miss counted %0d, miss_valid %0d", count_miss, misses_seen));
    if (count_evict != writebacks_started) begin
      fail($sformatf("ctl_evict counted %0d, write-backs %0d", count_evict, writebacks_started));
    end
    if (count_hit > count_accepted) fail($sformatf("ctl_hit counted %0d for %0d requests", count_hit, count_accepted));
    if (count_hit + count_miss < count_accepted) fail($sformatf("ctl_hit and ctl_miss counted %0d for %0d requests",
                                                           count_hit + count_miss, count_accepted));

    // Requests that were not in the bank when accepted miss at their first tag check
    if (count_miss < first_check_misses || count_hit > count_accepted - first_check_misses) begin
      fail($sformatf("ctl_hit %0d and ctl_miss %0d, but %0d of %0d requests missed at their first tag check", count_hit,
                     count_miss, first_check_misses, count_accepted));
    end

    // A request queued behind a miss in the same set may see its first tag check before or after the fill
    if (shared_set_misses == 0 && count_hit + count_miss != count_accepted) begin
      fail($sformatf("ctl_hit %0d and ctl_miss %0d for %0d requests", count_hit, count_miss, count_accepted));
    end
    $display("requests %0d, hits %0d, misses %0d, write-backs %0d", count_accepted, count_hit, count_miss, writebacks);
    if (shared_set_misses == 0) $display("event counts exact");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
