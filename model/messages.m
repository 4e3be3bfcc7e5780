-- Message model of the engine's traffic, from key dispatch to in-order release

const
  -- smallest sizes at which requests collide
  PARTS: 2;
  CONTEXTS: 2;
  REQ_CREDITS: 2;
  RSP_CREDITS: 2;
  RBUF_SLOTS: 2;
  PREQ_CREDITS: 1;
  PRES_CREDITS: 1;
  WINDOW: 3;
  CONTROLLER_DEPTH: 2;
  COUNTER_ENTRIES: 1;
  ADD_QUEUE: 1;

  -- memory controller behaviour
  CONTROLLER_HOLDS_CREDITS: false;
  CONTROLLER_INTERLEAVES: false;

  -- Deeper than the grant rule allows, so that a wrong grant shows up at the partition.
  CROSSBAR_DEPTH: RSP_CREDITS + RBUF_SLOTS;

type
  Part: scalarset(PARTS);
  Ctx: scalarset(CONTEXTS);
  Seq: 0..WINDOW-1;

  -- A miss only goes to the window. A hit merges into the entry that holds its index, or needs one.
  CounterUse: enum { Miss, Merge, Allocate };

  -- The sequence number stands for the key and its data, so every beat and result carries its own.
  CtxState: enum { Free, Ready, Requested, Result };
  Context: record
    state: CtxState;
    seq: Seq;
  end;

  QueuedRead: record
    ctx: Ctx;
    seq: Seq;
  end;
  TopQueue: record
    count: 0..PREQ_CREDITS;
    entry: array [0..PREQ_CREDITS-1] of QueuedRead;
  end;

  Request: record
    add: boolean;
    part: Part;
    ctx: Ctx;
    seq: Seq;
  end;
  RequestChannel: record
    count: 0..REQ_CREDITS;
    entry: array [0..REQ_CREDITS-1] of Request;
  end;

  -- request credits the controller keeps until it may return them, oldest first
  HeldCredit: record
    add: boolean;
    part: Part;
    ctx: Ctx;
    done: boolean;
  end;
  HeldCredits: record
    count: 0..REQ_CREDITS;
    entry: array [0..REQ_CREDITS-1] of HeldCredit;
  end;

  TagState: enum { Idle, Waiting, FirstSent };
  ControllerTag: record
    state: TagState;
    seq: Seq;
  end;

  ResponseBeat: record
    part: Part;
    ctx: Ctx;
    beat: 0..1;
    seq: Seq;
  end;
  Crossbar: record
    count: 0..CROSSBAR_DEPTH;
    entry: array [0..CROSSBAR_DEPTH-1] of ResponseBeat;
  end;

  PartResult: record
    seq: Seq;
    use: CounterUse;
  end;
  ResultChannel: record
    count: 0..PRES_CREDITS;
    entry: array [0..PRES_CREDITS-1] of PartResult;
  end;

  Entry: record
    valid: boolean;
    seq: Seq;
  end;

var
  -- partitions
  ctx: array [Part] of array [Ctx] of Context;
  rbuf: array [Part] of array [Ctx] of 0..2;
  preq_credits: array [Part] of 0..PREQ_CREDITS;
  pres_credits: array [Part] of 0..PRES_CREDITS;

  -- top
  ctx_credits: array [Part] of 0..CONTEXTS;
  top_queue: array [Part] of TopQueue;
  req_credits: 0..REQ_CREDITS;
  rbuf_free: array [Part] of 0..RBUF_SLOTS;
  crossbar: Crossbar;
  result_in: array [Part] of ResultChannel;
  window: array [Seq] of Entry;
  window_head: Seq;
  window_count: 0..WINDOW;
  counter_entries: 0..COUNTER_ENTRIES;
  add_queue: 0..ADD_QUEUE;

  -- memory controller
  request_channel: RequestChannel;
  held: HeldCredits;
  tag: array [Part] of array [Ctx] of ControllerTag;
  rsp_credits: 0..RSP_CREDITS;

  -- result port checker
  expect_seq: Seq;

-- counts

function Occupied(p: Part): 0..CONTEXTS * 2;
var n: 0..CONTEXTS * 2;
begin
  n := 0;
  for c: Ctx do
    n := n + rbuf[p][c];
  end;
  return n;
end;

function FreeContexts(p: Part): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: Ctx do
    if ctx[p][c].state = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function ControllerReads(): 0..PARTS * CONTEXTS;
var n: 0..PARTS * CONTEXTS;
begin
  n := 0;
  for p: Part do
    for c: Ctx do
      if tag[p][c].state != Idle then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function FirstBeatOpen(): boolean;
begin
  return exists p: Part do exists c: Ctx do tag[p][c].state = FirstSent end end;
end;

function HeadingTo(p: Part): 0..CROSSBAR_DEPTH;
var n: 0..CROSSBAR_DEPTH;
begin
  n := 0;
  for i := 0 to CROSSBAR_DEPTH - 1 do
    if i < crossbar.count then
      if crossbar.entry[i].part = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Allocated(s: Seq): boolean;
begin
  return (s + WINDOW - window_head) % WINDOW < window_count;
end;

-- READs of context c in the top queue, the request channel or the controller, or with their last beat sent
function ReadsInFlight(p: Part; c: Ctx): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to PREQ_CREDITS - 1 do
    if i < top_queue[p].count then
      if top_queue[p].entry[i].ctx = c then
        n := n + 1;
      end;
    end;
  end;
  for i := 0 to REQ_CREDITS - 1 do
    if i < request_channel.count then
      if !request_channel.entry[i].add then
        if request_channel.entry[i].part = p & request_channel.entry[i].ctx = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  if tag[p][c].state != Idle then
    n := n + 1;
  end;
  for i := 0 to CROSSBAR_DEPTH - 1 do
    if i < crossbar.count then
      if crossbar.entry[i].beat = 1 & crossbar.entry[i].part = p & crossbar.entry[i].ctx = c then
        n := n + 1;
      end;
    end;
  end;
  if rbuf[p][c] = 2 then
    n := n + 1;
  end;
  return n;
end;

-- channels

procedure PushRequest(add: boolean; p: Part; c: Ctx; s: Seq);
begin
  if request_channel.count = REQ_CREDITS then
    error "request sent without a request credit";
  end;
  alias r: request_channel.entry[request_channel.count] do
    r.add := add;
    if !add then
      r.part := p;
      r.ctx := c;
      r.seq := s;
    end;
  end;
  request_channel.count := request_channel.count + 1;
end;

procedure PopRequest();
begin
  for i := 0 to REQ_CREDITS - 1 do
    if i + 1 < REQ_CREDITS then
      request_channel.entry[i] := request_channel.entry[i + 1];
    end;
  end;
  undefine request_channel.entry[REQ_CREDITS - 1];
  request_channel.count := request_channel.count - 1;
end;

procedure PushBeat(p: Part; c: Ctx; b: 0..1; s: Seq);
begin
  if crossbar.count = CROSSBAR_DEPTH then
    error "crossbar overflow";
  end;
  alias e: crossbar.entry[crossbar.count] do
    e.part := p;
    e.ctx := c;
    e.beat := b;
    e.seq := s;
  end;
  crossbar.count := crossbar.count + 1;
end;

procedure PopBeat();
begin
  for i := 0 to CROSSBAR_DEPTH - 1 do
    if i + 1 < CROSSBAR_DEPTH then
      crossbar.entry[i] := crossbar.entry[i + 1];
    end;
  end;
  undefine crossbar.entry[CROSSBAR_DEPTH - 1];
  crossbar.count := crossbar.count - 1;
end;

procedure PushHeld(add: boolean; p: Part; c: Ctx);
begin
  alias h: held.entry[held.count] do
    h.add := add;
    h.done := add;
    if !add then
      h.part := p;
      h.ctx := c;
    end;
  end;
  held.count := held.count + 1;
end;

procedure MarkHeldDone(p: Part; c: Ctx);
var marked: boolean;
begin
  marked := false;
  for i := 0 to REQ_CREDITS - 1 do
    if !marked & i < held.count then
      if !held.entry[i].add & !held.entry[i].done then
        if held.entry[i].part = p & held.entry[i].ctx = c then
          held.entry[i].done := true;
          marked := true;
        end;
      end;
    end;
  end;
  if !marked then
    error "response finished for a READ the controller never took";
  end;
end;

procedure ReturnRequestCredit();
begin
  if req_credits = REQ_CREDITS then
    error "request credit returned with every credit already home";
  end;
  req_credits := req_credits + 1;
end;

-- reset

startstate
begin
  for p: Part do
    for c: Ctx do
      ctx[p][c].state := Free;
      undefine ctx[p][c].seq;
      rbuf[p][c] := 0;
      tag[p][c].state := Idle;
      undefine tag[p][c].seq;
    end;
    preq_credits[p] := PREQ_CREDITS;
    pres_credits[p] := PRES_CREDITS;
    ctx_credits[p] := CONTEXTS;
    top_queue[p].count := 0;
    undefine top_queue[p].entry;
    rbuf_free[p] := RBUF_SLOTS;
    result_in[p].count := 0;
    undefine result_in[p].entry;
  end;
  req_credits := REQ_CREDITS;
  crossbar.count := 0;
  undefine crossbar.entry;
  for s: Seq do
    window[s].valid := false;
    undefine window[s].seq;
  end;
  window_head := 0;
  window_count := 0;
  counter_entries := 0;
  add_queue := 0;
  request_channel.count := 0;
  undefine request_channel.entry;
  held.count := 0;
  undefine held.entry;
  rsp_credits := 0;
  expect_seq := 0;
end;

-- key ingress and dispatch

ruleset p: Part do
  rule "dispatch key"
    window_count < WINDOW & ctx_credits[p] > 0
  ==>
  var s: Seq;
      placed: boolean;
  begin
    s := (window_head + window_count) % WINDOW;
    if window[s].valid then
      error "reorder slot allocated while it holds a result";
    end;
    window_count := window_count + 1;
    ctx_credits[p] := ctx_credits[p] - 1;

    placed := false;
    for c: Ctx do
      if !placed & ctx[p][c].state = Free then
        ctx[p][c].state := Ready;
        ctx[p][c].seq := s;
        placed := true;
      end;
    end;
    if !placed then
      error "key dispatched to a partition with no free context";
    end;
  end;
end;

-- access engine

ruleset p: Part; c: Ctx do
  rule "partition sends READ"
    ctx[p][c].state = Ready & preq_credits[p] > 0
  ==>
  begin
    preq_credits[p] := preq_credits[p] - 1;
    if top_queue[p].count = PREQ_CREDITS then
      error "partition request without a queue slot";
    end;
    top_queue[p].entry[top_queue[p].count].ctx := c;
    top_queue[p].entry[top_queue[p].count].seq := ctx[p][c].seq;
    top_queue[p].count := top_queue[p].count + 1;
    ctx[p][c].state := Requested;
  end;
end;

-- request arbiter

ruleset p: Part do
  rule "arbiter sends READ"
    top_queue[p].count > 0 & req_credits > 0
  ==>
  var head: QueuedRead;
  begin
    head := top_queue[p].entry[0];
    for i := 0 to PREQ_CREDITS - 1 do
      if i + 1 < PREQ_CREDITS then
        top_queue[p].entry[i] := top_queue[p].entry[i + 1];
      end;
    end;
    undefine top_queue[p].entry[PREQ_CREDITS - 1];
    top_queue[p].count := top_queue[p].count - 1;
    preq_credits[p] := preq_credits[p] + 1;

    req_credits := req_credits - 1;
    PushRequest(false, p, head.ctx, head.seq);
  end;
end;

rule "arbiter sends ADD"
  add_queue > 0 & req_credits > 0
==>
var p: Part;
    c: Ctx;
    s: Seq;
begin
  undefine p;
  undefine c;
  undefine s;
  add_queue := add_queue - 1;
  req_credits := req_credits - 1;
  PushRequest(true, p, c, s);
end;

-- memory controller

rule "controller takes request"
  request_channel.count > 0 & (request_channel.entry[0].add | ControllerReads() < CONTROLLER_DEPTH)
==>
var r: Request;
begin
  r := request_channel.entry[0];
  PopRequest();
  if !r.add then
    if tag[r.part][r.ctx].state != Idle then
      error "second READ taken for a tag that has one outstanding";
    end;
    tag[r.part][r.ctx].state := Waiting;
    tag[r.part][r.ctx].seq := r.seq;
  end;
  if CONTROLLER_HOLDS_CREDITS then
    PushHeld(r.add, r.part, r.ctx);
  else
    ReturnRequestCredit();
  end;
end;

rule "controller returns held credit"
  held.count > 0 & held.entry[0].done
==>
begin
  for i := 0 to REQ_CREDITS - 1 do
    if i + 1 < REQ_CREDITS then
      held.entry[i] := held.entry[i + 1];
    end;
  end;
  undefine held.entry[REQ_CREDITS - 1];
  held.count := held.count - 1;
  ReturnRequestCredit();
end;

ruleset p: Part; c: Ctx do
  rule "controller sends beat 0"
    tag[p][c].state = Waiting & rsp_credits > 0 & (CONTROLLER_INTERLEAVES | !FirstBeatOpen())
  ==>
  begin
    rsp_credits := rsp_credits - 1;
    PushBeat(p, c, 0, tag[p][c].seq);
    tag[p][c].state := FirstSent;
  end;

  rule "controller sends beat 1"
    tag[p][c].state = FirstSent & rsp_credits > 0
  ==>
  begin
    rsp_credits := rsp_credits - 1;
    PushBeat(p, c, 1, tag[p][c].seq);
    tag[p][c].state := Idle;
    undefine tag[p][c].seq;
    if CONTROLLER_HOLDS_CREDITS then
      MarkHeldDone(p, c);
    end;
  end;
end;

-- response credits and crossbar

rule "top grants response credit"
  rsp_credits < RSP_CREDITS &
  forall p: Part do rsp_credits + HeadingTo(p) < rbuf_free[p] end
==>
begin
  rsp_credits := rsp_credits + 1;
end;

rule "crossbar delivers beat"
  crossbar.count > 0
==>
var b: ResponseBeat;
begin
  b := crossbar.entry[0];
  PopBeat();

  if Occupied(b.part) = RBUF_SLOTS then
    error "beat arrives at a partition with no free slot";
  end;
  if rbuf_free[b.part] = 0 then
    error "top delivers a beat against no free slot";
  end;
  rbuf_free[b.part] := rbuf_free[b.part] - 1;

  alias x: ctx[b.part][b.ctx] do
    if x.state != Requested then
      error "beat for a context with no outstanding read";
    end;
    if b.seq != x.seq then
      error "beat carries the data of another key";
    end;
    if rbuf[b.part][b.ctx] != b.beat then
      error "beat arrives out of order for its context";
    end;
  end;
  rbuf[b.part][b.ctx] := rbuf[b.part][b.ctx] + 1;
end;

-- compare engine
-- A bucket always leaves the buffer, and its context parks with its next read or its result.

ruleset p: Part; c: Ctx; again: boolean do
  rule "compare bucket"
    ctx[p][c].state = Requested & rbuf[p][c] = 2
  ==>
  begin
    rbuf[p][c] := 0;
    rbuf_free[p] := rbuf_free[p] + 2;
    if again then
      ctx[p][c].state := Ready;
    else
      ctx[p][c].state := Result;
    end;
  end;
end;

-- result sender and top result intake

ruleset p: Part; c: Ctx; use: CounterUse do
  rule "partition sends result"
    ctx[p][c].state = Result & pres_credits[p] > 0
  ==>
  begin
    pres_credits[p] := pres_credits[p] - 1;
    if result_in[p].count = PRES_CREDITS then
      error "result sent without a result credit";
    end;
    alias r: result_in[p].entry[result_in[p].count] do
      r.seq := ctx[p][c].seq;
      r.use := use;
    end;
    result_in[p].count := result_in[p].count + 1;

    ctx[p][c].state := Free;
    undefine ctx[p][c].seq;
    ctx_credits[p] := ctx_credits[p] + 1;
  end;
end;

-- A hit that needs an entry in a full table evicts one as an ADD, and waits while the ADD queue is full.

ruleset p: Part do
  rule "top takes result"
    result_in[p].count > 0 &
    (result_in[p].entry[0].use = Allocate -> (counter_entries < COUNTER_ENTRIES | add_queue < ADD_QUEUE))
  ==>
  var r: PartResult;
      slot: Seq;
  begin
    r := result_in[p].entry[0];
    for i := 0 to PRES_CREDITS - 1 do
      if i + 1 < PRES_CREDITS then
        result_in[p].entry[i] := result_in[p].entry[i + 1];
      end;
    end;
    undefine result_in[p].entry[PRES_CREDITS - 1];
    result_in[p].count := result_in[p].count - 1;
    pres_credits[p] := pres_credits[p] + 1;

    slot := r.seq;
    if !Allocated(slot) then
      error "result for a reorder slot that holds no key";
    end;
    if window[slot].valid then
      error "second result for one reorder slot";
    end;
    window[slot].valid := true;
    window[slot].seq := r.seq;

    if r.use = Merge & counter_entries = 0 then
      counter_entries := 1;
    end;
    if r.use = Allocate then
      if counter_entries < COUNTER_ENTRIES then
        counter_entries := counter_entries + 1;
      else
        add_queue := add_queue + 1;
      end;
    end;
  end;
end;

-- saturation, age and flush evictions
rule "counter evicts entry"
  counter_entries > 0 & add_queue < ADD_QUEUE
==>
begin
  counter_entries := counter_entries - 1;
  add_queue := add_queue + 1;
end;

-- reorder window and result port
-- The port may hold res_ready low for any time.

ruleset s: Seq do
  rule "result port takes head"
    Allocated(s) & window[s].valid & s = window_head
  ==>
  begin
    if window[s].seq != s then
      error "reorder slot holds the result of another key";
    end;
    if window[s].seq != expect_seq then
      error "result released out of key order";
    end;
    expect_seq := (expect_seq + 1) % WINDOW;
    window[s].valid := false;
    undefine window[s].seq;
    window_head := (window_head + 1) % WINDOW;
    window_count := window_count - 1;
  end;
end;

-- ownership

invariant "context credits match free contexts"
  forall p: Part do
    ctx_credits[p] = FreeContexts(p)
  end;

invariant "one outstanding read per tag"
  forall p: Part do forall c: Ctx do
    ReadsInFlight(p, c) = (ctx[p][c].state = Requested ? 1 : 0)
  end end;

invariant "request and result credits conserved"
  req_credits + request_channel.count + held.count = REQ_CREDITS &
  forall p: Part do
    preq_credits[p] + top_queue[p].count = PREQ_CREDITS &
    pres_credits[p] + result_in[p].count = PRES_CREDITS
  end;

invariant "response buffer slots conserved"
  forall p: Part do
    rbuf_free[p] + Occupied(p) = RBUF_SLOTS
  end;

invariant "every granted beat has a slot in every partition"
  forall p: Part do
    rsp_credits + HeadingTo(p) <= RBUF_SLOTS - Occupied(p)
  end;

invariant "reorder slots hold only keys in flight"
  forall s: Seq do
    window[s].valid -> Allocated(s)
  end;

-- progress

function Drained(): boolean;
begin
  return window_count = 0 & crossbar.count = 0 &
         request_channel.count = 0 & held.count = 0 &
         req_credits = REQ_CREDITS & counter_entries = 0 & add_queue = 0 &
         forall p: Part do
           ctx_credits[p] = CONTEXTS & top_queue[p].count = 0 & result_in[p].count = 0
         end;
end;

liveness "engine drains" Drained();
