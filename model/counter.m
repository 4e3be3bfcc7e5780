-- Cycle model of the counter unit

const
  -- smallest table at which a third index forces an eviction
  ENTRIES: 2;
  INDICES: 3;
  COUNT_MAX: 3;
  AGE_LIMIT: 2;
  ADD_QUEUE: 1;

  OWED_MAX: ENTRIES * COUNT_MAX + ADD_QUEUE * COUNT_MAX + 1;

type
  Slot: 0..ENTRIES-1;
  Index: 0..INDICES-1;
  Count: 0..COUNT_MAX;
  Age: 0..AGE_LIMIT;

  TableEntry: record
    valid: boolean;
    index: Index;
    count: Count;
    age: Age;
  end;
  Table: array [Slot] of TableEntry;

  Op: enum { Hit, Evict };
  Pending: record
    valid: boolean;
    op: Op;
    index: Index;
    slot: Slot;
    count: Count;
    allocate: boolean;
    victim: boolean;
    victim_index: Index;
    victim_count: Count;
  end;

  Add: record
    index: Index;
    amount: Count;
  end;
  AddQueue: record
    count: 0..ADD_QUEUE;
    entry: array [0..ADD_QUEUE-1] of Add;
  end;

  Input: record
    valid: boolean;
    index: Index;
  end;

var
  table: Table;
  pending: Pending;
  add_queue: AddQueue;
  input: Input;
  flushing: boolean;

  -- the last use of the lookup stage was an eviction, and a hit went ahead of an aged entry
  evicted_last: boolean;
  hit_passed: boolean;

  -- hits taken from the result path and not yet added in memory
  owed: array [Index] of 0..OWED_MAX;

-- table reads

function Empty(t: Table): boolean;
begin
  return forall e: Slot do !t[e].valid end;
end;

function Holds(t: Table; i: Index): boolean;
begin
  return exists e: Slot do t[e].valid & t[e].index = i end;
end;

function HeldAt(t: Table; i: Index): Slot;
begin
  for e: Slot do
    if t[e].valid & t[e].index = i then
      return e;
    end;
  end;
  error "index not held";
end;

function Aged(t: Table): boolean;
begin
  return exists e: Slot do t[e].valid & t[e].age >= AGE_LIMIT end;
end;

-- the lowest valid slot, aged only if asked
function EvictSlot(t: Table; aged_only: boolean): Slot;
begin
  for e: Slot do
    if t[e].valid & (!aged_only | t[e].age >= AGE_LIMIT) then
      return e;
    end;
  end;
  error "no entry to evict";
end;

-- lowest free slot, else the oldest entry with ties to the lowest slot
function AllocSlot(t: Table): Slot;
var best: Slot;
begin
  for e: Slot do
    if !t[e].valid then
      return e;
    end;
  end;
  best := 0;
  for e: Slot do
    if t[e].age > t[best].age then
      best := e;
    end;
  end;
  return best;
end;

function NeedsAdd(p: Pending): boolean;
begin
  if !p.valid then
    return false;
  end;
  if p.op = Evict then
    return true;
  end;
  if p.allocate then
    return p.victim;
  end;
  return p.count + 1 = COUNT_MAX;
end;

procedure ClearEntry(var x: TableEntry);
begin
  x.valid := false;
  undefine x.index;
  undefine x.count;
  undefine x.age;
end;

procedure PushAdd(i: Index; amount: Count);
begin
  if add_queue.count = ADD_QUEUE then
    error "ADD emitted into a full queue";
  end;
  add_queue.entry[add_queue.count].index := i;
  add_queue.entry[add_queue.count].amount := amount;
  add_queue.count := add_queue.count + 1;
end;

-- reset

startstate
begin
  for e: Slot do
    ClearEntry(table[e]);
  end;
  undefine pending;
  pending.valid := false;
  add_queue.count := 0;
  undefine add_queue.entry;
  input.valid := false;
  undefine input.index;
  flushing := false;
  evicted_last := false;
  hit_passed := false;
  for i: Index do
    owed[i] := 0;
  end;
end;

-- One rule is one clock cycle. The inputs are a hit offered by the result path (INDICES offers
-- none), an age tick, a request credit for the ADD at the head of the queue, and a flush write.

ruleset offer: 0..INDICES; tick: boolean; credit: boolean; flush: boolean do
  rule "cycle"
    (credit -> add_queue.count > 0) & (flush -> !flushing)
  ==>
  var after: Table;
      view: Table;
      next: Pending;
      stall: boolean;
      allocated: boolean;
      head: Add;
      slot: Slot;
  begin
    after := table;
    allocated := false;
    undefine slot;

    -- add stage
    stall := NeedsAdd(pending) & add_queue.count = ADD_QUEUE;
    if pending.valid & !stall then
      slot := pending.slot;
      if pending.op = Evict then
        PushAdd(pending.index, pending.count);
        ClearEntry(after[slot]);
      elsif pending.allocate then
        if pending.victim then
          PushAdd(pending.victim_index, pending.victim_count);
        end;
        after[slot].valid := true;
        after[slot].index := pending.index;
        after[slot].count := 1;
        after[slot].age := 0;
        allocated := true;
      else
        if !table[slot].valid | table[slot].index != pending.index then
          error "hit added to an entry that holds another index";
        end;
        if pending.count + 1 = COUNT_MAX then
          PushAdd(pending.index, COUNT_MAX);
          ClearEntry(after[slot]);
        else
          after[slot].count := pending.count + 1;
        end;
      end;
    end;

    -- age tick
    if tick then
      for e: Slot do
        if after[e].valid & !(allocated & e = slot) & after[e].age < AGE_LIMIT then
          after[e].age := after[e].age + 1;
        end;
      end;
    end;

    -- lookup stage reads the table as the add stage leaves it
    view := after;
    undefine next;
    next.valid := false;
    if !stall then
      if flushing & !Empty(view) then
        next.valid := true;
        next.op := Evict;
        next.slot := EvictSlot(view, false);
      elsif Aged(view) & !(input.valid & evicted_last) then
        next.valid := true;
        next.op := Evict;
        next.slot := EvictSlot(view, true);
      elsif !flushing & input.valid then
        next.valid := true;
        next.op := Hit;
        next.index := input.index;
        next.allocate := !Holds(view, input.index);
        if next.allocate then
          next.slot := AllocSlot(view);
          next.victim := view[next.slot].valid;
          if next.victim then
            next.victim_index := view[next.slot].index;
            next.victim_count := view[next.slot].count;
          end;
        else
          next.slot := HeldAt(view, input.index);
          next.count := view[next.slot].count;
        end;
        owed[input.index] := owed[input.index] + 1;
        input.valid := false;
        undefine input.index;
      end;
      if next.valid & next.op = Evict then
        next.index := view[next.slot].index;
        next.count := view[next.slot].count;
      end;

      -- age evictions and hits take turns, so an aged entry lets at most one hit go first
      if Aged(view) & next.valid & next.op = Hit then
        if hit_passed then
          error "aged entry passed over by a second hit";
        end;
        hit_passed := true;
      else
        hit_passed := false;
      end;
      if next.valid then
        evicted_last := next.op = Evict;
      end;
    end;

    table := after;
    if !stall then
      pending := next;
    end;

    -- ADD queue to the request arbiter
    if credit then
      head := add_queue.entry[0];
      if head.amount > owed[head.index] then
        error "hit counted twice in memory";
      end;
      owed[head.index] := owed[head.index] - head.amount;
      for i := 0 to ADD_QUEUE - 1 do
        if i + 1 < ADD_QUEUE then
          add_queue.entry[i] := add_queue.entry[i + 1];
        end;
      end;
      undefine add_queue.entry[ADD_QUEUE - 1];
      add_queue.count := add_queue.count - 1;
    end;

    -- flush runs until the table and the add stage are empty, and holds hits meanwhile
    if flushing & Empty(table) & !pending.valid then
      flushing := false;
    end;
    if flush then
      flushing := true;
    end;

    -- a new hit is taken into the input register only once the previous one has left it
    if offer < INDICES & !input.valid then
      input.valid := true;
      input.index := offer;
    end;
  end;
end;

-- ownership

invariant "no index held twice"
  forall e: Slot do forall f: Slot do
    (e < f & table[e].valid & table[f].valid) -> table[e].index != table[f].index
  end end;

-- data
-- Every hit taken is counted exactly once, in the table, in the add stage or in an ADD.

function InTable(i: Index): 0..ENTRIES * COUNT_MAX;
var n: 0..ENTRIES * COUNT_MAX;
begin
  n := 0;
  for e: Slot do
    if table[e].valid then
      if table[e].index = i then
        n := n + table[e].count;
      end;
    end;
  end;
  return n;
end;

function InQueue(i: Index): 0..ADD_QUEUE * COUNT_MAX;
var n: 0..ADD_QUEUE * COUNT_MAX;
begin
  n := 0;
  for q := 0 to ADD_QUEUE - 1 do
    if q < add_queue.count then
      if add_queue.entry[q].index = i then
        n := n + add_queue.entry[q].amount;
      end;
    end;
  end;
  return n;
end;

function InAddStage(i: Index): 0..1;
begin
  if pending.valid then
    if pending.op = Hit & pending.index = i then
      return 1;
    end;
  end;
  return 0;
end;

invariant "every hit counted once"
  forall i: Index do
    owed[i] = InTable(i) + InQueue(i) + InAddStage(i)
  end;

invariant "memory holds every hit after a flush"
  (!flushing & Empty(table) & !pending.valid & add_queue.count = 0) ->
  forall i: Index do owed[i] = 0 end;

-- progress

liveness "flush completes and its ADDs leave"
  !flushing & Empty(table) & !pending.valid & add_queue.count = 0 & !input.valid;
