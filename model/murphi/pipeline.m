-- ============================================================================
-- pipeline.m                      Declaration, broadcast and bank pipelines
-- ============================================================================

const
  TASKS       : 4;
  QUEUES      : 2;
  HEAD_WAITS  : 1;
  WRITE_QUEUE : 2;
  CREDITS     : 2;
  MAX_DEPTH   : 3;
  MAX_SLOTS   : 3;
  MAX_PENDING : 4;

  PLAIN       : 0;
  COUNTED     : 1;
  NO_SHAPE    : 6;

type
  TaskId     : scalarset(TASKS);
  QueueId    : 0..QUEUES-1;
  QueueRef   : 0..QUEUES;
  EventId    : 0..1;
  Slot       : 0..MAX_SLOTS-1;
  SlotRef    : 0..MAX_SLOTS;
  Generation : 0..2*MAX_SLOTS-1;
  Releases   : 0..MAX_SLOTS;
  Row        : array [Slot] of boolean;
  Step       : 0..2;
  Port       : 0..1;
  Hop        : 0..2;
  Count      : 0..MAX_DEPTH;
  BodyIndex  : 0..MAX_DEPTH-2;
  PendingRef : 0..MAX_PENDING;
  Choice     : 0..MAX_PENDING+MAX_PENDING*(MAX_PENDING-1)/2;
  ShapeIndex : 0..NO_SHAPE;

  Shape : enum {PRODUCER, CONSUMER, CHAIN, HOLDER, CONSUMING_HOLDER, BARRIER};

  Location : enum {FREE, READING, PLACING, APPEND0, APPEND1, APPEND2,
                   BODY, REFILL, HEAD, DISPATCH, RUNNING};

  -- Idle fields stay undefined
  Task : record
    location        : Location;
    shape           : Shape;
    step            : Step;
    queue           : QueueId;
    generation      : Generation;
    countedSlot     : Slot;
    countedPhase    : boolean;
    tagWait         : Generation;
    countWait       : Releases;
    providedPlain   : boolean;
    providedCounted : boolean;

    -- Reference model: the producer awaited
    producer        : TaskId;
  end;

  Broadcast : record
    valid      : boolean;
    event      : EventId;
    slot       : Slot;
    phase      : boolean;
    generation : Generation;

    -- Reference model: who sent it and which counted waits took it
    producer   : TaskId;
    consumed   : array [TaskId] of boolean;
  end;

  Entry : record
    event : EventId;
    mask  : Row;
    value : Row;
  end;

  HeadState : enum {EMPTY, VALID, REFILL_READ, REFILL_DATA};

  Size : enum {MIXED_EVENTS, DEEP_QUEUES, HOLDER_PAIRS, PROVIDE_BURSTS};

  State : record
    size           : Size;
    task           : array [TaskId] of Task;
    draining       : boolean;

    -- Event file
    declaredRow    : array [EventId] of Row;
    providedRow    : array [EventId] of Row;
    writeQueue     : array [0..WRITE_QUEUE-1] of Entry;
    writeCount     : 0..WRITE_QUEUE;
    drained        : Entry;
    drainedValid   : boolean;

    -- Declaration stage
    reading        : TaskId;
    readEvent      : EventId;
    declaredRead   : Row;
    providedRead   : Row;
    forwardValid   : boolean;
    forwardEvent   : EventId;
    forwardRow     : Row;
    placing        : TaskId;
    occupancy      : array [QueueId] of Count;
    tailTag        : array [QueueId] of Generation;
    credits        : 0..CREDITS;

    -- Append and broadcast registers
    append         : array [Hop] of TaskId;
    broadcast      : array [Hop] of array [Port] of Broadcast;

    -- Bank
    head           : array [QueueId] of TaskId;
    headState      : array [QueueId] of HeadState;
    body           : array [QueueId] of array [BodyIndex] of TaskId;
    bodyCount      : array [QueueId] of Count;
    appendPending  : 0..CREDITS;
    creditOwed     : 0..CREDITS;
    creditPulse    : boolean;
    creditSpine    : boolean;
    dequeueBank    : QueueRef;
    dequeueSpine   : QueueRef;
    roundRobin     : QueueId;
    dispatch       : TaskId;

    -- Summaries kept for the guards, functions of the fields above
    inUse          : 0..TASKS;
    pending        : PendingRef;
    nearlyFull     : boolean;

    -- Reference model, never read by the design
    lastGeneration : Generation;
    plainHolder    : array [Slot] of TaskId;
    countedHolder  : array [Slot] of TaskId;
  end;

var
  st : State;

-- ============================================================================
-- Sizes
-- ============================================================================

-- Each start state picks one size:
--   MIXED_EVENTS    3 tasks, queues of 2, 2 plain slots, capacity 1 of 2
--   DEEP_QUEUES     4 tasks, queues of 3, 3 plain slots, no counted event
--   HOLDER_PAIRS    3 tasks, queues of 2, capacity 2 of 3, no plain event,
--                   and the cluster may hold the dispatch register
--   PROVIDE_BURSTS  4 tasks that only provide, alternating between the two
--                   rows, to fill the write queue

function TaskLimit(var s : State) : 0..TASKS;
begin
  return (s.size = DEEP_QUEUES | s.size = PROVIDE_BURSTS) ? 4 : 3;
end;

function Depth(var s : State) : Count;
begin
  return (s.size = DEEP_QUEUES) ? 3 : 2;
end;

function PlainSlots(var s : State) : SlotRef;
begin
  return (s.size = DEEP_QUEUES) ? 3 : 2;
end;

function CountedSlots(var s : State) : SlotRef;
begin
  return (s.size = HOLDER_PAIRS) ? 3 : 2;
end;

function Capacity(var s : State) : SlotRef;
begin
  return (s.size = HOLDER_PAIRS | s.size = PROVIDE_BURSTS) ? 2 : 1;
end;

function InUse(var s : State) : 0..TASKS;
var n : 0..TASKS;
begin
  n := 0;
  for t : TaskId do
    if s.task[t].location != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function ShapeAllowed(var s : State; shape : Shape) : boolean;
begin
  switch s.size
  case MIXED_EVENTS:
    return shape = PRODUCER | shape = CONSUMER | shape = HOLDER | shape = CONSUMING_HOLDER;
  case DEEP_QUEUES:
    return shape = PRODUCER | shape = CONSUMER | shape = CHAIN;
  case HOLDER_PAIRS:
    return shape = HOLDER | shape = BARRIER;
  else
    return shape = PRODUCER | shape = HOLDER;
  end;
end;

-- ============================================================================
-- Task shape
-- ============================================================================

function ShapeOf(index : ShapeIndex) : Shape;
begin
  switch index
  case 0: return PRODUCER;
  case 1: return CONSUMER;
  case 2: return CHAIN;
  case 3: return HOLDER;
  case 4: return CONSUMING_HOLDER;
  else    return BARRIER;
  end;
end;

function ReferenceCount(shape : Shape) : Step;
begin
  return (shape = CHAIN | shape = CONSUMING_HOLDER) ? 2 : 1;
end;

function RefEvent(shape : Shape; step : Step) : EventId;
begin
  switch shape
  case PRODUCER, CONSUMER, CHAIN:
    return PLAIN;
  case HOLDER, BARRIER:
    return COUNTED;
  else
    return (step = 0) ? PLAIN : COUNTED;
  end;
end;

function RefRequired(shape : Shape; step : Step) : boolean;
begin
  switch shape
  case CONSUMER, BARRIER:
    return true;
  case CHAIN, CONSUMING_HOLDER:
    return step = 0;
  else
    return false;
  end;
end;

function ProvidesPlain(shape : Shape) : boolean;
begin
  return shape = PRODUCER | shape = CHAIN;
end;

function ProvidesCounted(shape : Shape) : boolean;
begin
  return shape = HOLDER | shape = CONSUMING_HOLDER;
end;

function WaitCount(t : Task) : Step;
begin
  return (isundefined(t.tagWait) ? 0 : 1) + (t.countWait > 0 ? 1 : 0);
end;

-- Johnson count decode of the last plain generation declared
function LastGeneration(d : Row; slots : SlotRef) : Generation;
var ones : SlotRef;
begin
  ones := 0;
  for i : Slot do
    if i < slots & d[i] then
      ones := ones + 1;
    end;
  end;
  if !d[slots - 1] then
    return (ones + 2 * slots - 1) % (2 * slots);
  else
    return slots - 1 + (slots - ones);
  end;
end;

-- ============================================================================
-- Event file view
-- ============================================================================

procedure Merge(var row : Row; entry : Entry);
begin
  for i : Slot do
    if entry.mask[i] then
      row[i] := entry.value[i];
    end;
  end;
end;

-- Provide row as the reference in its data cycle sees it
function ProvidedView(var s : State) : Row;
var row : Row;
begin
  row := s.providedRead;
  if s.drainedValid then
    if s.drained.event = s.readEvent then
      Merge(row, s.drained);
    end;
  end;
  for i := 0 to WRITE_QUEUE - 1 do
    if i < s.writeCount then
      if s.writeQueue[i].event = s.readEvent then
        Merge(row, s.writeQueue[i]);
      end;
    end;
  end;
  return row;
end;

function DeclaredView(var s : State) : Row;
begin
  if s.forwardValid then
    if s.forwardEvent = s.readEvent then
      return s.forwardRow;
    end;
  end;
  return s.declaredRead;
end;

function InBroadcast(var s : State; r : Hop; t : TaskId; e : EventId) : boolean;
begin
  for p : Port do
    if s.broadcast[r][p].valid then
      if s.broadcast[r][p].producer = t & s.broadcast[r][p].event = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Reference model: outstanding unless provided before this cycle
function TrulyOutstanding(var s : State; e : EventId; i : Slot) : boolean;
var h : TaskId;
begin
  if e = PLAIN then
    if isundefined(s.plainHolder[i]) then
      return false;
    end;
    h := s.plainHolder[i];
    return !s.task[h].providedPlain | InBroadcast(s, 0, h, PLAIN);
  end;
  if isundefined(s.countedHolder[i]) then
    return false;
  end;
  h := s.countedHolder[i];
  return !s.task[h].providedCounted | InBroadcast(s, 0, h, COUNTED);
end;

-- ============================================================================
-- Compare with a broadcast register
-- ============================================================================

procedure Snoop(var t : Task; id : TaskId; var b : array [Port] of Broadcast);
begin
  cover "two releases meet a wait for one"
    t.countWait = 1 & forall p : Port do b[p].valid & b[p].event = COUNTED end;
  for p : Port do
    if b[p].valid then
      if b[p].event = PLAIN then
        if !isundefined(t.tagWait) then
          if t.tagWait = b[p].generation then
            undefine t.tagWait;
          end;
        end;
      elsif t.countWait > 0 then
        assert !b[p].consumed[id] "release counted twice";
        b[p].consumed[id] := true;
        t.countWait := t.countWait - 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- Write queue
-- ============================================================================

-- Level after the next edge: one entry drains, and a provide merges only into
-- the newest entry when that entry holds its row
function NextLevel(var s : State) : 0..WRITE_QUEUE+2;
var n : 0..WRITE_QUEUE+2; last : EventId;
begin
  n := (s.writeCount > 0) ? s.writeCount - 1 : 0;
  if n > 0 then
    last := s.writeQueue[s.writeCount - 1].event;
  end;
  for p : Port do
    if s.broadcast[0][p].valid then
      if n = 0 then
        n := 1;
        last := s.broadcast[0][p].event;
      elsif last != s.broadcast[0][p].event then
        n := n + 1;
        last := s.broadcast[0][p].event;
      end;
    end;
  end;
  return n;
end;

-- Grants of this cycle reach the queue two edges later, after one more drain
function AlmostFull(var s : State) : boolean;
begin
  return NextLevel(s) >= WRITE_QUEUE;
end;

-- ============================================================================
-- Environment
-- ============================================================================

function Pending(var s : State; t : TaskId; e : EventId) : boolean;
begin
  if s.task[t].location != RUNNING then
    return false;
  end;
  if e = PLAIN then
    return ProvidesPlain(s.task[t].shape) & !s.task[t].providedPlain;
  end;
  return ProvidesCounted(s.task[t].shape) & !s.task[t].providedCounted;
end;

function PendingCount(var s : State) : PendingRef;
var n : PendingRef;
begin
  n := 0;
  for t : TaskId do
    for e : EventId do
      if Pending(s, t, e) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The index-th pending provision, counting from 1
procedure FindPending(var s : State; index : PendingRef; var t : TaskId; var e : EventId);
var n : PendingRef;
begin
  n := 0;
  for u : TaskId do
    for k : EventId do
      if Pending(s, u, k) then
        n := n + 1;
        if n = index then
          t := u;
          e := k;
        end;
      end;
    end;
  end;
end;

-- Grant choice: 0 for none, then single grants, then pairs in order
function FirstGrant(choice : Choice) : PendingRef;
var k : Choice;
begin
  if choice <= MAX_PENDING then
    return choice;
  end;
  k := MAX_PENDING;
  for first := 1 to MAX_PENDING do
    for second := 1 to MAX_PENDING do
      if second > first then
        k := k + 1;
        if k = choice then
          return first;
        end;
      end;
    end;
  end;
  return 0;
end;

function SecondGrant(choice : Choice) : PendingRef;
var k : Choice;
begin
  if choice <= MAX_PENDING then
    return 0;
  end;
  k := MAX_PENDING;
  for first := 1 to MAX_PENDING do
    for second := 1 to MAX_PENDING do
      if second > first then
        k := k + 1;
        if k = choice then
          return second;
        end;
      end;
    end;
  end;
  return 0;
end;

function AllFree(var s : State) : boolean;
begin
  return forall t : TaskId do s.task[t].location = FREE end;
end;

-- While draining no task is declared, the cluster takes every task and the
-- arbiter grants all it can
function LegalInputs(var s : State; shape : ShapeIndex; choice : Choice;
                     take : boolean) : boolean;
var pending : PendingRef; want : 0..2;
begin
  if take then
    if isundefined(s.dispatch) then
      return false;
    end;
  elsif !isundefined(s.dispatch) & (s.draining | s.size != HOLDER_PAIRS) then
    return false;
  end;
  if shape != NO_SHAPE then
    if s.draining | s.inUse = TaskLimit(s) | !ShapeAllowed(s, ShapeOf(shape)) then
      return false;
    end;
  end;
  if choice = 0 & !s.draining then
    return true;
  end;
  pending := s.pending;
  if FirstGrant(choice) > pending | SecondGrant(choice) > pending then
    return false;
  end;
  if choice != 0 & s.nearlyFull then
    return false;
  end;
  if s.draining then
    want := s.nearlyFull ? 0 : (pending >= 2 ? 2 : pending);
    if (choice = 0 ? 0 : (SecondGrant(choice) = 0 ? 1 : 2)) != want then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure Reset(size : Size);
begin
  undefine st;
  st.size := size;
  for t : TaskId do
    st.task[t].location := FREE;
  end;
  st.draining := false;
  for e : EventId do
    for i : Slot do
      st.declaredRow[e][i] := false;
      st.providedRow[e][i] := false;
    end;
  end;
  st.writeCount := 0;
  st.drainedValid := false;
  st.forwardValid := false;
  for q : QueueId do
    st.occupancy[q] := 0;
    st.headState[q] := EMPTY;
    st.bodyCount[q] := 0;
  end;
  st.credits := CREDITS;
  for r : Hop do
    for p : Port do
      st.broadcast[r][p].valid := false;
    end;
  end;
  st.appendPending := 0;
  st.creditOwed := 0;
  st.creditPulse := false;
  st.creditSpine := false;
  st.dequeueBank := QUEUES;
  st.dequeueSpine := QUEUES;
  st.roundRobin := 0;
  st.lastGeneration := 2 * PlainSlots(st) - 1;
  st.inUse := 0;
  st.pending := 0;
  st.nearlyFull := false;
end;

startstate "mixed events"
begin
  Reset(MIXED_EVENTS);
end;

startstate "deep queues"
begin
  Reset(DEEP_QUEUES);
end;

startstate "holder pairs"
begin
  Reset(HOLDER_PAIRS);
end;

startstate "provide bursts"
begin
  Reset(PROVIDE_BURSTS);
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset shape : ShapeIndex; choice : Choice; take : boolean do
  rule "cycle"
    LegalInputs(st, shape, choice, take)
  ==>
  var
    prev       : State;
    t0         : TaskId;
    t1         : TaskId;
    k0         : 0..2;
    k1         : 0..2;
    b          : array [Hop] of array [Port] of Broadcast;
    x          : TaskId;
    y          : TaskId;
    e          : EventId;
    g          : Generation;
    i          : Slot;
    c          : SlotRef;
    dView      : Row;
    pView      : Row;
    stall      : boolean;
    placeQueue : QueueRef;
    selected   : QueueRef;
    freed      : 0..2;
    q          : QueueId;
    entry      : Entry;
    n          : 0..WRITE_QUEUE;
    found      : boolean;
    newWait    : boolean;
    slots      : SlotRef;
  begin
    prev := st;
    b := prev.broadcast;
    k0 := 0;
    k1 := 0;
    if FirstGrant(choice) != 0 then
      FindPending(prev, FirstGrant(choice), t0, e);
      k0 := e + 1;
    end;
    if SecondGrant(choice) != 0 then
      FindPending(prev, SecondGrant(choice), t1, e);
      k1 := e + 1;
    end;

    ---------------------------------------------------------------------------
    -- Declaration stage: reference in its data cycle
    ---------------------------------------------------------------------------
    st.forwardValid := false;
    undefine st.forwardEvent;
    undefine st.forwardRow;
    newWait := false;
    if !isundefined(prev.reading) then
      x := prev.reading;
      if prev.task[x].step < ReferenceCount(prev.task[x].shape) then
        e := prev.readEvent;
        dView := DeclaredView(prev);
        pView := ProvidedView(prev);
        for j : Slot do
          if j < ((e = PLAIN) ? PlainSlots(prev) : CountedSlots(prev)) then
            assert (dView[j] != pView[j]) = TrulyOutstanding(prev, e, j)
              "event file read disagrees with the provides broadcast";
          end;
        end;
        stall := false;
        cover "read needs the entry drained at its read edge"
          prev.drainedValid & prev.drained.event = e
          & exists j : Slot do prev.drained.mask[j] & prev.drained.value[j] != prev.providedRead[j] end;

        if e = PLAIN then
          slots := PlainSlots(prev);
          g := LastGeneration(dView, slots);
          assert g = prev.lastGeneration "phase row decodes to the wrong generation";
          if RefRequired(prev.task[x].shape, prev.task[x].step) then
            i := g % slots;
            if dView[i] != pView[i] then
              st.task[x].tagWait := g;
              newWait := true;
              y := prev.plainHolder[i];
              if !prev.task[y].providedPlain then
                st.task[x].producer := y;
              end;
            end;
          else
            g := (g + 1) % (2 * slots);
            i := g % slots;
            if dView[i] != pView[i] then
              stall := true;
              cover "plain reference stalls on an outstanding slot" true;
            else
              cover "slot reused while its provide is in the write queue" prev.providedRead[i] != pView[i];
              dView[i] := g < slots;
              st.declaredRow[PLAIN] := dView;
              st.forwardValid := true;
              st.forwardEvent := PLAIN;
              st.forwardRow := dView;
              st.task[x].generation := g;
              st.lastGeneration := g;
              st.plainHolder[i] := x;
            end;
          end;

        else
          c := 0;
          found := false;
          for j : Slot do
            if j < CountedSlots(prev) then
              if dView[j] != pView[j] then
                c := c + 1;
              elsif !found then
                found := true;
                i := j;
              end;
            end;
          end;
          if !RefRequired(prev.task[x].shape, prev.task[x].step) then
            if !found then
              stall := true;
              cover "counted reference stalls with every slot outstanding" true;
            else
              dView[i] := !dView[i];
              st.declaredRow[COUNTED] := dView;
              st.forwardValid := true;
              st.forwardEvent := COUNTED;
              st.forwardRow := dView;
              st.task[x].countedSlot := i;
              st.task[x].countedPhase := dView[i];
              st.countedHolder[i] := x;
            end;
          end;
          if !stall & c >= Capacity(prev) then
            st.task[x].countWait := c - Capacity(prev) + 1;
            newWait := true;
            cover "holder waits for a release" ProvidesCounted(prev.task[x].shape);
            for r : Hop do
              for p : Port do
                if b[r][p].valid & b[r][p].event = COUNTED then
                  b[r][p].consumed[x] := r > 0;
                end;
              end;
            end;
          end;
        end;

        if !stall then
          st.task[x].step := prev.task[x].step + 1;
        end;
      end;
      Snoop(st.task[x], x, b[0]);
      cover "new wait cleared by the broadcast of its read cycle"
        newWait & isundefined(st.task[x].tagWait) & st.task[x].countWait = 0;
    end;

    ---------------------------------------------------------------------------
    -- Declaration stage: placement
    ---------------------------------------------------------------------------
    placeQueue := QUEUES;
    if !isundefined(prev.placing) then
      x := prev.placing;
      if WaitCount(prev.task[x]) <= HEAD_WAITS & prev.credits > 0 then
        if !isundefined(prev.task[x].tagWait) & prev.task[x].countWait = 0 then
          for r : QueueId do
            if placeQueue = QUEUES & !isundefined(prev.tailTag[r]) then
              if prev.tailTag[r] = prev.task[x].tagWait & prev.occupancy[r] < Depth(prev) then
                placeQueue := r;
                cover "task appended behind its producer" true;
              end;
            end;
          end;
        end;
        if placeQueue = QUEUES & !isundefined(prev.task[x].tagWait) & prev.task[x].countWait = 0 then
          cover "full tail queue sends the task to an empty queue"
            exists r : QueueId do
              (isundefined(prev.tailTag[r]) ? false : prev.tailTag[r] = prev.task[x].tagWait)
              & prev.occupancy[r] = Depth(prev)
            end;
        end;
        for r : QueueId do
          if placeQueue = QUEUES & prev.occupancy[r] = 0 then
            placeQueue := r;
          end;
        end;
      end;
      cover "placement held by the head wait limit" WaitCount(prev.task[x]) > HEAD_WAITS;
      cover "placement held without a credit" WaitCount(prev.task[x]) <= HEAD_WAITS & prev.credits = 0;
      cover "placement held without an empty queue" prev.credits > 0 & placeQueue = QUEUES
        & WaitCount(prev.task[x]) <= HEAD_WAITS;
      Snoop(st.task[x], x, b[0]);
      if placeQueue != QUEUES then
        st.task[x].location := APPEND0;
        st.task[x].queue := placeQueue;
        undefine st.task[x].step;
        if ProvidesPlain(prev.task[x].shape) then
          st.tailTag[placeQueue] := prev.task[x].generation;
        else
          undefine st.tailTag[placeQueue];
        end;
        undefine st.placing;
      end;
    end;

    -- Reading moves on when placement has room
    if !isundefined(prev.reading) then
      x := prev.reading;
      if st.task[x].step = ReferenceCount(prev.task[x].shape) & isundefined(st.placing) then
        st.task[x].location := PLACING;
        st.placing := x;
        undefine st.reading;
      end;
    end;

    ---------------------------------------------------------------------------
    -- Bank: select and dispatch register
    ---------------------------------------------------------------------------
    selected := QUEUES;
    if isundefined(prev.dispatch) | take then
      for k := 0 to QUEUES - 1 do
        q := (prev.roundRobin + k) % QUEUES;
        if selected = QUEUES & prev.headState[q] = VALID then
          if WaitCount(prev.task[prev.head[q]]) = 0 then
            selected := q;
          end;
        end;
      end;
    end;

    if take then
      st.task[prev.dispatch].location := RUNNING;
      undefine st.dispatch;
    end;

    if selected != QUEUES then
      x := prev.head[selected];
      assert isundefined(prev.task[x].producer) "task dispatched before a provide it waits on";
      st.dispatch := x;
      st.task[x].location := DISPATCH;
      undefine st.task[x].queue;
      st.roundRobin := (selected + 1) % QUEUES;
    end;

    ---------------------------------------------------------------------------
    -- Bank: heads, refill and landing
    ---------------------------------------------------------------------------
    for r : QueueId do
      switch prev.headState[r]
      case VALID:
        if r = selected then
          if prev.bodyCount[r] > 0 then
            y := prev.body[r][0];
            st.head[r] := y;
            st.headState[r] := REFILL_READ;
            st.task[y].location := REFILL;
            for k : BodyIndex do
              if k + 1 < prev.bodyCount[r] then
                st.body[r][k] := prev.body[r][k + 1];
              end;
            end;
            undefine st.body[r][prev.bodyCount[r] - 1];
            st.bodyCount[r] := prev.bodyCount[r] - 1;
          else
            undefine st.head[r];
            st.headState[r] := EMPTY;
          end;
        else
          Snoop(st.task[prev.head[r]], prev.head[r], b[2]);
        end;
      case REFILL_READ:
        st.headState[r] := REFILL_DATA;
      case REFILL_DATA:
        Snoop(st.task[prev.head[r]], prev.head[r], b[2]);
        st.headState[r] := VALID;
        st.task[prev.head[r]].location := HEAD;
      else
      end;
    end;

    freed := 0;
    if !isundefined(prev.append[2]) then
      y := prev.append[2];
      q := prev.task[y].queue;
      Snoop(st.task[y], y, b[2]);
      cover "landing compare clears a wait" WaitCount(st.task[y]) < WaitCount(prev.task[y]);
      cover "task lands in the head that leaves in its arrival cycle" q = selected & prev.bodyCount[q] = 0;
      cover "task lands behind a refill"
        prev.headState[q] = REFILL_READ | prev.headState[q] = REFILL_DATA;
      if prev.headState[q] = EMPTY | (q = selected & prev.bodyCount[q] = 0) then
        assert prev.bodyCount[q] = 0 "empty head with a body";
        st.head[q] := y;
        st.headState[q] := VALID;
        st.task[y].location := HEAD;
        freed := freed + 1;
      else
        assert st.bodyCount[q] < Depth(prev) - 1 "task lands on a full queue";
        st.body[q][st.bodyCount[q]] := y;
        st.bodyCount[q] := st.bodyCount[q] + 1;
        st.task[y].location := BODY;
        st.appendPending := st.appendPending + 1;
      end;
    end;

    -- A refill read takes the macro port ahead of a body write
    cover "refill read holds back a body write"
      prev.appendPending > 0 & exists r : QueueId do prev.headState[r] = REFILL_READ end;
    if prev.appendPending > 0
       & !(exists r : QueueId do prev.headState[r] = REFILL_READ end) then
      st.appendPending := st.appendPending - 1;
      freed := freed + 1;
    end;

    -- Credits leave one per cycle
    cover "two credits freed in one cycle" freed = 2;
    st.creditPulse := prev.creditOwed > 0;
    st.creditOwed := prev.creditOwed - (prev.creditOwed > 0 ? 1 : 0) + freed;
    st.creditSpine := prev.creditPulse;
    st.credits := prev.credits + (prev.creditSpine ? 1 : 0) - (placeQueue != QUEUES ? 1 : 0);

    -- Dequeue reports
    st.dequeueBank := selected;
    st.dequeueSpine := prev.dequeueBank;
    for r : QueueId do
      st.occupancy[r] := prev.occupancy[r]
                         + (placeQueue = r ? 1 : 0)
                         - (prev.dequeueSpine = r ? 1 : 0);
      if st.occupancy[r] = 0 then
        undefine st.tailTag[r];
      end;
    end;

    -- Append registers
    if placeQueue != QUEUES then
      st.append[0] := prev.placing;
    else
      undefine st.append[0];
    end;
    undefine st.append[1];
    undefine st.append[2];
    if !isundefined(prev.append[0]) then
      st.append[1] := prev.append[0];
      st.task[prev.append[0]].location := APPEND1;
    end;
    if !isundefined(prev.append[1]) then
      st.append[2] := prev.append[1];
      st.task[prev.append[1]].location := APPEND2;
    end;

    ---------------------------------------------------------------------------
    -- Provide macro and write queue
    ---------------------------------------------------------------------------
    n := prev.writeCount;
    st.drainedValid := n > 0;
    undefine st.drained;
    if n > 0 then
      st.drained := prev.writeQueue[0];
      Merge(st.providedRow[prev.writeQueue[0].event], prev.writeQueue[0]);
      for k := 0 to WRITE_QUEUE - 2 do
        st.writeQueue[k] := prev.writeQueue[k + 1];
      end;
      n := n - 1;
      undefine st.writeQueue[n];
    end;
    for p : Port do
      if prev.broadcast[0][p].valid then
        e := prev.broadcast[0][p].event;
        found := false;
        if n > 0 then
          if st.writeQueue[n - 1].event = e then
            found := true;
            cover "provide merged into a queued row" true;
            st.writeQueue[n - 1].mask[prev.broadcast[0][p].slot] := true;
            st.writeQueue[n - 1].value[prev.broadcast[0][p].slot] := prev.broadcast[0][p].phase;
          end;
        end;
        if !found then
          assert n < WRITE_QUEUE "write queue overflow";
          entry.event := e;
          for k : Slot do
            entry.mask[k] := false;
            entry.value[k] := false;
          end;
          entry.mask[prev.broadcast[0][p].slot] := true;
          entry.value[prev.broadcast[0][p].slot] := prev.broadcast[0][p].phase;
          st.writeQueue[n] := entry;
          n := n + 1;
        end;
      end;
    end;
    st.writeCount := n;

    ---------------------------------------------------------------------------
    -- Grants and broadcast registers
    ---------------------------------------------------------------------------
    st.broadcast[1] := b[0];
    st.broadcast[2] := b[1];
    for p : Port do
      undefine st.broadcast[0][p];
      st.broadcast[0][p].valid := false;
    end;
    for p : Port do
      if (p = 0 & k0 != 0) | (p = 1 & k1 != 0) then
        x := (p = 0) ? t0 : t1;
        st.broadcast[0][p].valid := true;
        st.broadcast[0][p].producer := x;
        if (p = 0 & k0 = 1) | (p = 1 & k1 = 1) then
          st.broadcast[0][p].event := PLAIN;
          st.broadcast[0][p].generation := prev.task[x].generation;
          st.broadcast[0][p].slot := prev.task[x].generation % PlainSlots(prev);
          st.broadcast[0][p].phase := prev.task[x].generation < PlainSlots(prev);
          st.task[x].providedPlain := true;
          for u : TaskId do
            if !isundefined(st.task[u].producer) then
              if st.task[u].producer = x then
                undefine st.task[u].producer;
              end;
            end;
          end;
        else
          st.broadcast[0][p].event := COUNTED;
          st.broadcast[0][p].slot := prev.task[x].countedSlot;
          st.broadcast[0][p].phase := prev.task[x].countedPhase;
          for u : TaskId do
            st.broadcast[0][p].consumed[u] := false;
          end;
          st.task[x].providedCounted := true;
        end;
      end;
    end;

    cover "grants withheld while the write queue is nearly full"
      prev.nearlyFull & prev.pending > 0;
    cover "two releases broadcast in one cycle" k0 = 2 & k1 = 2;

    -- Every provide leaving the bank register has been seen by every waiter
    for p : Port do
      if b[2][p].valid then
        for u : TaskId do
          if st.task[u].location != FREE then
            if b[2][p].event = PLAIN then
              if !isundefined(st.task[u].tagWait) then
                assert st.task[u].tagWait != b[2][p].generation "provide lost by a waiting task";
              end;
            elsif st.task[u].countWait > 0 then
              assert b[2][p].consumed[u] "release lost by a counted wait";
            end;
          end;
        end;
      end;
    end;

    ---------------------------------------------------------------------------
    -- Task records
    ---------------------------------------------------------------------------
    for u : TaskId do
      if prev.task[u].location = RUNNING
         & (!ProvidesPlain(prev.task[u].shape) | prev.task[u].providedPlain)
         & (!ProvidesCounted(prev.task[u].shape) | prev.task[u].providedCounted)
         & !InBroadcast(prev, 0, u, PLAIN) & !InBroadcast(prev, 0, u, COUNTED)
         & !InBroadcast(prev, 1, u, PLAIN) & !InBroadcast(prev, 1, u, COUNTED) then
        undefine st.task[u];
        st.task[u].location := FREE;
        for k : Slot do
          if !isundefined(st.plainHolder[k]) then
            if st.plainHolder[k] = u then
              undefine st.plainHolder[k];
            end;
          end;
          if !isundefined(st.countedHolder[k]) then
            if st.countedHolder[k] = u then
              undefine st.countedHolder[k];
            end;
          end;
        end;
      end;
    end;

    -- Declaration into the reading register
    if shape != NO_SHAPE & isundefined(st.reading) then
      found := false;
      for u : TaskId do
        if !found & prev.task[u].location = FREE then
          found := true;
          x := u;
        end;
      end;
      undefine st.task[x];
      st.task[x].location := READING;
      st.task[x].shape := ShapeOf(shape);
      st.task[x].step := 0;
      st.task[x].countWait := 0;
      st.task[x].providedPlain := false;
      st.task[x].providedCounted := false;
      st.reading := x;
    end;

    -- Event file read for the next reference
    undefine st.readEvent;
    undefine st.declaredRead;
    undefine st.providedRead;
    if !isundefined(st.reading) then
      x := st.reading;
      if st.task[x].step < ReferenceCount(st.task[x].shape) then
        e := RefEvent(st.task[x].shape, st.task[x].step);
        st.readEvent := e;
        st.declaredRead := prev.declaredRow[e];
        st.providedRead := prev.providedRow[e];
      end;
    end;

    st.inUse := InUse(st);
    st.pending := PendingCount(st);
    st.nearlyFull := AlmostFull(st);

    -- Consumed marks matter only for live counted waits
    for r : Hop do
      for p : Port do
        if st.broadcast[r][p].valid & st.broadcast[r][p].event = COUNTED then
          for u : TaskId do
            if st.task[u].location = FREE then
              st.broadcast[r][p].consumed[u] := false;
            elsif st.task[u].countWait = 0 then
              st.broadcast[r][p].consumed[u] := false;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Environment mode
-- ============================================================================

-- A state that repeats while draining is a deadlock
rule "drain"
  !st.draining
==>
begin
  st.draining := true;
end;

rule "resume"
  st.draining & AllFree(st)
==>
begin
  st.draining := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function RunningHolders(var s : State) : 0..TASKS;
var n : 0..TASKS;
begin
  n := 0;
  for t : TaskId do
    if s.task[t].location = DISPATCH | s.task[t].location = RUNNING then
      if ProvidesCounted(s.task[t].shape) & !s.task[t].providedCounted then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function InFlight(var s : State; q : QueueId) : 0..MAX_DEPTH+5;
var n : 0..MAX_DEPTH+5;
begin
  n := s.bodyCount[q] + ((s.headState[q] = EMPTY) ? 0 : 1);
  for r : Hop do
    if !isundefined(s.append[r]) then
      if s.task[s.append[r]].queue = q then
        n := n + 1;
      end;
    end;
  end;
  n := n + ((s.dequeueBank = q) ? 1 : 0) + ((s.dequeueSpine = q) ? 1 : 0);
  return n;
end;

invariant "holders never exceed the capacity"
  RunningHolders(st) <= Capacity(st);

invariant "stage occupancy matches the bank"
  forall q : QueueId do st.occupancy[q] = InFlight(st, q) end;

invariant "append credits are conserved"
  st.credits + st.appendPending + st.creditOwed
  + (st.creditPulse ? 1 : 0) + (st.creditSpine ? 1 : 0)
  + (isundefined(st.append[0]) ? 0 : 1) + (isundefined(st.append[1]) ? 0 : 1)
  + (isundefined(st.append[2]) ? 0 : 1) = CREDITS;
