-- Teardown and command protocol across the APB side, the top's core side and two slices

const
  SLICES: 2;
  INQ_DEPTH: 2;
  RSPQ_DEPTH: 1;
  PORT_DEPTH: 1;
  PARK_SLOTS: 2;
  REQUESTS: 3;
  COMMANDS: 2;

  -- Rule switches, false as first planned and true as adopted
  ACK_UNLESS_FALLEN: false;
  CLEAR_WAITS_FOR_ENTRIES: false;
  STATUS_ONE_BIT_CHANGES: false;

type
  SliceId: scalarset(SLICES);
  Tenant: 0..1;
  Generation: 0..1;
  CommandId: 1..COMMANDS;
  CommandKind: enum { CtxWrite, Teardown };

  Command: record
    id: CommandId;
    kind: CommandKind;
    tenant: Tenant;
  end;

  InputKind: enum { InRequest, InContext, InTeardown };
  InputMessage: record
    kind: InputKind;
    tenant: Tenant;
  end;

  Response: record
    marker: boolean;
    tenant: Tenant;
    generation: Generation;
    fault: boolean;
  end;

  WalkPhase: enum { Free, ReadContext, WaitRead, Done };
  WalkEntry: record
    phase: WalkPhase;
    tenant: Tenant;
    generation: Generation;
    fault: boolean;
    stopped: boolean;
    fill: boolean;
    parked: 0..PARK_SLOTS;
  end;

  CacheLine: record
    valid: boolean;
    generation: Generation;
  end;

  TeardownPhase: enum { TdIdle, TdDrain, TdSwept };

  Slice: record
    inq: array[0..INQ_DEPTH-1] of InputMessage;
    inq_count: 0..INQ_DEPTH;
    context: array[Tenant] of CacheLine;
    tc: array[Tenant] of CacheLine;
    wc: array[Tenant] of CacheLine;
    entry: WalkEntry;
    mq_valid: boolean;
    mq_tenant: Tenant;
    td: TeardownPhase;
  end;

  ApbState: enum { ApbIdle, ApbWaitAck, ApbWaitAckLow };
  CoreState: enum { CoreInit, CoreWaitLow, CoreIdle, CoreInject, CoreWaitDone, CoreAck };

  AckBundle: record
    ack: boolean;
    refused: boolean;
    id: CommandId;
  end;

  ResponseQueue: record
    slot: array[0..RSPQ_DEPTH-1] of Response;
    count: 0..RSPQ_DEPTH;
  end;

var
  -- apb_clk side
  apb_in_reset: boolean;
  apb_state: ApbState;
  apb_req: boolean;
  apb_command: Command;
  apb_ack: AckBundle;
  apb_ready: boolean;
  apb_status: array[0..1] of boolean;
  apb_resets_left: 0..1;
  commands_left: 0..COMMANDS;
  teardown_sent: boolean;
  context_sent: boolean;
  status_due: boolean;

  -- core_clk side of the top
  core_state: CoreState;
  core_ready: boolean;
  core_resets_left: 0..1;
  req_sync: boolean;
  ack: AckBundle;
  current: Command;
  fallen: boolean;
  done_count: 0..SLICES;
  busy: boolean;
  done: boolean;
  td_inject: boolean;
  markers: 0..SLICES;
  enabled: array[Tenant] of boolean;
  rspq: array[SliceId] of ResponseQueue;
  port: ResponseQueue;

  slice: array[SliceId] of Slice;
  requests_left: 0..REQUESTS;

  -- bookkeeping for the checks
  ran: array[CommandId] of boolean;
  td_reported: boolean;
  td_finished: boolean;
  td_lost: boolean;

-- Helpers

-- Status pair crossing to the APB side. The adopted pair is "started" and
-- done, which never change in the same cycle.
function StatusBit(i: 0..1): boolean;
begin
  if i = 1 then
    return done;
  elsif STATUS_ONE_BIT_CHANGES then
    return busy | done;
  else
    return busy;
  end;
end;

function ApbBusy(): boolean;
begin
  if STATUS_ONE_BIT_CHANGES then
    return apb_status[0] & !apb_status[1];
  else
    return apb_status[0];
  end;
end;

function ApbDone(): boolean;
begin
  return apb_status[1];
end;

function Matches(e: WalkEntry; t: Tenant): boolean;
begin
  return e.phase != Free & e.tenant = t & !e.stopped & !(e.phase = Done & e.fault);
end;

procedure FreeEntry(var e: WalkEntry);
begin
  e.phase := Free;
  undefine e.tenant;
  undefine e.generation;
  undefine e.fault;
  undefine e.stopped;
  undefine e.fill;
  e.parked := 0;
end;

-- Freeing is folded into the step that leaves the entry with nothing to do.
procedure FreeIfIdle(var e: WalkEntry);
begin
  if e.phase = Done & e.parked = 0 & !e.fill then
    FreeEntry(e);
  end;
end;

procedure EndWalk(var e: WalkEntry; fault: boolean; fill: boolean);
begin
  e.phase := Done;
  e.fault := fault;
  e.fill := fill & !fault;
  if fault then
    undefine e.generation;
  end;
end;

-- The slice output register and the spine are folded into the top's queue.
function Room(k: SliceId): boolean;
begin
  return rspq[k].count < RSPQ_DEPTH;
end;

procedure Respond(k: SliceId; t: Tenant; g: Generation; fault: boolean);
var r: Response;
begin
  assert Room(k) "response without a credit";
  r.marker := false;
  r.tenant := t;
  if fault then
    undefine r.generation;
  else
    r.generation := g;
  end;
  r.fault := fault;
  rspq[k].slot[rspq[k].count] := r;
  rspq[k].count := rspq[k].count + 1;
end;

procedure RespondFault(k: SliceId; t: Tenant);
var g: Generation;
begin
  g := 0;
  Respond(k, t, g, true);
end;

procedure ClearResponseQueue(var q: ResponseQueue);
begin
  for i: 0..RSPQ_DEPTH-1 do
    undefine q.slot[i];
  end;
  q.count := 0;
end;

procedure PopResponse(var q: ResponseQueue);
begin
  for i: 0..RSPQ_DEPTH-1 do
    if i < RSPQ_DEPTH-1 then
      q.slot[i] := q.slot[i+1];
    end;
  end;
  undefine q.slot[RSPQ_DEPTH-1];
  q.count := q.count - 1;
end;

procedure PushResponse(var q: ResponseQueue; r: Response);
begin
  q.slot[q.count] := r;
  q.count := q.count + 1;
end;

procedure PopInput(var s: Slice);
begin
  for i: 0..INQ_DEPTH-1 do
    if i < INQ_DEPTH-1 then
      s.inq[i] := s.inq[i+1];
    end;
  end;
  undefine s.inq[INQ_DEPTH-1];
  s.inq_count := s.inq_count - 1;
end;

procedure PushInput(var s: Slice; k: InputKind; t: Tenant);
begin
  s.inq[s.inq_count].kind := k;
  s.inq[s.inq_count].tenant := t;
  s.inq_count := s.inq_count + 1;
end;

-- Tenant 0 is the one torn down, so it is the teardown tenant of every slice.
function TearingDown(s: Slice; t: Tenant): boolean;
begin
  return s.td != TdIdle & t = 0;
end;

-- Park, allocate or queue a miss
procedure Miss(var s: Slice; t: Tenant);
begin
  if Matches(s.entry, t) & s.entry.parked < PARK_SLOTS then
    s.entry.parked := s.entry.parked + 1;
  elsif s.entry.phase = Free then
    s.entry.phase := ReadContext;
    s.entry.tenant := t;
    s.entry.stopped := false;
    s.entry.fill := false;
    s.entry.fault := false;
    s.entry.parked := 1;
  else
    assert !s.mq_valid "miss queue overflow";
    s.mq_valid := true;
    s.mq_tenant := t;
  end;
end;

function HoldsRequestOf(s: Slice; t: Tenant): boolean;
begin
  if s.mq_valid & s.mq_tenant = t then
    return true;
  end;
  if s.entry.phase = Free then
    return false;
  end;
  if s.entry.tenant != t then
    return false;
  end;
  if CLEAR_WAITS_FOR_ENTRIES then
    return true;
  end;
  return s.entry.parked > 0;
end;

procedure ResetSlice(var s: Slice);
begin
  for i: 0..INQ_DEPTH-1 do
    undefine s.inq[i];
  end;
  s.inq_count := 0;
  for t: Tenant do
    s.context[t].valid := false;
    undefine s.context[t].generation;
    s.tc[t].valid := false;
    undefine s.tc[t].generation;
    s.wc[t].valid := false;
    undefine s.wc[t].generation;
  end;
  FreeEntry(s.entry);
  s.mq_valid := false;
  undefine s.mq_tenant;
  s.td := TdIdle;
end;

-- Status checks at completion

procedure CheckCompletion();
begin
  for k: SliceId do
    for i: 0..RSPQ_DEPTH-1 do
      if i < rspq[k].count then
        assert !(!rspq[k].slot[i].marker & rspq[k].slot[i].tenant = 0 & !rspq[k].slot[i].fault)
          "completion with a translation of the tenant in a top response queue";
      end;
    end;
    assert !slice[k].tc[0].valid & !slice[k].wc[0].valid
      "cached translation of the tenant survives completion";
    -- An entry still before its context read will find the tenant disabled.
    if slice[k].entry.phase != Free & slice[k].entry.phase != ReadContext then
      if slice[k].entry.tenant = 0 & !slice[k].entry.fault then
        error "walker entry holds a translation of the tenant at completion";
      end;
    end;
  end;
  for i: 0..PORT_DEPTH-1 do
    if i < port.count then
      assert !(port.slot[i].tenant = 0 & !port.slot[i].fault)
        "completion with a translation of the tenant in the port";
    end;
  end;
end;

-- Core side reaction to the synchronized request

procedure RaiseAck(refuse: boolean);
begin
  ack.ack := true;
  ack.refused := refuse;
  ack.id := current.id;
  core_state := CoreAck;
end;

procedure Accept();
begin
  assert apb_req "command accepted from a request that has fallen";
  current := apb_command;
  assert !ran[current.id] "command runs twice";
  ran[current.id] := true;
  fallen := false;
  if current.kind = Teardown then
    if busy then
      RaiseAck(true);
    else
      done := false;
      busy := true;
      td_inject := true;
      td_finished := false;
      td_lost := false;
      RaiseAck(false);
    end;
  else
    if busy | enabled[current.tenant] then
      RaiseAck(true);
    else
      core_state := CoreInject;
    end;
  end;
end;

procedure EnterIdle();
begin
  core_state := CoreIdle;
  undefine current;
  if req_sync then
    Accept();
  end;
end;

procedure CoreSeesRequest();
begin
  if req_sync then
    if core_state = CoreIdle then
      Accept();
    end;
  else
    switch core_state
    case CoreWaitLow:
      EnterIdle();
    case CoreAck:
      ack.ack := false;
      undefine ack.refused;
      undefine ack.id;
      EnterIdle();
    case CoreInject, CoreWaitDone:
      fallen := true;
    else
    end;
  end;
end;

procedure ContextWriteDone();
begin
  enabled[current.tenant] := true;
  if ACK_UNLESS_FALLEN then
    if fallen then
      EnterIdle();
    else
      RaiseAck(false);
    end;
  else
    if req_sync then
      RaiseAck(false);
    else
      EnterIdle();
    end;
  end;
end;

-- Start states: each reset budget is chosen up front so that a run without a
-- reset has no reset rule enabled and a stuck state shows up as a deadlock.

ruleset core_budget: 0..1; apb_budget: 0..1 do
startstate "powered"
begin
  apb_in_reset := false;
  apb_state := ApbIdle;
  apb_req := false;
  undefine apb_command;
  apb_ack.ack := false;
  undefine apb_ack.refused;
  undefine apb_ack.id;
  apb_ready := true;
  for i: 0..1 do
    apb_status[i] := false;
  end;
  apb_resets_left := apb_budget;
  commands_left := COMMANDS;
  teardown_sent := false;
  context_sent := false;
  status_due := false;

  core_state := CoreIdle;
  core_ready := true;
  core_resets_left := core_budget;
  req_sync := false;
  ack.ack := false;
  undefine ack.refused;
  undefine ack.id;
  undefine current;
  fallen := false;
  done_count := 0;
  busy := false;
  done := false;
  td_inject := false;
  markers := 0;
  for k: SliceId do
    ClearResponseQueue(rspq[k]);
  end;
  ClearResponseQueue(port);

  -- Both tenants enabled on their first roots, caches empty
  for t: Tenant do
    enabled[t] := true;
  end;
  for k: SliceId do
    ResetSlice(slice[k]);
    for t: Tenant do
      slice[k].context[t].valid := true;
      slice[k].context[t].generation := 0;
    end;
  end;
  requests_left := REQUESTS;

  for c: CommandId do
    ran[c] := false;
  end;
  td_reported := false;
  td_finished := false;
  td_lost := false;
end;
end;

-- APB side

ruleset choice: 0..2 do
rule "apb command write"
  !apb_in_reset & apb_state = ApbIdle & commands_left > 0
  & !(choice = 0 & teardown_sent) & !(choice = 1 & context_sent)
==>
begin
  commands_left := commands_left - 1;
  status_due := false;
  if choice = 0 then
    teardown_sent := true;
  elsif choice = 1 then
    context_sent := true;
  end;

  -- Refused at once on the APB side, nothing sent
  if apb_ready & !ApbBusy() then
    apb_command.id := COMMANDS - commands_left;
    if choice = 0 then
      apb_command.kind := Teardown;
      apb_command.tenant := 0;
    else
      apb_command.kind := CtxWrite;
      apb_command.tenant := choice - 1;
    end;
    apb_req := true;
    apb_state := ApbWaitAck;
  end;
end;
end;

rule "apb sees acknowledge"
  !apb_in_reset & apb_state = ApbWaitAck & apb_ack.ack
==>
begin
  assert apb_ack.id = apb_command.id "acknowledge taken by another command";
  assert ran[apb_command.id] "acknowledge for a command that never ran";
  if !apb_ack.refused & apb_command.kind = Teardown then
    -- The next STATUS read samples at least two apb_clk cycles after this
    -- point, later than any synchronizer that changed before the acknowledge.
    for i: 0..1 do
      apb_status[i] := StatusBit(i);
    end;
    status_due := true;
  end;
  apb_req := false;
  undefine apb_command;
  apb_state := ApbWaitAckLow;
end;

rule "apb sees acknowledge low"
  !apb_in_reset & apb_state = ApbWaitAckLow & !apb_ack.ack
==>
begin
  apb_state := ApbIdle;
end;

rule "apb status read"
  !apb_in_reset & status_due
==>
begin
  assert (ApbBusy() & !ApbDone()) | (!ApbBusy() & ApbDone() & td_finished) | td_lost
    "status after the teardown write shows neither busy nor this teardown done";
  status_due := false;
end;

rule "apb reset"
  apb_resets_left > 0
==>
begin
  apb_resets_left := 0;
  apb_in_reset := true;
  apb_req := false;
  undefine apb_command;
  apb_state := ApbWaitAckLow;
  apb_ack.ack := false;
  undefine apb_ack.refused;
  undefine apb_ack.id;
  apb_ready := false;
  for i: 0..1 do
    apb_status[i] := false;
  end;
  status_due := false;
end;

-- Four apb_clk cycles of reset outlast the core's request synchronizer.
rule "apb reset release"
  apb_in_reset & !req_sync
==>
begin
  apb_in_reset := false;
end;

-- Synchronizers, each with its own delay

rule "request reaches the core"
  req_sync != apb_req
==>
begin
  req_sync := apb_req;
  if core_state != CoreInit then
    CoreSeesRequest();
  end;
end;

rule "acknowledge reaches the apb side"
  !apb_in_reset & apb_ack.ack != ack.ack
==>
begin
  apb_ack := ack;
end;

rule "core_ready reaches the apb side"
  !apb_in_reset & apb_ready != core_ready
==>
begin
  apb_ready := core_ready;
  if !apb_ready & apb_state = ApbWaitAck then
    apb_req := false;
    undefine apb_command;
    apb_state := ApbWaitAckLow;
  end;
end;

ruleset i: 0..1 do
rule "teardown status reaches the apb side"
  !apb_in_reset & apb_status[i] != StatusBit(i)
==>
begin
  apb_status[i] := StatusBit(i);
end;
end;

-- Core reset and initialisation

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := 0;
  td_lost := true;
  core_state := CoreInit;
  core_ready := false;
  req_sync := false;
  ack.ack := false;
  undefine ack.refused;
  undefine ack.id;
  undefine current;
  fallen := false;
  done_count := 0;
  busy := false;
  done := false;
  td_inject := false;
  markers := 0;
  for t: Tenant do
    enabled[t] := false;
  end;
  for k: SliceId do
    ClearResponseQueue(rspq[k]);
    ResetSlice(slice[k]);
  end;
  ClearResponseQueue(port);
end;

-- Initialisation takes 256 core cycles, 32 apb_clk cycles, so every
-- synchronizer in both directions has settled and the APB side has failed
-- any command it was waiting on.
rule "core initialisation ends"
  core_state = CoreInit & req_sync = apb_req & !apb_ready & !apb_ack.ack
  & !apb_status[0] & !apb_status[1]
==>
begin
  core_ready := true;
  core_state := CoreWaitLow;
  CoreSeesRequest();
end;

-- Traffic

ruleset k: SliceId; t: Tenant do
rule "request dispatched"
  core_ready & requests_left > 0 & slice[k].inq_count < INQ_DEPTH
==>
begin
  requests_left := requests_left - 1;
  PushInput(slice[k], InRequest, t);
end;
end;

-- Command injection to both slices at once

rule "context write injected"
  core_state = CoreInject & forall k: SliceId do slice[k].inq_count < INQ_DEPTH end
==>
begin
  for k: SliceId do
    PushInput(slice[k], InContext, current.tenant);
  end;
  done_count := 0;
  core_state := CoreWaitDone;
end;

rule "teardown injected"
  td_inject & forall k: SliceId do slice[k].inq_count < INQ_DEPTH end
==>
begin
  for k: SliceId do
    PushInput(slice[k], InTeardown, 0);
  end;
  td_inject := false;
end;

-- Slice: E3 acting on the input queue head

ruleset k: SliceId do
rule "slice E3"
  slice[k].inq_count > 0 & Room(k) & !slice[k].mq_valid
==>
var t: Tenant;
begin
  alias s: slice[k] do
  t := s.inq[0].tenant;
  switch s.inq[0].kind
  case InRequest:
    if TearingDown(s, t) then
      RespondFault(k, t);
    elsif s.tc[t].valid then
      Respond(k, t, s.tc[t].generation, false);
    else
      Miss(s, t);
    end;

  case InContext:
    -- Tenant 0 moves to its new roots, tenant 1 keeps its first ones.
    s.context[t].valid := true;
    s.context[t].generation := (t = 0) ? 1 : 0;
    if s.entry.phase != Free & s.entry.tenant = t then
      s.entry.stopped := true;
      s.entry.fill := false;
      FreeIfIdle(s.entry);
    end;
    assert core_state = CoreWaitDone "cmd_done while no context write waits";
    done_count := done_count + 1;
    if done_count = SLICES then
      ContextWriteDone();
    end;

  case InTeardown:
    assert busy "teardown reached a slice while none is busy";
    s.td := TdDrain;
    if s.entry.phase != Free & s.entry.tenant = t then
      if s.entry.phase = ReadContext then
        EndWalk(s.entry, true, false);
      elsif s.entry.phase = WaitRead then
        s.entry.stopped := true;
      end;
    end;
  end;
  PopInput(s);
  endalias;
end;

-- Slice: walker steps

-- Context read, walk cache lookup and the table read folded into one step
rule "walker starts walk"
  slice[k].entry.phase = ReadContext
==>
begin
  alias e: slice[k].entry do
  if !slice[k].context[e.tenant].valid then
    EndWalk(e, true, false);
  elsif slice[k].wc[e.tenant].valid then
    e.generation := slice[k].wc[e.tenant].generation;
    e.phase := WaitRead;
  else
    e.generation := slice[k].context[e.tenant].generation;
    e.phase := WaitRead;
  end;
  endalias;
end;

rule "walk read returns"
  slice[k].entry.phase = WaitRead
==>
begin
  alias e: slice[k].entry do
  if TearingDown(slice[k], e.tenant) then
    EndWalk(e, true, false);
  elsif e.stopped then
    EndWalk(e, false, false);
  else
    slice[k].wc[e.tenant].valid := true;
    slice[k].wc[e.tenant].generation := e.generation;
    EndWalk(e, false, true);
  end;
  endalias;
end;

rule "pending response"
  slice[k].entry.phase = Done & slice[k].entry.parked > 0 & Room(k)
==>
begin
  alias e: slice[k].entry do
  if e.fault then
    RespondFault(k, e.tenant);
  else
    Respond(k, e.tenant, e.generation, false);
  end;
  e.parked := e.parked - 1;
  FreeIfIdle(e);
  endalias;
end;

rule "translation cache fill"
  slice[k].entry.phase = Done & slice[k].entry.fill
==>
begin
  alias e: slice[k].entry do
  slice[k].tc[e.tenant].valid := true;
  slice[k].tc[e.tenant].generation := e.generation;
  e.fill := false;
  FreeIfIdle(e);
  endalias;
end;

rule "miss queue head"
  slice[k].mq_valid
  & (TearingDown(slice[k], slice[k].mq_tenant)
     | (Matches(slice[k].entry, slice[k].mq_tenant) & slice[k].entry.parked < PARK_SLOTS)
     | slice[k].entry.phase = Free)
  & Room(k)
==>
var t: Tenant;
begin
  t := slice[k].mq_tenant;
  slice[k].mq_valid := false;
  undefine slice[k].mq_tenant;
  if TearingDown(slice[k], t) then
    RespondFault(k, t);
  else
    Miss(slice[k], t);
  end;
end;

rule "teardown sweep"
  slice[k].td = TdDrain & !HoldsRequestOf(slice[k], 0)
==>
begin
  slice[k].tc[0].valid := false;
  undefine slice[k].tc[0].generation;
  slice[k].wc[0].valid := false;
  undefine slice[k].wc[0].generation;
  slice[k].context[0].valid := false;
  undefine slice[k].context[0].generation;
  slice[k].td := TdSwept;
end;

rule "teardown marker"
  slice[k].td = TdSwept & Room(k)
==>
var r: Response;
begin
  r.marker := true;
  undefine r.tenant;
  undefine r.generation;
  undefine r.fault;
  PushResponse(rspq[k], r);
  slice[k].td := TdIdle;
end;

-- Top: response merge and marker handling

rule "top merges response"
  rspq[k].count > 0 & !rspq[k].slot[0].marker & port.count < PORT_DEPTH
  & !exists j: SliceId do rspq[j].count > 0 & rspq[j].slot[0].marker end
==>
begin
  PushResponse(port, rspq[k].slot[0]);
  PopResponse(rspq[k]);
end;

-- A marker is taken only with the output buffer and port register empty.
rule "top takes marker"
  rspq[k].count > 0 & rspq[k].slot[0].marker & port.count = 0
==>
begin
  assert busy "marker while no teardown is busy";
  PopResponse(rspq[k]);
  markers := markers + 1;
  if markers = SLICES then
    markers := 0;
    CheckCompletion();
    busy := false;
    done := true;
    enabled[0] := false;
    td_reported := true;
    td_finished := true;
  end;
end;
end;

rule "port takes response"
  port.count > 0
==>
begin
  assert !(td_reported & port.slot[0].tenant = 0 & !port.slot[0].fault & port.slot[0].generation = 0)
    "old translation of the torn-down tenant reaches the port";
  PopResponse(port);
end;

-- Everything drained. This state may stay as it is, so that only a stuck
-- state counts as a deadlock.
rule "settled"
  !apb_in_reset & apb_state = ApbIdle & !apb_req & !req_sync
  & core_state = CoreIdle & !ack.ack & !apb_ack.ack & !td_inject & !busy
  & port.count = 0
  & forall k: SliceId do
      rspq[k].count = 0 & slice[k].inq_count = 0
      & slice[k].entry.phase = Free & !slice[k].mq_valid & slice[k].td = TdIdle
    end
==>
begin
end;
