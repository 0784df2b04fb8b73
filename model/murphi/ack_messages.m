-- Ack and retire protocol of armavir-rte at the level of messages

const
  CONTEXTS: 2;
  CHILDREN: 2;
  INFLIGHT: 2;
  SEGMENTS: 3;
  SECOND_SEGMENTS: 1;
  PIPELINE: 2;
  MAX_RUN: 2;
  LOSSES: 1;
  DUPLICATES: 1;
  ENABLES: 1;
  TIMEOUT_ON: true;

type
  context_t: 0..CONTEXTS-1;
  child_t: 0..CHILDREN-1;
  seq_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  slot_t: 0..INFLIGHT-1;
  window_t: 1..INFLIGHT;
  remaining_t: 0..CHILDREN;
  opcode_t: enum { NONE, SEGMENT, DISABLE, FLUSH, ENABLE };

  child_mask_t: array [child_t] of boolean;

  count_word_t: record
    seq: seq_t;
    remaining: remaining_t;
    outstanding: child_mask_t;
  end;

  -- what really happened to one segment, for the checks only
  history_t: record
    sent: child_mask_t;
    acked: child_mask_t;
    pending: child_mask_t;
  end;

  context_state_t: record
    enabled: boolean;
    children: remaining_t;
    window: window_t;
    next: count_t;
    oldest: count_t;
    done: array [slot_t] of boolean;
    aborted: array [slot_t] of boolean;
    armed: array [slot_t] of boolean;
    word: array [slot_t] of count_word_t;
    history: array [seq_t] of history_t;
  end;

  stage_t: record
    context: context_t;
    seq: seq_t;
  end;

  packet_t: record
    op: opcode_t;
    context: context_t;
  end;

var
  ctx: array [context_t] of context_state_t;
  ingress: packet_t;
  pipe: array [0..PIPELINE-1] of stage_t;
  pipe_count: 0..PIPELINE;
  losses_left: 0..LOSSES;
  duplicates_left: 0..DUPLICATES;
  enables_left: 0..ENABLES;
  upstream_next: array [context_t] of count_t;

function slot_of(s: count_t): slot_t;
begin
  return s % INFLIGHT;
end;

function budget(c: context_t): count_t;
begin
  return c = 0 ? SEGMENTS : SECOND_SEGMENTS;
end;

function in_flight(c: context_t): count_t;
begin
  return ctx[c].next - ctx[c].oldest;
end;

function child_window_blocks(c: context_t; s: seq_t): boolean;
begin
  return ctx[c].children > 0 & s - ctx[c].oldest >= ctx[c].window;
end;

function oldest_done(c: context_t): boolean;
begin
  return ctx[c].oldest < ctx[c].next & ctx[c].done[slot_of(ctx[c].oldest)];
end;

function all_sent_acked(c: context_t; s: seq_t): boolean;
begin
  for k: child_t do
    if ctx[c].history[s].sent[k] & !ctx[c].history[s].acked[k] then
      return false;
    end;
  end;
  return true;
end;

function mask_empty(m: child_mask_t): boolean;
begin
  for k: child_t do
    if m[k] then
      return false;
    end;
  end;
  return true;
end;

function mask_count(m: child_mask_t): remaining_t;
var n: remaining_t;
begin
  n := 0;
  for k: child_t do
    if m[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- R0: a completion sets done only in an armed slot
procedure complete(c: context_t; s: seq_t);
var slot: slot_t;
begin
  slot := slot_of(s);
  if !ctx[c].armed[slot] then
    -- flushed slot that has retired already, dropped and counted
    return;
  end;
  assert ctx[c].oldest <= s & s < ctx[c].next "completion names a segment out of flight";
  if ctx[c].done[slot] then
    assert ctx[c].aborted[slot] "second completion of a segment that was not flushed";
    return;
  end;
  assert all_sent_acked(c, s) "segment completes before all its children acked";
  ctx[c].done[slot] := true;
end;

-- A1 to A4: merged acks of one segment in one read-modify-write
procedure apply_acks(c: context_t; s: seq_t; bits: child_mask_t);
var slot: slot_t;
var hit: child_mask_t;
begin
  slot := slot_of(s);
  if isundefined(ctx[c].word[slot].seq) then
    error "ack reads a count word that was never written";
  end;
  if ctx[c].word[slot].seq != s then
    -- stale or future ack, dropped
    return;
  end;
  for k: child_t do
    hit[k] := bits[k] & ctx[c].word[slot].outstanding[k];
  end;
  if mask_empty(hit) then
    -- duplicate or child not sent, dropped
    return;
  end;
  ctx[c].word[slot].remaining := ctx[c].word[slot].remaining - mask_count(hit);
  for k: child_t do
    if hit[k] then
      ctx[c].word[slot].outstanding[k] := false;
    end;
  end;
  assert ctx[c].word[slot].remaining = mask_count(ctx[c].word[slot].outstanding) "remaining and outstanding disagree";
  if mask_empty(ctx[c].word[slot].outstanding) then
    complete(c, s);
  end;
end;

procedure flush(c: context_t);
begin
  for slot: slot_t do
    if ctx[c].armed[slot] & !ctx[c].done[slot] then
      ctx[c].done[slot] := true;
      ctx[c].aborted[slot] := true;
    end;
  end;
end;

-- forget a retired segment once no ack of it is left in the network
procedure forget(c: context_t; s: seq_t);
begin
  if s < ctx[c].oldest & mask_empty(ctx[c].history[s].pending) then
    for k: child_t do
      ctx[c].history[s].sent[k] := false;
      ctx[c].history[s].acked[k] := false;
    end;
  end;
end;

procedure pop_pipe();
var i: 0..PIPELINE;
begin
  i := 1;
  while i < PIPELINE do
    pipe[i-1] := pipe[i];
    i := i + 1;
  end;
  undefine pipe[PIPELINE-1];
  pipe_count := pipe_count - 1;
end;

procedure clear_ingress();
begin
  ingress.op := NONE;
  undefine ingress.context;
end;

-- engine
ruleset c: context_t do
  rule "engine sends a segment"
    ingress.op = NONE & ctx[c].next < budget(c)
  ==>
  begin
    ingress.op := SEGMENT;
    ingress.context := c;
  end;

  rule "engine sends disable"
    ingress.op = NONE & ctx[c].enabled
  ==>
  begin
    ingress.op := DISABLE;
    ingress.context := c;
  end;

  -- a flush with nothing to mark changes no state, so only useful ones are sent
  rule "engine sends flush"
    ingress.op = NONE & !ctx[c].enabled
    & exists slot: slot_t do ctx[c].armed[slot] & !ctx[c].done[slot] end
  ==>
  begin
    ingress.op := FLUSH;
    ingress.context := c;
  end;

  rule "engine sends enable"
    ingress.op = NONE & enables_left > 0 & !ctx[c].enabled
  ==>
  begin
    ingress.op := ENABLE;
    ingress.context := c;
    enables_left := enables_left - 1;
  end;
end;

-- I1 admission against the context window
rule "admit segment"
  ingress.op = SEGMENT & pipe_count < PIPELINE & in_flight(ingress.context) < INFLIGHT
==>
var c: context_t;
begin
  c := ingress.context;
  pipe[pipe_count].context := c;
  pipe[pipe_count].seq := ctx[c].next;
  pipe_count := pipe_count + 1;
  ctx[c].next := ctx[c].next + 1;
  clear_ingress();
end;

-- configuration packets act only with I2 to I5 empty
rule "configuration packet"
  ingress.op != NONE & ingress.op != SEGMENT & pipe_count = 0
==>
var c: context_t;
begin
  c := ingress.context;
  switch ingress.op
  case DISABLE:
    ctx[c].enabled := false;
  case ENABLE:
    ctx[c].enabled := true;
  case FLUSH:
    if !ctx[c].enabled then
      flush(c);
    end;
  else
    error "unexpected configuration packet";
  end;
  clear_ingress();
end;

-- I4 child window, I5 issue and its count-bank write
rule "issue segment"
  pipe_count > 0 & !child_window_blocks(pipe[0].context, pipe[0].seq)
==>
var c: context_t;
var s: seq_t;
var slot: slot_t;
var n: remaining_t;
begin
  c := pipe[0].context;
  s := pipe[0].seq;
  slot := slot_of(s);
  assert !ctx[c].armed[slot] & !ctx[c].done[slot] "issue into a slot in use";
  ctx[c].word[slot].seq := s;
  n := 0;
  for k: child_t do
    ctx[c].word[slot].outstanding[k] := ctx[c].enabled & k < ctx[c].children;
    ctx[c].history[s].sent[k] := ctx[c].enabled & k < ctx[c].children;
    ctx[c].history[s].pending[k] := ctx[c].enabled & k < ctx[c].children;
    if ctx[c].word[slot].outstanding[k] then
      n := n + 1;
    end;
  end;
  ctx[c].word[slot].remaining := n;
  ctx[c].armed[slot] := true;
  if n = 0 then
    ctx[c].done[slot] := true;
    ctx[c].aborted[slot] := !ctx[c].enabled;
  end;
  pop_pipe();
end;

-- children and the ack network
ruleset c: context_t; s: seq_t; k: child_t do
  rule "child ack"
    ctx[c].history[s].pending[k]
  ==>
  var bits: child_mask_t;
  begin
    ctx[c].history[s].pending[k] := false;
    ctx[c].history[s].acked[k] := true;
    for j: child_t do
      bits[j] := j = k;
    end;
    apply_acks(c, s, bits);
    forget(c, s);
  end;

  -- the original stays pending and may arrive much later
  rule "child ack duplicated"
    ctx[c].history[s].pending[k] & duplicates_left > 0
  ==>
  var bits: child_mask_t;
  begin
    duplicates_left := duplicates_left - 1;
    ctx[c].history[s].acked[k] := true;
    for j: child_t do
      bits[j] := j = k;
    end;
    apply_acks(c, s, bits);
  end;

  rule "child ack lost"
    ctx[c].history[s].pending[k] & losses_left > 0
  ==>
  begin
    losses_left := losses_left - 1;
    ctx[c].history[s].pending[k] := false;
    forget(c, s);
  end;
end;

-- two ports carry acks of one segment in the same cycle
ruleset c: context_t; s: seq_t; k: child_t; j: child_t do
  rule "two acks in one cycle"
    ctx[c].history[s].pending[k]
    & (k < j & ctx[c].history[s].pending[j] | k = j & duplicates_left > 0)
  ==>
  var bits: child_mask_t;
  begin
    if k = j then
      duplicates_left := duplicates_left - 1;
    end;
    ctx[c].history[s].pending[k] := false;
    ctx[c].history[s].pending[j] := false;
    ctx[c].history[s].acked[k] := true;
    ctx[c].history[s].acked[j] := true;
    for i: child_t do
      bits[i] := i = k | i = j;
    end;
    apply_acks(c, s, bits);
    forget(c, s);
  end;
end;

-- window timeout, head of the stall in I4 or I1
ruleset c: context_t do
  rule "window timeout"
    TIMEOUT_ON & !oldest_done(c) & ctx[c].oldest < ctx[c].next
    & (ctx[c].enabled | exists slot: slot_t do ctx[c].armed[slot] & !ctx[c].done[slot] end)
    & (pipe_count > 0 & pipe[0].context = c & child_window_blocks(c, pipe[0].seq)
       | ingress.op = SEGMENT & ingress.context = c & in_flight(c) = INFLIGHT
         & (pipe_count = 0 | !child_window_blocks(pipe[0].context, pipe[0].seq)))
  ==>
  begin
    ctx[c].enabled := false;
    flush(c);
  end;
end;

-- R1 to R4 as one step: run from oldest, cumulative ack upstream
ruleset c: context_t do
  rule "retire run"
    oldest_done(c)
  ==>
  var length: 0..MAX_RUN;
  var abort: boolean;
  var s: count_t;
  var newest: seq_t;
  begin
    abort := ctx[c].aborted[slot_of(ctx[c].oldest)];
    length := 0;
    s := ctx[c].oldest;
    while length < MAX_RUN & s < ctx[c].next & ctx[c].done[slot_of(s)]
          & ctx[c].aborted[slot_of(s)] = abort do
      length := length + 1;
      s := s + 1;
    end;
    newest := ctx[c].oldest + length - 1;

    -- cumulative ack checks
    assert ctx[c].oldest = upstream_next[c] "cumulative ack out of order";
    assert ctx[c].word[slot_of(newest)].seq = newest "cumulative ack carries another segment's tag";
    for t: seq_t do
      if ctx[c].oldest <= t & t <= newest then
        assert abort | all_sent_acked(c, t) "completed upstream before all children acked";
        assert ctx[c].armed[slot_of(t)] "retire of a slot that is not armed";
      end;
    end;
    upstream_next[c] := newest + 1;

    for t: seq_t do
      if ctx[c].oldest <= t & t <= newest then
        ctx[c].done[slot_of(t)] := false;
        ctx[c].aborted[slot_of(t)] := false;
        ctx[c].armed[slot_of(t)] := false;
      end;
    end;
    ctx[c].oldest := newest + 1;
    for t: seq_t do
      forget(c, t);
    end;
  end;
end;

rule "drained, idle"
  ingress.op = NONE & pipe_count = 0
  & forall c: context_t do ctx[c].oldest = ctx[c].next & ctx[c].next = budget(c) end
==>
begin
end;

ruleset second_children: 0..1; window0: window_t do
  startstate "configured"
  begin
    for c: context_t do
      ctx[c].enabled := true;
      ctx[c].next := 0;
      ctx[c].oldest := 0;
      for slot: slot_t do
        ctx[c].done[slot] := false;
        ctx[c].aborted[slot] := false;
        ctx[c].armed[slot] := false;
        undefine ctx[c].word[slot];
      end;
      for s: seq_t do
        for k: child_t do
          ctx[c].history[s].sent[k] := false;
          ctx[c].history[s].acked[k] := false;
          ctx[c].history[s].pending[k] := false;
        end;
      end;
      upstream_next[c] := 0;
    end;
    ctx[0].children := CHILDREN;
    ctx[1].children := second_children * CHILDREN;
    ctx[0].window := window0;
    ctx[1].window := INFLIGHT;
    clear_ingress();
    undefine pipe;
    pipe_count := 0;
    losses_left := LOSSES;
    duplicates_left := DUPLICATES;
    enables_left := ENABLES;
  end;
end;

invariant "upstream never runs ahead of retire"
  forall c: context_t do upstream_next[c] = ctx[c].oldest end;

invariant "a pending ack belongs to an issued segment"
  forall c: context_t do forall s: seq_t do forall k: child_t do
    ctx[c].history[s].pending[k] -> ctx[c].history[s].sent[k]
  end end end;
