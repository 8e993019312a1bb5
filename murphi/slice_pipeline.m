-- Slice lookup, fill and sweep pipeline, one rule firing per core_clk edge

const
  WAYS: 2;
  ENTRIES: 2;
  REQUESTS: 5;
  MQ_DEPTH: 2;
  FREE_DELAY: 6;

  -- Rule switches, false as first planned and true as adopted
  CLEAR_WAITS_FOR_ENTRIES: false;
  FREE_SEES_PARK: false;

type
  -- Page 0 belongs to the tenant that is torn down, page 1 to another tenant.
  Page: 0..1;
  Tag: 0..REQUESTS-1;
  Way: 0..WAYS-1;
  EntryId: 0..ENTRIES-1;

  -- The device page of a line is the page it was walked for, so a line
  -- whose data differs from its tag carries a wrong translation.
  Line: record
    valid: boolean;
    page: Page;
    data: Page;
  end;

  Stage: record
    valid: boolean;
    command: boolean;
    tag: Tag;
    page: Page;
  end;

  LookupResult: enum { Hit, Miss, Fault4 };
  E3Register: record
    valid: boolean;
    command: boolean;
    tag: Tag;
    page: Page;
    result: LookupResult;
    data: Page;
  end;

  EntryPhase: enum { Free, Start, Reading, Done };
  FillState: enum { NoFill, FillWanted, FillTaken, Filled };
  WalkEntry: record
    phase: EntryPhase;
    page: Page;
    fault: boolean;
    fill: FillState;
    age: 0..FREE_DELAY;
  end;

  Parked: record
    valid: boolean;
    tag: Tag;
    entry: EntryId;
  end;

  Queued: record
    tag: Tag;
    page: Page;
  end;

  FillStage: enum { FillIdle, FillChoose, FillWrite };
  SweepPhase: enum { SweepOff, SweepRead, SweepWrite, SweepDone };

var
  tc: array[Way] of Line;
  victim: Way;

  head: Stage;
  e2: Stage;
  e2_line: array[Way] of Line;
  e3: E3Register;

  entry: array[EntryId] of WalkEntry;
  step_pointer: EntryId;
  pending: Parked;
  mq: array[0..MQ_DEPTH-1] of Queued;
  mq_count: 0..MQ_DEPTH;

  fill_stage: FillStage;
  fill_entry: EntryId;
  fill_line: array[Way] of Line;
  fill_way: Way;

  td_sent: boolean;
  td_active: boolean;
  sweep: SweepPhase;
  sweep_clear: array[Way] of boolean;

  -- bookkeeping for the checks
  issued: 0..REQUESTS;
  request_page: array[Tag] of Page;
  answered: array[Tag] of boolean;

-- Helpers

function Matches(e: WalkEntry; p: Page): boolean;
begin
  return e.phase != Free & e.page = p & !(e.phase = Done & e.fault);
end;

function MatchOf(p: Page): EntryId;
begin
  for i: EntryId do
    if Matches(entry[i], p) then
      return i;
    end;
  end;
  error "no matching entry";
end;

function AnyMatch(p: Page): boolean;
begin
  return exists i: EntryId do Matches(entry[i], p) end;
end;

function AnyFree(): boolean;
begin
  return exists i: EntryId do entry[i].phase = Free end;
end;

function FirstFree(): EntryId;
begin
  for i: EntryId do
    if entry[i].phase = Free then
      return i;
    end;
  end;
  error "no free entry";
end;

function InE2E3(): 0..2;
var n: 0..2;
begin
  n := 0;
  if e2.valid & !e2.command then
    n := n + 1;
  end;
  if e3.valid & !e3.command then
    n := n + 1;
  end;
  return n;
end;

function HoldsRequestOfTenant(): boolean;
begin
  if exists i: 0..MQ_DEPTH-1 do i < mq_count & mq[i].page = 0 end then
    return true;
  end;
  for i: EntryId do
    if entry[i].phase != Free & entry[i].page = 0 then
      if CLEAR_WAITS_FOR_ENTRIES then
        return true;
      end;
      if pending.valid & pending.entry = i then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure Answer(t: Tag; fault: boolean; data: Page);
begin
  assert t < issued "response for a request never issued";
  assert !answered[t] "request answered twice";
  answered[t] := true;
  if !fault then
    assert data = request_page[t] "wrong translation";
  end;
end;

procedure FreeEntry(i: EntryId);
begin
  entry[i].phase := Free;
  undefine entry[i].page;
  undefine entry[i].fault;
  undefine entry[i].fill;
  undefine entry[i].age;
end;

procedure Allocate(t: Tag; p: Page);
var i: EntryId;
begin
  assert !AnyMatch(p) "second walk for a page with a live entry";
  i := FirstFree();
  entry[i].phase := Start;
  entry[i].page := p;
  entry[i].fault := false;
  entry[i].fill := NoFill;
  undefine entry[i].age;
  pending.valid := true;
  pending.tag := t;
  pending.entry := i;
end;

procedure Park(t: Tag; p: Page);
begin
  pending.valid := true;
  pending.tag := t;
  pending.entry := MatchOf(p);
end;

procedure PushMissQueue(t: Tag; p: Page);
begin
  assert mq_count < MQ_DEPTH "miss queue overflow";
  mq[mq_count].tag := t;
  mq[mq_count].page := p;
  mq_count := mq_count + 1;
end;

procedure PopMissQueue();
begin
  for i: 0..MQ_DEPTH-1 do
    if i < MQ_DEPTH-1 then
      mq[i] := mq[i+1];
    end;
  end;
  undefine mq[MQ_DEPTH-1];
  mq_count := mq_count - 1;
end;

function FillChoice(p: Page): Way;
begin
  for w: Way do
    if fill_line[w].valid & fill_line[w].page = p then
      return w;
    end;
  end;
  for w: Way do
    if !fill_line[w].valid then
      return w;
    end;
  end;
  return victim;
end;

function WantsFill(): boolean;
begin
  return exists i: EntryId do entry[i].phase = Done & entry[i].fill = FillWanted end;
end;

function FillCandidate(): EntryId;
begin
  for i: EntryId do
    if entry[i].phase = Done & entry[i].fill = FillWanted then
      return i;
    end;
  end;
  error "no fill wanted";
end;

-- Macro arbitration at an edge. Fills come first, then the sweep's forced
-- slot, then lookups. A set locked by the sweep holds a fill at its read or
-- its write.
function FillRead(): boolean;
begin
  return fill_stage = FillIdle & WantsFill() & sweep != SweepWrite;
end;

function FillWriteNow(): boolean;
begin
  return fill_stage = FillWrite & sweep != SweepWrite;
end;

function LookupNow(forced: boolean): boolean;
begin
  return !FillRead() & !FillWriteNow() & !forced
         & head.valid & (MQ_DEPTH - mq_count) > InE2E3();
end;

startstate "after initialisation"
begin
  for w: Way do
    tc[w].valid := false;
    undefine tc[w].page;
    undefine tc[w].data;
    e2_line[w].valid := false;
    undefine e2_line[w].page;
    undefine e2_line[w].data;
    fill_line[w].valid := false;
    undefine fill_line[w].page;
    undefine fill_line[w].data;
    sweep_clear[w] := false;
  end;
  victim := 0;
  head.valid := false;
  undefine head.command;
  undefine head.tag;
  undefine head.page;
  e2 := head;
  e3.valid := false;
  undefine e3.command;
  undefine e3.tag;
  undefine e3.page;
  undefine e3.result;
  undefine e3.data;
  for i: EntryId do
    FreeEntry(i);
  end;
  step_pointer := 0;
  pending.valid := false;
  undefine pending.tag;
  undefine pending.entry;
  for i: 0..MQ_DEPTH-1 do
    undefine mq[i];
  end;
  mq_count := 0;
  fill_stage := FillIdle;
  undefine fill_entry;
  undefine fill_way;
  td_sent := false;
  td_active := false;
  sweep := SweepOff;
  issued := 0;
  for t: Tag do
    undefine request_page[t];
    answered[t] := false;
  end;
end;

-- One core_clk edge. The rule's parameters are the inputs of the cycle (what
-- reaches the input queue head, which walk read returns and whether it
-- faults, and whether the edge is the sweep's forced slot). Decisions read
-- the registers as they were before the edge.

ruleset arrival: 0..3; walk_return: 0..ENTRIES; walk_fault: boolean; forced: boolean do
rule "edge"
  (arrival = 0 | !head.valid | LookupNow(forced))
  & !(arrival = 3 & td_sent)
  & !((arrival = 1 | arrival = 2) & issued = REQUESTS)
  & (walk_return = 0 | entry[walk_return-1].phase = Reading)
  & !(walk_return = 0 & walk_fault)
  & !(forced & !(sweep = SweepRead | sweep = SweepWrite))
==>
var
  next_head: Stage;
  next_e2: Stage;
  next_e2_line: array[Way] of Line;
  next_e3: E3Register;
  macro_busy: boolean;
  lookup: boolean;
  fill_read: boolean;
  fill_write: boolean;
  sweep_use: boolean;
  td_clear: boolean;
  slot_busy: boolean;
  out_taken: boolean;
  m_miss: boolean;
  step: boolean;
  step_entry: EntryId;
  free_now: array[EntryId] of boolean;
  hit_way_count: 0..WAYS;
  w: Way;
  i: EntryId;
  t: Tag;
  p: Page;
begin
  -- Registered conditions
  td_clear := td_active & !HoldsRequestOfTenant();
  slot_busy := pending.valid;
  for k: EntryId do
    free_now[k] := entry[k].phase = Done & !(pending.valid & pending.entry = k)
                   & (entry[k].fill = NoFill | (entry[k].fill = Filled & entry[k].age = FREE_DELAY));
  end;
  step := false;
  step_entry := step_pointer;
  if entry[step_entry].phase != Start then
    step_entry := (step_entry + 1) % ENTRIES;
  end;
  if entry[step_entry].phase = Start then
    step := true;
  end;

  -- Macro arbitration
  fill_read := FillRead();
  fill_write := FillWriteNow();
  lookup := LookupNow(forced);
  macro_busy := fill_read | fill_write | lookup;
  sweep_use := !macro_busy & (sweep = SweepRead | sweep = SweepWrite);

  -- E3 capture: compare the set read at the previous edge
  next_e3.valid := e2.valid;
  if e2.valid then
    next_e3.command := e2.command;
    if e2.command then
      undefine next_e3.tag;
      undefine next_e3.page;
      undefine next_e3.result;
      undefine next_e3.data;
    elsif td_active & e2.page = 0 then
      next_e3.tag := e2.tag;
      next_e3.page := e2.page;
      next_e3.result := Fault4;
      undefine next_e3.data;
    else
      next_e3.tag := e2.tag;
      next_e3.page := e2.page;
      hit_way_count := 0;
      for v: Way do
        if e2_line[v].valid & e2_line[v].page = e2.page then
          hit_way_count := hit_way_count + 1;
          w := v;
        end;
      end;
      assert hit_way_count <= 1 "page in two ways at lookup";
      if hit_way_count = 1 then
        next_e3.result := Hit;
        next_e3.data := e2_line[w].data;
      else
        next_e3.result := Miss;
        undefine next_e3.data;
      end;
    end;
  else
    undefine next_e3.command;
    undefine next_e3.tag;
    undefine next_e3.page;
    undefine next_e3.result;
    undefine next_e3.data;
  end;

  -- E4: the E3 response takes the output register
  out_taken := false;
  m_miss := false;
  if e3.valid & !e3.command then
    switch e3.result
    case Hit:
      Answer(e3.tag, false, e3.data);
      out_taken := true;
    case Fault4:
      Answer(e3.tag, true, 0);
      out_taken := true;
    case Miss:
      m_miss := true;
    end;
  end;

  -- Pending buffer response when E3 has none
  if !out_taken & pending.valid then
    i := pending.entry;
    if entry[i].phase = Done then
      Answer(pending.tag, entry[i].fault, entry[i].page);
      out_taken := true;
      pending.valid := false;
      undefine pending.tag;
      undefine pending.entry;
    end;
  end;

  -- Stage M from the E3 register, else the miss queue head retries
  if m_miss then
    t := e3.tag;
    p := e3.page;
    if AnyMatch(p) & !slot_busy then
      Park(t, p);
    elsif mq_count > 0 then
      PushMissQueue(t, p);
    elsif AnyFree() & !slot_busy then
      Allocate(t, p);
    else
      PushMissQueue(t, p);
    end;
  elsif mq_count > 0 then
    t := mq[0].tag;
    p := mq[0].page;
    if td_active & p = 0 then
      if !out_taken then
        Answer(t, true, 0);
        out_taken := true;
        PopMissQueue();
      end;
    elsif AnyMatch(p) & !slot_busy then
      Park(t, p);
      PopMissQueue();
    elsif AnyFree() & !slot_busy then
      Allocate(t, p);
      PopMissQueue();
    end;
  end;

  -- Teardown command at E3. It also ends an entry that stage M allocated
  -- for the tenant at this same edge.
  if e2.valid & e2.command then
    td_active := true;
    for k: EntryId do
      if entry[k].phase = Start & entry[k].page = 0 then
        entry[k].phase := Done;
        entry[k].fault := true;
        entry[k].fill := NoFill;
      end;
    end;
  end;

  -- Walker step and walk read return
  if step & entry[step_entry].phase = Start then
    entry[step_entry].phase := Reading;
    step_pointer := (step_entry + 1) % ENTRIES;
  end;

  if walk_return > 0 then
    i := walk_return - 1;
    entry[i].phase := Done;
    if (td_active & entry[i].page = 0) | walk_fault then
      entry[i].fault := true;
      entry[i].fill := NoFill;
    else
      entry[i].fill := FillWanted;
    end;
  end;

  -- Freeing from the registered conditions, counted in edges since the
  -- fill was written. The adopted rule also sees a park of this edge.
  for k: EntryId do
    if free_now[k] & !(FREE_SEES_PARK & pending.valid & pending.entry = k) then
      FreeEntry(k);
    elsif entry[k].phase = Done & entry[k].fill = Filled & entry[k].age < FREE_DELAY then
      entry[k].age := entry[k].age + 1;
    end;
  end;

  -- Translation cache fill in three edges
  switch fill_stage
  case FillIdle:
    if fill_read then
      fill_entry := FillCandidate();
      entry[fill_entry].fill := FillTaken;
      for v: Way do
        fill_line[v] := tc[v];
      end;
      fill_stage := FillChoose;
    end;
  case FillChoose:
    fill_way := FillChoice(entry[fill_entry].page);
    fill_stage := FillWrite;
  case FillWrite:
    if fill_write then
      tc[fill_way].valid := true;
      tc[fill_way].page := entry[fill_entry].page;
      tc[fill_way].data := entry[fill_entry].page;
      if fill_way = victim then
        victim := (victim + 1) % WAYS;
      end;
      entry[fill_entry].fill := Filled;
      entry[fill_entry].age := 0;
      fill_stage := FillIdle;
      undefine fill_entry;
      undefine fill_way;
      for v: Way do
        fill_line[v].valid := false;
        undefine fill_line[v].page;
        undefine fill_line[v].data;
      end;
    end;
  end;

  -- Sweep of the torn-down tenant. Its read locks the set, its write unlocks it.
  if sweep = SweepOff & td_clear then
    sweep := SweepRead;
  elsif sweep_use & sweep = SweepRead then
    for v: Way do
      sweep_clear[v] := tc[v].valid & tc[v].page = 0;
    end;
    sweep := SweepWrite;
  elsif sweep_use & sweep = SweepWrite then
    for v: Way do
      if sweep_clear[v] then
        tc[v].valid := false;
        undefine tc[v].page;
        undefine tc[v].data;
      end;
      sweep_clear[v] := false;
    end;
    sweep := SweepDone;
  end;

  -- Input queue pop into E2 with the lookup read of the set
  if lookup then
    next_e2 := head;
    for v: Way do
      next_e2_line[v] := tc[v];
    end;
    next_head.valid := false;
    undefine next_head.command;
    undefine next_head.tag;
    undefine next_head.page;
  else
    next_e2.valid := false;
    undefine next_e2.command;
    undefine next_e2.tag;
    undefine next_e2.page;
    for v: Way do
      next_e2_line[v].valid := false;
      undefine next_e2_line[v].page;
      undefine next_e2_line[v].data;
    end;
    next_head := head;
  end;

  if arrival = 3 then
    td_sent := true;
    next_head.valid := true;
    next_head.command := true;
    undefine next_head.tag;
    undefine next_head.page;
  elsif arrival > 0 then
    next_head.valid := true;
    next_head.command := false;
    next_head.tag := issued;
    next_head.page := arrival - 1;
    request_page[issued] := arrival - 1;
    issued := issued + 1;
  end;

  head := next_head;
  e2 := next_e2;
  e2_line := next_e2_line;
  e3 := next_e3;
end;
end;

-- Checks

invariant "page never in two ways"
  forall v: Way do forall u: Way do
    (v < u & tc[v].valid & tc[u].valid) -> tc[v].page != tc[u].page
  end end;

invariant "cached line carries the right translation"
  forall v: Way do tc[v].valid -> tc[v].data = tc[v].page end;

invariant "request parked on a freed entry"
  pending.valid -> entry[pending.entry].phase != Free;

invariant "translation of the tenant cached after its sweep"
  sweep = SweepDone ->
    (forall v: Way do !(tc[v].valid & tc[v].page = 0) end
     & !(fill_stage != FillIdle & entry[fill_entry].page = 0)
     & !exists k: EntryId do entry[k].phase = Done & entry[k].page = 0 & entry[k].fill = FillWanted end);

liveness "every request answered"
  forall t: Tag do t < issued -> answered[t] end;
