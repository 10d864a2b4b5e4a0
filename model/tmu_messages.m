const
  -- true builds the credit reserve of revision B, with its own sizes
  CREDIT_RESERVE: false;

  -- true adds the credit_reserve bit of revision C, with the reserve build:
  -- reset to 0, and written to either value at any step, up to twice
  CREDIT_SWITCH: false;
  CREDIT_WRITES: 2;

  MESSAGES: 3;
  RECEIVES: CREDIT_RESERVE ? 2 : 3;
  SOURCES: 2;
  STORE_CAPACITY: 1;
  HEADER_DEPTH: 4;
  COMMAND_DEPTH: 2;
  COMPLETION_DEPTH: 6;
  COUNT_MAX: 6;

  -- ring of revision B, scaled from 256 slots, 4 eager slots, 8 withheld
  -- credits above 240 slots in use
  RING_SLOTS: 4;
  EAGER_SLOTS: 2;
  RESERVE_CREDITS: 2;
  RESERVE_THRESHOLD: 1;

  -- false selects the rule before the fix, to show that the model sees it
  HOLD_HEADERS_AFTER_REFUSAL: true;
  HOST_WAITS_FOR_REFUSAL: true;

  -- false breaks one rule of the credit reserve
  RESERVE_NOT_FREE: true;
  RESERVE_RELEASED: true;
  RESERVE_RETURNED: true;

  -- false breaks one rule of the clearing write
  CLEAR_RELEASES: true;
  CLEAR_RETURNS: true;

type
  message_id: 0..MESSAGES-1;
  receive_id: 0..RECEIVES-1;
  source_t: 0..SOURCES-1;
  rank_t: 0..STORE_CAPACITY-1;
  age_t: 0..STORE_CAPACITY;
  count_t: 0..COUNT_MAX;
  slot_count_t: 0..RING_SLOTS;

  -- MESSAGES stands for a configuration write with host_request set
  header_item: 0..MESSAGES;

  message_state: enum {
    M_UNSENT, M_QUEUED, M_STORED, M_REPORTED, M_PENDING, M_HELD, M_MATCHED
  };

  receive_state: enum {
    R_FRESH, R_WAITING, R_QUEUED, R_STORED, R_REPORTED, R_PENDING, R_HELD,
    R_MATCHED
  };

  message_t: record
    state: message_state;
    source: source_t;
    rank: rank_t;
    slots: 1..EAGER_SLOTS;
    released: boolean;
  end;

  receive_t: record
    state: receive_state;
    any_source: boolean;
    source: source_t;
    rank: rank_t;
    posted: boolean;
    outstanding: boolean;
  end;

  command_t: record
    resume: boolean;
    receive: receive_id;
    count: count_t;
  end;

  status_t: enum {
    C_MATCH, C_SPILLED, C_RETURNED, C_ACCEPTED, C_REFUSED, C_ERROR
  };

  completion_t: record
    status: status_t;
    message: message_id;
    receive: receive_id;
    age: age_t;
    count: count_t;
  end;

  block_mode: enum { B_NORMAL, B_FLUSH, B_HOST };
  host_phase: enum { H_NORMAL, H_RESUME_DUE, H_WAIT_REFUSAL, H_WAIT_ACCEPT };

  pending_t: record
    is_message: boolean;
    message: message_id;
    receive: receive_id;
    age: age_t;
  end;

var
  message: array [message_id] of message_t;
  receive: array [receive_id] of receive_t;

  -- parser
  next_message: 0..MESSAGES;
  config_sent: boolean;
  credits: slot_count_t;

  -- ring, head in message order
  ring_head: 0..MESSAGES;
  used: slot_count_t;
  withheld: 0..RESERVE_CREDITS;
  credit_reserve: boolean;
  credit_writes: 0..CREDIT_WRITES;

  -- queues into and out of the block
  header_queue: array [0..HEADER_DEPTH-1] of header_item;
  header_count: 0..HEADER_DEPTH;
  command_queue: array [0..COMMAND_DEPTH-1] of command_t;
  command_count: 0..COMMAND_DEPTH;
  completion_queue: array [0..COMPLETION_DEPTH-1] of completion_t;
  completion_count: 0..COMPLETION_DEPTH;

  -- block
  mode: block_mode;
  held: boolean;
  block_count: count_t;
  umq_count: 0..STORE_CAPACITY;
  prq_count: 0..STORE_CAPACITY;

  -- host
  phase: host_phase;
  host_count: count_t;
  to_post: array [0..RECEIVES-1] of receive_id;
  to_post_count: 0..RECEIVES;
  host_messages: array [0..MESSAGES-1] of message_id;
  host_message_count: 0..MESSAGES;
  host_receives: array [0..RECEIVES-1] of receive_id;
  host_receive_count: 0..RECEIVES;
  pending: array [0..MESSAGES+RECEIVES-1] of pending_t;
  pending_count: 0..MESSAGES+RECEIVES;

-- keys and order

function matches(r: receive_id; m: message_id): boolean;
begin
  return receive[r].any_source | receive[r].source = message[m].source;
end;

-- ring

function slots_in_use(): slot_count_t;
var total: slot_count_t;
begin
  total := 0;
  if CREDIT_RESERVE then
    for m: message_id do
      if m >= ring_head & m < next_message then
        total := total + message[m].slots;
      endif;
    endfor;
  endif;
  return total;
end;

function head_unmatched(): boolean;
begin
  for m: message_id do
    if m = ring_head & m < next_message then
      return message[m].state = M_STORED;
    endif;
  endfor;
  return false;
end;

function head_released(): boolean;
begin
  for m: message_id do
    if m = ring_head & m < next_message then
      return message[m].released;
    endif;
  endfor;
  return false;
end;

procedure pair(m: message_id; r: receive_id);
begin
  assert matches(r, m) "data: pair keys differ";
  assert message[m].state != M_MATCHED "ownership: message matched twice";
  assert receive[r].state != R_MATCHED "ownership: receive matched twice";

  -- an older unmatched message that this receive takes must win
  for older: message_id do
    if older < m & message[older].state != M_MATCHED
       & message[older].state != M_UNSENT & matches(r, older) then
      error "order: receive passed over an older message";
    endif;
  endfor;

  -- an earlier posted receive that takes this message must win
  for earlier: receive_id do
    if earlier < r & receive[earlier].posted
       & receive[earlier].state != R_MATCHED & matches(earlier, m) then
      error "order: message passed over an earlier receive";
    endif;
  endfor;

  message[m].state := M_MATCHED;
  undefine message[m].rank;
  receive[r].state := R_MATCHED;
  undefine receive[r].rank;
end;

-- queues

procedure push_completion(c: completion_t);
begin
  assert completion_count < COMPLETION_DEPTH "completion queue overflow";
  completion_queue[completion_count] := c;
  completion_count := completion_count + 1;
end;

procedure pop_completion();
begin
  for i: 0..COMPLETION_DEPTH-2 do
    if i + 1 < completion_count then
      completion_queue[i] := completion_queue[i + 1];
    else
      undefine completion_queue[i];
    endif;
  endfor;
  undefine completion_queue[COMPLETION_DEPTH-1];
  completion_count := completion_count - 1;
end;

procedure pop_header();
begin
  for i: 0..HEADER_DEPTH-2 do
    if i + 1 < header_count then
      header_queue[i] := header_queue[i + 1];
    else
      undefine header_queue[i];
    endif;
  endfor;
  undefine header_queue[HEADER_DEPTH-1];
  header_count := header_count - 1;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_DEPTH-2 do
    if i + 1 < command_count then
      command_queue[i] := command_queue[i + 1];
    else
      undefine command_queue[i];
    endif;
  endfor;
  undefine command_queue[COMMAND_DEPTH-1];
  command_count := command_count - 1;
end;

-- block stores, ranked oldest first

procedure unstore_message(m: message_id);
begin
  for other: message_id do
    if message[other].state = M_STORED & message[other].rank > message[m].rank then
      message[other].rank := message[other].rank - 1;
    endif;
  endfor;
  undefine message[m].rank;
  umq_count := umq_count - 1;
end;

procedure unstore_receive(r: receive_id);
begin
  for other: receive_id do
    if receive[other].state = R_STORED & receive[other].rank > receive[r].rank then
      receive[other].rank := receive[other].rank - 1;
    endif;
  endfor;
  undefine receive[r].rank;
  prq_count := prq_count - 1;
end;

procedure enter_host_mode();
begin
  mode := B_FLUSH;
  block_count := 0;
end;

procedure spill(m: message_id; age: age_t);
var c: completion_t;
begin
  message[m].state := M_REPORTED;
  block_count := block_count + 1;
  undefine c;
  c.status := C_SPILLED;
  c.message := m;
  c.age := age;
  push_completion(c);
end;

procedure give_back(r: receive_id; age: age_t);
var c: completion_t;
begin
  receive[r].state := R_REPORTED;
  block_count := block_count + 1;
  undefine c;
  c.status := C_RETURNED;
  c.receive := r;
  c.age := age;
  push_completion(c);
end;

procedure report_match(m: message_id; r: receive_id);
var c: completion_t;
begin
  undefine c;
  c.status := C_MATCH;
  c.message := m;
  c.receive := r;
  push_completion(c);
end;

procedure report_resume(status: status_t; count: count_t);
var c: completion_t;
begin
  undefine c;
  c.status := status;
  c.count := count;
  push_completion(c);
end;

-- host lists

procedure host_take_message(m: message_id);
var found: boolean; slot: 0..RECEIVES; r: receive_id;
begin
  found := false;
  slot := 0;
  while !found & slot < host_receive_count do
    r := host_receives[slot];
    if matches(r, m) then
      found := true;
    else
      slot := slot + 1;
    endif;
  endwhile;

  if found then
    pair(m, r);
    for i: 0..RECEIVES-2 do
      if i >= slot & i + 1 < host_receive_count then
        host_receives[i] := host_receives[i + 1];
      elsif i >= slot then
        undefine host_receives[i];
      endif;
    endfor;
    undefine host_receives[RECEIVES-1];
    host_receive_count := host_receive_count - 1;
  else
    message[m].state := M_HELD;
    host_messages[host_message_count] := m;
    host_message_count := host_message_count + 1;
  endif;
end;

function host_find_message(r: receive_id): 0..MESSAGES;
var slot: 0..MESSAGES;
begin
  slot := 0;
  while slot < host_message_count do
    if matches(r, host_messages[slot]) then
      return slot;
    endif;
    slot := slot + 1;
  endwhile;
  return MESSAGES;
end;

procedure host_drop_message(slot: 0..MESSAGES-1);
begin
  for i: 0..MESSAGES-2 do
    if i >= slot & i + 1 < host_message_count then
      host_messages[i] := host_messages[i + 1];
    elsif i >= slot then
      undefine host_messages[i];
    endif;
  endfor;
  undefine host_messages[MESSAGES-1];
  host_message_count := host_message_count - 1;
end;

procedure host_take_receive(r: receive_id);
var slot: 0..MESSAGES;
begin
  slot := host_find_message(r);
  if slot < MESSAGES then
    pair(host_messages[slot], r);
    host_drop_message(slot);
  else
    receive[r].state := R_HELD;
    host_receives[host_receive_count] := r;
    host_receive_count := host_receive_count + 1;
  endif;
end;

-- flushed entries first, oldest first by age, then host-mode entries in
-- arrival order (age 0)
procedure host_sort_pending();
var best: 0..MESSAGES+RECEIVES; entry: pending_t;
begin
  while pending_count > 0 do
    best := 0;
    for i: 0..MESSAGES+RECEIVES-1 do
      if i < pending_count then
        if pending[i].age > pending[best].age then
          best := i;
        endif;
      endif;
    endfor;

    entry := pending[best];
    for i: 0..MESSAGES+RECEIVES-2 do
      if i >= best & i + 1 < pending_count then
        pending[i] := pending[i + 1];
      elsif i >= best then
        undefine pending[i];
      endif;
    endfor;
    undefine pending[MESSAGES+RECEIVES-1];
    pending_count := pending_count - 1;

    if entry.is_message then
      host_take_message(entry.message);
    else
      host_take_receive(entry.receive);
    endif;
  endwhile;
end;

-- returned receives go back ahead of the ones never posted
procedure host_requeue_receives();
begin
  for i: 0..RECEIVES-1 do
    if i + host_receive_count < RECEIVES & i < to_post_count then
      to_post[to_post_count - 1 - i + host_receive_count] := to_post[to_post_count - 1 - i];
    endif;
  endfor;
  for i: 0..RECEIVES-1 do
    if i < host_receive_count then
      to_post[i] := host_receives[i];
      receive[host_receives[i]].state := R_WAITING;
      undefine host_receives[i];
    endif;
  endfor;
  to_post_count := to_post_count + host_receive_count;
  host_receive_count := 0;
end;

procedure host_pop_to_post();
begin
  for i: 0..RECEIVES-2 do
    if i + 1 < to_post_count then
      to_post[i] := to_post[i + 1];
    else
      undefine to_post[i];
    endif;
  endfor;
  undefine to_post[RECEIVES-1];
  to_post_count := to_post_count - 1;
end;

startstate "reset"
begin
  for m: message_id do
    message[m].state := M_UNSENT;
    undefine message[m].source;
    undefine message[m].rank;
    undefine message[m].slots;
    undefine message[m].released;
  endfor;
  for r: receive_id do
    receive[r].state := R_FRESH;
    undefine receive[r].any_source;
    undefine receive[r].source;
    undefine receive[r].rank;
    receive[r].posted := false;
    receive[r].outstanding := false;
    to_post[r] := r;
  endfor;
  to_post_count := RECEIVES;

  next_message := 0;
  config_sent := false;
  credits := RING_SLOTS;
  ring_head := 0;
  used := 0;
  withheld := 0;
  credit_reserve := !CREDIT_SWITCH;
  credit_writes := 0;
  undefine header_queue;
  header_count := 0;
  undefine command_queue;
  command_count := 0;
  undefine completion_queue;
  completion_count := 0;

  mode := B_NORMAL;
  held := false;
  block_count := 0;
  umq_count := 0;
  prq_count := 0;

  phase := H_NORMAL;
  host_count := 0;
  undefine host_messages;
  host_message_count := 0;
  undefine host_receives;
  host_receive_count := 0;
  undefine pending;
  pending_count := 0;
end;

-- parser

ruleset s: source_t do
  rule "parser sends a message"
    next_message < MESSAGES & header_count < HEADER_DEPTH
    & (!CREDIT_RESERVE | credits > 0)
  ==>
  begin
    message[next_message].source := s;
    message[next_message].state := M_QUEUED;
    if CREDIT_RESERVE then
      -- eager-sized, sent as rendezvous where the credits do not cover it
      message[next_message].slots := credits >= EAGER_SLOTS ? EAGER_SLOTS : 1;
      message[next_message].released := false;
      credits := credits - message[next_message].slots;
      used := used + message[next_message].slots;
    endif;
    header_queue[header_count] := next_message;
    header_count := header_count + 1;
    next_message := next_message + 1;
  end;
end;

rule "parser sends host_request"
  !config_sent & header_count < HEADER_DEPTH
==>
begin
  config_sent := true;
  header_queue[header_count] := MESSAGES;
  header_count := header_count + 1;
end;

-- a CONTROL write of credit_reserve acts on the ring at any step, since the
-- returns do not follow header order; the block returns the withheld credits
-- with the first return after a clearing write, which this model makes in
-- the write's own step, as it makes every return in the step of its advance
ruleset value: boolean do
  rule "CONTROL write of credit_reserve"
    CREDIT_SWITCH & credit_writes < CREDIT_WRITES
  ==>
  begin
    credit_writes := credit_writes + 1;
    credit_reserve := value;
    if !value & CLEAR_RELEASES then
      if CLEAR_RETURNS then
        credits := credits + withheld;
      endif;
      withheld := 0;
    endif;
  end;
end;

-- block, header operations

rule "block issues a header"
  header_count > 0 & mode != B_FLUSH
  & !(mode = B_HOST & held & HOLD_HEADERS_AFTER_REFUSAL)
  & completion_count < COMPLETION_DEPTH
==>
var m: message_id; found: boolean; r: receive_id;
begin
  if header_queue[0] = MESSAGES then
    pop_header();
    if mode = B_NORMAL then
      enter_host_mode();
    endif;
  else
    m := header_queue[0];
    pop_header();

    if mode = B_HOST then
      spill(m, 0);
    else
      found := false;
      for candidate: receive_id do
        if receive[candidate].state = R_STORED & matches(candidate, m) then
          if !found then
            found := true;
            r := candidate;
          elsif receive[candidate].rank < receive[r].rank then
            r := candidate;
          endif;
        endif;
      endfor;

      if found then
        unstore_receive(r);
        pair(m, r);
        report_match(m, r);
      elsif umq_count = STORE_CAPACITY then
        enter_host_mode();
        spill(m, 0);
      else
        message[m].state := M_STORED;
        message[m].rank := umq_count;
        umq_count := umq_count + 1;
      endif;
    endif;
  endif;
end;

-- block, command operations

rule "block issues a command"
  command_count > 0 & mode != B_FLUSH & completion_count < COMPLETION_DEPTH
==>
var c: command_t; found: boolean; m: message_id;
begin
  c := command_queue[0];
  pop_command();

  if c.resume then
    if mode = B_NORMAL then
      report_resume(C_ERROR, c.count);
    elsif c.count = block_count then
      report_resume(C_ACCEPTED, block_count);
      mode := B_NORMAL;
      held := false;
      block_count := 0;
    else
      report_resume(C_REFUSED, block_count);
      held := true;
    endif;
  elsif mode = B_HOST then
    give_back(c.receive, 0);
  else
    found := false;
    for candidate: message_id do
      if message[candidate].state = M_STORED & matches(c.receive, candidate) then
        if !found then
          found := true;
          m := candidate;
        elsif message[candidate].rank < message[m].rank then
          m := candidate;
        endif;
      endif;
    endfor;

    if found then
      unstore_message(m);
      pair(m, c.receive);
      report_match(m, c.receive);
    elsif prq_count = STORE_CAPACITY then
      enter_host_mode();
      give_back(c.receive, 0);
    else
      receive[c.receive].state := R_STORED;
      receive[c.receive].rank := prq_count;
      prq_count := prq_count + 1;
    endif;
  endif;
end;

-- block, other causes of host mode

rule "stored entry ages out or ring head is pinned"
  !CREDIT_RESERVE & mode = B_NORMAL & umq_count + prq_count > 0
==>
begin
  enter_host_mode();
end;

-- with credits the ring cause is exact, and there is no age cause: an entry
-- ages only with later stores into its table, which a one-entry store never
-- takes, and a free age cause would hide a credit deadlock
rule "ring head is pinned"
  CREDIT_RESERVE & mode = B_NORMAL & header_count = 0 & head_unmatched()
  & (RESERVE_NOT_FREE ? credits : credits + withheld) < EAGER_SLOTS
==>
begin
  enter_host_mode();
end;

-- ring head and credit return

rule "ring head passes the delivered messages"
  CREDIT_RESERVE & head_released()
==>
var passed: slot_count_t; open: boolean; total: 0..RING_SLOTS+RESERVE_CREDITS;
    keep: 0..RESERVE_CREDITS;
begin
  passed := 0;
  open := true;
  for m: message_id do
    if open & m = ring_head & m < next_message then
      if message[m].released then
        passed := passed + message[m].slots;
        undefine message[m].slots;
        undefine message[m].released;
        ring_head := ring_head + 1;
      else
        open := false;
      endif;
    endif;
  endfor;
  used := used - passed;

  total := withheld + passed;
  if credit_reserve & used > RESERVE_THRESHOLD then
    keep := total < RESERVE_CREDITS ? total : RESERVE_CREDITS;
    credits := credits + total - keep;
  elsif !RESERVE_RELEASED then
    keep := withheld;
    credits := credits + passed;
  elsif !RESERVE_RETURNED then
    keep := 0;
    credits := credits + passed;
  else
    keep := 0;
    credits := credits + total;
  endif;
  withheld := keep;
end;

-- block, flush

ruleset m: message_id do
  rule "block flushes a stored message"
    mode = B_FLUSH & message[m].state = M_STORED
    & completion_count < COMPLETION_DEPTH
  ==>
  var age: age_t;
  begin
    age := umq_count - message[m].rank;
    unstore_message(m);
    spill(m, age);
  end;
end;

ruleset r: receive_id do
  rule "block flushes a stored receive"
    mode = B_FLUSH & receive[r].state = R_STORED
    & completion_count < COMPLETION_DEPTH
  ==>
  var age: age_t;
  begin
    age := prq_count - receive[r].rank;
    unstore_receive(r);
    give_back(r, age);
  end;
end;

rule "block ends the flush"
  mode = B_FLUSH & umq_count + prq_count = 0
==>
begin
  mode := B_HOST;
end;

-- host, posting

ruleset s: 0..SOURCES do
  rule "host posts a receive"
    phase = H_NORMAL & to_post_count > 0 & command_count < COMMAND_DEPTH
    & (receive[to_post[0]].state = R_FRESH | s = 0)
  ==>
  var r: receive_id; slot: 0..MESSAGES;
  begin
    r := to_post[0];
    if receive[r].state = R_FRESH then
      if s = SOURCES then
        receive[r].any_source := true;
      else
        receive[r].any_source := false;
        receive[r].source := s;
      endif;
    endif;
    host_pop_to_post();
    receive[r].posted := true;

    slot := host_find_message(r);
    if slot < MESSAGES then
      pair(host_messages[slot], r);
      host_drop_message(slot);
    else
      receive[r].state := R_QUEUED;
      receive[r].outstanding := true;
      command_queue[command_count].resume := false;
      command_queue[command_count].receive := r;
      undefine command_queue[command_count].count;
      command_count := command_count + 1;
    endif;
  end;
end;

-- pairing by the host before the refusal, the rule before the fix
ruleset s: 0..SOURCES do
  rule "host pairs an unposted receive early"
    !HOST_WAITS_FOR_REFUSAL & phase != H_NORMAL & to_post_count > 0
    & (receive[to_post[0]].state = R_FRESH | s = 0)
  ==>
  var r: receive_id; slot: 0..MESSAGES;
  begin
    r := to_post[0];
    if receive[r].state = R_FRESH then
      if s = SOURCES then
        receive[r].any_source := true;
      else
        receive[r].any_source := false;
        receive[r].source := s;
      endif;
    endif;
    slot := host_find_message(r);
    if slot < MESSAGES then
      host_pop_to_post();
      receive[r].posted := true;
      pair(host_messages[slot], r);
      host_drop_message(slot);
    elsif receive[r].state = R_FRESH then
      undefine receive[r].any_source;
      undefine receive[r].source;
    endif;
  end;
end;

rule "host sends the first resume"
  phase = H_RESUME_DUE & command_count < COMMAND_DEPTH
==>
begin
  command_queue[command_count].resume := true;
  undefine command_queue[command_count].receive;
  command_queue[command_count].count := host_count;
  command_count := command_count + 1;
  phase := H_WAIT_REFUSAL;
end;

-- host, completions

rule "host takes a completion"
  completion_count > 0
==>
var c: completion_t;
begin
  c := completion_queue[0];
  pop_completion();

  switch c.status
  case C_MATCH:
    if phase != H_NORMAL then
      error "unexpected: match completion in host mode";
    endif;
    assert receive[c.receive].outstanding "unexpected: match for a receive not posted";
    receive[c.receive].outstanding := false;
    if CREDIT_RESERVE then
      message[c.message].released := true;
    endif;

  case C_SPILLED, C_RETURNED:
    if phase = H_WAIT_ACCEPT then
      error "unexpected: spill or return after the refusal";
    endif;
    if phase = H_NORMAL then
      phase := H_RESUME_DUE;
      host_count := 0;
    endif;
    host_count := host_count + 1;

    pending[pending_count].is_message := c.status = C_SPILLED;
    if c.status = C_SPILLED then
      pending[pending_count].message := c.message;
      undefine pending[pending_count].receive;
      message[c.message].state := M_PENDING;
      if CREDIT_RESERVE then
        message[c.message].released := true;
      endif;
    else
      assert receive[c.receive].outstanding "unexpected: return of a receive not posted";
      receive[c.receive].outstanding := false;
      undefine pending[pending_count].message;
      pending[pending_count].receive := c.receive;
      receive[c.receive].state := R_PENDING;
    endif;
    pending[pending_count].age := c.age;
    pending_count := pending_count + 1;

    if !HOST_WAITS_FOR_REFUSAL then
      host_sort_pending();
    endif;

  case C_REFUSED:
    if phase != H_WAIT_REFUSAL then
      error "unexpected: resume refused";
    endif;
    assert c.count = host_count "refusal count differs from completions seen";
    assert command_count < COMMAND_DEPTH "command queue full at the refusal";
    host_sort_pending();
    command_queue[command_count].resume := true;
    undefine command_queue[command_count].receive;
    command_queue[command_count].count := host_count;
    command_count := command_count + 1;
    phase := H_WAIT_ACCEPT;

  case C_ACCEPTED:
    if phase != H_WAIT_REFUSAL & phase != H_WAIT_ACCEPT then
      error "unexpected: resume accepted";
    endif;
    assert c.count = host_count "accepted count differs from completions seen";
    host_sort_pending();
    host_requeue_receives();
    phase := H_NORMAL;
    host_count := 0;

  case C_ERROR:
    error "unexpected: protocol error completion";
  endswitch;
end;

-- properties

invariant "stores hold no matching pair"
  forall m: message_id do
    forall r: receive_id do
      (message[m].state = M_STORED & receive[r].state = R_STORED)
      -> !matches(r, m)
    endforall
  endforall;

invariant "host lists hold no matching pair"
  forall i: 0..MESSAGES-1 do
    forall j: 0..RECEIVES-1 do
      (i < host_message_count & j < host_receive_count)
      -> !matches(host_receives[j], host_messages[i])
    endforall
  endforall;

invariant "parser credits, slots in use and withheld credits make the ring"
  credits + used + withheld = RING_SLOTS & used = slots_in_use();

invariant "credits are withheld only above the threshold"
  withheld > 0 -> used > RESERVE_THRESHOLD;

invariant "credits are withheld only while credit_reserve is set"
  withheld > 0 -> credit_reserve;

-- without the age cause a message that no receive matches may stay stored,
-- so the reserve build checks instead that the parser keeps sending
liveness "the parser can always send its next message"
  !CREDIT_RESERVE | next_message = MESSAGES;

liveness "every message can end matched or with the host"
  CREDIT_RESERVE
  | (next_message = MESSAGES & config_sent & header_count = 0
     & completion_count = 0 & pending_count = 0
     & (forall m: message_id do
          message[m].state = M_MATCHED | message[m].state = M_HELD
        endforall)
     & (forall m: message_id do
          forall r: receive_id do
            (message[m].state = M_HELD & receive[r].posted
             & receive[r].state != R_MATCHED) -> !matches(r, m)
          endforall
        endforall));

-- host mode entered with empty stores and no traffic stays idle until the
-- next header or post, which is spilled or returned and starts the resume
liveness "host mode can always be left"
  phase = H_NORMAL & completion_count = 0 & command_count = 0
  & (mode = B_NORMAL | (mode = B_HOST & block_count = 0 & header_count = 0));
