-- Retry engine pipeline model

const
  SLOTS: 3;
  RPL_BUF: 2;
  ACK_QUEUE: 2;
  REC_QUEUE: 2;
  ABORTS: 2;
  YIELD: 1;
  QUEUE: 1;
  RETRY: 2;
  EVENTS: 2;
  BOUND_NEW: 9;
  BOUND_NACK: 6;

type
  -- X and Y live in slice A, Z in slice B under the same local index as X
  ctx_t: enum { X, Y, Z };
  psn_t: 0..2;
  cnt_t: 0..3;
  age_t: 0..10;
  watch_t: 0..7;
  event_t: 0..EVENTS;
  code_t: enum { ACK, NACK_CRC, NACK_RESOURCE };
  -- FAILED is the error state that a flush enters
  phase_t: enum { NORMAL, BACKOFF, PENDING, REPLAY, DRAIN, FAILED };
  clear_t: enum { CLEAR_NONE, CLEAR_WAIT, CLEAR_DECIDE, CLEAR_MARKER };

  new_r: record
    valid: boolean;
    ctx: ctx_t;
    psn: psn_t;
    flag: boolean;
    track: boolean;
    age: age_t;
  end;

  answer_r: record
    valid: boolean;
    code: code_t;
    ctx: ctx_t;
    psn: cnt_t;
    abort: boolean;
  end;

  head_r: record
    ctx: ctx_t;
    psn: psn_t;
    stale: boolean;
  end;

  egress_r: record
    ctx: ctx_t;
    psn: psn_t;
    replay: boolean;
    track: boolean;
    age: age_t;
  end;

  record_r: record
    valid: boolean;
    marker: boolean;
    sent: boolean;
    ctx: ctx_t;
    psn: psn_t;
  end;

  context_r: record
    phase: phase_t;
    head: cnt_t;
    count: cnt_t;
    from: cnt_t;
    to_tail: boolean;
    retry: 0..RETRY;
    sent: boolean;
  end;

var
  -- scheduler and packet engine
  issued: array [ctx_t] of cnt_t;
  sch: new_r;
  offer: answer_r;
  events: event_t;

  -- top
  ingress: new_r;
  candidate: new_r;
  credits: 0..SLOTS;
  ack_credits: 0..ACK_QUEUE;
  ackdisp: answer_r;
  ackdisp2: answer_r;
  blocked: array [ctx_t] of boolean;
  abort_fill: 0..ABORTS;
  abort_ctx: array [0..ABORTS-1] of ctx_t;
  record_credits: 0..REC_QUEUE;
  replay_buffer: array [0..RPL_BUF-1] of head_r;
  replay_fill: 0..RPL_BUF;
  egress: array [0..QUEUE-1] of egress_r;
  egress_fill: 0..QUEUE;
  record_port: record_r;
  credit_port: boolean;
  clear_state: clear_t;
  clear_ctx: ctx_t;
  clear_seen: boolean;
  clear_applied: boolean;
  replay_first: boolean;

  -- slice A
  record_in: record_r;
  append: array [0..REC_QUEUE-1] of record_r;
  append_fill: 0..REC_QUEUE;
  marker_read: boolean;
  record_credit_out: boolean;
  ack_in: answer_r;
  ack_queue: array [0..ACK_QUEUE-1] of answer_r;
  ack_fill: 0..ACK_QUEUE;
  context: array [ctx_t] of context_r;
  free_slots: 0..SLOTS;
  walk_active: boolean;
  walk_ctx: ctx_t;
  walk_next: cnt_t;
  walk_reads: 0..YIELD;
  walk_tail: boolean;
  aborts: 0..ABORTS;
  read_stage: head_r;
  read_valid: boolean;
  replay_out: head_r;
  replay_out_valid: boolean;
  replay_credits: 0..RPL_BUF;
  active_out: boolean;
  active_ctx_out: ctx_t;
  hold_out: boolean;
  hold_ctx_out: ctx_t;
  abort_ack_out: boolean;
  set_out_valid: boolean;
  set_out_ctx: ctx_t;
  clear_out_valid: boolean;
  clear_out_ctx: ctx_t;
  clear_outstanding: boolean;
  entries_out: 0..SLOTS;
  ack_credit_out: boolean;

  -- checks
  expected: array [ctx_t] of cnt_t;
  last_valid: array [ctx_t] of boolean;
  last: array [ctx_t] of psn_t;
  watch: array [ctx_t] of watch_t;
  watch_head: array [ctx_t] of watch_t;
  walk_stale: array [ctx_t] of boolean;
  gone: array [ctx_t] of array [psn_t] of boolean;

function descriptors(c: ctx_t): cnt_t;
begin
  switch c
  case X: return 2;
  else return 1;
  endswitch;
end;

function ctx_of(n: 1..3): ctx_t;
begin
  switch n
  case 1: return X;
  case 2: return Y;
  else return Z;
  endswitch;
end;

function in_slice(c: ctx_t): boolean;
begin
  return c != Z;
end;

function older(a: age_t): age_t;
begin
  if a < 10 then
    return a + 1;
  endif;
  return a;
end;

-- NACK of a context in the slice's ack_ register
function nack_pending(c: ctx_t): boolean;
begin
  return ack_in.valid & ack_in.code != ACK & ack_in.ctx = c;
end;

-- NACK of a context in the top's ackdisp or on its way to the slice
-- The way to the slice includes the slice's ack_ register, because the slice checked for it a cycle before the top sees the request.
function nack_in_top(c: ctx_t): boolean;
begin
  return (ackdisp.valid & ackdisp.code != ACK & ackdisp.ctx = c) |
         (ackdisp2.valid & ackdisp2.code != ACK & ackdisp2.ctx = c) |
         nack_pending(c);
end;

-- Held-back record of a context in a record register
function held(r: record_r; c: ctx_t): boolean;
begin
  return r.valid & !r.marker & !r.sent & r.ctx = c;
end;

-- Record of a context in the slice's append queue, sent or held back
function record_queued(c: ctx_t): boolean;
begin
  return exists i: 0..REC_QUEUE-1 do i < append_fill & !append[i].marker & append[i].ctx = c endexists;
end;

-- Replay head of a context in the top's capture stage or replay buffer
function heads_in_top(c: ctx_t): boolean;
begin
  return (replay_out_valid & replay_out.ctx = c) |
         exists i: 0..RPL_BUF-1 do i < replay_fill & replay_buffer[i].ctx = c endexists;
end;

-- Event that rejects a waiting clear: a NACK in flight, a held-back record on its way to the slice or a time-out set
function clear_conflict(c: ctx_t): boolean;
begin
  return nack_in_top(c) | held(record_port, c) | held(record_in, c) |
         (set_out_valid & set_out_ctx = c);
end;

-- Context of slice A other than the walked one waits for the walker
function other_pending(c: ctx_t): boolean;
begin
  return exists k: ctx_t do in_slice(k) & k != c & context[k].phase = PENDING endexists;
end;

-- Context held in one of slice A's abort registers
function aborted(c: ctx_t): boolean;
begin
  return exists i: 0..ABORTS-1 do i < abort_fill & abort_ctx[i] = c endexists;
end;


startstate
begin
  for c: ctx_t do
    issued[c] := 0;
    blocked[c] := false;
    expected[c] := 0;
    last_valid[c] := false;
    undefine last[c];
    watch[c] := 0;
    watch_head[c] := 0;
    walk_stale[c] := false;
    for p: psn_t do
      gone[c][p] := false;
    endfor;
    context[c].phase := NORMAL;
    context[c].head := 0;
    context[c].count := 0;
    undefine context[c].from;
    context[c].to_tail := false;
    context[c].retry := 0;
    context[c].sent := false;
  endfor;
  undefine sch;
  sch.valid := false;
  undefine offer;
  offer.valid := false;
  events := 0;
  undefine ingress;
  ingress.valid := false;
  undefine candidate;
  candidate.valid := false;
  credits := SLOTS;
  ack_credits := ACK_QUEUE;
  undefine ackdisp;
  ackdisp.valid := false;
  undefine ackdisp2;
  ackdisp2.valid := false;
  abort_fill := 0;
  undefine abort_ctx;
  record_credits := REC_QUEUE;
  undefine replay_buffer;
  replay_fill := 0;
  undefine egress;
  egress_fill := 0;
  undefine record_port;
  record_port.valid := false;
  credit_port := false;
  clear_state := CLEAR_NONE;
  undefine clear_ctx;
  clear_seen := false;
  clear_applied := false;
  replay_first := false;
  undefine record_in;
  record_in.valid := false;
  undefine append;
  append_fill := 0;
  marker_read := false;
  record_credit_out := false;
  undefine ack_in;
  ack_in.valid := false;
  undefine ack_queue;
  ack_fill := 0;
  free_slots := SLOTS;
  walk_active := false;
  undefine walk_ctx;
  undefine walk_next;
  undefine walk_reads;
  undefine walk_tail;
  aborts := 0;
  undefine read_stage;
  read_valid := false;
  undefine replay_out;
  replay_out_valid := false;
  replay_credits := RPL_BUF;
  active_out := false;
  undefine active_ctx_out;
  hold_out := false;
  undefine hold_ctx_out;
  abort_ack_out := false;
  set_out_valid := false;
  undefine set_out_ctx;
  clear_out_valid := false;
  undefine clear_out_ctx;
  clear_outstanding := false;
  entries_out := 0;
  ack_credit_out := false;
end;

-- One clock cycle. The parameters are what the environment does in it.
--   arrive: 0 nothing, 1..3 the scheduler offers the next descriptor of X, Y or Z
--   answer: 0 nothing, 1..2 an ACK of X or Y, 3..6 a NACK of X offered on an_ (CRC or resource, naming the receiver's expected PSN or the one before it)
--   stall: pe_ready low in this cycle
--   timer: 0 nothing, 1..2 time-out of X or Y, 3..4 backoff expiry of X or Y
-- The guard tests the conditions that most often fail first, because the checker evaluates it for every parameter combination of every state.

ruleset arrive: 0..3; answer: 0..6; stall: boolean; timer: 0..4 do
rule "cycle"
  (stall -> egress_fill > 0) &
  (timer = 1 -> (context[X].phase = NORMAL & context[X].count > 0 & context[X].sent & events < EVENTS)) &
  (timer = 2 -> (context[Y].phase = NORMAL & context[Y].count > 0 & context[Y].sent & events < EVENTS)) &
  (timer = 3 -> context[X].phase = BACKOFF) &
  (timer = 4 -> context[Y].phase = BACKOFF) &
  (answer > 0 -> (!offer.valid & !ackdisp.valid & !ackdisp2.valid)) &
  (answer > 2 -> events < EVENTS) &
  ((answer > 2 & (timer = 1 | timer = 2)) -> events + 2 <= EVENTS) &
  (answer = 1 -> expected[X] > context[X].head) &
  (answer = 2 -> expected[Y] > context[Y].head) &
  (answer > 2 -> (answer - 3) % 2 <= expected[X]) &
  (arrive > 0 -> (!sch.valid & issued[ctx_of(arrive)] < descriptors(ctx_of(arrive))))
==>
var
  set_x, set_y, set_z: boolean;
  set_any: array [ctx_t] of boolean;
  clr: array [ctx_t] of boolean;
  marker_now: boolean;
  marker_applied: boolean;
  record_now: record_r;
  new_wins, head_wins, head_discard, cand_discard, cand_hold: boolean;
  hold_now: boolean;
  hold_next: boolean;
  tail_next: boolean;
  hold_ctx: ctx_t;
  started: boolean;
  credit_wait: boolean;
  room: boolean;
  head: head_r;
  entry: egress_r;
  lo: cnt_t;
  c: ctx_t;
  p: cnt_t;
  choice: 0..3;
  nack_psn: cnt_t;
  fresh: array [ctx_t] of boolean;
  abort_now: boolean;
  applied: boolean;
  front: record_r;
  queued: answer_r;
  freed: 0..SLOTS;
  ack_move: boolean;
  next_ack: answer_r;
  took_ack: boolean;
  nack_now: answer_r;
  pe_go: boolean;
  move_ingress: boolean;
  timed: boolean;
  heads_left: boolean;
  appended_at_tail: boolean;
begin
  ----------------------------------------------------------------
  -- Blocked-vector sets and clears landing at the end of this cycle
  for k: ctx_t do
    set_any[k] := (ackdisp2.valid & ackdisp2.code != ACK & ackdisp2.ctx = k) |
                  (set_out_valid & set_out_ctx = k);
    clr[k] := false;
  endfor;

  -- Take the PSN of an offered NACK before this cycle's delivery moves it
  if answer > 2 then
    nack_psn := expected[X] - (answer - 3) % 2;
  endif;

  -- Look for heads of a waiting clear's context before the merge pops one
  heads_left := clear_state = CLEAR_WAIT & heads_in_top(clear_ctx);

  ----------------------------------------------------------------
  -- Packet engine takes the egress head
  pe_go := egress_fill > 0 & !stall;
  if pe_go then
    entry := egress[0];
    if entry.track then
      assert entry.age <= BOUND_NEW "new descriptor left after the 9-cycle bound";
    endif;
    if entry.psn = expected[entry.ctx] then
      expected[entry.ctx] := expected[entry.ctx] + 1;
      if entry.ctx = Z then
        gone[Z][entry.psn] := true;
      endif;
    endif;
  endif;

  ----------------------------------------------------------------
  -- Merge decision
  room := egress_fill < QUEUE;
  marker_now := false;
  marker_applied := false;
  record_now.valid := false;
  cand_discard := false;
  cand_hold := false;
  new_wins := false;
  head_wins := false;
  head_discard := false;

  -- Discard replay heads of an aborted context
  if replay_fill > 0 & aborted(replay_buffer[0].ctx) then
    head_discard := true;
  endif;

  -- Decide the new candidate
  -- A candidate of slice A waits for a record credit even when it is to be discarded, because its record still goes out.
  credit_wait := candidate.valid & in_slice(candidate.ctx) & record_credits = 0;

  -- Hold a blocked candidate of the walk that rpl_hold names, unless a descriptor of another context waits behind it
  hold_now := candidate.valid & candidate.flag & hold_out & hold_ctx_out = candidate.ctx &
              !(ingress.valid & ingress.ctx != candidate.ctx);
  if candidate.valid then
    c := candidate.ctx;
    if hold_now | (in_slice(c) & (clear_state = CLEAR_DECIDE | clear_state = CLEAR_MARKER | record_credits = 0)) then
      cand_hold := true;
    elsif candidate.flag then
      cand_discard := true;
    endif;
  endif;

  -- Pick one winner for the egress queue
  if room then
    if candidate.valid & !cand_hold & !cand_discard &
       (!replay_first | replay_fill = 0 | head_discard) then
      new_wins := true;
    elsif replay_fill > 0 & !head_discard then
      head_wins := true;
    elsif candidate.valid & !cand_hold & !cand_discard then
      new_wins := true;
    endif;
  endif;
  if new_wins | head_wins then
    replay_first := new_wins;
  endif;

  -- Record of the decided candidate
  if cand_discard | new_wins then
    if in_slice(candidate.ctx) then
      record_now.valid := true;
      record_now.marker := false;
      record_now.sent := new_wins;
      record_now.ctx := candidate.ctx;
      record_now.psn := candidate.psn;
    endif;
  endif;

  -- Decide the clear a cycle after no head of its context was left in the top
  if clear_state = CLEAR_DECIDE then
    clear_applied := !clear_seen & !clear_conflict(clear_ctx);
    if clear_applied then
      clr[clear_ctx] := true;
      watch[clear_ctx] := 0;
    endif;
  endif;

  -- Send the marker on a record credit, slice A's candidates held meanwhile
  if (clear_state = CLEAR_DECIDE | clear_state = CLEAR_MARKER) & record_credits > 0 then
    assert !record_now.valid "marker meets a record";
    marker_now := true;
    marker_applied := clear_applied;
    record_now.valid := true;
    record_now.marker := true;
    record_now.sent := marker_applied;
    record_now.ctx := clear_ctx;
    undefine record_now.psn;
  endif;

  -- Take a record credit for every record and marker
  if record_now.valid then
    record_credits := record_credits - 1;
  endif;
  if record_credit_out then
    record_credits := record_credits + 1;
  endif;

  ----------------------------------------------------------------
  -- Egress queue
  if pe_go then
    for i: 0..QUEUE-1 do
      if i < QUEUE - 1 then
        egress[i] := egress[i + 1];
      endif;
    endfor;
    undefine egress[QUEUE - 1];
    egress_fill := egress_fill - 1;
  endif;

  if new_wins | head_wins then
    if new_wins then
      entry.ctx := candidate.ctx;
      entry.psn := candidate.psn;
      entry.replay := false;
      entry.track := candidate.track;
      if candidate.track then
        entry.age := candidate.age;
      else
        undefine entry.age;
      endif;
      head.stale := false;
    else
      head := replay_buffer[0];
      entry.ctx := head.ctx;
      entry.psn := head.psn;
      entry.replay := true;
      entry.track := false;
      undefine entry.age;
    endif;
    c := entry.ctx;

    -- Check order at the queue entry
    if last_valid[c] then
      lo := last[c] + 1;
    else
      lo := 0;
    endif;
    if entry.psn < lo then
      assert entry.replay "new descriptor sent twice";
    else
      for q: psn_t do
        if q >= lo & q < entry.psn then
          assert q < expected[c] | gone[c][q] "descriptor overtaken by a younger one";
        endif;
      endfor;
    endif;
    last_valid[c] := true;
    last[c] := entry.psn;

    -- Check the NACK bound
    if watch[c] > BOUND_NACK then
      assert entry.replay "new descriptor of a NACKed context entered the queue after 6 cycles";
    endif;
    if watch_head[c] > BOUND_NACK & entry.replay then
      assert !head.stale "replay head older than a NACK entered the queue after 6 cycles";
    endif;

    egress[egress_fill] := entry;
    egress_fill := egress_fill + 1;
  endif;

  ----------------------------------------------------------------
  -- Replay buffer and its credits
  credit_port := head_wins | head_discard;
  if head_wins | head_discard then
    for i: 0..RPL_BUF-1 do
      if i < RPL_BUF - 1 then
        replay_buffer[i] := replay_buffer[i + 1];
      endif;
    endfor;
    undefine replay_buffer[RPL_BUF - 1];
    replay_fill := replay_fill - 1;
  endif;
  if replay_out_valid then
    assert replay_fill < RPL_BUF "replay buffer overflow";
    replay_buffer[replay_fill] := replay_out;
    replay_fill := replay_fill + 1;
  endif;

  ----------------------------------------------------------------
  -- Clear request from the slice
  if marker_now then
    clear_state := CLEAR_NONE;
    undefine clear_ctx;
    clear_seen := false;
    clear_applied := false;
  elsif clear_state = CLEAR_DECIDE then
    clear_state := CLEAR_MARKER;
    clear_seen := false;
  elsif clear_state = CLEAR_WAIT then
    clear_seen := clear_seen | clear_conflict(clear_ctx);
    if !heads_left then
      clear_state := CLEAR_DECIDE;
    endif;
  endif;
  -- The capture cycle checks too, because a NACK leaves the slice's ack_ register in the model a cycle sooner than in the RTL.
  if clear_out_valid then
    assert clear_state = CLEAR_NONE "second clear request outstanding";
    clear_state := CLEAR_WAIT;
    clear_ctx := clear_out_ctx;
    clear_seen := clear_conflict(clear_out_ctx);
  endif;

  ----------------------------------------------------------------
  -- Candidate register and lookup
  move_ingress := ingress.valid &
                  (!candidate.valid | cand_discard | new_wins) &
                  (!in_slice(ingress.ctx) | credits > 0);
  if cand_discard | new_wins then
    undefine candidate;
    candidate.valid := false;
  elsif candidate.valid then
    c := candidate.ctx;
    candidate.flag := set_any[c] | (candidate.flag & !clr[c]);
    if candidate.track then
      candidate.age := older(candidate.age);
    endif;
    if stall | candidate.flag | credit_wait then
      candidate.track := false;
      undefine candidate.age;
    endif;
  endif;
  if move_ingress then
    c := ingress.ctx;
    candidate := ingress;
    candidate.flag := set_any[c] | (blocked[c] & !clr[c]);
    if candidate.track then
      candidate.age := older(ingress.age);
    endif;
    if stall | candidate.flag then
      candidate.track := false;
      undefine candidate.age;
    endif;
    undefine ingress;
    ingress.valid := false;
  endif;

  -- Take a free-entry credit toward the merge
  if move_ingress & in_slice(c) then
    credits := credits - 1;
  endif;
  credits := credits + entries_out;

  -- Scheduler transfer into the ingress register
  -- Stop timing a descriptor that waits for a free entry or behind a record credit
  if ingress.valid & !move_ingress & ((in_slice(ingress.ctx) & credits = 0) | credit_wait) then
    ingress.track := false;
    undefine ingress.age;
  endif;

  if ingress.valid then
    if ingress.track then
      ingress.age := older(ingress.age);
    endif;
    if stall then
      ingress.track := false;
      undefine ingress.age;
    endif;
  elsif sch.valid then
    ingress := sch;
    ingress.track := egress_fill = 0 & !stall;
    if ingress.track then
      ingress.age := 1;
    else
      undefine ingress.age;
    endif;
    undefine sch;
    sch.valid := false;
  endif;
  if arrive > 0 then
    c := ctx_of(arrive);
    sch.valid := true;
    sch.ctx := c;
    sch.psn := issued[c];
    issued[c] := issued[c] + 1;
  endif;

  ----------------------------------------------------------------
  -- Egress ages
  for i: 0..QUEUE-1 do
    if i < egress_fill & egress[i].track then
      egress[i].age := older(egress[i].age);
      if stall then
        egress[i].track := false;
        undefine egress[i].age;
      endif;
    endif;
  endfor;

  ----------------------------------------------------------------
  -- Blocked vector
  for k: ctx_t do
    blocked[k] := set_any[k] | (blocked[k] & !clr[k]);
  endfor;

  ----------------------------------------------------------------
  -- ACK/NACK dispatch: second stage drives the slice's ack_ port
  -- Hold an aborting NACK while both abort registers are loaded. Its blocked bit is set all the same.
  ack_move := ackdisp2.valid & (ackdisp2.code != ACK | ack_credits > 0) &
              !(ackdisp2.abort & abort_fill = ABORTS);
  if ack_credit_out then
    ack_credits := ack_credits + 1;
  endif;
  next_ack.valid := false;
  if ack_move then
    next_ack := ackdisp2;
    if ackdisp2.code = ACK then
      ack_credits := ack_credits - 1;
    endif;
  endif;

  -- Answer the oldest abort register
  if abort_ack_out then
    assert abort_fill > 0 "abort answered twice";
    for i: 0..ABORTS-1 do
      if i + 1 < abort_fill then
        abort_ctx[i] := abort_ctx[i + 1];
      else
        undefine abort_ctx[i];
      endif;
    endfor;
    abort_fill := abort_fill - 1;
  endif;

  -- Load a free abort register with the forwarded NACK
  if ack_move & ackdisp2.abort then
    abort_ctx[abort_fill] := ackdisp2.ctx;
    abort_fill := abort_fill + 1;
  endif;

  -- Mark every NACK to load an abort register
  if ack_move | !ackdisp2.valid then
    ackdisp2 := ackdisp;
    if ackdisp.valid then
      ackdisp2.abort := ackdisp.code != ACK;
    endif;
    undefine ackdisp;
    ackdisp.valid := false;
  endif;

  -- First stage compares with the slice's active replay context
  for k: ctx_t do
    fresh[k] := false;
  endfor;
  if !ackdisp.valid & offer.valid then
    ackdisp := offer;
    if offer.code != ACK then
      c := offer.ctx;
      if watch[c] = 0 then
        watch[c] := 1;
      endif;
      watch_head[c] := 1;
      walk_stale[c] := true;
      fresh[c] := true;
      for i: 0..RPL_BUF-1 do
        if i < replay_fill & replay_buffer[i].ctx = c then
          replay_buffer[i].stale := true;
        endif;
      endfor;
      if read_valid & read_stage.ctx = c then
        read_stage.stale := true;
      endif;
      if replay_out_valid & replay_out.ctx = c then
        replay_out.stale := true;
      endif;
    endif;
    undefine offer;
    offer.valid := false;
  endif;
  if answer > 0 then
    offer.valid := true;
    offer.abort := false;
    if answer <= 2 then
      offer.code := ACK;
      if answer = 1 then c := X; else c := Y; endif;
      offer.ctx := c;
      offer.psn := expected[c] - 1;
    else
      events := events + 1;
      offer.ctx := X;
      choice := answer - 3;
      if choice / 2 = 0 then offer.code := NACK_CRC; else offer.code := NACK_RESOURCE; endif;
      offer.psn := nack_psn;
    endif;
  endif;

  -- Watch ages
  for k: ctx_t do
    if watch[k] > 0 & watch[k] < 7 then
      watch[k] := watch[k] + 1;
    endif;
    if watch_head[k] > 0 & watch_head[k] < 7 then
      watch_head[k] := watch_head[k] + 1;
    endif;
  endfor;

  ----------------------------------------------------------------
  -- Slice A: ask for the hold from the walk as it stands at the start of the cycle
  hold_next := walk_active & (walk_tail | walk_reads = YIELD);
  tail_next := walk_active & (walk_tail | walk_next = context[walk_ctx].head + context[walk_ctx].count);
  if hold_next then
    hold_ctx := walk_ctx;
  endif;
  started := false;

  -- Slice A: outputs of the previous cycle fall
  set_out_valid := false;
  undefine set_out_ctx;
  clear_out_valid := false;
  undefine clear_out_ctx;
  abort_ack_out := false;
  freed := 0;
  took_ack := false;
  abort_now := false;
  if credit_port then
    replay_credits := replay_credits + 1;
  endif;

  -- Queue the record or marker in the input register
  record_credit_out := false;
  if record_in.valid then
    assert append_fill < REC_QUEUE "record queue overflow";
    append[append_fill] := record_in;
    append_fill := append_fill + 1;
  endif;

  -- Read the context of a marker in a cycle of its own
  applied := false;
  if append_fill > 0 then
    front := append[0];
    c := front.ctx;
    if front.marker & !marker_read then
      marker_read := true;
    else
      marker_read := false;
      applied := true;
    endif;
  endif;

  -- Apply the front record or marker
  if applied then
    if front.marker then
      assert clear_outstanding "marker without a clear request";
      clear_outstanding := false;
      if !front.sent & context[c].phase = DRAIN then
        context[c].phase := REPLAY;
      endif;
    else
      assert free_slots > 0 "record without a free entry";
      assert context[c].head + context[c].count = front.psn "record out of order";
      appended_at_tail := walk_active & walk_ctx = c & walk_next = front.psn;
      free_slots := free_slots - 1;
      context[c].count := context[c].count + 1;
      -- Walk a sent record appended behind a replayed head, and leave one
      -- that reaches the tail before the first read or while the walk drains
      if appended_at_tail & front.sent then
        if walk_reads = 0 | context[c].phase = DRAIN then
          walk_next := walk_next + 1;
        else
          cover "sent record appended behind a replayed head" true;
        endif;
      endif;
      if front.sent then
        context[c].sent := true;
      elsif context[c].phase = NORMAL | (context[c].phase = PENDING & context[c].to_tail) then
        context[c].phase := PENDING;
        context[c].from := context[c].head;
        context[c].to_tail := false;
      endif;
    endif;
    for i: 0..REC_QUEUE-1 do
      if i < REC_QUEUE - 1 then
        append[i] := append[i + 1];
      endif;
    endfor;
    undefine append[REC_QUEUE - 1];
    append_fill := append_fill - 1;
    record_credit_out := true;
  endif;

  -- Take the NACK in the ack_ register ahead of the queue
  if ack_in.valid & ack_in.code != ACK then
    nack_now := ack_in;
    c := nack_now.ctx;
    p := nack_now.psn;
    if !fresh[c] then
      walk_stale[c] := false;
    endif;
    if context[c].phase = FAILED then
      -- Drop every NACK in the error state
    elsif context[c].head <= p & p < context[c].head + context[c].count then
      while context[c].head < p do
        gone[c][context[c].head] := true;
        context[c].head := context[c].head + 1;
        context[c].count := context[c].count - 1;
        freed := freed + 1;
        context[c].retry := 0;
      endwhile;
      if walk_active & walk_ctx = c then
        walk_active := false;
        undefine walk_next;
        undefine walk_ctx;
        undefine walk_reads;
        if context[c].phase = DRAIN then
          context[c].phase := REPLAY;
        endif;
      endif;
      context[c].retry := context[c].retry + 1;
      if context[c].retry = RETRY then
        context[c].phase := FAILED;
        undefine context[c].from;
      elsif nack_now.code = NACK_CRC then
        context[c].phase := PENDING;
        context[c].from := p;
      else
        context[c].phase := BACKOFF;
        context[c].from := p;
      endif;
    elsif (walk_active & walk_ctx = c) | (active_out & active_ctx_out = c) then
      -- Restart a replay that a dropped NACK has cut, because the merge may have discarded some of its heads
      walk_active := false;
      undefine walk_next;
      undefine walk_ctx;
      undefine walk_reads;
      context[c].phase := PENDING;
      context[c].from := context[c].head;
    elsif context[c].phase = PENDING & !context[c].to_tail then
      -- Drop a parked resume point, so the replay starts at the head
      context[c].from := context[c].head;
    elsif context[c].phase = NORMAL then
      context[c].phase := PENDING;
      context[c].to_tail := true;
    endif;
    if nack_now.abort then
      assert aborts < ABORTS "abort without an abort register";
      aborts := aborts + 1;
      abort_now := true;
    endif;
  elsif ack_in.valid then
    assert ack_fill < ACK_QUEUE "ACK queue overflow";
    ack_queue[ack_fill] := ack_in;
    ack_fill := ack_fill + 1;
  endif;

  -- Retire on the oldest queued ACK
  if ack_fill > 0 then
    queued := ack_queue[0];
    c := queued.ctx;
    p := queued.psn;
    took_ack := true;
    if context[c].phase != FAILED & context[c].head <= p & p < context[c].head + context[c].count then
      while context[c].head <= p do
        gone[c][context[c].head] := true;
        context[c].head := context[c].head + 1;
        context[c].count := context[c].count - 1;
        freed := freed + 1;
        context[c].retry := 0;
      endwhile;
      if walk_active & walk_ctx = c & walk_next < context[c].head then
        walk_next := context[c].head;
      endif;
      if context[c].count = 0 then
        context[c].sent := false;
        if context[c].phase = BACKOFF then
          context[c].phase := PENDING;
          context[c].from := context[c].head;
        endif;
      endif;
    endif;
    for i: 0..ACK_QUEUE-1 do
      if i < ACK_QUEUE - 1 then
        ack_queue[i] := ack_queue[i + 1];
      endif;
    endfor;
    undefine ack_queue[ACK_QUEUE - 1];
    ack_fill := ack_fill - 1;
  endif;

  -- Flush one descriptor, and stay in the error state with the bit set
  for k: ctx_t do
    if in_slice(k) & context[k].phase = FAILED then
      if context[k].count > 0 then
        gone[k][context[k].head] := true;
        context[k].head := context[k].head + 1;
        context[k].count := context[k].count - 1;
        freed := freed + 1;
      else
        context[k].retry := 0;
        context[k].sent := false;
      endif;
    endif;
  endfor;

  -- Time-out or backoff expiry
  timed := false;
  if timer = 1 | timer = 2 then
    if timer = 1 then c := X; else c := Y; endif;
    if context[c].phase = NORMAL then
      timed := true;
      events := events + 1;
      set_out_valid := true;
      set_out_ctx := c;
      context[c].retry := context[c].retry + 1;
      if context[c].retry = RETRY then
        context[c].phase := FAILED;
      else
        context[c].phase := PENDING;
        context[c].from := context[c].head;
      endif;
    endif;
  elsif timer = 3 | timer = 4 then
    if timer = 3 then c := X; else c := Y; endif;
    if context[c].phase = BACKOFF then
      context[c].phase := PENDING;
    endif;
  endif;

  -- Move the read stage to the replay port
  if replay_out_valid then
    undefine replay_out;
    replay_out_valid := false;
  endif;
  if read_valid then
    replay_out := read_stage;
    replay_out_valid := true;
    undefine read_stage;
    read_valid := false;
  endif;

  -- Answer one abort once the walker has stopped or paused and every credit is back
  if aborts > 0 & !read_valid & !replay_out_valid & replay_credits = RPL_BUF &
     !abort_now then
    aborts := aborts - 1;
    abort_ack_out := true;
  endif;

  -- Start a pending replay when the walker and its port are free
  if !walk_active & aborts = 0 & !active_out then
    for k: ctx_t do
      if in_slice(k) & !walk_active & context[k].phase = PENDING then
        walk_active := true;
        walk_ctx := k;
        if context[k].to_tail then
          walk_next := context[k].head + context[k].count;
        elsif context[k].from < context[k].head then
          walk_next := context[k].head;
        else
          cover "walk resumes at its parked entry" context[k].from > context[k].head;
          walk_next := context[k].from;
        endif;
        walk_reads := 0;
        walk_tail := false;
        started := true;
        undefine context[k].from;
        context[k].to_tail := false;
        context[k].phase := REPLAY;
        active_out := true;
        active_ctx_out := k;
      endif;
    endfor;
  elsif walk_active & aborts = 0 then
    c := walk_ctx;

    -- Yield after YIELD heads to another pending context once every head has left the slice
    if walk_reads = YIELD & other_pending(c) & context[c].phase = REPLAY &
       !nack_pending(c) & walk_next < context[c].head + context[c].count then
      if !read_valid & !replay_out_valid & replay_credits = RPL_BUF then
        cover "walk yields to another pending context" true;
        walk_active := false;
        context[c].phase := PENDING;
        context[c].from := walk_next;
        context[c].to_tail := false;
        undefine walk_next;
        undefine walk_ctx;
        undefine walk_reads;
      endif;

    -- Read the next entry of the list
    elsif walk_next < context[c].head + context[c].count then
      if replay_credits > 0 & !read_valid then
        if walk_reads < YIELD then
          walk_reads := walk_reads + 1;
        endif;
        read_stage.ctx := c;
        read_stage.psn := walk_next;
        read_stage.stale := walk_stale[c];
        read_valid := true;
        walk_next := walk_next + 1;
        replay_credits := replay_credits - 1;
        context[c].sent := true;
      endif;

    -- Request the clear once past the tail
    -- Request it only while no record of the context is in the append queue
    elsif context[c].phase = REPLAY & !clear_outstanding then
      if !nack_pending(c) & !record_queued(c) then
        clear_out_valid := true;
        clear_out_ctx := c;
        clear_outstanding := true;
        context[c].phase := DRAIN;
      endif;

    -- End the drain once the marker is back and every head is taken
    elsif context[c].phase = DRAIN & !clear_outstanding &
          !read_valid & !replay_out_valid & replay_credits = RPL_BUF then
      walk_active := false;
      undefine walk_next;
      undefine walk_ctx;
      undefine walk_reads;
      context[c].phase := NORMAL;
      active_out := false;
      undefine active_ctx_out;
    endif;
  elsif !walk_active & active_out & aborts = 0 &
        !read_valid & !replay_out_valid & replay_credits = RPL_BUF then
    active_out := false;
    undefine active_ctx_out;
  endif;

  -- Forget the NACK age once no head older than the NACK is left
  for k: ctx_t do
    if !walk_stale[k] & !(read_valid & read_stage.stale & read_stage.ctx = k) &
       !(replay_out_valid & replay_out.stale & replay_out.ctx = k) &
       !(exists i: 0..RPL_BUF-1 do i < replay_fill & replay_buffer[i].stale & replay_buffer[i].ctx = k endexists) then
      watch_head[k] := 0;
    endif;
  endfor;

  -- Return entries and ACK slots
  assert free_slots + freed <= SLOTS "entry freed twice";
  free_slots := free_slots + freed;
  entries_out := freed;
  ack_credit_out := took_ack;

  -- Drive rpl_hold with the walked context, and keep whether the walk has reached its tail
  hold_out := hold_next;
  if hold_next then
    hold_ctx_out := hold_ctx;
  else
    undefine hold_ctx_out;
  endif;
  if !walk_active then
    undefine walk_tail;
  elsif !started then
    walk_tail := tail_next;
  endif;

  -- Capture the ports
  record_in := record_port;
  record_port := record_now;
  if !record_port.valid then
    undefine record_port;
    record_port.valid := false;
  endif;
  ack_in := next_ack;
  if !ack_in.valid then
    undefine ack_in;
    ack_in.valid := false;
  endif;

end;
end;

-- Order, loss and bounds

invariant "new descriptor waits past the 9-cycle bound"
  !(ingress.valid & ingress.track & ingress.age > BOUND_NEW) &
  !(candidate.valid & candidate.track & candidate.age > BOUND_NEW) &
  forall i: 0..QUEUE-1 do
    !(i < egress_fill & egress[i].track & egress[i].age > BOUND_NEW)
  endforall;

invariant "walker never reads a retired entry"
  walk_active -> context[walk_ctx].head <= walk_next;

invariant "entries add up"
  free_slots + context[X].count + context[Y].count <= SLOTS;

invariant "record credits add up"
  record_credits + (record_credit_out ? 1 : 0) + (record_port.valid ? 1 : 0) +
  (record_in.valid ? 1 : 0) + append_fill = REC_QUEUE;

invariant "every abort register has its answer coming"
  abort_fill = aborts + (ack_in.valid & ack_in.abort ? 1 : 0) + (abort_ack_out ? 1 : 0);

-- Engine at rest with nothing left for it to do
function at_rest(): boolean;
begin
  return !sch.valid & !offer.valid & !ingress.valid & !candidate.valid &
         !ackdisp.valid & !ackdisp2.valid & !ack_in.valid & ack_fill = 0 &
         !record_port.valid & !record_in.valid & clear_state = CLEAR_NONE & !clear_out_valid &
         !clear_outstanding & !set_out_valid & !walk_active & aborts = 0 &
         !read_valid & !replay_out_valid & replay_fill = 0 & egress_fill = 0 &
         !active_out & abort_fill = 0 & append_fill = 0 &
         forall c: ctx_t do
           context[c].phase = NORMAL | (context[c].phase = FAILED & context[c].count = 0)
         endforall;
end;

invariant "descriptor stranded or context left blocked at rest"
  at_rest() ->
    forall c: ctx_t do
      forall p: psn_t do p >= issued[c] | p < expected[c] | gone[c][p] endforall &
      (blocked[c] -> ((context[c].count > 0 & context[c].sent) | context[c].phase = FAILED))
    endforall;

-- Failing cases of the design review reached

cover "R1 NACK meets a clear request"
  clear_state != CLEAR_NONE & nack_in_top(clear_ctx);

cover "R2 replay heads wait behind an abort"
  abort_fill > 0 & replay_fill > 0;

cover "R3 waiting candidate sees a set behind a full queue"
  candidate.valid & candidate.flag & egress_fill = QUEUE;

cover "R4 clear request waits for heads of its context in the top"
  clear_state = CLEAR_WAIT & heads_in_top(clear_ctx);

cover "R5 held record reaches a draining context"
  record_in.valid & !record_in.marker & !record_in.sent & context[record_in.ctx].phase = DRAIN;

cover "R6 stale NACK reaches an idle context"
  ack_in.valid & ack_in.code != ACK & context[ack_in.ctx].phase = NORMAL &
  !(context[ack_in.ctx].head <= ack_in.psn & ack_in.psn < context[ack_in.ctx].head + context[ack_in.ctx].count);

cover "R7 record arrives while the walker reads and an ACK retires"
  record_in.valid & !record_in.marker & walk_active & ack_in.valid & ack_in.code = ACK;

cover "R8 cumulative ACK while a record appends to its context"
  record_in.valid & !record_in.marker & ack_in.valid & ack_in.code = ACK & ack_in.ctx = record_in.ctx;

cover "R9 ACK on the context being replayed"
  walk_active & ack_in.valid & ack_in.code = ACK & ack_in.ctx = walk_ctx;

-- Faults of the first rules and the situations the final rules add

cover "replay starts while a NACK of its context is between the port and the slice"
  ackdisp2.valid & ackdisp2.code != ACK & walk_active & walk_ctx = ackdisp2.ctx &
  !read_valid & !replay_out_valid & replay_credits = RPL_BUF;

cover "NACK enters the slice's ack_ register as the top takes the clear request"
  clear_state = CLEAR_WAIT & nack_pending(clear_ctx);

cover "record or marker waits for a record credit"
  record_credits = 0 & (clear_state = CLEAR_MARKER | (candidate.valid & in_slice(candidate.ctx)));

cover "record arrives while a marker waits for its context read"
  append_fill > 0 & append[0].marker & record_in.valid;

-- Situations of the top-side clear decision and the walk yield

cover "R25 new candidate of a context whose slice still drains it"
  candidate.valid & !candidate.flag & in_slice(candidate.ctx) & context[candidate.ctx].phase = DRAIN;

cover "held-back record leaves the merge while a clear of its context waits"
  clear_state = CLEAR_WAIT & held(record_port, clear_ctx);

cover "rejected marker sends the walker on"
  record_in.valid & record_in.marker & !record_in.sent & context[record_in.ctx].phase = DRAIN;

cover "record reaches a context in the error state"
  record_in.valid & !record_in.marker & context[record_in.ctx].phase = FAILED;

-- Situations of the hold at the end of a replay

cover "clear decided while a candidate of its context is held"
  clear_state = CLEAR_DECIDE & candidate.valid & candidate.flag & candidate.ctx = clear_ctx &
  hold_out & hold_ctx_out = candidate.ctx;

cover "descriptor of another context waits behind a candidate that the hold names"
  candidate.valid & candidate.flag & hold_out & hold_ctx_out = candidate.ctx &
  ingress.valid & ingress.ctx != candidate.ctx;

cover "descriptor of the held context waits behind the held candidate"
  candidate.valid & candidate.flag & hold_out & hold_ctx_out = candidate.ctx &
  ingress.valid & ingress.ctx = candidate.ctx;
