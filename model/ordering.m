-- Ordering table, one bank, eviction buffer, tile-state store and fill

const
  PORTS: 2;
  TILES: 2;
  ENTRIES: 2;
  SKID: 2;
  REQUESTS: 2;
  BANK_DEPTH: 2;
  SLOTS: 2;
  WRITE_CREDITS: 1;

type
  port_t: 0..PORTS-1;
  tile_t: 0..TILES-1;
  entry_t: 0..ENTRIES-1;
  bit_t: 0..1;
  seq_t: 0..3;
  mode_t: enum { MODE_CLEAR, MODE_REDUCED, MODE_EXPANDED };

  -- plane 0 and one plane standing for planes 1 to 3
  data_t: record
    p0: bit_t;
    p1: bit_t;
  end;

  request_t: record
    tile: tile_t;
    data: data_t;
    seq: seq_t;
  end;

  entry_rec_t: record
    valid: boolean;
    tile: tile_t;
    owner: port_t;
    count: 0..2*BANK_DEPTH+1;
    fresh: boolean;
  end;

  bank_req_t: record
    entry: entry_t;
    port: port_t;
    tile: tile_t;
    data: data_t;
    seq: seq_t;
  end;

  return_t: record
    entry: entry_t;
    port: port_t;
    tile: tile_t;
  end;

  bank_state_t: enum { RUN, EVICT, MISS };
  fill_state_t: enum { FILL_IDLE, FILL_WAIT, FILL_READ, FILL_SEND };
  slot_state_t: enum { HELD, SENT };
  command_t: enum { NONE, FLUSH_CMD, CLEAR_CMD };
  control_state_t: enum { CTL_IDLE, CTL_DRAIN, CTL_BANK, CTL_WRITEBACK };

  plane_msg_t: record
    tile: tile_t;
    mode: mode_t;
    plane: bit_t;
    value: bit_t;
  end;

  slot_t: record
    state: slot_state_t;
    tile: tile_t;
    plane: bit_t;
    value: bit_t;
  end;

var
  -- ports
  skid: array [port_t] of array [0..SKID] of request_t;
  skid_count: array [port_t] of 0..SKID;
  issued: array [port_t] of 0..REQUESTS;
  issue_seq: array [port_t] of array [tile_t] of seq_t;

  -- ordering table and arbiter
  table: array [entry_t] of entry_rec_t;
  waiting: array [port_t] of boolean;
  wait_queue: array [0..PORTS-1] of port_t;
  wait_count: 0..PORTS;
  round_robin: port_t;
  returns: array [0..BANK_DEPTH] of return_t;
  return_count: 0..BANK_DEPTH+1;

  -- bank with one line
  bank_queue: array [0..BANK_DEPTH-1] of bank_req_t;
  bank_count: 0..BANK_DEPTH;
  bank_state: bank_state_t;
  line_valid: boolean;
  line_tile: tile_t;
  line_dirty: boolean;
  line_data: data_t;
  evict_mode: mode_t;
  evict_plane: bit_t;
  evict_credit: 0..1;
  flushing: boolean;

  -- eviction assembly, store update and buffer
  assembly_valid: boolean;
  assembly: plane_msg_t;
  store_pending: boolean;
  store_tile: tile_t;
  store_mode: mode_t;
  slots: array [0..SLOTS-1] of slot_t;
  slot_count: 0..SLOTS;
  write_credits: 0..WRITE_CREDITS;

  -- tile-state store and L2
  store: array [tile_t] of mode_t;
  memory: array [tile_t] of data_t;

  -- fill
  fill_state: fill_state_t;
  fill_tile: tile_t;
  fill_mode: mode_t;
  fill_data: data_t;

  -- flush and clear
  control: control_state_t;
  command: command_t;
  commands_left: 0..1;

  -- reference and checks
  written: array [tile_t] of boolean;
  newest: array [tile_t] of data_t;
  done_seq: array [port_t] of array [tile_t] of seq_t;
  in_flight: array [port_t] of array [tile_t] of 0..2*BANK_DEPTH+1;
  bypassed: array [port_t] of 0..REQUESTS;

-- lookups and queues

function reduce_mode(d: data_t): mode_t;
begin
  if d.p0 = d.p1 then
    return MODE_REDUCED;
  else
    return MODE_EXPANDED;
  endif;
end;

function find_entry(t: tile_t): 0..ENTRIES;
begin
  for e: entry_t do
    if table[e].valid & table[e].tile = t then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !table[e].valid then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function other_waits(t: tile_t; p: port_t): boolean;
begin
  for q: port_t do
    if q != p & waiting[q] & skid[q][0].tile = t then
      return true;
    endif;
  endfor;
  return false;
end;

function older(a: port_t; b: port_t): boolean;
begin
  for i: 0..PORTS-1 do
    if i < wait_count then
      if wait_queue[i] = a then
        return true;
      elsif wait_queue[i] = b then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

function first_held(): 0..SLOTS;
begin
  for s: 0..SLOTS-1 do
    if s < slot_count then
      if slots[s].state = HELD then
        return s;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function slot_holds(t: tile_t): boolean;
begin
  for s: 0..SLOTS-1 do
    if s < slot_count then
      if slots[s].tile = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- true when a clock of the top would change its state
function top_can_act(): boolean;
var e: 0..ENTRIES;
begin
  if return_count > 0 then
    return true;
  endif;
  if control != CTL_IDLE then
    return false;
  endif;
  for p: port_t do
    if skid_count[p] > 0 then
      e := find_entry(skid[p][0].tile);
      if e = ENTRIES then
        if free_entry() != ENTRIES & bank_count < BANK_DEPTH then
          return true;
        endif;
      elsif table[e].owner = p & (table[e].fresh | !other_waits(skid[p][0].tile, p)) then
        if bank_count < BANK_DEPTH then
          return true;
        endif;
      elsif !waiting[p] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure pop_skid(p: port_t);
begin
  for i: 0..SKID-1 do
    skid[p][i] := skid[p][i+1];
  endfor;
  skid_count[p] := skid_count[p] - 1;
end;

procedure drop_waiter(p: port_t);
var k: 0..PORTS;
begin
  if waiting[p] then
    waiting[p] := false;
    k := 0;
    for i: 0..PORTS-1 do
      if i < wait_count then
        if wait_queue[i] != p then
          wait_queue[k] := wait_queue[i];
          k := k + 1;
        endif;
      endif;
    endfor;
    wait_count := k;
    for i: 0..PORTS-1 do
      if i >= wait_count then
        undefine wait_queue[i];
      endif;
    endfor;
  endif;
end;

procedure add_waiter(p: port_t);
begin
  if !waiting[p] then
    waiting[p] := true;
    wait_queue[wait_count] := p;
    wait_count := wait_count + 1;
    bypassed[p] := 0;
  endif;
end;

procedure pop_return();
begin
  for i: 0..BANK_DEPTH-1 do
    returns[i] := returns[i+1];
  endfor;
  undefine returns[BANK_DEPTH];
  return_count := return_count - 1;
end;

procedure pop_bank();
begin
  for i: 0..BANK_DEPTH-2 do
    bank_queue[i] := bank_queue[i+1];
  endfor;
  undefine bank_queue[BANK_DEPTH-1];
  bank_count := bank_count - 1;
end;

procedure pop_slot();
begin
  for i: 0..SLOTS-2 do
    slots[i] := slots[i+1];
  endfor;
  undefine slots[SLOTS-1];
  slot_count := slot_count - 1;
end;

-- ports

ruleset p: port_t; t: tile_t; a: bit_t; b: bit_t do
  rule "port sends"
    issued[p] < REQUESTS & skid_count[p] < SKID & (a = 1 | b = 1)
  ==>
  begin
    skid[p][skid_count[p]].tile := t;
    skid[p][skid_count[p]].data.p0 := a;
    skid[p][skid_count[p]].data.p1 := b;
    skid[p][skid_count[p]].seq := issue_seq[p][t];
    issue_seq[p][t] := (issue_seq[p][t] + 1) % 4;
    skid_count[p] := skid_count[p] + 1;
    issued[p] := issued[p] + 1;
  endrule;
endruleset;

-- ordering check, allocation, grant and retire, one clock of the top

rule "top cycle"
  top_can_act()
==>
var
  passes: array [port_t] of boolean;
  blocked: array [port_t] of boolean;
  granted: 0..PORTS;
  granted_entry: 0..ENTRIES;
  e: 0..ENTRIES;
  r: entry_t;
  q: port_t;
  handed: boolean;
begin
  granted := PORTS;
  granted_entry := ENTRIES;

  -- check every port head against the table
  for p: port_t do
    passes[p] := false;
    blocked[p] := false;
    if control = CTL_IDLE & skid_count[p] > 0 then
      e := find_entry(skid[p][0].tile);
      if e = ENTRIES then
        passes[p] := free_entry() != ENTRIES;
      elsif table[e].owner = p & table[e].fresh then
        passes[p] := true;
      elsif table[e].owner = p & !other_waits(skid[p][0].tile, p) then
        passes[p] := true;
      else
        blocked[p] := true;
      endif;
    endif;
  endfor;

  -- one grant to the bank, round-robin
  if bank_count < BANK_DEPTH then
    for i: 0..PORTS-1 do
      q := (round_robin + i) % PORTS;
      if granted = PORTS & passes[q] then
        granted := q;
      endif;
    endfor;
  endif;

  if granted != PORTS then
    e := find_entry(skid[granted][0].tile);
    if e = ENTRIES then
      e := free_entry();
      table[e].valid := true;
      table[e].tile := skid[granted][0].tile;
      table[e].owner := granted;
      table[e].count := 0;
    endif;
    table[e].count := table[e].count + 1;
    table[e].fresh := false;
    granted_entry := e;

    -- count overtakes of a port that waits on this tile
    for w: port_t do
      if w != granted & waiting[w] & skid[w][0].tile = skid[granted][0].tile
         & (!waiting[granted] | older(w, granted)) then
        bypassed[w] := bypassed[w] + 1;
      endif;
    endfor;

    bank_queue[bank_count].entry := e;
    bank_queue[bank_count].port := granted;
    bank_queue[bank_count].tile := skid[granted][0].tile;
    bank_queue[bank_count].data := skid[granted][0].data;
    bank_queue[bank_count].seq := skid[granted][0].seq;
    bank_count := bank_count + 1;
    in_flight[granted][skid[granted][0].tile] := in_flight[granted][skid[granted][0].tile] + 1;
    drop_waiter(granted);
    pop_skid(granted);
    round_robin := (granted + 1) % PORTS;
  endif;

  -- a head that lost to the same new tile now finds it owned
  for i: 0..PORTS-1 do
    q := (round_robin + i) % PORTS;
    if q != granted & skid_count[q] > 0 & control = CTL_IDLE then
      e := find_entry(skid[q][0].tile);
      if e != ENTRIES then
        if table[e].owner != q then
          blocked[q] := true;
        endif;
      endif;
      if blocked[q] then
        add_waiter(q);
      endif;
    endif;
  endfor;

  -- retire one request
  if return_count > 0 then
    r := returns[0].entry;
    in_flight[returns[0].port][returns[0].tile] := in_flight[returns[0].port][returns[0].tile] - 1;
    pop_return();
    if !table[r].valid | table[r].count = 0 then
      error "return for an idle entry";
    endif;
    table[r].count := table[r].count - 1;
    if table[r].count = 0 & granted_entry != r then
      handed := false;
      for i: 0..PORTS-1 do
        if !handed & i < wait_count then
          if skid[wait_queue[i]][0].tile = table[r].tile then
            table[r].owner := wait_queue[i];
            table[r].fresh := true;
            handed := true;
          endif;
        endif;
      endfor;
      if !handed then
        undefine table[r];
        table[r].valid := false;
      endif;
    endif;
  endif;
end;

-- bank

rule "bank hit"
  bank_state = RUN & bank_count > 0 & line_valid & line_tile = bank_queue[0].tile
  & return_count <= BANK_DEPTH
==>
var
  head: bank_req_t;
  rsize: 0..BANK_DEPTH+1;
begin
  head := bank_queue[0];
  if head.seq != done_seq[head.port][head.tile] then
    error "port order broken on a tile";
  endif;
  done_seq[head.port][head.tile] := (head.seq + 1) % 4;
  line_data := head.data;
  line_dirty := true;
  written[head.tile] := true;
  newest[head.tile] := head.data;
  rsize := return_count;
  returns[rsize].entry := head.entry;
  returns[rsize].port := head.port;
  returns[rsize].tile := head.tile;
  return_count := return_count + 1;
  pop_bank();
end;

rule "bank miss"
  bank_state = RUN & bank_count > 0 & !(line_valid & line_tile = bank_queue[0].tile)
==>
begin
  if line_valid & line_dirty then
    evict_mode := reduce_mode(line_data);
    evict_plane := 0;
    bank_state := EVICT;
  else
    if fill_state != FILL_IDLE then
      error "second miss while a fill is outstanding";
    endif;
    undefine line_tile;
    undefine line_data;
    line_valid := false;
    line_dirty := false;
    bank_state := MISS;
    fill_state := FILL_WAIT;
    fill_tile := bank_queue[0].tile;
  endif;
end;

rule "bank sends eviction plane"
  bank_state = EVICT & evict_credit = 1
==>
begin
  if assembly_valid then
    error "eviction plane while the assembly is full";
  endif;
  evict_credit := 0;
  assembly_valid := true;
  assembly.tile := line_tile;
  assembly.mode := evict_mode;
  assembly.plane := evict_plane;
  if evict_plane = 0 then
    assembly.value := line_data.p0;
    if store_pending then
      error "store update while one is pending";
    endif;
    store_pending := true;
    store_tile := line_tile;
    store_mode := evict_mode;
  else
    assembly.value := line_data.p1;
  endif;

  if evict_mode = MODE_EXPANDED & evict_plane = 0 then
    evict_plane := 1;
  else
    undefine evict_mode;
    undefine evict_plane;
    line_dirty := false;
    if flushing then
      flushing := false;
      undefine line_tile;
      undefine line_data;
      line_valid := false;
      bank_state := RUN;
    else
      if fill_state != FILL_IDLE then
        error "second miss while a fill is outstanding";
      endif;
      undefine line_tile;
      undefine line_data;
      line_valid := false;
      bank_state := MISS;
      fill_state := FILL_WAIT;
      fill_tile := bank_queue[0].tile;
    endif;
  endif;
end;

-- eviction assembly and buffer

rule "store update"
  store_pending
==>
begin
  store[store_tile] := store_mode;
  store_pending := false;
  undefine store_tile;
  undefine store_mode;
end;

rule "assembly writes slot"
  assembly_valid & slot_count < SLOTS
==>
begin
  slots[slot_count].state := HELD;
  slots[slot_count].tile := assembly.tile;
  slots[slot_count].plane := assembly.plane;
  slots[slot_count].value := assembly.value;
  slot_count := slot_count + 1;
  assembly_valid := false;
  undefine assembly;
  if evict_credit = 1 then
    error "eviction credit overflow";
  endif;
  evict_credit := 1;
end;

rule "L2 write sent"
  first_held() != SLOTS & write_credits > 0
==>
begin
  slots[first_held()].state := SENT;
  write_credits := write_credits - 1;
end;

-- L2 makes the oldest write visible and returns its credit in order
rule "L2 write credit"
  slot_count > 0 & slots[0].state = SENT
==>
begin
  if slots[0].plane = 0 then
    memory[slots[0].tile].p0 := slots[0].value;
  else
    memory[slots[0].tile].p1 := slots[0].value;
  endif;
  pop_slot();
  if write_credits = WRITE_CREDITS then
    error "write credit overflow";
  endif;
  write_credits := write_credits + 1;
end;

-- fill

rule "fill reads store"
  fill_state = FILL_WAIT & !assembly_valid & !store_pending & !slot_holds(fill_tile)
==>
begin
  fill_mode := store[fill_tile];
  if fill_mode = MODE_CLEAR then
    fill_data.p0 := 0;
    fill_data.p1 := 0;
    fill_state := FILL_SEND;
  else
    fill_state := FILL_READ;
  endif;
end;

rule "L2 read"
  fill_state = FILL_READ
==>
begin
  fill_data.p0 := memory[fill_tile].p0;
  if fill_mode = MODE_EXPANDED then
    fill_data.p1 := memory[fill_tile].p1;
  else
    fill_data.p1 := memory[fill_tile].p0;
  endif;
  fill_state := FILL_SEND;
end;

rule "fill words"
  fill_state = FILL_SEND
==>
begin
  if bank_state != MISS | bank_count = 0 then
    error "fill words without a miss";
  endif;
  if bank_queue[0].tile != fill_tile then
    error "fill words for another tile";
  endif;

  -- newest data and mode
  if written[fill_tile] then
    if fill_mode != reduce_mode(newest[fill_tile]) then
      error "fill mode is not the newest";
    endif;
    if fill_data != newest[fill_tile] then
      error "fill data is not the newest";
    endif;
  else
    if fill_mode != MODE_CLEAR | fill_data.p0 != 0 | fill_data.p1 != 0 then
      error "fill of a clear tile is not the clear color";
    endif;
  endif;

  line_valid := true;
  line_tile := fill_tile;
  line_dirty := false;
  line_data := fill_data;
  bank_state := RUN;
  fill_state := FILL_IDLE;
  undefine fill_tile;
  undefine fill_mode;
  undefine fill_data;
end;

-- flush and clear

ruleset c: command_t do
  rule "command written"
    c != NONE & control = CTL_IDLE & commands_left > 0
  ==>
  begin
    command := c;
    commands_left := 0;
    control := CTL_DRAIN;
  endrule;
endruleset;

rule "command reaches the bank"
  control = CTL_DRAIN & return_count = 0 & bank_count = 0 & bank_state = RUN
  & fill_state = FILL_IDLE & !assembly_valid & !store_pending
  & forall e: entry_t do !table[e].valid | table[e].count = 0 endforall
==>
begin
  if command = CLEAR_CMD then
    undefine line_tile;
    undefine line_data;
    line_valid := false;
    line_dirty := false;
    for t: tile_t do
      written[t] := false;
      undefine newest[t];
    endfor;
  elsif line_valid & line_dirty then
    flushing := true;
    evict_mode := reduce_mode(line_data);
    evict_plane := 0;
    bank_state := EVICT;
  else
    undefine line_tile;
    undefine line_data;
    line_valid := false;
  endif;
  control := CTL_BANK;
end;

rule "command leaves the bank"
  control = CTL_BANK & bank_state = RUN
==>
begin
  if command = CLEAR_CMD then
    for t: tile_t do
      store[t] := MODE_CLEAR;
    endfor;
    control := CTL_IDLE;
    command := NONE;
  else
    control := CTL_WRITEBACK;
  endif;
end;

rule "flush waits for write credits"
  control = CTL_WRITEBACK & !assembly_valid & slot_count = 0 & write_credits = WRITE_CREDITS
==>
begin
  control := CTL_IDLE;
  command := NONE;
end;

-- reset

startstate "reset"
begin
  for p: port_t do
    undefine skid[p];
    skid_count[p] := 0;
    issued[p] := 0;
    waiting[p] := false;
    bypassed[p] := 0;
    for t: tile_t do
      issue_seq[p][t] := 0;
      done_seq[p][t] := 0;
      in_flight[p][t] := 0;
    endfor;
  endfor;
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  endfor;
  undefine wait_queue;
  wait_count := 0;
  round_robin := 0;
  undefine returns;
  return_count := 0;

  undefine bank_queue;
  bank_count := 0;
  bank_state := RUN;
  line_valid := false;
  undefine line_tile;
  line_dirty := false;
  undefine line_data;
  undefine evict_mode;
  undefine evict_plane;
  evict_credit := 1;
  flushing := false;

  assembly_valid := false;
  undefine assembly;
  store_pending := false;
  undefine store_tile;
  undefine store_mode;
  undefine slots;
  slot_count := 0;
  write_credits := WRITE_CREDITS;

  for t: tile_t do
    store[t] := MODE_CLEAR;
    memory[t].p0 := 0;
    memory[t].p1 := 0;
    written[t] := false;
    undefine newest[t];
  endfor;

  fill_state := FILL_IDLE;
  undefine fill_tile;
  undefine fill_mode;
  undefine fill_data;

  control := CTL_IDLE;
  command := NONE;
  commands_left := 1;
end;

-- properties

invariant "one port in flight per tile"
  forall t: tile_t do
    !(in_flight[0][t] > 0 & in_flight[1][t] > 0)
  endforall;

invariant "a waiting port is never overtaken on its tile"
  forall p: port_t do
    !waiting[p] | bypassed[p] = 0
  endforall;

-- Every other rule changes the state and the request budget is finite, so the
-- run must end here. Any other state without an enabled rule is a deadlock.
rule "every request retired"
  issued[0] = REQUESTS & issued[1] = REQUESTS & skid_count[0] = 0 & skid_count[1] = 0
  & bank_count = 0 & return_count = 0 & control = CTL_IDLE
==>
begin
end;
