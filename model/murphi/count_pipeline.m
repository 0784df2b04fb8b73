-- Count-bank read-modify-write pipeline and retire of armavir-rte, one rule per clock edge

const
  INFLIGHT: 2;
  BANKS: 2;
  WORDS: 1;
  PORTS: 2;
  CHILDREN: 2;
  SEGMENTS: 5;
  QUEUE: 2;
  MODE_STEPS: true;
  MAX_RUN: 2;
  DUPLICATES: 1;
  DRAIN_CYCLES: 20;

  -- readings of the retire stages that fail, kept to show the counterexamples
  LITERAL_PICK: false;
  TAG_FROM_LATEST_AT_CAPTURE: false;

type
  seq_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  slot_t: 0..INFLIGHT-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  port_t: 0..PORTS-1;
  child_t: 0..CHILDREN-1;
  remaining_t: 0..CHILDREN;
  run_t: 1..MAX_RUN;
  child_mask_t: array [child_t] of boolean;

  -- the tag of segment s is s itself, written with it at issue
  count_word_t: record
    poison: boolean;
    seq: seq_t;
    remaining: remaining_t;
    outstanding: child_mask_t;
  end;

  ack_t: record
    valid: boolean;
    seq: seq_t;
    bits: child_mask_t;
  end;

  issue_t: record
    valid: boolean;
    seq: seq_t;
    children: remaining_t;
    aborted: boolean;
  end;

  kind_t: enum { IDLE, ACK, ISSUE };

  -- A3: scheduled request and its forwarded read data
  read_stage_t: record
    kind: kind_t;
    ack: ack_t;
    issue: issue_t;
    data: count_word_t;
    tag_read: boolean;
    tag_data: count_word_t;
  end;

  -- A4: new word and completion, written and applied at the next edge
  modify_stage_t: record
    write: boolean;
    word: word_t;
    value: count_word_t;
    completion: boolean;
    completion_seq: seq_t;
    landing: issue_t;
  end;

  latest_t: record
    valid: boolean;
    seq: seq_t;
    tag: seq_t;
  end;

  bank_state_t: record
    memory: array [word_t] of count_word_t;
    reference: array [word_t] of count_word_t;
    queue: array [0..QUEUE-1] of ack_t;
    queue_count: 0..QUEUE;
    issue_slot: issue_t;
    read_stage: read_stage_t;
    modify_stage: modify_stage_t;
    latest: latest_t;
  end;

  phase_t: enum { EMPTY, IN_HAND, TAG_WAIT, TAG_READ, TAG_GOT };

  run_state_t: record
    phase: phase_t;
    newest: seq_t;
    length: run_t;
    aborted: boolean;
    tag: seq_t;
  end;

  upstream_t: record
    valid: boolean;
    newest: seq_t;
    length: run_t;
    aborted: boolean;
    tag: seq_t;
  end;

  -- what really happened to one segment, for the checks only
  history_t: record
    sent: child_mask_t;
    acked: child_mask_t;
    pending: child_mask_t;
  end;

  mode_t: enum { SENDING, DISABLED, FLUSHED, REENABLED };

var
  bank: array [bank_t] of bank_state_t;
  port_in: array [port_t] of ack_t;
  crossbar: array [port_t] of ack_t;
  round_robin: port_t;
  next: count_t;
  oldest: count_t;
  done: array [slot_t] of boolean;
  aborted: array [slot_t] of boolean;
  armed: array [slot_t] of boolean;
  run: run_state_t;
  holding: upstream_t;
  upstream: upstream_t;
  upstream_next: count_t;
  history: array [seq_t] of history_t;
  duplicates_left: 0..DUPLICATES;
  mode: mode_t;
  quiet: 0..DRAIN_CYCLES;

function bank_of(s: count_t): bank_t;
begin
  return s % BANKS;
end;

function word_of(s: count_t): word_t;
begin
  return (s / BANKS) % WORDS;
end;

function slot_of(s: count_t): slot_t;
begin
  return s % INFLIGHT;
end;

-- children per segment: two, none, one, then two again
function children_of(s: seq_t): remaining_t;
begin
  switch s % 4
  case 0, 3:
    return 2;
  case 1:
    return 0;
  else
    return 1;
  end;
end;

function all_sent_acked(s: seq_t): boolean;
begin
  for k: child_t do
    if history[s].sent[k] & !history[s].acked[k] then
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

-- match, clear and count for one ack request
function modified(w: count_word_t; a: ack_t): count_word_t;
var result: count_word_t;
begin
  result := w;
  if w.seq != a.seq then
    return result;
  end;
  for k: child_t do
    if a.bits[k] & w.outstanding[k] then
      result.outstanding[k] := false;
    end;
  end;
  result.remaining := mask_count(result.outstanding);
  return result;
end;

function ack_matches(w: count_word_t; a: ack_t): boolean;
begin
  if w.seq != a.seq then
    return false;
  end;
  for k: child_t do
    if a.bits[k] & w.outstanding[k] then
      return true;
    end;
  end;
  return false;
end;

function issue_word(i: issue_t): count_word_t;
var w: count_word_t;
begin
  w.poison := false;
  w.seq := i.seq;
  w.remaining := i.children;
  for k: child_t do
    w.outstanding[k] := k < i.children;
  end;
  return w;
end;

-- read at this edge, with the A4 result (written at the next edge) and the word
-- written at this edge taken from the pipeline
function read_word(b: bank_t; w: word_t; written: boolean; written_word: word_t;
                   written_value: count_word_t): count_word_t;
var raw: count_word_t;
begin
  if written & written_word = w then
    raw.poison := true;
  else
    raw := bank[b].memory[w];
  end;
  if bank[b].modify_stage.write & bank[b].modify_stage.word = w then
    return bank[b].modify_stage.value;
  end;
  if written & written_word = w then
    return written_value;
  end;
  return raw;
end;

procedure check_read(b: bank_t; w: word_t; data: count_word_t);
begin
  assert !data.poison "read relies on a word written in the same cycle";
  assert data = bank[b].reference[w] "read misses an earlier request's write";
end;

-- forget a retired segment once no ack of it is left to send
procedure forget(s: seq_t);
begin
  if s < oldest & mask_empty(history[s].pending) & (duplicates_left = 0 | mask_empty(history[s].acked)) then
    for k: child_t do
      history[s].sent[k] := false;
      history[s].acked[k] := false;
    end;
  end;
end;

-- R0
procedure set_done(s: seq_t);
var slot: slot_t;
begin
  slot := slot_of(s);
  if !armed[slot] then
    -- late completion of a freed slot, dropped and counted
    return;
  end;
  assert oldest <= s & s < next "completion reaches a newer segment";
  if done[slot] then
    assert aborted[slot] "second completion of a segment that was not flushed";
    return;
  end;
  assert all_sent_acked(s) "segment completes before all its children acked";
  done[slot] := true;
end;

procedure clear_run();
begin
  run.phase := EMPTY;
  undefine run.newest;
  undefine run.length;
  undefine run.aborted;
  undefine run.tag;
end;

procedure clear_upstream(var u: upstream_t);
begin
  u.valid := false;
  undefine u.newest;
  undefine u.length;
  undefine u.aborted;
  undefine u.tag;
end;

procedure clear_read_stage(var r: read_stage_t);
begin
  r.kind := IDLE;
  undefine r.ack;
  r.ack.valid := false;
  undefine r.issue;
  r.issue.valid := false;
  undefine r.data;
  r.tag_read := false;
  undefine r.tag_data;
end;

procedure clear_modify_stage(var m: modify_stage_t);
begin
  m.write := false;
  undefine m.word;
  undefine m.value;
  m.completion := false;
  undefine m.completion_seq;
  undefine m.landing;
  m.landing.valid := false;
end;

procedure clear_ack(var a: ack_t);
begin
  a.valid := false;
  undefine a.seq;
  undefine a.bits;
end;

function flush_may_act(): boolean;
begin
  for b: bank_t do
    if bank[b].issue_slot.valid | bank[b].read_stage.kind = ISSUE | bank[b].modify_stage.landing.valid then
      return false;
    end;
  end;
  return true;
end;

procedure clock(issue: boolean; up_ready: boolean; mode_step: boolean);
var old_run: run_state_t;
var old_holding: upstream_t;
var old_oldest: count_t;
var in_hand: boolean;
var hand_tag: seq_t;
var pick: boolean;
var length: 0..MAX_RUN;
var abort: boolean;
var s: count_t;
var b: bank_t;
var w: word_t;
var written: array [bank_t] of boolean;
var written_word: array [bank_t] of word_t;
var written_value: array [bank_t] of count_word_t;
var landing: modify_stage_t;
var stage: read_stage_t;
var entry: ack_t;
var moved: array [port_t] of boolean;
var bank_used: array [bank_t] of boolean;
var p: port_t;
var slot_taken: array [bank_t] of boolean;
var item: issue_t;
begin
  -- drain watchdog: with every ack presented and up_ready high, issued segments retire
  if up_ready & !issue & !mode_step & !port_in[0].valid & !port_in[1].valid
     & (forall t: seq_t do mask_empty(history[t].pending) end)
     & (oldest < next | run.phase != EMPTY | holding.valid | upstream.valid) then
    assert quiet < DRAIN_CYCLES - 1 "issued segments do not drain";
    quiet := quiet + 1;
  else
    quiet := 0;
  end;

  old_run := run;
  old_holding := holding;
  old_oldest := oldest;

  -- R4 upstream register
  if upstream.valid & up_ready then
    assert upstream.newest + 1 = upstream_next + upstream.length "cumulative ack out of order or repeated";
    assert upstream.tag = upstream.newest "cumulative ack carries another segment's tag";
    for t: seq_t do
      if upstream_next <= t & t <= upstream.newest then
        assert upstream.aborted | all_sent_acked(t) "completed upstream before all children acked";
      end;
    end;
    upstream_next := upstream.newest + 1;
    clear_upstream(upstream);
  end;
  if !upstream.valid & old_holding.valid then
    upstream := old_holding;
    clear_upstream(holding);
  end;

  -- R1 pick, from the state before this edge
  pick := !old_holding.valid
          & (old_run.phase = EMPTY
             | LITERAL_PICK & (old_run.phase = IN_HAND | old_run.phase = TAG_GOT))
          & oldest < next & done[slot_of(oldest)];
  in_hand := false;
  undefine hand_tag;
  if pick then
    abort := aborted[slot_of(oldest)];
    length := 0;
    s := oldest;
    while length < MAX_RUN & s < next & done[slot_of(s)] & aborted[slot_of(s)] = abort do
      length := length + 1;
      s := s + 1;
    end;
    s := oldest + length - 1;
    b := bank_of(s);
    if bank[b].latest.valid & bank[b].latest.seq = s then
      in_hand := true;
      hand_tag := bank[b].latest.tag;
    end;
  end;

  -- R3 capture into the holding register; oldest moves in the same edge
  if old_run.phase = IN_HAND | old_run.phase = TAG_GOT then
    assert !holding.valid "run reaches a full holding register";
    holding.valid := true;
    holding.newest := old_run.newest;
    holding.length := old_run.length;
    holding.aborted := old_run.aborted;
    if TAG_FROM_LATEST_AT_CAPTURE & old_run.phase = IN_HAND then
      holding.tag := bank[bank_of(old_run.newest)].latest.tag;
    else
      holding.tag := old_run.tag;
    end;
    assert old_run.newest + 1 = oldest + old_run.length "run does not start at oldest";
    for t: seq_t do
      if oldest <= t & t <= old_run.newest then
        assert armed[slot_of(t)] & done[slot_of(t)] "retire of a slot that is not armed and done";
        done[slot_of(t)] := false;
        aborted[slot_of(t)] := false;
        armed[slot_of(t)] := false;
      end;
    end;
    oldest := old_run.newest + 1;
    clear_run();
  end;
  for t: seq_t do
    forget(t);
  end;

  -- banks: A5 write and R0, A4 modify, arbiter into A3
  for bb: bank_t do
    landing := bank[bb].modify_stage;
    written[bb] := landing.write;
    if landing.write then
      written_word[bb] := landing.word;
      written_value[bb] := landing.value;
      bank[bb].memory[landing.word] := landing.value;
    else
      undefine written_word[bb];
      undefine written_value[bb];
    end;
    if landing.completion then
      set_done(landing.completion_seq);
    end;
    if landing.landing.valid then
      armed[slot_of(landing.landing.seq)] := true;
      if landing.landing.children = 0 then
        done[slot_of(landing.landing.seq)] := true;
        aborted[slot_of(landing.landing.seq)] := landing.landing.aborted;
        bank[bb].latest.valid := true;
        bank[bb].latest.seq := landing.landing.seq;
        bank[bb].latest.tag := landing.landing.seq;
      end;
    end;

    stage := bank[bb].read_stage;
    clear_modify_stage(bank[bb].modify_stage);
    if stage.kind = ACK then
      if ack_matches(stage.data, stage.ack) then
        bank[bb].modify_stage.write := true;
        bank[bb].modify_stage.word := word_of(stage.ack.seq);
        bank[bb].modify_stage.value := modified(stage.data, stage.ack);
        if mask_empty(bank[bb].modify_stage.value.outstanding) then
          bank[bb].modify_stage.completion := true;
          bank[bb].modify_stage.completion_seq := stage.ack.seq;
          bank[bb].latest.valid := true;
          bank[bb].latest.seq := stage.ack.seq;
          bank[bb].latest.tag := stage.data.seq;
        end;
      end;
    elsif stage.kind = ISSUE then
      bank[bb].modify_stage.write := true;
      bank[bb].modify_stage.word := word_of(stage.issue.seq);
      bank[bb].modify_stage.value := issue_word(stage.issue);
      bank[bb].modify_stage.landing := stage.issue;
    end;
    if stage.tag_read then
      assert run.phase = TAG_READ "tag read without a run";
      run.phase := TAG_GOT;
      run.tag := stage.tag_data.seq;
    end;

    clear_read_stage(bank[bb].read_stage);
    slot_taken[bb] := false;
    if run.phase = TAG_WAIT & bank_of(run.newest) = bb then
      w := word_of(run.newest);
      bank[bb].read_stage.tag_read := true;
      bank[bb].read_stage.tag_data := read_word(bb, w, written[bb], written_word[bb], written_value[bb]);
      check_read(bb, w, bank[bb].read_stage.tag_data);
      run.phase := TAG_READ;
    end;
    if bank[bb].issue_slot.valid then
      w := word_of(bank[bb].issue_slot.seq);
      bank[bb].read_stage.kind := ISSUE;
      bank[bb].read_stage.issue := bank[bb].issue_slot;
      bank[bb].reference[w] := issue_word(bank[bb].issue_slot);
      undefine bank[bb].issue_slot;
      bank[bb].issue_slot.valid := false;
      slot_taken[bb] := true;
    elsif !bank[bb].read_stage.tag_read & bank[bb].queue_count > 0 then
      entry := bank[bb].queue[0];
      w := word_of(entry.seq);
      bank[bb].read_stage.kind := ACK;
      bank[bb].read_stage.ack := entry;
      bank[bb].read_stage.data := read_word(bb, w, written[bb], written_word[bb], written_value[bb]);
      check_read(bb, w, bank[bb].read_stage.data);
      bank[bb].reference[w] := modified(bank[bb].reference[w], entry);
      for i: 0..QUEUE-2 do
        bank[bb].queue[i] := bank[bb].queue[i+1];
      end;
      clear_ack(bank[bb].queue[QUEUE-1]);
      bank[bb].queue_count := bank[bb].queue_count - 1;
    end;
  end;

  -- A1 crossbar into the bank queues: merge acks of one segment, one request per bank
  for pp: port_t do
    moved[pp] := false;
  end;
  for bb: bank_t do
    bank_used[bb] := false;
  end;
  for i: 0..PORTS-1 do
    p := (round_robin + i) % PORTS;
    if crossbar[p].valid & !moved[p] then
      b := bank_of(crossbar[p].seq);
      if bank[b].queue_count < QUEUE & !bank_used[b] then
        bank_used[b] := true;
        entry := crossbar[p];
        moved[p] := true;
        for q: port_t do
          if !moved[q] & crossbar[q].valid & crossbar[q].seq = entry.seq then
            for k: child_t do
              entry.bits[k] := entry.bits[k] | crossbar[q].bits[k];
            end;
            moved[q] := true;
          end;
        end;
        bank[b].queue[bank[b].queue_count] := entry;
        bank[b].queue_count := bank[b].queue_count + 1;
      end;
    end;
  end;
  if crossbar[0].valid & crossbar[1].valid then
    round_robin := (round_robin + 1) % PORTS;
  end;
  for pp: port_t do
    if moved[pp] then
      clear_ack(crossbar[pp]);
    end;
  end;

  -- A0: a port takes the presented ack when its crossbar register is free
  for pp: port_t do
    if port_in[pp].valid & !crossbar[pp].valid then
      crossbar[pp] := port_in[pp];
      clear_ack(port_in[pp]);
    end;
  end;

  -- R1 register
  if pick then
    assert run.phase = EMPTY "R1 register overwritten";
    run.newest := old_oldest + length - 1;
    run.length := length;
    run.aborted := abort;
    if in_hand then
      run.phase := IN_HAND;
      run.tag := hand_tag;
    else
      run.phase := TAG_WAIT;
      undefine run.tag;
    end;
  end;

  -- I5 issue into the bank's issue slot
  if issue then
    b := bank_of(next);
    assert !bank[b].issue_slot.valid "issue slot still full";
    item.valid := true;
    item.seq := next;
    item.aborted := mode = DISABLED | mode = FLUSHED;
    if item.aborted then
      item.children := 0;
    else
      item.children := children_of(next);
    end;
    for k: child_t do
      history[next].sent[k] := k < item.children;
      history[next].pending[k] := k < item.children;
      history[next].acked[k] := false;
    end;
    bank[b].issue_slot := item;
    next := next + 1;
  end;

  -- disable, flush and enable again
  if mode_step then
    switch mode
    case SENDING:
      mode := DISABLED;
    case DISABLED:
      for slot: slot_t do
        if armed[slot] & !done[slot] then
          done[slot] := true;
          aborted[slot] := true;
        end;
      end;
      mode := FLUSHED;
    case FLUSHED:
      mode := REENABLED;
    else
      error "no further mode step";
    end;
  end;
end;

-- children present acks on the ports between edges
ruleset p: port_t; s: seq_t; k: child_t do
  rule "child presents ack"
    !port_in[p].valid & (p = 0 | port_in[0].valid) & history[s].pending[k]
  ==>
  begin
    history[s].pending[k] := false;
    history[s].acked[k] := true;
    port_in[p].valid := true;
    port_in[p].seq := s;
    for j: child_t do
      port_in[p].bits[j] := j = k;
    end;
  end;

  -- late duplicates are left to the message model; here only the same-cycle one on port 1
  rule "child presents a duplicate"
    p = 1 & !port_in[1].valid & port_in[0].valid & port_in[0].seq = s & port_in[0].bits[k]
    & duplicates_left > 0
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    port_in[p].valid := true;
    port_in[p].seq := s;
    for j: child_t do
      port_in[p].bits[j] := j = k;
    end;
  end;
end;

ruleset issue: boolean; up_ready: boolean; mode_step: boolean do
  rule "clock edge"
    (!issue | next < SEGMENTS & next - oldest < INFLIGHT)
    & (!mode_step | MODE_STEPS & mode = SENDING | mode = FLUSHED | mode = DISABLED & flush_may_act())
  ==>
  begin
    clock(issue, up_ready, mode_step);
  end;
end;

startstate "reset"
begin
  for b: bank_t do
    undefine bank[b].memory;
    undefine bank[b].reference;
    for i: 0..QUEUE-1 do
      clear_ack(bank[b].queue[i]);
    end;
    bank[b].queue_count := 0;
    undefine bank[b].issue_slot;
    bank[b].issue_slot.valid := false;
    clear_read_stage(bank[b].read_stage);
    clear_modify_stage(bank[b].modify_stage);
    undefine bank[b].latest;
    bank[b].latest.valid := false;
  end;
  for p: port_t do
    clear_ack(port_in[p]);
    clear_ack(crossbar[p]);
  end;
  round_robin := 0;
  next := 0;
  oldest := 0;
  for slot: slot_t do
    done[slot] := false;
    aborted[slot] := false;
    armed[slot] := false;
  end;
  clear_run();
  clear_upstream(holding);
  clear_upstream(upstream);
  upstream_next := 0;
  for s: seq_t do
    for k: child_t do
      history[s].sent[k] := false;
      history[s].acked[k] := false;
      history[s].pending[k] := false;
    end;
  end;
  duplicates_left := DUPLICATES;
  mode := SENDING;
  quiet := 0;
end;

invariant "upstream never runs ahead of retire"
  upstream_next <= oldest;
