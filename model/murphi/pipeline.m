-- Slice state pipeline with the top's dispatch, queue count and channel 0 credit bank, cycle by cycle

-- One slice, two lines and two agents. The sender draws requests and legal channel 1 messages
-- from its own in-order copy of the line model, plus requests from an agent with an entry
-- already open, and it is told nothing of age-outs. Ingress decode (I0, I1) and the credit and
-- queue-credit wires are folded into the registers around them, so a message enters its
-- ingress buffer in the cycle it is sent and a dispatched channel 1 message returns its credit
-- at once. The slice input register is folded into the dispatch register. The data path and the
-- report formatter are left out because they do not touch the line state or the pending table.
-- Transaction numbers are left out, so channel 0 and channel 1 messages both match an entry on
-- line and agent. An entry may age out in any cycle that the age-out rule allows, which covers
-- every AGE_LIMIT and every change of it, with the checker enabled or not.
--
-- The sender may also send channel 0 messages outside the window. They are discarded at decode
-- and owe their credit to the bank like dispatched ones. The checker may be disabled once, in a
-- cycle in which every accepted message has left stage X but the bank still owes channel 0
-- credits, because that is where a bank that kept throttling would hold them for good. The sender
-- then stops, since every later message would be discarded. Disabling with messages in flight,
-- enabling again and SLICE_CONTROL init are left out.
--
-- To finish in minutes a run sends at most MESSAGES messages and ages out at most AGE_OUTS
-- entries, so longer traces are left out, among them a snoop response in which a sharer keeps S.
-- Drain is checked as a bound: while traffic waits, no more than STALL_LIMIT cycles may pass in
-- which nothing is dispatched, leaves the queue, leaves stage X, frees an entry or returns a
-- credit.
--
-- Stage X writes the pending table on its own clock edge and W writes the state memory one edge
-- later. Stage I compares with the table and reads the state memory, stage R reads the entry
-- that the registered match selects, and X takes a free slot from the table as it stands.

const
  CREDITS: 2;
  QUEUE_DEPTH: 2;
  PENDING_DEPTH: 3;
  MESSAGES: 6;
  AGE_OUTS: 1;
  STALL_LIMIT: 4;

  KEEP_I: 0;
  KEEP_S: 1;
  GRANT_NONE: 0;
  GRANT_S: 1;
  GRANT_M: 2;
  GRANT_CANCELLED: 3;

type
  Agent: scalarset(2);
  Line: scalarset(2);
  Slot: 0 .. PENDING_DEPTH - 1;
  Result: 0 .. 3;
  LineState: enum { I, S, M };
  Opcode: enum { RD_SHARED, RD_UNIQUE, UPGRADE, WRITEBACK, EVICT,
                 SNP_SHARED, SNP_INVAL, SNP_RESP, COMP };
  RecordKind: enum { NONE, UNEXPECTED_MESSAGE, ILLEGAL_REQUEST, REQUEST_WHILE_OPEN, NO_ENTRY,
                     BAD_SNOOP, BAD_RESPONSE, EARLY_COMPLETION, BAD_GRANT };
  Phase: enum { SEND_0, SEND_1 };
  AgentSet: array [Agent] of boolean;

  Message: record
    valid: boolean;
    channel: 0 .. 1;
    opcode: Opcode;
    agent: Agent;
    line: Line;
    target: Agent;
    result: Result;
    data: boolean;
  end;

  LineRecord: record
    state: LineState;
    owner: Agent;
    sharers: AgentSet;
  end;

  -- Keyed entry of an in-order line model
  Open: record
    open: boolean;
    opcode: Opcode;
    snoops: AgentSet;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    agent: Agent;
    opcode: Opcode;
    snoops: AgentSet;
  end;

  Model: record
    lines: array [Line] of LineRecord;
    entries: array [Line] of array [Agent] of Open;
  end;

  -- Result of stage X, kept in W and the hold registers for forwarding
  Outcome: record
    valid: boolean;
    line: Line;
    state: LineRecord;
    writes_table: boolean;
    slot: Slot;
    entry: Entry;
  end;

  -- Stages I, R and X
  Stage: record
    message: Message;
    matched: boolean;
    slot: Slot;
    read_state: LineRecord;
    read_entry: Entry;
  end;

var
  phase: Phase;

  -- Sender
  sender: Model;
  sent: 0 .. MESSAGES;
  aged_out: 0 .. AGE_OUTS;
  stalled: 0 .. STALL_LIMIT;
  credits: array [0 .. 1] of 0 .. CREDITS;
  enabled: boolean;
  discard: boolean;

  -- Top: both ingress buffers as one list in arrival order, channel 0 first within a cycle
  ingress: array [0 .. 2 * CREDITS - 1] of Message;
  ingress_count: 0 .. 2 * CREDITS;
  dispatch: array [0 .. 1] of Message;
  queue_count_top: 0 .. QUEUE_DEPTH;
  pending_count_top: 0 .. PENDING_DEPTH;
  credits_owed: 0 .. CREDITS;

  -- Slice
  queue: array [0 .. QUEUE_DEPTH - 1] of Message;
  queue_count: 0 .. QUEUE_DEPTH;
  queue_credit: boolean;
  release: 0 .. 2;
  stage_i: Stage;
  stage_r: Stage;
  stage_x: Stage;
  stage_w: Outcome;
  hold_1: Outcome;
  hold_2: Outcome;
  state_memory: array [Line] of LineRecord;
  table: array [Slot] of Entry;

  -- In-order line model that stage X must agree with
  reference: Model;

-- Line model

function holds(line: LineRecord; a: Agent): boolean;
begin
  if line.state = M then
    return line.owner = a;
  end;
  return line.state = S & line.sharers[a];
end;

function is_owner(line: LineRecord; a: Agent): boolean;
begin
  return line.state = M & line.owner = a;
end;

function same_line(x: LineRecord; y: LineRecord): boolean;
begin
  return x.state = y.state & (x.state = M -> x.owner = y.owner) & x.sharers = y.sharers;
end;

function same_open(x: Open; y: Open): boolean;
begin
  return x.open = y.open & (x.open -> (x.opcode = y.opcode & x.snoops = y.snoops));
end;

procedure clear_line(var line: LineRecord);
begin
  line.state := I;
  undefine line.owner;
  for a: Agent do line.sharers[a] := false; end;
end;

procedure drop_sharer(var line: LineRecord; a: Agent);
begin
  if line.state = S then
    line.sharers[a] := false;
    if forall b: Agent do !line.sharers[b] end then
      clear_line(line);
    end;
  end;
end;

procedure close_entry(var entry: Open);
begin
  entry.open := false;
  undefine entry.opcode;
  for a: Agent do entry.snoops[a] := false; end;
end;

function expected_grant(line: LineRecord; entry: Open; requester: Agent): Result;
begin
  switch entry.opcode
    case RD_SHARED: return GRANT_S;
    case RD_UNIQUE, UPGRADE: return GRANT_M;
    case WRITEBACK:
      if is_owner(line, requester) then return GRANT_NONE; end;
      return GRANT_CANCELLED;
  end;
  return GRANT_NONE;
end;

function expected_data(line: LineRecord; entry: Open; requester: Agent): boolean;
begin
  switch entry.opcode
    case RD_SHARED, RD_UNIQUE: return true;
    case UPGRADE: return !holds(line, requester);
  end;
  return false;
end;

-- Check one message against a line and its entry; on success apply the update
procedure evaluate(m: Message; var line: LineRecord; var entry: Open; var kind: RecordKind);
var owner: boolean; early: boolean; legal: boolean;
begin
  kind := NONE;
  if m.channel = 0 then
    if entry.open then
      kind := REQUEST_WHILE_OPEN;
      return;
    end;
    switch m.opcode
      case RD_SHARED, RD_UNIQUE: legal := !holds(line, m.agent);
      case UPGRADE, EVICT: legal := line.state = S & line.sharers[m.agent];
      case WRITEBACK: legal := is_owner(line, m.agent);
    else
      legal := false;
    end;
    if !legal then
      kind := ILLEGAL_REQUEST;
      return;
    end;
    entry.open := true;
    entry.opcode := m.opcode;
    return;
  end;

  if !entry.open then
    kind := NO_ENTRY;
    return;
  end;
  switch m.opcode
    case SNP_SHARED, SNP_INVAL:
      if m.opcode = SNP_SHARED then
        legal := entry.opcode = RD_SHARED & is_owner(line, m.target);
      else
        legal := (entry.opcode = RD_UNIQUE | entry.opcode = UPGRADE)
                 & holds(line, m.target) & m.target != m.agent;
      end;
      if !legal | entry.snoops[m.target] then
        kind := BAD_SNOOP;
        return;
      end;
      entry.snoops[m.target] := true;

    case SNP_RESP:
      owner := is_owner(line, m.target);
      if !entry.snoops[m.target]
         | !(m.result = KEEP_I | (m.result = KEEP_S & entry.opcode = RD_SHARED))
         | m.data != owner then
        kind := BAD_RESPONSE;
        return;
      end;
      entry.snoops[m.target] := false;
      if owner then
        clear_line(line);
        if m.result = KEEP_S then
          line.state := S;
          line.sharers[m.target] := true;
        end;
      elsif m.result = KEEP_I then
        drop_sharer(line, m.target);
      end;

    case COMP:
      early := exists a: Agent do entry.snoops[a] end;
      if m.result = GRANT_M then
        early := early | exists a: Agent do a != m.agent & holds(line, a) end;
      end;
      if m.result = GRANT_S then
        early := early | line.state = M;
      end;
      if early then
        kind := EARLY_COMPLETION;
        return;
      end;
      if m.result != expected_grant(line, entry, m.agent)
         | m.data != expected_data(line, entry, m.agent) then
        kind := BAD_GRANT;
        return;
      end;
      switch entry.opcode
        case RD_SHARED:
          if line.state = I then
            clear_line(line);
            line.state := S;
          end;
          line.sharers[m.agent] := true;
        case RD_UNIQUE, UPGRADE:
          clear_line(line);
          line.state := M;
          line.owner := m.agent;
        case WRITEBACK:
          if m.result = GRANT_NONE then
            clear_line(line);
          end;
        case EVICT:
          drop_sharer(line, m.agent);
      end;
      close_entry(entry);
  else
    kind := UNEXPECTED_MESSAGE;
  end;
end;

procedure clear_model(var model: Model);
begin
  for l: Line do
    clear_line(model.lines[l]);
    for a: Agent do close_entry(model.entries[l][a]); end;
  end;
end;

-- Pipeline helpers

function keyed(entry: Entry; m: Message): boolean;
begin
  return entry.valid & entry.line = m.line & entry.agent = m.agent;
end;

function stage_matches(stage: Stage; entry: Entry): boolean;
begin
  return stage.message.valid & keyed(entry, stage.message);
end;

procedure clear_message(var m: Message);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.message.valid := false;
end;

procedure clear_outcome(var outcome: Outcome);
begin
  undefine outcome;
  outcome.valid := false;
end;

procedure clear_entry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

function is_channel_0(m: Message): boolean;
begin
  return m.valid & m.channel = 0;
end;

function occupancy(): 0 .. PENDING_DEPTH;
var count: 0 .. PENDING_DEPTH;
begin
  count := 0;
  for s: Slot do
    if table[s].valid then count := count + 1; end;
  end;
  return count;
end;

function reservations(): 0 .. 8;
var count: 0 .. 8;
begin
  count := 0;
  for k: 0 .. 1 do
    if is_channel_0(dispatch[k]) then count := count + 1; end;
  end;
  for k: 0 .. QUEUE_DEPTH - 1 do
    if k < queue_count & is_channel_0(queue[k]) then count := count + 1; end;
  end;
  if is_channel_0(stage_i.message) then count := count + 1; end;
  if is_channel_0(stage_r.message) then count := count + 1; end;
  if is_channel_0(stage_x.message) then count := count + 1; end;
  return count;
end;

function undispatched_channel_0(): 0 .. 2 * CREDITS;
var count: 0 .. 2 * CREDITS;
begin
  count := 0;
  for k: 0 .. 2 * CREDITS - 1 do
    if k < ingress_count & ingress[k].channel = 0 then count := count + 1; end;
  end;
  return count;
end;

procedure send(m: Message);
begin
  assert ingress_count < 2 * CREDITS "ingress buffer overflow";
  ingress[ingress_count] := m;
  ingress_count := ingress_count + 1;
  credits[m.channel] := credits[m.channel] - 1;
  sent := sent + 1;
end;

-- Stage X: merge the read state and entry with the forwarded results, check, and update
procedure forward_table(var matched: boolean; var slot: Slot; var entry: Entry; m: Message;
                        outcome: Outcome);
begin
  if !outcome.valid | !outcome.writes_table then
    return;
  end;
  if matched & outcome.slot = slot then
    entry := outcome.entry;
    if !keyed(entry, m) then
      matched := false;
      undefine slot;
      clear_entry(entry);
    end;
  elsif keyed(outcome.entry, m) then
    matched := true;
    slot := outcome.slot;
    entry := outcome.entry;
  end;
end;

procedure execute(var outcome: Outcome; var released: 0 .. 2);
var
  m: Message;
  line: LineRecord;
  matched: boolean;
  slot: Slot;
  entry: Entry;
  view: Open;
  reference_line: LineRecord;
  reference_entry: Open;
  kind: RecordKind;
  reference_kind: RecordKind;
  free: boolean;
begin
  clear_outcome(outcome);
  released := 0;
  m := stage_x.message;
  if !m.valid then
    return;
  end;

  line := stage_x.read_state;
  if hold_2.valid & hold_2.line = m.line then line := hold_2.state; end;
  if hold_1.valid & hold_1.line = m.line then line := hold_1.state; end;
  if stage_w.valid & stage_w.line = m.line then line := stage_w.state; end;

  matched := stage_x.matched;
  undefine slot;
  clear_entry(entry);
  if matched then
    slot := stage_x.slot;
    entry := stage_x.read_entry;
  end;
  forward_table(matched, slot, entry, m, hold_1);
  forward_table(matched, slot, entry, m, stage_w);

  close_entry(view);
  if matched then
    view.open := true;
    view.opcode := entry.opcode;
    view.snoops := entry.snoops;
  end;

  reference_line := reference.lines[m.line];
  reference_entry := reference.entries[m.line][m.agent];
  assert same_line(line, reference_line) "stage X line state differs from the in-order model";
  assert same_open(view, reference_entry) "stage X entry differs from the in-order model";

  evaluate(m, line, view, kind);
  evaluate(m, reference_line, reference_entry, reference_kind);
  assert kind = reference_kind "stage X record differs from the in-order model";
  assert same_line(line, reference_line) & same_open(view, reference_entry)
    "stage X update differs from the in-order model";
  reference.lines[m.line] := reference_line;
  reference.entries[m.line][m.agent] := reference_entry;

  outcome.valid := true;
  outcome.line := m.line;
  outcome.state := line;
  outcome.writes_table := false;
  if kind != NONE then
    if m.channel = 0 then released := 1; end;
    return;
  end;

  if m.channel = 0 then
    free := false;
    for s: Slot do
      if !free & !table[s].valid then
        free := true;
        slot := s;
      end;
    end;
    if !free then
      error "channel 0 message finds the pending table full";
    end;
    entry.valid := true;
    entry.line := m.line;
    entry.agent := m.agent;
  end;
  outcome.writes_table := true;
  outcome.slot := slot;
  if view.open then
    entry.opcode := view.opcode;
    entry.snoops := view.snoops;
  else
    clear_entry(entry);
    released := 1;
  end;
  outcome.entry := entry;
  table[slot] := entry;
end;

-- Once the budgets are spent, only entries left open may keep a channel 0 credit, and only
-- while the checker is enabled
function drained(): boolean;
begin
  return ingress_count = 0 & queue_count = 0 & credits[1] = CREDITS
         & !dispatch[0].valid & !stage_i.message.valid & !stage_r.message.valid
         & !stage_x.message.valid
         & (credits_owed = 0 | (enabled & PENDING_DEPTH - occupancy() <= credits[0]));
end;

-- One clock edge; aged is the slot that ages out in this cycle, PENDING_DEPTH for none
function may_age(aged: 0 .. PENDING_DEPTH): boolean;
begin
  return aged = PENDING_DEPTH
         | (aged_out < AGE_OUTS & table[aged].valid
            & !stage_matches(stage_i, table[aged])
            & !stage_matches(stage_r, table[aged])
            & !stage_matches(stage_x, table[aged]));
end;

procedure clock_edge(aged: 0 .. PENDING_DEPTH);
var
  outcome: Outcome;
  released: 0 .. 2;
  freed: 0 .. 3;
  next_r: Stage;
  dispatched: 0 .. 2;
  channel_0_dispatched: 0 .. 1;
  bank_open: boolean;
  left_queue: boolean;
begin
  -- Credit bank, from the counts at the start of the cycle
  bank_open := credits_owed > 0
               & (!enabled
                  | PENDING_DEPTH - pending_count_top > credits[0] + undispatched_channel_0());

  -- Stage I compare and state read, before this edge writes
  if stage_i.message.valid then
    next_r := stage_i;
    next_r.matched := false;
    for s: Slot do
      if keyed(table[s], stage_i.message) then
        next_r.matched := true;
        next_r.slot := s;
      end;
    end;
    next_r.read_state := state_memory[stage_i.message.line];
  else
    clear_stage(next_r);
  end;

  -- Stage R selects the entry by its registered match
  if stage_r.message.valid & stage_r.matched then
    stage_r.read_entry := table[stage_r.slot];
  end;

  -- Stage X, then W writes the state memory
  execute(outcome, released);
  freed := released;

  -- Age-out
  if aged != PENDING_DEPTH then
    assert reference.entries[table[aged].line][table[aged].agent].open
      & reference.entries[table[aged].line][table[aged].agent].snoops = table[aged].snoops
      "aged entry differs from the in-order model";
    close_entry(reference.entries[table[aged].line][table[aged].agent]);
    clear_entry(table[aged]);
    aged_out := aged_out + 1;
    freed := freed + 1;
  end;

  if stage_w.valid then
    state_memory[stage_w.line] := stage_w.state;
  end;
  hold_2 := hold_1;
  hold_2.writes_table := false;
  undefine hold_2.slot;
  undefine hold_2.entry;
  hold_1 := stage_w;
  stage_w := outcome;
  stage_x := stage_r;
  stage_r := next_r;

  -- Queue head into stage I
  left_queue := queue_count > 0;
  if left_queue then
    stage_i.message := queue[0];
    for k: 0 .. QUEUE_DEPTH - 2 do queue[k] := queue[k + 1]; end;
    clear_message(queue[QUEUE_DEPTH - 1]);
    queue_count := queue_count - 1;
  else
    clear_stage(stage_i);
  end;
  undefine stage_i.read_state;
  undefine stage_i.read_entry;
  undefine stage_i.slot;
  stage_i.matched := false;

  -- Dispatch register into the queue
  for k: 0 .. 1 do
    if dispatch[k].valid then
      if queue_count = QUEUE_DEPTH then
        error "slice queue overflow";
      end;
      queue[queue_count] := dispatch[k];
      queue_count := queue_count + 1;
    end;
    clear_message(dispatch[k]);
  end;

  -- Top counts take the slice's pulses of the previous cycle
  if queue_credit then
    queue_count_top := queue_count_top - 1;
  end;
  pending_count_top := pending_count_top - release;
  queue_credit := left_queue;
  release := freed;

  -- Dispatch the oldest message, and the other buffer's head when it is next in age
  dispatched := 0;
  channel_0_dispatched := 0;
  if ingress_count > 0 & queue_count_top < QUEUE_DEPTH then
    dispatched := 1;
    if ingress_count > 1 & ingress[1].channel != ingress[0].channel
       & queue_count_top + 1 < QUEUE_DEPTH then
      dispatched := 2;
    end;
    for k: 0 .. 1 do
      if k < dispatched then
        dispatch[k] := ingress[k];
        if ingress[k].channel = 0 then
          channel_0_dispatched := 1;
        else
          credits[1] := credits[1] + 1;
        end;
      end;
    end;
    for k: 0 .. 2 * CREDITS - 1 do
      if k + dispatched < ingress_count then
        ingress[k] := ingress[k + dispatched];
      else
        clear_message(ingress[k]);
      end;
    end;
    ingress_count := ingress_count - dispatched;
    queue_count_top := queue_count_top + dispatched;
    if pending_count_top + channel_0_dispatched > PENDING_DEPTH then
      error "top reserves more entries than the table has";
    end;
    pending_count_top := pending_count_top + channel_0_dispatched;
    credits_owed := credits_owed + channel_0_dispatched;
  end;
  if discard then
    credits_owed := credits_owed + 1;
    discard := false;
  end;

  -- Channel 0 credit return
  if bank_open then
    credits[0] := credits[0] + 1;
    credits_owed := credits_owed - 1;
  end;

  -- Cycles in which traffic waits and nothing moves
  if drained() | dispatched > 0 | left_queue | outcome.valid | bank_open | freed > 0 then
    stalled := 0;
  elsif stalled < STALL_LIMIT then
    stalled := stalled + 1;
  end;
end;

startstate
begin
  phase := SEND_0;
  sent := 0;
  aged_out := 0;
  stalled := 0;
  clear_model(sender);
  clear_model(reference);
  credits[0] := CREDITS;
  credits[1] := CREDITS;
  enabled := true;
  discard := false;
  for k: 0 .. 2 * CREDITS - 1 do clear_message(ingress[k]); end;
  ingress_count := 0;
  for k: 0 .. 1 do clear_message(dispatch[k]); end;
  queue_count_top := 0;
  pending_count_top := 0;
  credits_owed := 0;
  for k: 0 .. QUEUE_DEPTH - 1 do clear_message(queue[k]); end;
  queue_count := 0;
  queue_credit := false;
  release := 0;
  clear_stage(stage_i);
  clear_stage(stage_r);
  clear_stage(stage_x);
  clear_outcome(stage_w);
  clear_outcome(hold_1);
  clear_outcome(hold_2);
  for l: Line do clear_line(state_memory[l]); end;
  for s: Slot do clear_entry(table[s]); end;
end;

-- Sender

ruleset opcode: Opcode; a: Agent; l: Line do
  rule "send channel 0"
    phase = SEND_0 & enabled & credits[0] > 0 & sent < MESSAGES
    & (opcode = RD_SHARED | opcode = RD_UNIQUE | opcode = WRITEBACK)
  ==>
  var m: Message; kind: RecordKind;
  begin
    undefine m;
    m.valid := true;
    m.channel := 0;
    m.opcode := opcode;
    m.agent := a;
    m.line := l;
    evaluate(m, sender.lines[l], sender.entries[l][a], kind);
    if kind = NONE | kind = REQUEST_WHILE_OPEN then
      send(m);
      phase := SEND_1;
    end;
  end;
end;

rule "send channel 0 to be discarded"
  phase = SEND_0 & enabled & credits[0] > 0 & sent < MESSAGES
==>
begin
  credits[0] := credits[0] - 1;
  sent := sent + 1;
  discard := true;
  phase := SEND_1;
end;

rule "no channel 0 message"
  phase = SEND_0
==>
begin
  phase := SEND_1;
end;

rule "disable the checker"
  phase = SEND_0 & enabled & credits_owed > 0 & ingress_count = 0 & !dispatch[0].valid
  & queue_count = 0 & !stage_i.message.valid & !stage_r.message.valid & !stage_x.message.valid
==>
begin
  enabled := false;
  undefine sender;
  sent := MESSAGES;
end;

-- Channel 1 kind: 0 snoop, 1 response keeping I, 2 response keeping S, 3 completion
ruleset action: 0 .. 3; a: Agent; t: Agent; l: Line; aged: 0 .. PENDING_DEPTH do
  rule "send channel 1 and clock"
    phase = SEND_1 & enabled & credits[1] > 0 & sent < MESSAGES & a != t
    & sender.entries[l][a].open
    & may_age(aged)
  ==>
  var m: Message; kind: RecordKind; line: LineRecord; entry: Open;
  begin
    undefine m;
    m.valid := true;
    m.channel := 1;
    m.agent := a;
    m.line := l;
    line := sender.lines[l];
    entry := sender.entries[l][a];
    switch action
      case 0:
        m.target := t;
        if entry.opcode = RD_SHARED then
          m.opcode := SNP_SHARED;
        else
          m.opcode := SNP_INVAL;
        end;
      case 1, 2:
        m.opcode := SNP_RESP;
        m.target := t;
        m.result := action - 1;
        m.data := is_owner(line, t);
      case 3:
        m.opcode := COMP;
        m.result := expected_grant(line, entry, a);
        m.data := expected_data(line, entry, a);
    end;
    evaluate(m, line, entry, kind);
    if kind = NONE then
      sender.lines[l] := line;
      sender.entries[l][a] := entry;
      send(m);
      phase := SEND_0;
      clock_edge(aged);
    end;
  end;
end;

ruleset aged: 0 .. PENDING_DEPTH do
  rule "clock"
    phase = SEND_1 & may_age(aged)
  ==>
  begin
    phase := SEND_0;
    clock_edge(aged);
  end;
end;

-- Properties

invariant "top pending count is occupancy plus reservations"
  phase != SEND_0 | pending_count_top = occupancy() + reservations() + release;

invariant "state memory and table agree with the in-order model when the slice is idle"
  phase != SEND_0
  | queue_count > 0 | stage_i.message.valid | stage_r.message.valid | stage_x.message.valid
  | stage_w.valid
  | forall l: Line do
      same_line(state_memory[l], reference.lines[l])
      & forall a: Agent do
          reference.entries[l][a].open
            = exists s: Slot do table[s].valid & table[s].line = l & table[s].agent = a end
        end
    end;

invariant "traffic drains"
  stalled < STALL_LIMIT;
