-- Retry protocol message model

const
  CONTEXTS: 2;
  DESCRIPTORS: 3;
  ENTRIES: 3;
  CHANNEL: 1;
  RETRY: 2;

type
  context_t: 0..CONTEXTS-1;
  psn_t: 0..DESCRIPTORS-1;
  count_t: 0..DESCRIPTORS;
  data_t: 0..CONTEXTS*DESCRIPTORS-1;
  entry_t: scalarset(ENTRIES);
  slot_t: 0..CHANNEL-1;
  fill_t: 0..CHANNEL;
  retry_t: 0..RETRY;
  code_t: enum { ACK, NACK_CRC, NACK_RESOURCE, RESERVED };
  -- FAILED is the error state after a flush
  phase_t: enum { IDLE, ACTIVE, BACKOFF, FAILED };
  owner_t: enum { SCHEDULER, ENGINE, RETIRED, FLUSHED };

  entry_r: record
    valid: boolean;
    ctx: context_t;
    psn: psn_t;
    data: data_t;
  end;

  packet_r: record
    ctx: context_t;
    psn: psn_t;
    data: data_t;
    corrupt: boolean;
  end;

  -- A NACK can name the PSN after the last one, so answers carry count_t
  answer_r: record
    code: code_t;
    ctx: context_t;
    psn: count_t;
  end;

  context_r: record
    phase: phase_t;
    head: count_t;
    count: count_t;
    next: count_t;
    retry: retry_t;
  end;

var
  store: array [entry_t] of entry_r;
  engine: array [context_t] of context_r;
  issued: array [context_t] of count_t;
  owner: array [context_t] of array [psn_t] of owner_t;
  forward: array [slot_t] of packet_r;
  forward_fill: fill_t;
  reverse: array [slot_t] of answer_r;
  reverse_fill: fill_t;
  expected: array [context_t] of count_t;
  delivered: array [context_t] of array [psn_t] of boolean;

-- data written by the scheduler for a descriptor
function data_of(c: context_t; p: psn_t): data_t;
begin
  return c * DESCRIPTORS + p;
end;

-- look up the entry holding a descriptor
function holds(e: entry_t; c: context_t; p: count_t): boolean;
begin
  return store[e].valid & store[e].ctx = c & store[e].psn = p;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !store[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- release the entry of one descriptor
procedure release(c: context_t; p: psn_t);
begin
  for e: entry_t do
    if holds(e, c, p) then
      undefine store[e];
      store[e].valid := false;
    endif;
  endfor;
end;

-- retire the oldest descriptor of a context
procedure retire_head(c: context_t; failed: boolean);
var p: psn_t;
begin
  p := engine[c].head;
  assert owner[c][p] = ENGINE "retired descriptor not held by the engine";
  if failed then
    owner[c][p] := FLUSHED;
  else
    assert delivered[c][p] "descriptor acknowledged but never delivered";
    owner[c][p] := RETIRED;
  endif;
  release(c, p);
  engine[c].head := engine[c].head + 1;
  engine[c].count := engine[c].count - 1;
  if engine[c].next < engine[c].head then
    engine[c].next := engine[c].head;
  endif;
end;

-- go idle once nothing is outstanding, but stay in the error state
procedure settle(c: context_t);
begin
  if engine[c].count = 0 & engine[c].phase != FAILED then
    engine[c].phase := IDLE;
    engine[c].next := engine[c].head;
    engine[c].retry := 0;
  endif;
end;

-- count a replay and start it, or flush into the error state at the limit
procedure replay(c: context_t; from: count_t; phase: phase_t);
begin
  engine[c].retry := engine[c].retry + 1;
  if engine[c].retry = RETRY then
    engine[c].phase := FAILED;
    engine[c].retry := 0;
    engine[c].next := engine[c].head;
  else
    engine[c].phase := phase;
    engine[c].next := from;
  endif;
end;

procedure push_answer(code: code_t; c: context_t; p: count_t);
begin
  reverse[reverse_fill].code := code;
  reverse[reverse_fill].ctx := c;
  reverse[reverse_fill].psn := p;
  reverse_fill := reverse_fill + 1;
end;

procedure pop_forward();
begin
  for s: slot_t do
    if s < CHANNEL - 1 then
      forward[s] := forward[s + 1];
    endif;
  endfor;
  undefine forward[CHANNEL - 1];
  forward_fill := forward_fill - 1;
end;

procedure pop_reverse();
begin
  for s: slot_t do
    if s < CHANNEL - 1 then
      reverse[s] := reverse[s + 1];
    endif;
  endfor;
  undefine reverse[CHANNEL - 1];
  reverse_fill := reverse_fill - 1;
end;

function all_returned(): boolean;
begin
  return forall c: context_t do forall p: psn_t do
    owner[c][p] = RETIRED | owner[c][p] = FLUSHED
  endforall endforall;
end;

startstate
begin
  for e: entry_t do
    undefine store[e];
    store[e].valid := false;
  endfor;
  for c: context_t do
    engine[c].phase := IDLE;
    engine[c].head := 0;
    engine[c].count := 0;
    engine[c].next := 0;
    engine[c].retry := 0;
    issued[c] := 0;
    expected[c] := 0;
    for p: psn_t do
      owner[c][p] := SCHEDULER;
      delivered[c][p] := false;
    endfor;
  endfor;
  undefine forward;
  forward_fill := 0;
  undefine reverse;
  reverse_fill := 0;
end;

-- Scheduler hands a descriptor to the engine

ruleset c: context_t; e: entry_t do
  rule "schedule"
    issued[c] < DESCRIPTORS & !store[e].valid
  ==>
  var p: psn_t;
  begin
    p := issued[c];
    assert engine[c].head + engine[c].count = p "new descriptor is not the tail";
    cover "descriptor recorded in the error state" engine[c].phase = FAILED;
    store[e].valid := true;
    store[e].ctx := c;
    store[e].psn := p;
    store[e].data := data_of(c, p);
    owner[c][p] := ENGINE;
    issued[c] := issued[c] + 1;
    engine[c].count := engine[c].count + 1;
    if engine[c].phase = IDLE then
      engine[c].phase := ACTIVE;
    endif;
  end;
end;

-- Engine sends the next descriptor of an active context

ruleset c: context_t do
  rule "send"
    engine[c].phase = ACTIVE &
    engine[c].next < engine[c].head + engine[c].count &
    forward_fill < CHANNEL
  ==>
  var found: boolean;
  begin
    found := false;
    for e: entry_t do
      if holds(e, c, engine[c].next) then
        assert !found "two entries hold one descriptor";
        found := true;
        forward[forward_fill].ctx := c;
        forward[forward_fill].psn := store[e].psn;
        forward[forward_fill].data := store[e].data;
        forward[forward_fill].corrupt := false;
      endif;
    endfor;
    assert found "outstanding descriptor has no entry";
    forward_fill := forward_fill + 1;
    engine[c].next := engine[c].next + 1;
  end;
end;

-- Engine times out a context with sent descriptors

ruleset c: context_t do
  rule "timeout"
    engine[c].phase = ACTIVE & engine[c].next > engine[c].head
  ==>
  begin
    replay(c, engine[c].head, ACTIVE);
  end;
end;

-- Engine ends a backoff

ruleset c: context_t do
  rule "backoff expiry"
    engine[c].phase = BACKOFF
  ==>
  begin
    engine[c].phase := ACTIVE;
  end;
end;

-- Engine returns one flushed descriptor
-- A flush and every record that reaches a context in the error state end here.

ruleset c: context_t do
  rule "flush"
    engine[c].phase = FAILED & engine[c].count > 0
  ==>
  begin
    retire_head(c, true);
    settle(c);
  end;
end;

-- Software restarts the receiver at the scheduler's next PSN and writes RESUME
-- It does so once every descriptor of the context has come back. Both steps are taken at once, because nothing is offered in between and the error state drops every answer meanwhile.

ruleset c: context_t do
  rule "resume"
    engine[c].phase = FAILED & engine[c].count = 0
  ==>
  begin
    cover "resume with a stale packet in the fabric" forward_fill > 0 & forward[0].ctx = c;
    for p: psn_t do
      if expected[c] <= p & p < issued[c] then
        assert owner[c][p] = FLUSHED "restart skips a descriptor that was not flushed";
      endif;
    endfor;
    expected[c] := issued[c];
    engine[c].phase := IDLE;
    engine[c].next := engine[c].head;
  end;
end;

-- Fabric loses or corrupts a packet, or loses an answer

rule "lose packet"
  forward_fill > 0
==>
begin
  pop_forward();
end;

rule "corrupt packet"
  forward_fill > 0 & !forward[0].corrupt
==>
begin
  forward[0].corrupt := true;
end;

rule "lose answer"
  reverse_fill > 0
==>
begin
  pop_reverse();
end;

-- Receiver takes the oldest packet

ruleset short: boolean do
  rule "receive"
    forward_fill > 0 & reverse_fill < CHANNEL &
    (short -> (!forward[0].corrupt & forward[0].psn = expected[forward[0].ctx]))
  ==>
  var c: context_t;
  var p: psn_t;
  begin
    c := forward[0].ctx;
    p := forward[0].psn;
    if forward[0].corrupt then
      push_answer(NACK_CRC, c, expected[c]);
    elsif p = expected[c] & short then
      push_answer(NACK_RESOURCE, c, p);
    elsif p = expected[c] then
      assert forward[0].data = data_of(c, p) "data corrupted in the engine";
      assert !delivered[c][p] "descriptor delivered twice";
      delivered[c][p] := true;
      expected[c] := expected[c] + 1;
      push_answer(ACK, c, p);
    elsif p < expected[c] then
      push_answer(ACK, c, expected[c] - 1);
    else
      push_answer(NACK_CRC, c, expected[c]);
    endif;
    pop_forward();
  end;
end;

-- Engine takes the oldest answer

rule "answer"
  reverse_fill > 0
==>
var a: answer_r;
var c: context_t;
begin
  a := reverse[0];
  pop_reverse();
  c := a.ctx;
  cover "answer dropped in the error state" engine[c].phase = FAILED;

  -- Drop reserved codes, answers outside the window and every answer in the error state
  if a.code != RESERVED & engine[c].phase != FAILED &
     engine[c].head <= a.psn & a.psn < engine[c].head + engine[c].count then

    -- Retire what the answer covers
    if a.code = ACK then
      while engine[c].head <= a.psn do
        retire_head(c, false);
        engine[c].retry := 0;
      endwhile;
    else
      while engine[c].head < a.psn do
        retire_head(c, false);
        engine[c].retry := 0;
      endwhile;
    endif;

    -- Replay after a NACK
    switch engine[c].phase
    case IDLE:
      error "answer inside the window of an idle context";
    case ACTIVE, BACKOFF:
      if a.code = NACK_CRC then
        replay(c, a.psn, ACTIVE);
      elsif a.code = NACK_RESOURCE then
        replay(c, a.psn, BACKOFF);
      endif;
    case FAILED:
      error "answer decoded in the error state";
    endswitch;
    settle(c);
  endif;
end;

-- Stay put once every descriptor is back

rule "quiescent"
  all_returned() & forward_fill = 0 & reverse_fill = 0
==>
begin
end;

-- Ownership

invariant "each descriptor in one place"
  forall c: context_t do forall p: psn_t do
    (owner[c][p] = ENGINE) =
      (exists e: entry_t do holds(e, c, p) endexists)
  endforall endforall;

invariant "entries hold the window"
  forall e: entry_t do
    store[e].valid ->
      (owner[store[e].ctx][store[e].psn] = ENGINE &
       engine[store[e].ctx].head <= store[e].psn &
       store[e].psn < engine[store[e].ctx].head + engine[store[e].ctx].count &
       store[e].data = data_of(store[e].ctx, store[e].psn) &
       forall f: entry_t do
         f = e | !holds(f, store[e].ctx, store[e].psn)
       endforall)
  endforall;

invariant "window matches the scheduler"
  forall c: context_t do
    engine[c].head + engine[c].count = issued[c] &
    engine[c].head <= engine[c].next &
    engine[c].next <= engine[c].head + engine[c].count
  endforall;

-- Order and duplicates at the consumer

-- A restart skips only flushed descriptors
invariant "consumer holds a prefix"
  forall c: context_t do forall p: psn_t do
    (delivered[c][p] -> p < expected[c]) &
    ((p < expected[c] & !delivered[c][p]) -> owner[c][p] = FLUSHED)
  endforall endforall;

-- Error state

invariant "nothing sent in the error state"
  forall c: context_t do
    engine[c].phase = FAILED -> engine[c].next = engine[c].head
  endforall;

-- A receiver that waits for a flushed PSN would discard everything after it
invariant "context left the error state while its receiver waits for a flushed PSN"
  forall c: context_t do forall p: psn_t do
    (p = expected[c] & p < engine[c].head & owner[c][p] = FLUSHED) -> engine[c].phase = FAILED
  endforall endforall;

invariant "retired only after delivery"
  forall c: context_t do forall p: psn_t do
    owner[c][p] = RETIRED -> delivered[c][p]
  endforall endforall;

-- No loss

liveness "every descriptor delivered or flushed"
  all_returned();

cover "flush reached"
  exists c: context_t do owner[c][0] = FLUSHED endexists;

cover "descriptor delivered after a resume"
  exists c: context_t do exists p: psn_t do
    delivered[c][p] & p > 0 & !delivered[c][p - 1]
  endexists endexists;

cover "resource backoff reached"
  exists c: context_t do engine[c].phase = BACKOFF endexists;
