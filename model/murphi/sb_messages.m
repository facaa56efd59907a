-- ============================================================================
-- sb_messages.m : message model of line coherence and order
-- ============================================================================

-- ---------------------------------------------------------------- fixes
const
  FIX_POISON_LEAVES_MATCH : true;
  FIX_ATTACH_PROMOTES     : true;

-- ---------------------------------------------------------------- sizes
  NUM_OPS       : 3;
  NUM_TAGS      : 2;
  PREFETCH_CAP  : 1;
  NUM_PREFETCH  : 2;
  NUM_OTHER     : 1;
  NUM_ERRORS    : 1;
  QUEUE_DEPTH   : 5;

type
  OpIndex    : 0..NUM_OPS-1;
  OpCount    : 0..NUM_OPS;
  Tag        : 0..NUM_TAGS-1;
  WriteCount : 0..NUM_OPS;
  OtherCount : 0..NUM_OTHER;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;

  OpKind     : enum { Read, Write };
  OpState    : enum { Queued, Waiting, Done };
  WayState   : enum { Invalid, Pending, Valid };
  HostKind   : enum { HostRead, HostWrite };

  LineData : record
    writes : WriteCount;
    others : OtherCount;
  end;

  Op : record
    kind       : OpKind;
    state      : OpState;
    tag        : Tag;
    need_write : WriteCount;
    need_other : OtherCount;
  end;

  Entry : record
    busy      : boolean;
    prefetch  : boolean;
    poisoned  : boolean;
    sent      : boolean;
    answered  : boolean;
    failed    : boolean;
    data      : LineData;
  end;

  HostRequest : record
    kind : HostKind;
    tag  : Tag;
  end;

  Queue : record
    count : QueueCount;
    slot  : array [QueueIndex] of HostRequest;
  end;

var
  ops            : array [OpIndex] of Op;
  accepted       : OpCount;
  processed      : OpCount;
  writes_accepted: WriteCount;

  way_state      : WayState;
  way_tag        : Tag;
  way_data       : LineData;

  entries        : array [Tag] of Entry;
  demand_queue   : Queue;
  prefetch_queue : Queue;

  memory         : LineData;
  inv_offered    : OtherCount;
  inv_taken      : OtherCount;
  others_done    : OtherCount;
  prefetches_done: 0..NUM_PREFETCH;
  errors_done    : 0..NUM_ERRORS;

-- ---------------------------------------------------------------- queues
procedure Push(var queue: Queue; kind: HostKind; tag: Tag);
begin
  assert queue.count < QUEUE_DEPTH "host request queue overflow";
  queue.slot[queue.count].kind := kind;
  queue.slot[queue.count].tag := tag;
  queue.count := queue.count + 1;
end;

procedure Remove(var queue: Queue; position: QueueIndex);
begin
  for i: QueueIndex do
    if i >= position & i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

-- ---------------------------------------------------------------- lookups
function MatchEntry(): Tag;
begin
  for t: Tag do
    if entries[t].busy & (!entries[t].poisoned | !FIX_POISON_LEAVES_MATCH) then
      return t;
    endif;
  endfor;
  return 0;
end;

function HasMatch(): boolean;
begin
  for t: Tag do
    if entries[t].busy & (!entries[t].poisoned | !FIX_POISON_LEAVES_MATCH) then
      return true;
    endif;
  endfor;
  return false;
end;

function HasFreeTag(): boolean;
begin
  return exists t: Tag do !entries[t].busy endexists;
end;

function FreeTag(): Tag;
begin
  for t: Tag do
    if !entries[t].busy then
      return t;
    endif;
  endfor;
  return 0;
end;

function PrefetchTags(): 0..NUM_TAGS;
var count: 0..NUM_TAGS;
begin
  count := 0;
  for t: Tag do
    if entries[t].busy & entries[t].prefetch then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- ---------------------------------------------------------------- answers
procedure Answer(index: OpIndex; data: LineData; failed: boolean);
begin
  if !failed then
    assert data.writes = ops[index].need_write "read misses an earlier write or sees a later one";
    assert data.others >= ops[index].need_other "read misses an invalidated write";
  endif;
  ops[index].state := Done;
  undefine ops[index].tag;
  undefine ops[index].need_write;
  undefine ops[index].need_other;
end;

procedure ClearLine();
begin
  switch way_state
  case Invalid:
  case Pending, Valid:
    way_state := Invalid;
    undefine way_tag;
    undefine way_data;
  endswitch;

  for t: Tag do
    if entries[t].busy then
      entries[t].poisoned := true;
    endif;
  endfor;
end;

-- ---------------------------------------------------------------- emulator link
ruleset kind: OpKind do
  rule "emulator request accepted"
    accepted < NUM_OPS
  ==>
  begin
    ops[accepted].kind := kind;
    ops[accepted].state := Queued;
    if kind = Read then
      ops[accepted].need_write := writes_accepted;
      ops[accepted].need_other := inv_taken;
    else
      writes_accepted := writes_accepted + 1;
    endif;
    accepted := accepted + 1;
  endrule;
endruleset;

-- ---------------------------------------------------------------- core lookup
rule "core takes demand write"
  processed < accepted & ops[processed].kind = Write
==>
begin
  ClearLine();
  Push(demand_queue, HostWrite, 0);
  ops[processed].state := Done;
  processed := processed + 1;
end;

rule "core takes demand read"
  processed < accepted & ops[processed].kind = Read
  & (way_state = Valid | HasMatch() | HasFreeTag())
==>
var t: Tag;
begin
  if way_state = Valid then
    Answer(processed, way_data, false);

  elsif HasMatch() then
    t := MatchEntry();
    ops[processed].state := Waiting;
    ops[processed].tag := t;
    if FIX_ATTACH_PROMOTES & entries[t].prefetch & !entries[t].sent then
      for i: QueueIndex do
        if i < prefetch_queue.count then
          if prefetch_queue.slot[i].tag = t then
            Remove(prefetch_queue, i);
            Push(demand_queue, HostRead, t);
          endif;
        endif;
      endfor;
    endif;

  else
    t := FreeTag();
    entries[t].busy := true;
    entries[t].prefetch := false;
    entries[t].poisoned := false;
    entries[t].sent := false;
    entries[t].answered := false;
    ops[processed].state := Waiting;
    ops[processed].tag := t;
    Push(demand_queue, HostRead, t);
  endif;
  processed := processed + 1;
end;

rule "core takes host invalidate"
  inv_offered > inv_taken
==>
begin
  ClearLine();
  inv_taken := inv_taken + 1;
end;

rule "prefetch issue"
  prefetches_done < NUM_PREFETCH & way_state = Invalid & !HasMatch()
  & HasFreeTag() & PrefetchTags() < PREFETCH_CAP
==>
var t: Tag;
begin
  t := FreeTag();
  entries[t].busy := true;
  entries[t].prefetch := true;
  entries[t].poisoned := false;
  entries[t].sent := false;
  entries[t].answered := false;
  way_state := Pending;
  way_tag := t;
  Push(prefetch_queue, HostRead, t);
  prefetches_done := prefetches_done + 1;
end;

-- ---------------------------------------------------------------- host
procedure HostServe(request: HostRequest; failed: boolean);
begin
  switch request.kind
  case HostWrite:
    memory.writes := memory.writes + 1;
  case HostRead:
    if !entries[request.tag].busy | entries[request.tag].sent then
      error "host read for a tag that is free or already sent";
    endif;
    entries[request.tag].sent := true;
    entries[request.tag].answered := true;
    entries[request.tag].failed := failed;
    entries[request.tag].data := memory;
  endswitch;
end;

ruleset failed: boolean do
  rule "host takes request"
    (demand_queue.count > 0 | prefetch_queue.count > 0)
    & (!failed | errors_done < NUM_ERRORS)
  ==>
  begin
    -- Demand reads and writes go ahead of waiting prefetch reads.
    if demand_queue.count > 0 then
      HostServe(demand_queue.slot[0], failed);
      Remove(demand_queue, 0);
    else
      HostServe(prefetch_queue.slot[0], failed);
      Remove(prefetch_queue, 0);
    endif;
    if failed then
      errors_done := errors_done + 1;
    endif;
  endrule;
endruleset;

rule "other agent writes line"
  others_done < NUM_OTHER
==>
begin
  memory.others := memory.others + 1;
  inv_offered := inv_offered + 1;
  others_done := others_done + 1;
end;

ruleset t: Tag do
  rule "host response"
    entries[t].busy & entries[t].answered
  ==>
  begin
    for i: OpIndex do
      if i < accepted then
        if ops[i].state = Waiting then
          if ops[i].tag = t then
            Answer(i, entries[t].data, entries[t].failed);
          endif;
        endif;
      endif;
    endfor;

    switch way_state
    case Pending:
      if way_tag = t then
        if entries[t].poisoned then
          error "pending way owned by a poisoned tag";
        endif;
        if entries[t].failed then
          way_state := Invalid;
          undefine way_tag;
        else
          way_state := Valid;
          way_data := entries[t].data;
          undefine way_tag;
        endif;
      endif;
    case Invalid, Valid:
      if entries[t].prefetch & !entries[t].poisoned then
        error "prefetch fill finds its way neither pending nor cleared";
      endif;
    endswitch;

    undefine entries[t];
    entries[t].busy := false;
  endrule;
endruleset;

-- ---------------------------------------------------------------- quiescence
rule "all traffic done"
  accepted = NUM_OPS & processed = accepted
  & forall i: OpIndex do ops[i].state = Done endforall
  & forall t: Tag do !entries[t].busy endforall
  & demand_queue.count = 0 & prefetch_queue.count = 0
  & inv_offered = inv_taken
==>
begin
  -- Returning to the start closes the graph, so the end of a run is not taken for a deadlock.
  clear ops;
  undefine ops;
  accepted := 0;
  processed := 0;
  writes_accepted := 0;
  way_state := Invalid;
  undefine way_tag;
  undefine way_data;
  for t: Tag do
    undefine entries[t];
    entries[t].busy := false;
  endfor;
  clear demand_queue;
  undefine demand_queue.slot;
  clear prefetch_queue;
  undefine prefetch_queue.slot;
  memory.writes := 0;
  memory.others := 0;
  inv_offered := 0;
  inv_taken := 0;
  others_done := 0;
  prefetches_done := 0;
  errors_done := 0;
end;

startstate "reset"
begin
  undefine ops;
  accepted := 0;
  processed := 0;
  writes_accepted := 0;
  way_state := Invalid;
  undefine way_tag;
  undefine way_data;
  for t: Tag do
    undefine entries[t];
    entries[t].busy := false;
  endfor;
  demand_queue.count := 0;
  undefine demand_queue.slot;
  prefetch_queue.count := 0;
  undefine prefetch_queue.slot;
  memory.writes := 0;
  memory.others := 0;
  inv_offered := 0;
  inv_taken := 0;
  others_done := 0;
  prefetches_done := 0;
  errors_done := 0;
end;

-- ---------------------------------------------------------------- ownership
invariant "one live entry per line"
  forall a: Tag do forall b: Tag do
    (a != b & entries[a].busy & entries[b].busy) -> (entries[a].poisoned | entries[b].poisoned)
  endforall endforall;

invariant "pending way has one live prefetch owner"
  way_state = Pending ->
    (entries[way_tag].busy & entries[way_tag].prefetch & !entries[way_tag].poisoned);

invariant "live prefetch owns the pending way"
  forall t: Tag do
    (entries[t].busy & entries[t].prefetch & !entries[t].poisoned) ->
      (way_state = Pending & way_tag = t)
  endforall;

invariant "valid way holds current data"
  way_state = Valid ->
    (way_data.writes = memory.writes
     & (way_data.others = memory.others | inv_taken < inv_offered));

invariant "prefetch tags within cap"
  PrefetchTags() <= PREFETCH_CAP;
