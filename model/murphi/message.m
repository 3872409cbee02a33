-- ============================================================================
-- message.m                       Scheduling protocol at message level
-- ============================================================================

const
  TASKS       : 3;
  QUEUES      : 2;
  DEPTH       : 2;
  HEAD_WAITS  : 1;
  REFERENCES  : 2;
  SLOTS       : 8;
  GENERATIONS : 16;
  PLAIN       : 0;
  COUNTED     : 1;
  CAPACITY    : 1;

type
  TaskId     : scalarset(TASKS);
  QueueId    : scalarset(QUEUES);
  EventId    : 0..1;
  Slot       : 0..SLOTS-1;
  SlotRef    : 0..SLOTS;
  Generation : 0..GENERATIONS-1;
  PhaseByte  : array [Slot] of boolean;
  Step       : 0..REFERENCES;
  WaitIndex  : 0..REFERENCES-1;
  Position   : 0..DEPTH-1;
  Holders    : 0..SLOTS;

  Reference : record
    used     : boolean;
    required : boolean;
    event    : EventId;
  end;

  WaitKind : enum {NO_WAIT, TAG_WAIT, COUNT_WAIT};

  Wait : record
    kind  : WaitKind;
    value : Generation;
  end;

  Location : enum {FREE, STAGE, QUEUED, RUNNING};

  -- A free task keeps only its location, the rest is undefined
  Task : record
    location     : Location;
    reference    : array [WaitIndex] of Reference;
    step         : Step;
    queue        : QueueId;
    wait         : array [WaitIndex] of Wait;
    generation   : array [EventId] of Generation;
    provided     : array [EventId] of boolean;

    -- Reference model: the producer awaited and the holders counted ahead
    producer     : TaskId;
    holdersAhead : array [TaskId] of boolean;
  end;

  Queue : record
    length : 0..DEPTH;
    entry  : array [Position] of TaskId;
  end;

var
  declaredPhase  : array [EventId] of PhaseByte;
  providedPhase  : array [EventId] of PhaseByte;
  stage          : TaskId;
  task           : array [TaskId] of Task;
  queue          : array [QueueId] of Queue;
  tailTag        : array [QueueId] of Generation;
  draining       : boolean;

  -- Reference model, never read by the design
  lastProducer   : TaskId;
  lastGeneration : Generation;
  holder         : array [Slot] of TaskId;

-- ============================================================================
-- Event file
-- ============================================================================

function Outstanding(e : EventId; s : Slot) : boolean;
begin
  return declaredPhase[e][s] != providedPhase[e][s];
end;

function HolderCount() : Holders;
var n : Holders;
begin
  n := 0;
  for s : Slot do
    if Outstanding(COUNTED, s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function LowestFree() : SlotRef;
begin
  for s : Slot do
    if !Outstanding(COUNTED, s) then
      return s;
    end;
  end;
  return SLOTS;
end;

function SlotOf(g : Generation) : Slot;
begin
  return g % SLOTS;
end;

-- Phase written by generation g, the inverse of its top bit
function PhaseOf(g : Generation) : boolean;
begin
  return g < SLOTS;
end;

-- Johnson count decode of the last generation declared
function LastGeneration(d : PhaseByte) : Generation;
var ones : Holders;
begin
  ones := 0;
  for s : Slot do
    if d[s] then
      ones := ones + 1;
    end;
  end;
  if !d[SLOTS-1] then
    return (ones + GENERATIONS - 1) % GENERATIONS;
  else
    return SLOTS - 1 + (SLOTS - ones);
  end;
end;

-- ============================================================================
-- Task shape
-- ============================================================================

function Provides(t : TaskId; e : EventId) : boolean;
begin
  for i : WaitIndex do
    if task[t].reference[i].used then
      if !task[t].reference[i].required & task[t].reference[i].event = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function ReferenceCount(t : TaskId) : Step;
var n : Step;
begin
  n := 0;
  for i : WaitIndex do
    if task[t].reference[i].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function WaitCount(t : TaskId) : Step;
var n : Step;
begin
  n := 0;
  for i : WaitIndex do
    if task[t].wait[i].kind != NO_WAIT then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Declaration stage
-- ============================================================================

function Stalled(t : TaskId) : boolean;
var r : Reference;
begin
  r := task[t].reference[task[t].step];
  if r.required then
    return false;
  elsif r.event = COUNTED then
    return LowestFree() = SLOTS;
  else
    return Outstanding(PLAIN, SlotOf((LastGeneration(declaredPhase[PLAIN]) + 1) % GENERATIONS));
  end;
end;

procedure AddWait(t : TaskId; kind : WaitKind; value : Generation);
var placed : boolean;
begin
  placed := false;
  for i : WaitIndex do
    if !placed & task[t].wait[i].kind = NO_WAIT then
      task[t].wait[i].kind := kind;
      task[t].wait[i].value := value;
      placed := true;
    end;
  end;
  assert placed "assembly buffer overflow";
end;

-- Admission against the holders outstanding now
procedure CountedWait(t : TaskId);
var c : Holders;
begin
  c := HolderCount();
  for s : Slot do
    if Outstanding(COUNTED, s) then
      assert !isundefined(holder[s]) "outstanding counted slot without a holder";
      task[t].holdersAhead[holder[s]] := true;
    end;
  end;
  if c >= CAPACITY then
    AddWait(t, COUNT_WAIT, c - CAPACITY + 1);
    cover "counted wait for two releases" c - CAPACITY + 1 = 2;
  end;
end;

procedure Rename(t : TaskId);
var r : Reference; g : Generation; s : Slot;
begin
  r := task[t].reference[task[t].step];

  if r.event = COUNTED then
    CountedWait(t);
    if !r.required then
      s := LowestFree();
      declaredPhase[COUNTED][s] := !declaredPhase[COUNTED][s];
      task[t].generation[COUNTED] := (declaredPhase[COUNTED][s] ? 0 : SLOTS) + s;
      holder[s] := t;
      cover "counted slot taken with the inverted phase" !declaredPhase[COUNTED][s];
    end;

  else
    g := LastGeneration(declaredPhase[PLAIN]);
    assert g = lastGeneration "phase byte decodes to the wrong generation";
    if r.required then
      if Outstanding(PLAIN, SlotOf(g)) then
        assert !isundefined(lastProducer) "tag wait without a producer";
        assert !task[lastProducer].provided[PLAIN] "tag wait on a provided generation";
        AddWait(t, TAG_WAIT, g);
        task[t].producer := lastProducer;
      elsif !isundefined(lastProducer) then
        assert task[lastProducer].provided[PLAIN] "generation reads as provided early";
      end;
    else
      g := (g + 1) % GENERATIONS;
      s := SlotOf(g);
      assert declaredPhase[PLAIN][s] != PhaseOf(g) "declaration does not flip its slot";
      declaredPhase[PLAIN][s] := PhaseOf(g);
      task[t].generation[PLAIN] := g;
      cover "last plain generation before the count wraps" g = GENERATIONS - 1;
      lastGeneration := g;
      lastProducer := t;
    end;
  end;

  task[t].step := task[t].step + 1;
end;

-- ============================================================================
-- Placement
-- ============================================================================

function BehindTail(t : TaskId; q : QueueId) : boolean;
begin
  if WaitCount(t) = 0 | WaitCount(t) > HEAD_WAITS | queue[q].length = DEPTH then
    return false;
  end;
  if isundefined(tailTag[q]) then
    return false;
  end;
  for i : WaitIndex do
    if task[t].wait[i].kind = COUNT_WAIT then
      return false;
    elsif task[t].wait[i].kind = TAG_WAIT then
      if tailTag[q] != task[t].wait[i].value then
        return false;
      end;
    end;
  end;
  return true;
end;

function Placeable(q : QueueId) : boolean;
var t : TaskId;
begin
  if isundefined(stage) then
    return false;
  end;
  t := stage;
  if task[t].step < ReferenceCount(t) then
    return false;
  end;
  cover "task held in the stage by the head wait limit" WaitCount(t) > HEAD_WAITS;
  if WaitCount(t) > HEAD_WAITS then
    return false;
  end;
  if exists p : QueueId do BehindTail(t, p) end then
    return BehindTail(t, q);
  end;
  return queue[q].length = 0;
end;

procedure Append(t : TaskId; q : QueueId);
begin
  cover "task appended behind its producer" queue[q].length > 0;
  queue[q].entry[queue[q].length] := t;
  queue[q].length := queue[q].length + 1;
  if Provides(t, PLAIN) then
    tailTag[q] := task[t].generation[PLAIN];
  else
    undefine tailTag[q];
  end;
  task[t].location := QUEUED;
  task[t].queue := q;
end;

-- ============================================================================
-- Broadcast
-- ============================================================================

function Matches(w : Wait; e : EventId; g : Generation) : boolean;
begin
  if e = PLAIN then
    return w.kind = TAG_WAIT & w.value = g;
  end;
  return w.kind = COUNT_WAIT;
end;

procedure Compare(t : TaskId; e : EventId; g : Generation);
begin
  for i : WaitIndex do
    if Matches(task[t].wait[i], e, g) then
      if task[t].wait[i].kind = COUNT_WAIT & task[t].wait[i].value > 1 then
        task[t].wait[i].value := task[t].wait[i].value - 1;
      else
        undefine task[t].wait[i];
        task[t].wait[i].kind := NO_WAIT;
      end;
    end;
  end;
end;

procedure Broadcast(t : TaskId; e : EventId);
var g : Generation; s : Slot; u : TaskId;
begin
  g := task[t].generation[e];
  s := SlotOf(g);

  -- Event file
  if declaredPhase[e][s] != PhaseOf(g) | providedPhase[e][s] = PhaseOf(g) then
    error "provide of a slot that is not outstanding";
  end;
  providedPhase[e][s] := PhaseOf(g);
  task[t].provided[e] := true;

  -- Reference model
  for v : TaskId do
    if task[v].location != FREE then
      if e = COUNTED then
        task[v].holdersAhead[t] := false;
      elsif !isundefined(task[v].producer) then
        if task[v].producer = t then
          undefine task[v].producer;
        end;
      end;
    end;
  end;
  if e = COUNTED then
    undefine holder[s];
  end;

  -- Assembly buffer
  if !isundefined(stage) then
    cover "broadcast clears a wait in the assembly buffer"
      exists i : WaitIndex do Matches(task[stage].wait[i], e, g) end;
    Compare(stage, e, g);
  end;

  -- Queue heads, while no body entry may see its own provide
  for q : QueueId do
    for p : Position do
      if p < queue[q].length then
        u := queue[q].entry[p];
        if p = 0 then
          Compare(u, e, g);
        else
          for i : WaitIndex do
            if Matches(task[u].wait[i], e, g) then
              error "broadcast passes a body entry that waits on it";
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Guards
-- ============================================================================

function CanRename() : boolean;
begin
  if isundefined(stage) then
    return false;
  end;
  if task[stage].step = ReferenceCount(stage) then
    return false;
  end;
  return !Stalled(stage);
end;

function HeadReady(q : QueueId) : boolean;
begin
  if queue[q].length = 0 then
    return false;
  end;
  return WaitCount(queue[q].entry[0]) = 0;
end;

function Pending(t : TaskId; e : EventId) : boolean;
begin
  if task[t].location != RUNNING then
    return false;
  end;
  return Provides(t, e) & !task[t].provided[e];
end;

function Finished(t : TaskId) : boolean;
begin
  if task[t].location != RUNNING then
    return false;
  end;
  return forall e : EventId do !Provides(t, e) | task[t].provided[e] end;
end;

function RunningHolders() : Holders;
var n : Holders;
begin
  n := 0;
  for t : TaskId do
    if task[t].location = RUNNING then
      if Provides(t, COUNTED) & !task[t].provided[COUNTED] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function AllFree() : boolean;
begin
  return forall t : TaskId do task[t].location = FREE end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for e : EventId do
    for s : Slot do
      declaredPhase[e][s] := false;
      providedPhase[e][s] := false;
    end;
  end;
  undefine stage;
  for t : TaskId do
    undefine task[t];
    task[t].location := FREE;
  end;
  for q : QueueId do
    undefine queue[q];
    queue[q].length := 0;
  end;
  undefine tailTag;
  draining := false;
  undefine lastProducer;
  lastGeneration := GENERATIONS - 1;
  undefine holder;
end;

-- ============================================================================
-- Messages
-- ============================================================================

-- Shapes: producer, consumer, holder, counted reader, and a consumer that
-- holds the counted event
ruleset t : TaskId; shape : 0..4 do
  rule "declare"
    !draining
    & isundefined(stage)
    & task[t].location = FREE
  ==>
  begin
    undefine task[t];
    task[t].location := STAGE;
    task[t].reference[0].used := true;
    task[t].reference[0].required := shape = 1 | shape = 3 | shape = 4;
    task[t].reference[0].event := (shape = 2 | shape = 3) ? COUNTED : PLAIN;
    task[t].reference[1].used := shape = 4;
    if shape = 4 then
      task[t].reference[1].required := false;
      task[t].reference[1].event := COUNTED;
    end;
    task[t].step := 0;
    for i : WaitIndex do
      task[t].wait[i].kind := NO_WAIT;
    end;
    for e : EventId do
      task[t].provided[e] := false;
    end;
    for u : TaskId do
      task[t].holdersAhead[u] := false;
    end;
    stage := t;
  end;
end;

rule "rename"
  CanRename()
==>
begin
  Rename(stage);
end;

ruleset q : QueueId do
  rule "place"
    Placeable(q)
  ==>
  begin
    Append(stage, q);
    undefine stage;
  end;
end;

ruleset q : QueueId do
  rule "dispatch"
    HeadReady(q)
  ==>
  var t : TaskId; holders : Holders;
  begin
    t := queue[q].entry[0];
    if !isundefined(task[t].producer) then
      error "task dispatched before a provide it waits on";
    end;
    holders := 0;
    for u : TaskId do
      if task[t].holdersAhead[u] then
        holders := holders + 1;
      end;
    end;
    assert holders < CAPACITY "counted event admitted above its capacity";

    task[t].location := RUNNING;
    undefine task[t].queue;
    for p : Position do
      if p + 1 < queue[q].length then
        queue[q].entry[p] := queue[q].entry[p + 1];
      end;
    end;
    queue[q].length := queue[q].length - 1;
    undefine queue[q].entry[queue[q].length];
    if queue[q].length = 0 then
      undefine tailTag[q];
    end;
  end;
end;

ruleset t : TaskId; e : EventId do
  rule "provide"
    Pending(t, e)
  ==>
  begin
    Broadcast(t, e);
  end;
end;

ruleset t : TaskId do
  rule "complete"
    Finished(t)
  ==>
  begin
    if !isundefined(lastProducer) then
      if lastProducer = t then
        undefine lastProducer;
      end;
    end;
    undefine task[t];
    task[t].location := FREE;
  end;
end;

-- No declaration is taken while draining, and every declared task must then
-- finish, so a state with no rule enabled is a deadlock
rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "resume"
  draining & AllFree()
==>
begin
  draining := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "holders never exceed the capacity"
  RunningHolders() <= CAPACITY;
