const
  BINS: 2;
  WAYS: 2;
  LIST_ENTRIES: 2;
  SOURCES: 2;
  MESSAGE_SLOTS: 4;
  RECEIVE_SLOTS: 2;

  HEADERS: 4;
  COMMANDS: 3;

  -- 4-bit stamps, host mode at age 2**(4-2)
  STAMP_RANGE: 16;
  AGE_LIMIT: 4;

  -- false selects the rule before the fix, to show that the model sees it
  LATE_BY_AGE: true;
  WINNER_AFTER_MASK: true;
  SWEEP_AFTER_WRITE: true;

type
  message_id: 0..MESSAGE_SLOTS-1;
  receive_id: 0..RECEIVE_SLOTS-1;
  entity_id: 0..MESSAGE_SLOTS-1;
  tag_t: 0..1;
  source_t: 0..SOURCES-1;
  bin_t: 0..BINS-1;
  way_t: 0..WAYS-1;
  list_index: 0..LIST_ENTRIES-1;
  stamp_t: 0..STAMP_RANGE-1;
  table_t: enum { PRQ, UMQ };

  entry_t: record
    valid: boolean;
    id: entity_id;
    stamp: stamp_t;
  end;

  list_entry_t: record
    valid: boolean;
    table: table_t;
    id: entity_id;
    stamp: stamp_t;
  end;

  place_kind: enum { AT_WAY, AT_LIST };

  place_t: record
    kind: place_kind;
    bin: bin_t;
    way: way_t;
    index: list_index;
    id: entity_id;
    stamp: stamp_t;
  end;

  op_kind: enum { OP_HEADER, OP_POST, OP_WILDCARD };

  op_t: record
    kind: op_kind;
    id: entity_id;
    during_sweep: boolean;
    ways: array [way_t] of entry_t;
    vector: array [list_index] of boolean;
    has_winner: boolean;
    winner: list_index;
    hit: boolean;
    place: place_t;
  end;

  receive_t: record
    busy: boolean;
    any_source: boolean;
    source: source_t;
  end;

  -- tag 1 is traffic for receives outside the model, which no receive takes
  message_t: record
    busy: boolean;
    source: source_t;
    other_tag: boolean;
  end;

var
  message: array [message_id] of message_t;
  receive: array [receive_id] of receive_t;
  headers_left: 0..HEADERS;
  commands_left: 0..COMMANDS;
  header_in: message_id;
  header_waiting: boolean;
  command_in: receive_id;
  command_waiting: boolean;

  prq: array [bin_t] of array [way_t] of entry_t;
  umq: array [bin_t] of array [way_t] of entry_t;
  list: array [list_index] of list_entry_t;
  counter: array [table_t] of stamp_t;

  pipe: array [0..4] of op_t;
  even_edge: boolean;
  last_kind_header: boolean;

  -- previous operation's write, for the bypass and the list mask
  bypass_valid: boolean;
  bypass_table: table_t;
  bypass_bin: bin_t;
  bypass_way: way_t;
  bypass_entry: entry_t;
  list_removed_valid: boolean;
  list_removed: list_index;
  list_inserted_valid: boolean;
  list_inserted: list_index;

  -- wildcard sweep
  sweep_active: boolean;
  sweep_receive: receive_id;
  sweep_bin: 0..BINS;
  sweep_found: boolean;
  sweep_best: place_t;
  late_found: boolean;
  late_message: message_id;
  finish_ready: boolean;

  scrub_bin: array [table_t] of bin_t;
  host_pending: boolean;

  -- serial reference, oldest first
  ref_umq: array [0..MESSAGE_SLOTS-1] of message_id;
  ref_umq_count: 0..MESSAGE_SLOTS;
  ref_prq: array [0..RECEIVE_SLOTS-1] of receive_id;
  ref_prq_count: 0..RECEIVE_SLOTS;

-- keys

function matches(r: receive_id; m: message_id): boolean;
begin
  return !message[m].other_tag
         & (receive[r].any_source | receive[r].source = message[m].source);
end;

function bin_of_message(m: message_id): bin_t;
begin
  return message[m].source;
end;

function age(table: table_t; stamp: stamp_t): stamp_t;
begin
  return (counter[table] + STAMP_RANGE - stamp) % STAMP_RANGE;
end;

function op_table(kind: op_kind): table_t;
begin
  if kind = OP_HEADER then return PRQ; else return UMQ; endif;
end;

-- entry e of table t is a candidate for the operation's entity
function candidate(kind: op_kind; id: entity_id; t: table_t; e: entity_id): boolean;
begin
  if t = PRQ then
    return kind = OP_HEADER & matches(e, id);
  else
    return kind != OP_HEADER & matches(id, e);
  endif;
end;

-- reference

procedure ref_remove_message(m: message_id);
var slot: 0..MESSAGE_SLOTS;
begin
  slot := 0;
  while slot < ref_umq_count & ref_umq[slot] != m do slot := slot + 1; endwhile;
  assert slot < ref_umq_count "ownership: message not held by the reference";
  for i: 0..MESSAGE_SLOTS-2 do
    if i >= slot & i + 1 < ref_umq_count then
      ref_umq[i] := ref_umq[i + 1];
    endif;
  endfor;
  undefine ref_umq[ref_umq_count - 1];
  ref_umq_count := ref_umq_count - 1;
end;

procedure ref_remove_receive(r: receive_id);
var slot: 0..RECEIVE_SLOTS;
begin
  slot := 0;
  while slot < ref_prq_count & ref_prq[slot] != r do slot := slot + 1; endwhile;
  assert slot < ref_prq_count "ownership: receive not held by the reference";
  for i: 0..RECEIVE_SLOTS-2 do
    if i >= slot & i + 1 < ref_prq_count then
      ref_prq[i] := ref_prq[i + 1];
    endif;
  endfor;
  undefine ref_prq[ref_prq_count - 1];
  ref_prq_count := ref_prq_count - 1;
end;

-- the serial reference takes the operation; the pipeline must agree
procedure ref_check(kind: op_kind; id: entity_id; hit: boolean; partner: entity_id);
var found: boolean; choice: entity_id;
begin
  found := false;
  if kind = OP_HEADER then
    for i: 0..RECEIVE_SLOTS-1 do
      if !found & i < ref_prq_count then
        if matches(ref_prq[i], id) then
          found := true;
          choice := ref_prq[i];
        endif;
      endif;
    endfor;
  else
    for i: 0..MESSAGE_SLOTS-1 do
      if !found & i < ref_umq_count then
        if matches(id, ref_umq[i]) then
          found := true;
          choice := ref_umq[i];
        endif;
      endif;
    endfor;
  endif;

  if hit then
    if kind = OP_HEADER then
      assert matches(partner, id) "data: pair keys differ";
    else
      assert matches(id, partner) "data: pair keys differ";
    endif;
  endif;
  assert hit = found "order: hit or miss differs from the serial reference";
  if hit then
    assert partner = choice "order: partner differs from the serial reference";
  endif;

  if kind = OP_HEADER then
    if hit then
      ref_remove_receive(partner);
    else
      ref_umq[ref_umq_count] := id;
      ref_umq_count := ref_umq_count + 1;
    endif;
  else
    if hit then
      ref_remove_message(partner);
    else
      ref_prq[ref_prq_count] := id;
      ref_prq_count := ref_prq_count + 1;
    endif;
  endif;
end;

-- oldest select

procedure consider(var found: boolean; var best: place_t; t: table_t; p: place_t);
begin
  if !found then
    found := true;
    best := p;
  elsif age(t, p.stamp) > age(t, best.stamp) then
    best := p;
  endif;
end;

function list_place(i: list_index): place_t;
var p: place_t;
begin
  undefine p;
  p.kind := AT_LIST;
  p.index := i;
  p.id := list[i].id;
  p.stamp := list[i].stamp;
  return p;
end;

function find_message(m: message_id): place_t;
var p: place_t;
begin
  undefine p;
  for b: bin_t do
    for w: way_t do
      if umq[b][w].valid then
        if umq[b][w].id = m then
          p.kind := AT_WAY;
          p.bin := b;
          p.way := w;
          p.id := m;
          p.stamp := umq[b][w].stamp;
        endif;
      endif;
    endfor;
  endfor;
  for i: list_index do
    if list[i].valid then
      if list[i].table = UMQ & list[i].id = m then
        p := list_place(i);
      endif;
    endif;
  endfor;
  return p;
end;

-- pipeline stages

procedure stage_read(var op: op_t);
var t: table_t; b: bin_t;
begin
  t := op_table(op.kind);
  if op.kind != OP_WILDCARD then
    if op.kind = OP_HEADER then
      b := bin_of_message(op.id);
      op.ways := prq[b];
    else
      b := receive[op.id].source;
      op.ways := umq[b];
    endif;
  endif;

  for i: list_index do
    op.vector[i] := false;
    if list[i].valid then
      if list[i].table = t & candidate(op.kind, op.id, t, list[i].id) then
        op.vector[i] := true;
      endif;
    endif;
  endfor;

  -- the registered winner of the unfixed list path
  if !WINNER_AFTER_MASK then
    op.has_winner := false;
    for i: list_index do
      if op.vector[i] then
        if !op.has_winner then
          op.has_winner := true;
          op.winner := i;
        elsif age(t, list[i].stamp) > age(t, list[op.winner].stamp) then
          op.winner := i;
        endif;
      endif;
    endfor;
  endif;
end;

procedure stage_winner(var op: op_t);
var t: table_t; live: boolean;
begin
  if WINNER_AFTER_MASK then
    t := op_table(op.kind);
    op.has_winner := false;
    for i: list_index do
      live := op.vector[i] & !(list_removed_valid & list_removed = i);
      if list_inserted_valid & list_inserted = i then
        live := list[i].table = t & candidate(op.kind, op.id, t, list[i].id);
      endif;
      if live then
        if !op.has_winner then
          op.has_winner := true;
          op.winner := i;
        elsif age(t, list[i].stamp) > age(t, list[op.winner].stamp) then
          op.winner := i;
        endif;
      endif;
    endfor;
  endif;
end;

procedure stage_decide(var op: op_t);
var t: table_t; b: bin_t; found: boolean; best: place_t; p: place_t;
    ways: array [way_t] of entry_t; keep_winner: boolean;
begin
  t := op_table(op.kind);
  found := false;
  undefine best;

  -- ways, with the previous write bypassed
  if op.kind != OP_WILDCARD then
    if op.kind = OP_HEADER then
      b := bin_of_message(op.id);
    else
      b := receive[op.id].source;
    endif;
    ways := op.ways;
    if bypass_valid & bypass_table = t & bypass_bin = b then
      ways[bypass_way] := bypass_entry;
    endif;
    for w: way_t do
      if ways[w].valid then
        if candidate(op.kind, op.id, t, ways[w].id) then
          undefine p;
          p.kind := AT_WAY;
          p.bin := b;
          p.way := w;
          p.id := ways[w].id;
          p.stamp := ways[w].stamp;
          consider(found, best, t, p);
        endif;
      endif;
    endfor;
  endif;

  -- list winner
  if op.has_winner then
    keep_winner := true;
    if !WINNER_AFTER_MASK & list_removed_valid & list_removed = op.winner then
      keep_winner := false;
    endif;
    if keep_winner then
      consider(found, best, t, list_place(op.winner));
    endif;
  endif;
  if !WINNER_AFTER_MASK & list_inserted_valid then
    if list[list_inserted].table = t
       & candidate(op.kind, op.id, t, list[list_inserted].id) then
      consider(found, best, t, list_place(list_inserted));
    endif;
  endif;

  -- sweep and late candidate
  if op.kind = OP_WILDCARD then
    if sweep_found then
      consider(found, best, t, sweep_best);
    endif;
    if late_found then
      p := find_message(late_message);
      if !isundefined(p.kind) & (LATE_BY_AGE | !found) then
        consider(found, best, t, p);
      endif;
    endif;
    sweep_active := false;
    undefine sweep_receive;
    undefine sweep_bin;
    sweep_found := false;
    undefine sweep_best;
    late_found := false;
    undefine late_message;
  endif;

  op.hit := found;
  if found then
    op.place := best;
    ref_check(op.kind, op.id, true, best.id);
  else
    undefine op.place;
    ref_check(op.kind, op.id, false, 0);
  endif;

  -- a header that misses during the sweep and takes the wildcard
  if op.kind = OP_HEADER & !found & sweep_active & op.during_sweep & !late_found then
    if matches(sweep_receive, op.id) then
      late_found := true;
      late_message := op.id;
    endif;
  endif;
end;

procedure release(kind: op_kind; id: entity_id; partner: entity_id; hit: boolean);
begin
  if kind = OP_HEADER then
    message[id].busy := false;
    undefine message[id].source;
    undefine message[id].other_tag;
    if hit then
      receive[partner].busy := false;
      undefine receive[partner].any_source;
      undefine receive[partner].source;
    endif;
  else
    receive[id].busy := false;
    undefine receive[id].any_source;
    undefine receive[id].source;
    if hit then
      message[partner].busy := false;
      undefine message[partner].source;
      undefine message[partner].other_tag;
    endif;
  endif;
end;

procedure clear_previous_write();
begin
  bypass_valid := false;
  undefine bypass_table;
  undefine bypass_bin;
  undefine bypass_way;
  undefine bypass_entry;
  list_removed_valid := false;
  undefine list_removed;
  list_inserted_valid := false;
  undefine list_inserted;
end;

procedure stage_write(op: op_t);
var t: table_t; insert_table: table_t; b: bin_t; placed: boolean; e: entry_t;
begin
  t := op_table(op.kind);
  if op.hit then
    if op.place.kind = AT_WAY then
      undefine e;
      e.valid := false;
      if t = PRQ then
        prq[op.place.bin][op.place.way] := e;
      else
        umq[op.place.bin][op.place.way] := e;
      endif;
      bypass_valid := true;
      bypass_table := t;
      bypass_bin := op.place.bin;
      bypass_way := op.place.way;
      bypass_entry := e;
    else
      undefine list[op.place.index];
      list[op.place.index].valid := false;
      list_removed_valid := true;
      list_removed := op.place.index;
    endif;
    release(op.kind, op.id, op.place.id, true);
  else
    if t = PRQ then insert_table := UMQ; else insert_table := PRQ; endif;
    placed := false;
    e.valid := true;
    e.id := op.id;
    e.stamp := counter[insert_table];

    -- a wildcard cannot be hashed and always goes to the list
    if op.kind != OP_WILDCARD then
      if op.kind = OP_HEADER then
        b := bin_of_message(op.id);
      else
        b := receive[op.id].source;
      endif;
      for w: way_t do
        if !placed then
          if insert_table = UMQ & !umq[b][w].valid then
            umq[b][w] := e;
            placed := true;
          elsif insert_table = PRQ & !prq[b][w].valid then
            prq[b][w] := e;
            placed := true;
          endif;
          if placed then
            bypass_valid := true;
            bypass_table := insert_table;
            bypass_bin := b;
            bypass_way := w;
            bypass_entry := e;
          endif;
        endif;
      endfor;
    endif;

    for i: list_index do
      if !placed & !list[i].valid then
        list[i].valid := true;
        list[i].table := insert_table;
        list[i].id := op.id;
        list[i].stamp := e.stamp;
        list_inserted_valid := true;
        list_inserted := i;
        placed := true;
      endif;
    endfor;

    if placed then
      counter[insert_table] := (counter[insert_table] + 1) % STAMP_RANGE;
    else
      -- no room: the entry is handed to the host and host mode starts
      host_pending := true;
      if op.kind = OP_HEADER then
        ref_remove_message(op.id);
      else
        ref_remove_receive(op.id);
      endif;
      release(op.kind, op.id, 0, false);
    endif;
  endif;
end;

-- scrubber and list ageing

procedure check_age(t: table_t; stamp: stamp_t);
begin
  if age(t, stamp) >= AGE_LIMIT then
    host_pending := true;
  endif;
end;

procedure scrub(t: table_t);
var b: bin_t;
begin
  b := scrub_bin[t];
  for w: way_t do
    if t = PRQ then
      if prq[b][w].valid then check_age(t, prq[b][w].stamp); endif;
    else
      if umq[b][w].valid then check_age(t, umq[b][w].stamp); endif;
    endif;
  endfor;
  scrub_bin[t] := (b + 1) % BINS;
end;

procedure sweep_read();
var b: 0..BINS; p: place_t;
begin
  b := sweep_bin;
  while b < BINS & !(umq[b][0].valid | umq[b][1].valid) do
    b := b + 1;
  endwhile;
  if b < BINS then
    for w: way_t do
      if umq[b][w].valid then
        if matches(sweep_receive, umq[b][w].id) then
          undefine p;
          p.kind := AT_WAY;
          p.bin := b;
          p.way := w;
          p.id := umq[b][w].id;
          p.stamp := umq[b][w].stamp;
          consider(sweep_found, sweep_best, UMQ, p);
        endif;
      endif;
    endfor;
    b := b + 1;
  endif;
  sweep_bin := b;
  if b = BINS then
    finish_ready := true;
  endif;
end;

function pipe_empty(): boolean;
begin
  return forall s: 0..4 do isundefined(pipe[s].kind) endforall;
end;

function earlier_ops_written(): boolean;
begin
  return forall s: 0..4 do
    isundefined(pipe[s].kind) | pipe[s].during_sweep
  endforall;
end;

procedure issue(kind: op_kind; id: entity_id);
begin
  undefine pipe[0];
  pipe[0].kind := kind;
  pipe[0].id := id;
  pipe[0].during_sweep := sweep_active;
  pipe[0].has_winner := false;
end;

startstate "reset"
begin
  undefine message;
  undefine receive;
  for m: message_id do message[m].busy := false; endfor;
  for r: receive_id do receive[r].busy := false; endfor;
  headers_left := HEADERS;
  commands_left := COMMANDS;
  undefine header_in;
  header_waiting := false;
  undefine command_in;
  command_waiting := false;

  undefine prq;
  undefine umq;
  for b: bin_t do
    for w: way_t do
      prq[b][w].valid := false;
      umq[b][w].valid := false;
    endfor;
  endfor;
  undefine list;
  for i: list_index do list[i].valid := false; endfor;
  counter[PRQ] := 0;
  counter[UMQ] := 0;

  undefine pipe;
  even_edge := true;
  last_kind_header := false;

  bypass_valid := false;
  undefine bypass_table;
  undefine bypass_bin;
  undefine bypass_way;
  undefine bypass_entry;
  list_removed_valid := false;
  undefine list_removed;
  list_inserted_valid := false;
  undefine list_inserted;

  sweep_active := false;
  undefine sweep_receive;
  undefine sweep_bin;
  sweep_found := false;
  undefine sweep_best;
  late_found := false;
  undefine late_message;
  finish_ready := false;

  scrub_bin[PRQ] := 0;
  scrub_bin[UMQ] := 0;
  host_pending := false;

  undefine ref_umq;
  ref_umq_count := 0;
  undefine ref_prq;
  ref_prq_count := 0;
end;

-- traffic

ruleset m: message_id do
  ruleset s: source_t do
  ruleset tag: tag_t do
    rule "parser sends a header"
      !header_waiting & headers_left > 0 & !message[m].busy
      & forall other: message_id do other < m -> message[other].busy endforall
    ==>
    begin
      headers_left := headers_left - 1;
      message[m].busy := true;
      message[m].source := s;
      message[m].other_tag := tag = 1;
      header_in := m;
      header_waiting := true;
    end;
  end;
  end;
end;

ruleset r: receive_id do
  ruleset s: 0..SOURCES do
    rule "host posts a receive"
      !command_waiting & commands_left > 0 & !receive[r].busy
      & forall other: receive_id do other < r -> receive[other].busy endforall
    ==>
    begin
      commands_left := commands_left - 1;
      receive[r].busy := true;
      if s = SOURCES then
        receive[r].any_source := true;
      else
        receive[r].any_source := false;
        receive[r].source := s;
      endif;
      command_in := r;
      command_waiting := true;
    end;
  end;
end;

-- one clock edge; issue, list winner and writes on even edges, reads and
-- decisions on odd edges

rule "clock"
  true
==>
var take_header: boolean; take_command: boolean; t: table_t;
    prq_slot_free: boolean; umq_slot_free: boolean;
begin
  if even_edge then
    if !isundefined(pipe[4].kind) then
      undefine pipe[4];
    endif;
    clear_previous_write();
    if !isundefined(pipe[3].kind) then
      pipe[4] := pipe[3];
      undefine pipe[3];
      stage_write(pipe[4]);
    endif;
    if !isundefined(pipe[1].kind) then
      pipe[2] := pipe[1];
      undefine pipe[1];
      stage_winner(pipe[2]);
    endif;

    -- issue
    if finish_ready then
      finish_ready := false;
      issue(OP_WILDCARD, sweep_receive);
      last_kind_header := false;
    elsif !host_pending then
      take_header := header_waiting;
      take_command := command_waiting & !sweep_active;
      if take_header & take_command then
        take_header := !last_kind_header;
        take_command := last_kind_header;
      endif;
      if take_header then
        issue(OP_HEADER, header_in);
        header_waiting := false;
        undefine header_in;
        last_kind_header := true;
      elsif take_command then
        if receive[command_in].any_source then
          for s: 0..4 do
            if !isundefined(pipe[s].kind) then
              pipe[s].during_sweep := false;
            endif;
          endfor;
          sweep_active := true;
          sweep_receive := command_in;
          sweep_bin := 0;
          sweep_found := false;
          late_found := false;
        else
          issue(OP_POST, command_in);
        endif;
        command_waiting := false;
        undefine command_in;
        last_kind_header := false;
      endif;
    endif;
  else
    if !isundefined(pipe[4].kind) then
      undefine pipe[4];
    endif;
    if !isundefined(pipe[2].kind) then
      pipe[3] := pipe[2];
      undefine pipe[2];
      stage_decide(pipe[3]);
    endif;

    prq_slot_free := true;
    umq_slot_free := true;
    if !isundefined(pipe[0].kind) then
      pipe[1] := pipe[0];
      undefine pipe[0];
      stage_read(pipe[1]);
      if pipe[1].kind = OP_HEADER then
        prq_slot_free := false;
      elsif pipe[1].kind = OP_POST then
        umq_slot_free := false;
      endif;
    endif;

    -- free read slots go to the sweep, then to the scrubber
    if umq_slot_free & sweep_active & !finish_ready & sweep_bin < BINS
       & (earlier_ops_written() | !SWEEP_AFTER_WRITE) then
      sweep_read();
      umq_slot_free := false;
    endif;
    if prq_slot_free then scrub(PRQ); endif;
    if umq_slot_free then scrub(UMQ); endif;
  endif;

  for i: list_index do
    if list[i].valid then
      check_age(list[i].table, list[i].stamp);
    endif;
  endfor;

  even_edge := !even_edge;
end;

-- host mode: the operations in flight end, then the stores are flushed

rule "flush to the host"
  host_pending & pipe_empty() & !sweep_active & !finish_ready & even_edge
==>
var p: place_t;
begin
  -- every stored entry is in the reference, and its age gives its order
  for b: bin_t do
    for w: way_t do
      for b2: bin_t do
        for w2: way_t do
          if umq[b][w].valid & umq[b2][w2].valid then
            for i: 0..MESSAGE_SLOTS-1 do
              for j: 0..MESSAGE_SLOTS-1 do
                if i < ref_umq_count & j < ref_umq_count then
                  if ref_umq[i] = umq[b][w].id & ref_umq[j] = umq[b2][w2].id & i < j then
                    assert age(UMQ, umq[b][w].stamp) > age(UMQ, umq[b2][w2].stamp)
                      "order: flushed ages misorder the unexpected messages";
                  endif;
                endif;
              endfor;
            endfor;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;

  for i: 0..MESSAGE_SLOTS-1 do
    if i < ref_umq_count then
      p := find_message(ref_umq[i]);
      assert !isundefined(p.kind) "ownership: reference message not stored";
      message[ref_umq[i]].busy := false;
      undefine message[ref_umq[i]].source;
      undefine message[ref_umq[i]].other_tag;
    endif;
  endfor;
  for i: 0..RECEIVE_SLOTS-1 do
    if i < ref_prq_count then
      receive[ref_prq[i]].busy := false;
      undefine receive[ref_prq[i]].any_source;
      undefine receive[ref_prq[i]].source;
    endif;
  endfor;

  undefine ref_umq;
  ref_umq_count := 0;
  undefine ref_prq;
  ref_prq_count := 0;
  for b: bin_t do
    for w: way_t do
      undefine prq[b][w];
      prq[b][w].valid := false;
      undefine umq[b][w];
      umq[b][w].valid := false;
    endfor;
  endfor;
  for i: list_index do
    undefine list[i];
    list[i].valid := false;
  endfor;
  host_pending := false;
end;

-- properties

invariant "stored entries are exactly the reference"
  (forall m: message_id do
     (exists i: 0..MESSAGE_SLOTS-1 do i < ref_umq_count & ref_umq[i] = m endexists)
     -> message[m].busy
   endforall)
  & (forall b: bin_t do forall w: way_t do
       (umq[b][w].valid -> message[umq[b][w].id].busy)
       & (prq[b][w].valid -> receive[prq[b][w].id].busy)
     endforall endforall);

invariant "live ages stay below half the stamp range"
  ((forall b: bin_t do forall w: way_t do
        (umq[b][w].valid -> age(UMQ, umq[b][w].stamp) < STAMP_RANGE / 2)
        & (prq[b][w].valid -> age(PRQ, prq[b][w].stamp) < STAMP_RANGE / 2)
      endforall endforall)
     & (forall i: list_index do
          list[i].valid -> age(list[i].table, list[i].stamp) < STAMP_RANGE / 2
        endforall));

liveness "pipeline can drain"
  pipe_empty() & !sweep_active & !finish_ready & !host_pending
  & !header_waiting & !command_waiting;
