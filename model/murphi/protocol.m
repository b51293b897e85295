-- Coherence messages of one line as the trace port carries them, with the checker's line model

-- The home serves one transaction of the line at a time. It observes a request when it takes it
-- from the agent's path and traces it on channel 0; snoops, snoop responses and completions are
-- traced on channel 1 when the home sends or receives them. An agent's requests and snoop
-- responses reach the home in the order the agent sent them, and the home's snoops and
-- completions reach an agent in the order the home sent them. Data is one bit and a line is one
-- beat. Transaction numbers are left out because one line and one open request per agent make
-- the agent alone a unique key. Ageing is off. The home observes nothing more while LOG_DEPTH
-- messages wait to be traced, so the trace lags the home by three messages at most. Since the
-- home serves one transaction at a time, an owner is never asked twice for a shared copy and no
-- sharer answers a snoop by keeping S.

const
  AGENTS: 3;
  LOG_DEPTH: 3;
  DATA_DEPTH: 2;
  PATH_DEPTH: 2;

  KEEP_I: 0;
  KEEP_S: 1;
  GRANT_NONE: 0;
  GRANT_S: 1;
  GRANT_M: 2;
  GRANT_CANCELLED: 3;

  -- Rules 1 to 4 of the sender ordering contract alone when false. When true, a channel 1
  -- message for the line also waits for every channel 0 message that the home observed before
  -- it; without that the checker reports legal traffic.
  CHANNEL_1_WAITS: true;

type
  Agent: scalarset(AGENTS);
  Value: 0..1;
  Result: 0..3;
  LineState: enum { I, S, M };
  Opcode: enum { RD_SHARED, RD_UNIQUE, UPGRADE, WRITEBACK, EVICT,
                 SNP_SHARED, SNP_INVAL, SNP_RESP, COMP };
  Cache: enum { C_I, C_S, C_M, C_IS, C_IM, C_SM, C_SI, C_MI, C_II };
  DataKind: enum { READ_DATA, WRITEBACK_DATA, SNOOP_DATA, CANCELLED_DATA };
  RecordKind: enum { NONE, UNEXPECTED_MESSAGE, ILLEGAL_REQUEST, REQUEST_WHILE_OPEN, NO_ENTRY,
                     BAD_SNOOP, BAD_RESPONSE, EARLY_COMPLETION, BAD_GRANT, DATA_MISMATCH };
  AgentSet: array [Agent] of boolean;

  -- A message as the trace carries it
  Event: record
    opcode: Opcode;
    agent: Agent;
    target: Agent;
    result: Result;
    data: boolean;
  end;

  Beat: record
    kind: DataKind;
    value: Value;
  end;

  -- Agent to home
  Upward: record
    is_request: boolean;
    opcode: Opcode;
    result: Result;
    data: boolean;
    value: Value;
  end;

  -- Home to agent
  Downward: record
    opcode: Opcode;
    result: Result;
    data: boolean;
    value: Value;
  end;

  AgentRecord: record
    cache: Cache;
    value: Value;
    up: array [0 .. PATH_DEPTH - 1] of Upward;
    up_count: 0 .. PATH_DEPTH;
    down: array [0 .. PATH_DEPTH - 1] of Downward;
    down_count: 0 .. PATH_DEPTH;
  end;

  Accepted: record
    valid: boolean;
    opcode: Opcode;
    value: Value;
  end;

  Entry: record
    open: boolean;
    opcode: Opcode;
    snoops: AgentSet;
  end;

var
  agents: array [Agent] of AgentRecord;
  latest: Value;

  -- Home
  home_state: LineState;
  home_owner: Agent;
  home_sharers: AgentSet;
  memory: Value;
  accepted: array [Agent] of Accepted;
  busy: boolean;
  served: Agent;
  to_snoop: AgentSet;
  waiting: AgentSet;

  -- Trace observed by the home and not yet sent, in observation order
  trace: array [0 .. LOG_DEPTH - 1] of Event;
  trace_count: 0 .. LOG_DEPTH;
  beats: array [0 .. DATA_DEPTH - 1] of Beat;
  beat_count: 0 .. DATA_DEPTH;

  -- Checker
  line_state: LineState;
  line_owner: Agent;
  line_sharers: AgentSet;
  entries: array [Agent] of Entry;
  shadow_known: boolean;
  shadow: Value;
  report: RecordKind;

function channel_of(opcode: Opcode): 0 .. 1;
begin
  if opcode = SNP_SHARED | opcode = SNP_INVAL | opcode = SNP_RESP | opcode = COMP then
    return 1;
  end;
  return 0;
end;

function completion_queued(a: Agent): boolean;
begin
  return exists k: 0 .. PATH_DEPTH - 1 do
    k < agents[a].down_count & agents[a].down[k].opcode = COMP
  end;
end;

-- A writeback or evict that the home has completed leaves no copy, even before the agent
-- takes the completion
function owns(a: Agent): boolean;
begin
  return agents[a].cache = C_M | (agents[a].cache = C_MI & !completion_queued(a));
end;

function shares(a: Agent): boolean;
begin
  return agents[a].cache = C_S | agents[a].cache = C_SM
         | (agents[a].cache = C_SI & !completion_queued(a));
end;

function none_in(set: AgentSet): boolean;
begin
  return forall a: Agent do !set[a] end;
end;

-- Trace and data channel queues

procedure observe(opcode: Opcode; agent: Agent; target: Agent; result: Result; data: boolean);
begin
  assert trace_count < LOG_DEPTH "trace log overflow";
  trace[trace_count].opcode := opcode;
  trace[trace_count].agent := agent;
  if opcode = SNP_SHARED | opcode = SNP_INVAL | opcode = SNP_RESP then
    trace[trace_count].target := target;
  end;
  if opcode = SNP_RESP | opcode = COMP then
    trace[trace_count].result := result;
    trace[trace_count].data := data;
  end;
  trace_count := trace_count + 1;
end;

procedure drop_event(position: 0 .. LOG_DEPTH - 1);
begin
  for i: 0 .. LOG_DEPTH - 2 do
    if i >= position & i + 1 < trace_count then
      trace[i] := trace[i + 1];
    end;
  end;
  undefine trace[trace_count - 1];
  trace_count := trace_count - 1;
end;

procedure push_beat(kind: DataKind; value: Value);
begin
  assert beat_count < DATA_DEPTH "data channel overflow";
  beats[beat_count].kind := kind;
  beats[beat_count].value := value;
  beat_count := beat_count + 1;
end;

procedure send_up(a: Agent; is_request: boolean; opcode: Opcode; result: Result;
                  data: boolean; value: Value; has_value: boolean);
var slot: 0 .. PATH_DEPTH;
begin
  slot := agents[a].up_count;
  assert slot < PATH_DEPTH "agent path overflow";
  agents[a].up[slot].is_request := is_request;
  agents[a].up[slot].opcode := opcode;
  if !is_request then
    agents[a].up[slot].result := result;
    agents[a].up[slot].data := data;
  end;
  if has_value then
    agents[a].up[slot].value := value;
  end;
  agents[a].up_count := slot + 1;
end;

procedure pop_up(a: Agent);
begin
  if agents[a].up_count = 2 then
    agents[a].up[0] := agents[a].up[1];
  end;
  undefine agents[a].up[agents[a].up_count - 1];
  agents[a].up_count := agents[a].up_count - 1;
end;

procedure send_down(a: Agent; opcode: Opcode; result: Result; data: boolean; value: Value);
var slot: 0 .. PATH_DEPTH;
begin
  slot := agents[a].down_count;
  assert slot < PATH_DEPTH "home path overflow";
  agents[a].down[slot].opcode := opcode;
  if opcode = COMP then
    agents[a].down[slot].result := result;
    agents[a].down[slot].data := data;
    if data then
      agents[a].down[slot].value := value;
    end;
  end;
  agents[a].down_count := slot + 1;
end;

procedure pop_down(a: Agent);
begin
  if agents[a].down_count = 2 then
    agents[a].down[0] := agents[a].down[1];
  end;
  undefine agents[a].down[agents[a].down_count - 1];
  agents[a].down_count := agents[a].down_count - 1;
end;

-- Checker line model

function holds(a: Agent): boolean;
begin
  if line_state = M then
    return line_owner = a;
  end;
  return line_state = S & line_sharers[a];
end;

function is_owner(a: Agent): boolean;
begin
  return line_state = M & line_owner = a;
end;

procedure set_invalid();
begin
  line_state := I;
  undefine line_owner;
  for a: Agent do line_sharers[a] := false; end;
end;

procedure set_modified(owner: Agent);
begin
  set_invalid();
  line_state := M;
  line_owner := owner;
end;

procedure drop_sharer(a: Agent);
begin
  if line_state = S then
    line_sharers[a] := false;
    if none_in(line_sharers) then
      set_invalid();
    end;
  end;
end;

procedure check_request(e: Event);
var legal: boolean;
begin
  if entries[e.agent].open then
    report := REQUEST_WHILE_OPEN;
    return;
  end;
  switch e.opcode
    case RD_SHARED, RD_UNIQUE: legal := !holds(e.agent);
    case UPGRADE, EVICT: legal := line_state = S & line_sharers[e.agent];
    case WRITEBACK: legal := is_owner(e.agent);
  else
    legal := false;
  end;
  if !legal then
    report := ILLEGAL_REQUEST;
    return;
  end;
  entries[e.agent].open := true;
  entries[e.agent].opcode := e.opcode;
end;

procedure check_snoop(e: Event);
var legal: boolean;
begin
  if e.opcode = SNP_SHARED then
    legal := entries[e.agent].opcode = RD_SHARED & is_owner(e.target);
  else
    legal := (entries[e.agent].opcode = RD_UNIQUE | entries[e.agent].opcode = UPGRADE)
             & holds(e.target) & e.target != e.agent;
  end;
  if !legal | entries[e.agent].snoops[e.target] then
    report := BAD_SNOOP;
    return;
  end;
  entries[e.agent].snoops[e.target] := true;
end;

procedure check_response(e: Event);
var owner: boolean;
begin
  owner := is_owner(e.target);
  if !entries[e.agent].snoops[e.target]
     | !(e.result = KEEP_I | (e.result = KEEP_S & entries[e.agent].opcode = RD_SHARED))
     | e.data != owner then
    report := BAD_RESPONSE;
    return;
  end;
  entries[e.agent].snoops[e.target] := false;
  if owner then
    set_invalid();
    if e.result = KEEP_S then
      line_state := S;
      line_sharers[e.target] := true;
    end;
  elsif e.result = KEEP_I then
    drop_sharer(e.target);
  end;
end;

procedure check_completion(e: Event);
var requester: Agent; expected_grant: Result; expected_data: boolean; early: boolean;
begin
  requester := e.agent;
  early := !none_in(entries[requester].snoops);
  if e.result = GRANT_M then
    early := early | exists a: Agent do a != requester & holds(a) end;
  end;
  if e.result = GRANT_S then
    early := early | line_state = M;
  end;
  if early then
    report := EARLY_COMPLETION;
    return;
  end;

  switch entries[requester].opcode
    case RD_SHARED: expected_grant := GRANT_S; expected_data := true;
    case RD_UNIQUE: expected_grant := GRANT_M; expected_data := true;
    case UPGRADE: expected_grant := GRANT_M; expected_data := !holds(requester);
    case WRITEBACK:
      expected_data := false;
      if is_owner(requester) then
        expected_grant := GRANT_NONE;
      else
        expected_grant := GRANT_CANCELLED;
      end;
  else
    expected_grant := GRANT_NONE; expected_data := false;
  end;
  if e.result != expected_grant | e.data != expected_data then
    report := BAD_GRANT;
    return;
  end;

  switch entries[requester].opcode
    case RD_SHARED:
      if line_state = I then
        set_invalid();
        line_state := S;
      end;
      line_sharers[requester] := true;
    case RD_UNIQUE, UPGRADE:
      set_modified(requester);
    case WRITEBACK:
      if e.result = GRANT_NONE then
        set_invalid();
      end;
    case EVICT:
      drop_sharer(requester);
  end;
  entries[requester].open := false;
  undefine entries[requester].opcode;
end;

procedure check_message(e: Event);
begin
  if channel_of(e.opcode) = 0 then
    check_request(e);
  elsif !entries[e.agent].open then
    report := NO_ENTRY;
  elsif e.opcode = SNP_RESP then
    check_response(e);
  elsif e.opcode = COMP then
    check_completion(e);
  else
    check_snoop(e);
  end;
end;

procedure check_beat(b: Beat);
begin
  switch b.kind
    case WRITEBACK_DATA, SNOOP_DATA:
      shadow_known := true;
      shadow := b.value;
    case READ_DATA:
      if !shadow_known then
        shadow_known := true;
        shadow := b.value;
      elsif shadow != b.value then
        report := DATA_MISMATCH;
      end;
    case CANCELLED_DATA:
  end;
end;

-- Home

procedure home_drop_sharer(a: Agent);
begin
  home_sharers[a] := false;
  if none_in(home_sharers) then
    home_state := I;
  end;
end;

startstate
begin
  for a: Agent do
    agents[a].cache := C_I;
    undefine agents[a].value;
    undefine agents[a].up;
    agents[a].up_count := 0;
    undefine agents[a].down;
    agents[a].down_count := 0;
    accepted[a].valid := false;
    undefine accepted[a].opcode;
    undefine accepted[a].value;
    home_sharers[a] := false;
    to_snoop[a] := false;
    waiting[a] := false;
    entries[a].open := false;
    undefine entries[a].opcode;
    for b: Agent do entries[a].snoops[b] := false; end;
    line_sharers[a] := false;
  end;
  latest := 0;
  memory := 0;
  home_state := I;
  undefine home_owner;
  busy := false;
  undefine served;
  undefine trace;
  trace_count := 0;
  undefine beats;
  beat_count := 0;
  line_state := I;
  undefine line_owner;
  shadow_known := false;
  undefine shadow;
  report := NONE;
end;

-- Agents

ruleset a: Agent do

  rule "read shared"
    agents[a].cache = C_I & agents[a].up_count < PATH_DEPTH
  ==>
  begin
    send_up(a, true, RD_SHARED, 0, false, 0, false);
    agents[a].cache := C_IS;
  end;

  rule "read unique"
    agents[a].cache = C_I & agents[a].up_count < PATH_DEPTH
  ==>
  begin
    send_up(a, true, RD_UNIQUE, 0, false, 0, false);
    agents[a].cache := C_IM;
  end;

  rule "upgrade"
    agents[a].cache = C_S & agents[a].up_count < PATH_DEPTH
  ==>
  begin
    send_up(a, true, UPGRADE, 0, false, 0, false);
    agents[a].cache := C_SM;
  end;

  rule "evict"
    agents[a].cache = C_S & agents[a].up_count < PATH_DEPTH
  ==>
  begin
    send_up(a, true, EVICT, 0, false, 0, false);
    agents[a].cache := C_SI;
  end;

  rule "writeback"
    agents[a].cache = C_M & agents[a].up_count < PATH_DEPTH
  ==>
  begin
    send_up(a, true, WRITEBACK, 0, false, agents[a].value, true);
    agents[a].cache := C_MI;
  end;

  rule "store"
    agents[a].cache = C_M
  ==>
  begin
    agents[a].value := 1 - agents[a].value;
    latest := agents[a].value;
  end;

  rule "agent takes a completion"
    agents[a].down_count > 0 & agents[a].down[0].opcode = COMP
  ==>
  var message: Downward;
  begin
    message := agents[a].down[0];
    pop_down(a);
    switch agents[a].cache
      case C_IS:
        agents[a].cache := C_S;
        agents[a].value := message.value;
      case C_IM:
        if !message.data then
          error "read unique completed without data";
        end;
        agents[a].cache := C_M;
        agents[a].value := message.value;
      case C_SM:
        agents[a].cache := C_M;
        if message.data then
          agents[a].value := message.value;
        end;
      case C_SI, C_MI, C_II:
        agents[a].cache := C_I;
        undefine agents[a].value;
    else
      error "completion that the agent does not expect";
    end;
  end;

  -- An owner answers a shared snoop by keeping S or I, and with a writeback in flight by keeping I
  ruleset keep: 0 .. 1 do
    rule "agent answers a snoop"
      agents[a].down_count > 0 & agents[a].down[0].opcode != COMP
      & agents[a].up_count < PATH_DEPTH
      & (keep = KEEP_I | (agents[a].down[0].opcode = SNP_SHARED & agents[a].cache = C_M))
    ==>
    var with_data: boolean;
    begin
      with_data := agents[a].cache = C_M | agents[a].cache = C_MI;
      switch agents[a].cache
        case C_M, C_MI:
        case C_S, C_SM, C_SI:
          if agents[a].down[0].opcode = SNP_SHARED then
            error "shared snoop to a sharer";
          end;
      else
        error "snoop that the agent does not expect";
      end;
      send_up(a, false, SNP_RESP, keep, with_data, agents[a].value, with_data);
      switch agents[a].cache
        case C_M:
          if keep = KEEP_S then
            agents[a].cache := C_S;
          else
            agents[a].cache := C_I;
            undefine agents[a].value;
          end;
        case C_S:
          agents[a].cache := C_I;
          undefine agents[a].value;
        case C_SM:
          agents[a].cache := C_IM;
          undefine agents[a].value;
        case C_SI, C_MI:
          agents[a].cache := C_II;
          undefine agents[a].value;
      end;
      pop_down(a);
    end;
  end;

end;

-- Home

ruleset a: Agent do

  rule "home observes a request"
    agents[a].up_count > 0 & agents[a].up[0].is_request & trace_count < LOG_DEPTH
  ==>
  begin
    if accepted[a].valid then
      error "second request from one agent";
    end;
    accepted[a].valid := true;
    accepted[a].opcode := agents[a].up[0].opcode;
    if agents[a].up[0].opcode = WRITEBACK then
      accepted[a].value := agents[a].up[0].value;
    end;
    observe(agents[a].up[0].opcode, a, a, 0, false);
    pop_up(a);
  end;

  rule "home observes a snoop response"
    agents[a].up_count > 0 & !agents[a].up[0].is_request & trace_count < LOG_DEPTH
    & beat_count < DATA_DEPTH
  ==>
  var message: Upward;
  begin
    message := agents[a].up[0];
    if !busy | !waiting[a] then
      error "snoop response that the home does not expect";
    end;
    observe(SNP_RESP, served, a, message.result, message.data);
    waiting[a] := false;
    if message.data then
      memory := message.value;
      push_beat(SNOOP_DATA, message.value);
    end;
    if home_state = M & home_owner = a then
      if !message.data then
        error "owner answered without data";
      end;
      undefine home_owner;
      if message.result = KEEP_S then
        home_state := S;
        home_sharers[a] := true;
      else
        home_state := I;
      end;
    elsif message.result = KEEP_I then
      home_drop_sharer(a);
    end;
    pop_up(a);
  end;

  rule "home starts a transaction"
    !busy & accepted[a].valid
  ==>
  var requester_holds: boolean;
  begin
    busy := true;
    served := a;
    requester_holds := home_state = S & home_sharers[a];
    switch accepted[a].opcode
      case RD_SHARED:
        if home_state = M then
          to_snoop[home_owner] := true;
        end;
      case RD_UNIQUE, UPGRADE:
        if home_state = M then
          to_snoop[home_owner] := true;
        end;
        if home_state = S then
          for b: Agent do
            to_snoop[b] := home_sharers[b] & b != a;
          end;
        end;
    end;
  end;

  rule "home sends a snoop"
    busy & to_snoop[a] & agents[a].down_count < PATH_DEPTH & trace_count < LOG_DEPTH
  ==>
  var opcode: Opcode;
  begin
    if accepted[served].opcode = RD_SHARED then
      opcode := SNP_SHARED;
    else
      opcode := SNP_INVAL;
    end;
    observe(opcode, served, a, 0, false);
    send_down(a, opcode, 0, false, 0);
    to_snoop[a] := false;
    waiting[a] := true;
  end;

end;

rule "home completes a transaction"
  busy & none_in(to_snoop) & none_in(waiting)
  & agents[served].down_count < PATH_DEPTH & trace_count < LOG_DEPTH
  & beat_count < DATA_DEPTH
==>
var a: Agent; grant: Result; with_data: boolean;
begin
  a := served;
  switch accepted[a].opcode
    case RD_SHARED:
      grant := GRANT_S;
      with_data := true;
      if home_state = I then
        home_state := S;
      end;
      home_sharers[a] := true;
    case RD_UNIQUE, UPGRADE:
      grant := GRANT_M;
      with_data := accepted[a].opcode = RD_UNIQUE | !(home_state = S & home_sharers[a]);
      for b: Agent do home_sharers[b] := false; end;
      home_state := M;
      home_owner := a;
    case WRITEBACK:
      with_data := false;
      if home_state = M & home_owner = a then
        grant := GRANT_NONE;
        memory := accepted[a].value;
        push_beat(WRITEBACK_DATA, accepted[a].value);
        home_state := I;
        undefine home_owner;
      else
        grant := GRANT_CANCELLED;
        push_beat(CANCELLED_DATA, accepted[a].value);
      end;
    case EVICT:
      grant := GRANT_NONE;
      with_data := false;
      if home_state = S & home_sharers[a] then
        home_drop_sharer(a);
      end;
  end;
  if with_data then
    push_beat(READ_DATA, memory);
  end;
  observe(COMP, a, a, grant, with_data);
  send_down(a, COMP, grant, with_data, memory);
  accepted[a].valid := false;
  undefine accepted[a].opcode;
  undefine accepted[a].value;
  busy := false;
  undefine served;
end;

-- Sender and checker

rule "send channel 0"
  trace_count > 0 & channel_of(trace[0].opcode) = 0
==>
begin
  check_message(trace[0]);
  drop_event(0);
end;

-- Channel 1 may pass older channel 0 messages that did not cause it, unless CHANNEL_1_WAITS
ruleset position: 0 .. LOG_DEPTH - 1 do
  rule "send channel 1"
    position < trace_count & channel_of(trace[position].opcode) = 1
    & forall i: 0 .. LOG_DEPTH - 1 do
        i >= position
        | (channel_of(trace[i].opcode) = 0 & !CHANNEL_1_WAITS
           & trace[i].agent != trace[position].agent)
      end
  ==>
  begin
    check_message(trace[position]);
    drop_event(position);
  end;
end;

rule "send data"
  beat_count > 0
==>
begin
  check_beat(beats[0]);
  for i: 0 .. DATA_DEPTH - 2 do
    if i + 1 < beat_count then
      beats[i] := beats[i + 1];
    end;
  end;
  undefine beats[beat_count - 1];
  beat_count := beat_count - 1;
end;

-- Properties

invariant "checker reports nothing on legal traffic"
  report = NONE;

invariant "at most one owner"
  forall a: Agent do forall b: Agent do
    (a != b & owns(a)) -> !owns(b)
  end end;

invariant "owner excludes sharers"
  forall a: Agent do forall b: Agent do
    owns(a) -> !shares(b)
  end end;

invariant "every copy holds the latest value"
  forall a: Agent do (owns(a) | shares(a)) -> agents[a].value = latest end;

invariant "memory holds the latest value when no agent owns the line"
  (forall a: Agent do
     !owns(a)
     & forall k: 0 .. PATH_DEPTH - 1 do
         k >= agents[a].up_count | agents[a].up[k].is_request | !agents[a].up[k].data
       end
   end)
  -> memory = latest;

invariant "shadow equals memory once the data channel drains"
  (beat_count = 0 & shadow_known) -> shadow = memory;

invariant "checker line state equals the home once the trace drains"
  trace_count = 0 ->
    (line_state = home_state
     & (line_state = M -> line_owner = home_owner)
     & forall a: Agent do line_sharers[a] = (home_state = S & home_sharers[a]) end);

liveness "every transaction completes"
  trace_count = 0 & beat_count = 0 & !busy
  & forall a: Agent do
      (agents[a].cache = C_I | agents[a].cache = C_S | agents[a].cache = C_M)
      & agents[a].up_count = 0 & agents[a].down_count = 0 & !accepted[a].valid
      & !entries[a].open
    end;
