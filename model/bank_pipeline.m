-- Bank pipeline T R B W on one line with two quads, cycle by cycle

const
  QUADS: 2;
  PLANES: 4;
  SAMPLES: 4;
  -- every read waits for a fixed-half write of its half (0 for expanded reads only)
  ANY_READ_WAITS: 1;
  -- an expanded or partial quad starts on the half that a fixed-half write in W leaves free,
  -- and on half 1 when W holds none (0 for plane 0 always)
  CHOOSE_FIRST_HALF: 1;

type
  quad_t: 0..QUADS-1;
  plane_t: 0..PLANES-1;
  sample_t: 0..SAMPLES-1;
  half_t: 0..1;
  step_t: 0..3;
  -- plane 0 to 3, or 4 for the reduced word of a quad
  word_t: 0..PLANES;
  kind_t: enum { RED, EXP, PART };
  mask_t: array [sample_t] of boolean;

  request_t: record
    valid: boolean;
    quad: quad_t;
    partial: boolean;
    kind: kind_t;
    started: boolean;
    step: step_t;
    first_plane: plane_t;
    clean: boolean;
    age: 0..15;
  end;

  op_t: record
    valid: boolean;
    quad: quad_t;
    kind: kind_t;
    plane: plane_t;
    step: step_t;
    read_word: word_t;
    write_word: word_t;
    did_read: boolean;
    last: boolean;
    clean: boolean;
    age: 0..15;
    value: mask_t;
  end;

  stored_t: record
    valid: boolean;
    quad: quad_t;
    word: word_t;
    value: mask_t;
  end;

var
  -- per quad state bits
  expanded: array [quad_t] of boolean;
  location: array [quad_t] of half_t;

  -- which samples each array word holds the newest value of
  array_data: array [plane_t] of array [quad_t] of mask_t;

  -- pipeline
  t_stage: request_t;
  r_stage: op_t;
  b_stage: op_t;
  w_stage: op_t;
  read_data: stored_t;
  last_written: stored_t;
  hold: stored_t;

function half_of(p: plane_t; q: quad_t): half_t;
begin
  return (p % 2 + q) % 2;
end;

function full_mask(): mask_t;
var m: mask_t;
begin
  for s: sample_t do
    m[s] := true;
  endfor;
  return m;
end;

function covers(m: mask_t; need_all: boolean; s: sample_t): boolean;
begin
  if need_all then
    return forall i: sample_t do m[i] endforall;
  else
    return m[s];
  endif;
end;

-- the operation that T issues this cycle
function t_op(): op_t;
var o: op_t;
begin
  undefine o;
  o.valid := true;
  o.quad := t_stage.quad;
  o.kind := t_stage.kind;
  o.step := t_stage.step;
  o.clean := t_stage.clean;
  if t_stage.clean then
    o.age := t_stage.age;
  endif;
  if t_stage.kind = RED then
    o.plane := 0;
    o.read_word := PLANES;
    o.write_word := PLANES;
    o.last := true;
  else
    if t_stage.first_plane = 0 then
      o.plane := t_stage.step;
    elsif t_stage.step % 2 = 0 then
      o.plane := t_stage.step + 1;
    else
      o.plane := t_stage.step - 1;
    endif;
    if t_stage.kind = EXP then
      o.read_word := o.plane;
    else
      o.read_word := PLANES;
    endif;
    o.write_word := o.plane;
    o.last := t_stage.step = 3;
  endif;
  return o;
end;

function in_flight(q: quad_t; w: word_t): boolean;
begin
  return (r_stage.valid & r_stage.quad = q & r_stage.write_word = w)
       | (b_stage.valid & b_stage.quad = q & b_stage.write_word = w)
       | (w_stage.valid & w_stage.quad = q & w_stage.write_word = w);
end;

function fixed_write(o: op_t): boolean;
begin
  return o.valid & o.kind != RED;
end;

procedure forget(var m: mask_t; q: quad_t; oq: quad_t; samples: mask_t);
begin
  if q = oq then
    for s: sample_t do
      if samples[s] then
        m[s] := false;
      endif;
    endfor;
  endif;
end;

ruleset arrive: 0..2; arrive_quad: quad_t; free_half: half_t do
  rule "clock"
    -- arrive: 0 no request, 1 full coverage, 2 partial coverage in some pixel
    !(arrive = 0 & arrive_quad = 1)
  ==>
  var
    issue: op_t;
    reads: boolean;
    read_half: half_t;
    read_plane: plane_t;
    waits: boolean;
    write_plane: plane_t;
    produced: mask_t;
    old_last: stored_t;
    source: stored_t;
    next_read: stored_t;
    need_all: boolean;
    found: boolean;
    first_half: half_t;
  begin
    old_last := last_written;
    undefine issue;
    issue.valid := false;
    reads := false;
    waits := false;
    undefine next_read;
    next_read.valid := false;

    -- T: kind, read and wait
    if t_stage.valid then
      if !t_stage.started then
        if expanded[t_stage.quad] then
          t_stage.kind := EXP;
        elsif t_stage.partial then
          t_stage.kind := PART;
        else
          t_stage.kind := RED;
        endif;
        t_stage.first_plane := 0;
        if CHOOSE_FIRST_HALF = 1 then
          first_half := 1;
          if fixed_write(w_stage) then
            first_half := 1 - half_of(w_stage.plane, w_stage.quad);
          endif;
          t_stage.first_plane := (first_half + t_stage.quad) % 2;
        endif;
      endif;
      issue := t_op();
      if issue.kind = PART & t_stage.step > 0 then
        reads := false;
      else
        reads := !in_flight(issue.quad, issue.read_word);
      endif;
      if reads then
        if issue.read_word = PLANES then
          read_plane := location[issue.quad];
        else
          read_plane := issue.read_word;
        endif;
        read_half := half_of(read_plane, issue.quad);
        if fixed_write(w_stage) & half_of(w_stage.plane, w_stage.quad) = read_half then
          if issue.kind = EXP | ANY_READ_WAITS = 1 then
            waits := true;
          endif;
        endif;
      endif;
      if waits then
        if issue.kind = EXP then
          error "an expanded read waits";
        endif;
        reads := false;
        issue.valid := false;
      else
        issue.did_read := reads;
        if issue.kind = PART & t_stage.step = 0 then
          expanded[issue.quad] := true;
        endif;
        if reads then
          next_read.valid := true;
          next_read.quad := issue.quad;
          next_read.word := issue.read_word;
          next_read.value := array_data[read_plane][issue.quad];
        endif;
      endif;
    endif;

    -- W: write the data array
    if w_stage.valid then
      if w_stage.kind = RED then
        if reads then
          write_plane := (read_half + 1 + w_stage.quad) % 2;
        else
          write_plane := (free_half + w_stage.quad) % 2;
        endif;
        location[w_stage.quad] := write_plane;
      else
        write_plane := w_stage.plane;
      endif;
      if reads & half_of(write_plane, w_stage.quad) = read_half then
        error "one half read and written in one cycle";
      endif;
      array_data[write_plane][w_stage.quad] := w_stage.value;
      last_written.valid := true;
      last_written.quad := w_stage.quad;
      last_written.word := w_stage.write_word;
      last_written.value := w_stage.value;

      if w_stage.last & w_stage.clean then
        if w_stage.kind = RED & w_stage.age + 1 != 4 then
          error "reduced hit latency is not 4";
        endif;
        if w_stage.kind != RED & w_stage.age + 1 != 7 then
          error "expanded or partial hit latency is not 7";
        endif;
      endif;
    endif;

    -- B: a new value makes every other copy of its samples stale
    if b_stage.valid then
      for s: sample_t do
        produced[s] := b_stage.kind = RED | b_stage.plane = s;
      endfor;
      for p: plane_t do
        forget(array_data[p][b_stage.quad], b_stage.quad, b_stage.quad, produced);
      endfor;
      if read_data.valid then
        forget(read_data.value, read_data.quad, b_stage.quad, produced);
      endif;
      if next_read.valid then
        forget(next_read.value, next_read.quad, b_stage.quad, produced);
      endif;
      if last_written.valid then
        forget(last_written.value, last_written.quad, b_stage.quad, produced);
      endif;
      if old_last.valid then
        forget(old_last.value, old_last.quad, b_stage.quad, produced);
      endif;
      if hold.valid then
        forget(hold.value, hold.quad, b_stage.quad, produced);
      endif;
      if w_stage.valid then
        forget(w_stage.value, w_stage.quad, b_stage.quad, produced);
      endif;
      b_stage.value := produced;
    endif;

    -- R: operand from the blend output, W, the last written word or the array
    if r_stage.valid then
      need_all := r_stage.kind != EXP;
      if r_stage.kind = PART & r_stage.step > 0 then
        if !hold.valid | !covers(hold.value, false, r_stage.plane) then
          error "partial quad operand is stale";
        endif;
      else
        found := false;
        undefine source;
        if b_stage.valid & b_stage.quad = r_stage.quad & b_stage.write_word = r_stage.read_word then
          source.valid := true;
          source.value := b_stage.value;
          found := true;
        endif;
        if !found & w_stage.valid & w_stage.quad = r_stage.quad & w_stage.write_word = r_stage.read_word then
          source.valid := true;
          source.value := w_stage.value;
          found := true;
        endif;
        if !found & old_last.valid & old_last.quad = r_stage.quad & old_last.word = r_stage.read_word then
          source.valid := true;
          source.value := old_last.value;
          found := true;
        endif;
        if !found then
          if !r_stage.did_read then
            error "no operand source";
          endif;
          source := read_data;
        endif;
        if !covers(source.value, need_all, r_stage.plane) then
          error "operand is not the newest data";
        endif;
        if r_stage.kind = PART then
          hold.valid := true;
          hold.quad := r_stage.quad;
          hold.word := PLANES;
          hold.value := source.value;
        endif;
      endif;
    endif;

    -- advance
    w_stage := b_stage;
    b_stage := r_stage;
    r_stage := issue;
    read_data := next_read;
    if !w_stage.valid then
      undefine w_stage;
      w_stage.valid := false;
    endif;
    if !b_stage.valid then
      undefine b_stage;
      b_stage.valid := false;
    endif;
    if !r_stage.valid then
      undefine r_stage;
      r_stage.valid := false;
    endif;
    if !read_data.valid then
      undefine read_data;
      read_data.valid := false;
    endif;
    if hold.valid & !(r_stage.valid & r_stage.kind = PART & r_stage.step > 0) then
      undefine hold;
      hold.valid := false;
    endif;

    -- ages
    if w_stage.valid & w_stage.clean then
      w_stage.age := w_stage.age + 1;
    endif;
    if b_stage.valid & b_stage.clean then
      b_stage.age := b_stage.age + 1;
    endif;
    if r_stage.valid & r_stage.clean then
      r_stage.age := r_stage.age + 1;
    endif;

    -- T moves on
    if t_stage.valid then
      if t_stage.clean then
        t_stage.age := t_stage.age + 1;
      endif;
      if !waits then
        t_stage.started := true;
        if issue.last then
          undefine t_stage;
          t_stage.valid := false;
        else
          t_stage.step := t_stage.step + 1;
        endif;
      else
        t_stage.clean := false;
        undefine t_stage.age;
      endif;
    endif;

    -- A: a new request when T is free
    if arrive != 0 & !t_stage.valid then
      t_stage.valid := true;
      t_stage.quad := arrive_quad;
      t_stage.partial := arrive = 2;
      t_stage.started := false;
      t_stage.step := 0;
      undefine t_stage.kind;
      undefine t_stage.first_plane;
      t_stage.clean := !r_stage.valid & !b_stage.valid & !w_stage.valid;
      if t_stage.clean then
        t_stage.age := 0;
      endif;
    endif;

    if !last_written.valid then
      undefine last_written;
      last_written.valid := false;
    endif;
  endrule;
endruleset;

ruleset quad1_expanded: boolean do
  startstate "line filled"
  begin
    for q: quad_t do
      location[q] := 0;
      for p: plane_t do
        for s: sample_t do
          array_data[p][q][s] := false;
        endfor;
      endfor;
    endfor;
    expanded[0] := false;
    array_data[0][0] := full_mask();
    expanded[1] := quad1_expanded;
    if quad1_expanded then
      for p: plane_t do
        array_data[p][1][p] := true;
      endfor;
    else
      array_data[0][1] := full_mask();
    endif;
    undefine t_stage;
    t_stage.valid := false;
    undefine r_stage;
    r_stage.valid := false;
    undefine b_stage;
    b_stage.valid := false;
    undefine w_stage;
    w_stage.valid := false;
    undefine read_data;
    read_data.valid := false;
    undefine last_written;
    last_written.valid := false;
    undefine hold;
    hold.valid := false;
  end;
endruleset;
