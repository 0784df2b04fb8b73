-- Count-bank read-modify-write pipeline and retire of armavir-rte, one rule per clock edge

const
  -- With 2 the model holds several runs between R1 and R3. Disable and flush are then left out,
  -- because with them the run does not finish in 15 minutes.
  CONTEXTS: 1;
  INFLIGHT: 2;
  BANKS: 2;
  WORDS: CONTEXTS * INFLIGHT / BANKS;
  PORTS: 2;
  CHILDREN: 2;
  SEGMENTS: 5;
  SECOND_SEGMENTS: 2;
  QUEUE: 2;
  ENTRIES: 3;
  MODE_STEPS: CONTEXTS = 1;
  MAX_RUN: 2;
  DUPLICATES: 1;
  DRAIN_CYCLES: 20;

  -- readings of the retire stages that fail, kept to show the counterexamples
  LITERAL_PICK: false;
  PICK_BESIDE_ENTRIES: false;
  TAG_FROM_LATEST_AT_CAPTURE: false;

type
  context_t: 0..CONTEXTS-1;
  seq_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  tag_t: 0..CONTEXTS*SEGMENTS-1;
  slot_t: 0..INFLIGHT-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  port_t: 0..PORTS-1;
  child_t: 0..CHILDREN-1;
  remaining_t: 0..CHILDREN;
  run_t: 1..MAX_RUN;
  entry_index_t: 0..ENTRIES-1;
  child_mask_t: array [child_t] of boolean;

  -- words belong to one context, and the tag names context and segment
  count_word_t: record
    poison: boolean;
    seq: seq_t;
    tag: tag_t;
    remaining: remaining_t;
    outstanding: child_mask_t;
  end;

  ack_t: record
    valid: boolean;
    context: context_t;
    seq: seq_t;
    bits: child_mask_t;
  end;

  issue_t: record
    valid: boolean;
    context: context_t;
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
    completion_context: context_t;
    completion_seq: seq_t;
    landing: issue_t;
  end;

  latest_t: record
    valid: boolean;
    context: context_t;
    seq: seq_t;
    tag: tag_t;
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

  -- R1 pick register, valid for one cycle
  pick_t: record
    valid: boolean;
    context: context_t;
    newest: seq_t;
    length: run_t;
    aborted: boolean;
  end;

  phase_t: enum { REQUEST, DATA, READY };

  -- R2 entry, kept in load order with the oldest first
  entry_t: record
    phase: phase_t;
    context: context_t;
    newest: seq_t;
    length: run_t;
    aborted: boolean;
    tag: tag_t;
  end;

  upstream_t: record
    valid: boolean;
    context: context_t;
    newest: seq_t;
    length: run_t;
    aborted: boolean;
    tag: tag_t;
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
  next: array [context_t] of count_t;
  oldest: array [context_t] of count_t;
  done: array [context_t] of array [slot_t] of boolean;
  aborted: array [context_t] of array [slot_t] of boolean;
  armed: array [context_t] of array [slot_t] of boolean;
  last: context_t;
  r1: pick_t;
  entry: array [entry_index_t] of entry_t;
  entry_count: 0..ENTRIES;
  holding: upstream_t;
  upstream: upstream_t;
  upstream_next: array [context_t] of count_t;
  history: array [context_t] of array [seq_t] of history_t;
  duplicates_left: 0..DUPLICATES;
  mode: mode_t;
  quiet: 0..DRAIN_CYCLES;

function budget(c: context_t): count_t;
begin
  return c = 0 ? SEGMENTS : SECOND_SEGMENTS;
end;

function bank_of(c: context_t; s: count_t): bank_t;
begin
  return (s + c) % BANKS;
end;

function word_of(c: context_t; s: count_t): word_t;
begin
  return (c * INFLIGHT + s % INFLIGHT) / BANKS;
end;

function slot_of(s: count_t): slot_t;
begin
  return s % INFLIGHT;
end;

function tag_of(c: context_t; s: seq_t): tag_t;
begin
  return c * SEGMENTS + s;
end;

-- children per segment, two, none, one and two again in context 0, and one and none in context 1
function children_of(c: context_t; s: seq_t): remaining_t;
begin
  if c != 0 then
    return s = 0 ? 1 : 0;
  end;
  switch s % 4
  case 0, 3:
    return 2;
  case 1:
    return 0;
  else
    return 1;
  end;
end;

function all_sent_acked(c: context_t; s: seq_t): boolean;
begin
  for k: child_t do
    if history[c][s].sent[k] & !history[c][s].acked[k] then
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
  w.tag := tag_of(i.context, i.seq);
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
procedure forget(c: context_t; s: seq_t);
begin
  if s < oldest[c] & mask_empty(history[c][s].pending)
     & (duplicates_left = 0 | mask_empty(history[c][s].acked)) then
    for k: child_t do
      history[c][s].sent[k] := false;
      history[c][s].acked[k] := false;
    end;
  end;
end;

-- R0
procedure set_done(c: context_t; s: seq_t);
var slot: slot_t;
begin
  slot := slot_of(s);
  if !armed[c][slot] then
    -- late completion of a freed slot, dropped and counted
    return;
  end;
  assert oldest[c] <= s & s < next[c] "completion reaches a newer segment";
  if done[c][slot] then
    assert aborted[c][slot] "second completion of a segment that was not flushed";
    return;
  end;
  assert all_sent_acked(c, s) "segment completes before all its children acked";
  done[c][slot] := true;
end;

-- R1 pick rule
function context_ready(c: context_t): boolean;
begin
  if !(oldest[c] < next[c] & done[c][slot_of(oldest[c])]) then
    return false;
  end;
  if LITERAL_PICK then
    return true;
  end;
  if r1.valid & r1.context = c then
    return false;
  end;
  if PICK_BESIDE_ENTRIES then
    return true;
  end;
  for i: entry_index_t do
    if i < entry_count then
      if entry[i].context = c then
        return false;
      end;
    end;
  end;
  return true;
end;

function tag_reader(b: bank_t): boolean;
begin
  for i: entry_index_t do
    if i < entry_count then
      if entry[i].phase = DATA & bank_of(entry[i].context, entry[i].newest) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_r1();
begin
  r1.valid := false;
  undefine r1.context;
  undefine r1.newest;
  undefine r1.length;
  undefine r1.aborted;
end;

procedure remove_entry(i: entry_index_t);
begin
  for j: entry_index_t do
    if i <= j & j < ENTRIES - 1 then
      entry[j] := entry[j + 1];
    end;
  end;
  undefine entry[ENTRIES - 1];
  entry_count := entry_count - 1;
end;

procedure clear_upstream(var u: upstream_t);
begin
  u.valid := false;
  undefine u.context;
  undefine u.newest;
  undefine u.length;
  undefine u.aborted;
  undefine u.tag;
end;

-- R3 capture into the holding register, moving oldest and freeing the slots at the same edge
procedure capture_run(c: context_t; newest: seq_t; length: run_t; abort: boolean; tag: tag_t);
begin
  assert !holding.valid "run reaches a full holding register";
  holding.valid := true;
  holding.context := c;
  holding.newest := newest;
  holding.length := length;
  holding.aborted := abort;
  holding.tag := tag;
  assert newest + 1 = oldest[c] + length "run does not start at oldest";
  for t: seq_t do
    if oldest[c] <= t & t <= newest then
      assert armed[c][slot_of(t)] & done[c][slot_of(t)] "retire of a slot that is not armed and done";
      done[c][slot_of(t)] := false;
      aborted[c][slot_of(t)] := false;
      armed[c][slot_of(t)] := false;
    end;
  end;
  oldest[c] := newest + 1;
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
  undefine m.completion_context;
  undefine m.completion_seq;
  undefine m.landing;
  m.landing.valid := false;
end;

procedure clear_ack(var a: ack_t);
begin
  a.valid := false;
  undefine a.context;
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

function retire_busy(): boolean;
begin
  if r1.valid | entry_count > 0 | holding.valid | upstream.valid then
    return true;
  end;
  for c: context_t do
    if oldest[c] < next[c] then
      return true;
    end;
  end;
  return false;
end;

procedure clock(issue: boolean; issuer: context_t; up_ready: boolean; mode_step: boolean);
var old_holding: upstream_t;
var hold_free: boolean;
var pick: boolean;
var pick_context: context_t;
var pick_oldest: count_t;
var length: 0..MAX_RUN;
var abort: boolean;
var in_hand: boolean;
var cut: boolean;
var hand_tag: tag_t;
var first: seq_t;
var chosen: 0..ENTRIES;
var r1_chosen: boolean;
var tag_request: array [bank_t] of boolean;
var tag_request_word: array [bank_t] of word_t;
var answers: 0..BANKS;
var tag: tag_t;
var c: context_t;
var s: count_t;
var b: bank_t;
var w: word_t;
var written: array [bank_t] of boolean;
var written_word: array [bank_t] of word_t;
var written_value: array [bank_t] of count_word_t;
var landing: modify_stage_t;
var stage: read_stage_t;
var request: ack_t;
var moved: array [port_t] of boolean;
var bank_used: array [bank_t] of boolean;
var p: port_t;
var item: issue_t;
begin
  -- drain watchdog: with every ack presented and up_ready high, issued segments retire
  if up_ready & !issue & !mode_step & !port_in[0].valid & !port_in[1].valid
     & (forall x: context_t do forall t: seq_t do mask_empty(history[x][t].pending) end end)
     & retire_busy() then
    assert quiet < DRAIN_CYCLES - 1 "issued segments do not drain";
    quiet := quiet + 1;
  else
    quiet := 0;
  end;

  old_holding := holding;
  hold_free := !holding.valid | !upstream.valid | up_ready;

  -- R4 upstream register
  if upstream.valid & up_ready then
    c := upstream.context;
    assert upstream.newest + 1 = upstream_next[c] + upstream.length "cumulative ack out of order or repeated";
    assert upstream.tag = tag_of(c, upstream.newest) "cumulative ack carries another segment's tag";
    for t: seq_t do
      if upstream_next[c] <= t & t <= upstream.newest then
        assert upstream.aborted | all_sent_acked(c, t) "completed upstream before all children acked";
      end;
    end;
    upstream_next[c] := upstream.newest + 1;
    clear_upstream(upstream);
  end;
  if !upstream.valid & old_holding.valid then
    upstream := old_holding;
    clear_upstream(holding);
  end;

  -- R1 round robin pick, from the state before this edge
  pick := false;
  undefine pick_context;
  for i: context_t do
    c := (last + 1 + i) % CONTEXTS;
    if hold_free & !pick & context_ready(c) then
      pick := true;
      pick_context := c;
    end;
  end;
  length := 0;
  undefine pick_oldest;
  undefine abort;
  if pick then
    c := pick_context;
    pick_oldest := oldest[c];
    abort := aborted[c][slot_of(oldest[c])];
    s := oldest[c];
    while length < MAX_RUN & s < next[c] & done[c][slot_of(s)] & aborted[c][slot_of(s)] = abort do
      length := length + 1;
      s := s + 1;
    end;
  end;

  -- tag in hand for the run in R1, or the run cut to its oldest segment
  in_hand := false;
  cut := false;
  undefine hand_tag;
  if r1.valid then
    c := r1.context;
    b := bank_of(c, r1.newest);
    first := r1.newest + 1 - r1.length;
    if bank[b].latest.valid & bank[b].latest.context = c & bank[b].latest.seq = r1.newest then
      in_hand := true;
      hand_tag := bank[b].latest.tag;
    else
      for bb: bank_t do
        if bank[bb].latest.valid & bank[bb].latest.context = c & bank[bb].latest.seq = first then
          in_hand := true;
          cut := true;
          hand_tag := bank[bb].latest.tag;
        end;
      end;
    end;
  end;

  -- tag reads: requests pending in the banks, answers from A3
  for bb: bank_t do
    tag_request[bb] := false;
    undefine tag_request_word[bb];
  end;
  for i: entry_index_t do
    if i < entry_count then
      b := bank_of(entry[i].context, entry[i].newest);
      if entry[i].phase = REQUEST then
        tag_request[b] := true;
        tag_request_word[b] := word_of(entry[i].context, entry[i].newest);
      elsif entry[i].phase = DATA then
        assert bank[b].read_stage.tag_read "tag read does not return";
      end;
    end;
  end;

  -- Every answering bank drives the one tag bus, so two answers in one cycle would merge.
  answers := 0;
  for bb: bank_t do
    if bank[bb].read_stage.tag_read then
      assert tag_reader(bb) "tag read without a run";
      answers := answers + 1;
    end;
  end;
  assert answers <= 1 "two tag reads answer in one cycle";

  -- R3 choice: oldest entry with its tag, then R1
  chosen := ENTRIES;
  for i: entry_index_t do
    if chosen = ENTRIES & i < entry_count then
      if entry[i].phase != REQUEST then
        chosen := i;
      end;
    end;
  end;
  r1_chosen := hold_free & chosen = ENTRIES & r1.valid & in_hand;

  -- R3 capture
  if hold_free & chosen < ENTRIES then
    c := entry[chosen].context;
    b := bank_of(c, entry[chosen].newest);
    if entry[chosen].phase = DATA then
      tag := bank[b].read_stage.tag_data.tag;
    elsif isundefined(entry[chosen].tag) then
      -- only with TAG_FROM_LATEST_AT_CAPTURE
      tag := bank[b].latest.tag;
    else
      tag := entry[chosen].tag;
    end;
    capture_run(c, entry[chosen].newest, entry[chosen].length, entry[chosen].aborted, tag);
  elsif r1_chosen then
    if cut then
      capture_run(r1.context, first, 1, r1.aborted, hand_tag);
    else
      capture_run(r1.context, r1.newest, r1.length, r1.aborted, hand_tag);
    end;
  end;

  -- R2 entries step on, and a tag that arrives while the holding register is busy is kept
  for i: entry_index_t do
    if i < entry_count & !(hold_free & chosen = i) then
      if entry[i].phase = REQUEST then
        entry[i].phase := DATA;
      elsif entry[i].phase = DATA then
        entry[i].phase := READY;
        entry[i].tag := bank[bank_of(entry[i].context, entry[i].newest)].read_stage.tag_data.tag;
      end;
    end;
  end;
  if hold_free & chosen < ENTRIES then
    remove_entry(chosen);
  end;

  -- R1 run that is not captured moves into a free entry
  if r1.valid & !r1_chosen then
    assert entry_count < ENTRIES "no free entry for the run leaving R1";
    entry[entry_count].context := r1.context;
    entry[entry_count].aborted := r1.aborted;
    if cut then
      entry[entry_count].newest := first;
      entry[entry_count].length := 1;
    else
      entry[entry_count].newest := r1.newest;
      entry[entry_count].length := r1.length;
    end;
    if in_hand then
      entry[entry_count].phase := READY;
      if TAG_FROM_LATEST_AT_CAPTURE then
        undefine entry[entry_count].tag;
      else
        entry[entry_count].tag := hand_tag;
      end;
    else
      entry[entry_count].phase := REQUEST;
      undefine entry[entry_count].tag;
    end;
    entry_count := entry_count + 1;
    clear_r1();
  end;
  if r1_chosen then
    clear_r1();
  end;

  -- R1 register
  if pick then
    assert !r1.valid "R1 register overwritten";
    r1.valid := true;
    r1.context := pick_context;
    r1.newest := pick_oldest + length - 1;
    r1.length := length;
    r1.aborted := abort;
    last := pick_context;
  end;
  for x: context_t do
    for t: seq_t do
      forget(x, t);
    end;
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
      bank[bb].latest.valid := true;
      bank[bb].latest.context := landing.completion_context;
      bank[bb].latest.seq := landing.completion_seq;
      bank[bb].latest.tag := landing.value.tag;
      set_done(landing.completion_context, landing.completion_seq);
    end;
    if landing.landing.valid then
      c := landing.landing.context;
      armed[c][slot_of(landing.landing.seq)] := true;
      if landing.landing.children = 0 then
        done[c][slot_of(landing.landing.seq)] := true;
        aborted[c][slot_of(landing.landing.seq)] := landing.landing.aborted;
        bank[bb].latest.valid := true;
        bank[bb].latest.context := c;
        bank[bb].latest.seq := landing.landing.seq;
        bank[bb].latest.tag := tag_of(c, landing.landing.seq);
      end;
    end;

    stage := bank[bb].read_stage;
    clear_modify_stage(bank[bb].modify_stage);
    if stage.kind = ACK then
      if ack_matches(stage.data, stage.ack) then
        bank[bb].modify_stage.write := true;
        bank[bb].modify_stage.word := word_of(stage.ack.context, stage.ack.seq);
        bank[bb].modify_stage.value := modified(stage.data, stage.ack);
        if mask_empty(bank[bb].modify_stage.value.outstanding) then
          bank[bb].modify_stage.completion := true;
          bank[bb].modify_stage.completion_context := stage.ack.context;
          bank[bb].modify_stage.completion_seq := stage.ack.seq;
        end;
      end;
    elsif stage.kind = ISSUE then
      bank[bb].modify_stage.write := true;
      bank[bb].modify_stage.word := word_of(stage.issue.context, stage.issue.seq);
      bank[bb].modify_stage.value := issue_word(stage.issue);
      bank[bb].modify_stage.landing := stage.issue;
    end;

    clear_read_stage(bank[bb].read_stage);
    if tag_request[bb] then
      w := tag_request_word[bb];
      bank[bb].read_stage.tag_read := true;
      bank[bb].read_stage.tag_data := read_word(bb, w, written[bb], written_word[bb], written_value[bb]);
      check_read(bb, w, bank[bb].read_stage.tag_data);
    end;
    if bank[bb].issue_slot.valid then
      w := word_of(bank[bb].issue_slot.context, bank[bb].issue_slot.seq);
      bank[bb].read_stage.kind := ISSUE;
      bank[bb].read_stage.issue := bank[bb].issue_slot;
      bank[bb].reference[w] := issue_word(bank[bb].issue_slot);
      undefine bank[bb].issue_slot;
      bank[bb].issue_slot.valid := false;
    elsif !tag_request[bb] & bank[bb].queue_count > 0 then
      request := bank[bb].queue[0];
      w := word_of(request.context, request.seq);
      bank[bb].read_stage.kind := ACK;
      bank[bb].read_stage.ack := request;
      bank[bb].read_stage.data := read_word(bb, w, written[bb], written_word[bb], written_value[bb]);
      check_read(bb, w, bank[bb].read_stage.data);
      bank[bb].reference[w] := modified(bank[bb].reference[w], request);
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
      b := bank_of(crossbar[p].context, crossbar[p].seq);
      if bank[b].queue_count < QUEUE & !bank_used[b] then
        bank_used[b] := true;
        request := crossbar[p];
        moved[p] := true;
        for q: port_t do
          if !moved[q] & crossbar[q].valid & crossbar[q].context = request.context
             & crossbar[q].seq = request.seq then
            for k: child_t do
              request.bits[k] := request.bits[k] | crossbar[q].bits[k];
            end;
            moved[q] := true;
          end;
        end;
        bank[b].queue[bank[b].queue_count] := request;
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

  -- I5 issue into the bank's issue slot
  if issue then
    c := issuer;
    b := bank_of(c, next[c]);
    assert !bank[b].issue_slot.valid "issue slot still full";
    item.valid := true;
    item.context := c;
    item.seq := next[c];
    item.aborted := c = 0 & (mode = DISABLED | mode = FLUSHED);
    if item.aborted then
      item.children := 0;
    else
      item.children := children_of(c, next[c]);
    end;
    for k: child_t do
      history[c][next[c]].sent[k] := k < item.children;
      history[c][next[c]].pending[k] := k < item.children;
      history[c][next[c]].acked[k] := false;
    end;
    bank[b].issue_slot := item;
    next[c] := next[c] + 1;
  end;

  -- disable, flush and enable again, context 0 only
  if mode_step then
    switch mode
    case SENDING:
      mode := DISABLED;
    case DISABLED:
      for slot: slot_t do
        if armed[0][slot] & !done[0][slot] then
          done[0][slot] := true;
          aborted[0][slot] := true;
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
ruleset p: port_t; c: context_t; s: seq_t; k: child_t do
  rule "child presents ack"
    !port_in[p].valid & (p = 0 | port_in[0].valid) & history[c][s].pending[k]
  ==>
  begin
    history[c][s].pending[k] := false;
    history[c][s].acked[k] := true;
    port_in[p].valid := true;
    port_in[p].context := c;
    port_in[p].seq := s;
    for j: child_t do
      port_in[p].bits[j] := j = k;
    end;
  end;

  -- late duplicates are left to the message model; here only the same-cycle one on port 1
  rule "child presents a duplicate"
    p = 1 & !port_in[1].valid & port_in[0].valid & port_in[0].context = c & port_in[0].seq = s
    & port_in[0].bits[k] & duplicates_left > 0
  ==>
  begin
    duplicates_left := duplicates_left - 1;
    port_in[p].valid := true;
    port_in[p].context := c;
    port_in[p].seq := s;
    for j: child_t do
      port_in[p].bits[j] := j = k;
    end;
  end;
end;

ruleset issue: boolean; issuer: context_t; up_ready: boolean; mode_step: boolean do
  rule "clock edge"
    (issue & next[issuer] < budget(issuer) & next[issuer] - oldest[issuer] < INFLIGHT | !issue & issuer = 0)
    & (!mode_step | MODE_STEPS & mode = SENDING | mode = FLUSHED | mode = DISABLED & flush_may_act())
  ==>
  begin
    clock(issue, issuer, up_ready, mode_step);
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
  for c: context_t do
    next[c] := 0;
    oldest[c] := 0;
    for slot: slot_t do
      done[c][slot] := false;
      aborted[c][slot] := false;
      armed[c][slot] := false;
    end;
    upstream_next[c] := 0;
    for s: seq_t do
      for k: child_t do
        history[c][s].sent[k] := false;
        history[c][s].acked[k] := false;
        history[c][s].pending[k] := false;
      end;
    end;
  end;
  last := CONTEXTS - 1;
  clear_r1();
  undefine entry;
  entry_count := 0;
  clear_upstream(holding);
  clear_upstream(upstream);
  duplicates_left := DUPLICATES;
  mode := SENDING;
  quiet := 0;
end;

invariant "upstream never runs ahead of retire"
  forall c: context_t do upstream_next[c] <= oldest[c] end;
