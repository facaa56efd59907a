-- ============================================================================
-- sb_lookup_pipeline.m : cycle model of the lookup pipeline
-- ============================================================================

-- ---------------------------------------------------------------- fixes
const
  FIX_INTERLOCK_ALL_UPDATES : true;
  FIX_ATTACH_ON_FILL        : true;
  FIX_PARITY_POISONS        : true;
  FIX_POISON_LEAVES_MATCH   : true;
  FIX_TAG_WRITE_AT_ISSUE    : true;
  FIX_CLEAR_BEATS_FILL      : true;
  FIX_TAG_RESERVED_AT_L0    : true;
  FIX_COUNT_L3_ALLOCATION   : true;

-- ---------------------------------------------------------------- sizes
  NUM_LINES     : 2;
  NUM_OPS       : 3;
  NUM_TAGS      : 2;
  PREFETCH_CAP  : 2;
  NUM_PREFETCH  : 2;
  NUM_OTHER     : 1;
  NUM_PARITY    : 1;
  QUEUE_DEPTH   : 5;

type
  Line       : 0..NUM_LINES-1;
  OpIndex    : 0..NUM_OPS-1;
  OpCount    : 0..NUM_OPS;
  Tag        : 0..NUM_TAGS-1;
  WriteCount : 0..NUM_OPS;
  OtherCount : 0..NUM_OTHER;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  TagCount   : 0..NUM_TAGS;

  OpKind     : enum { DemandRead, DemandWrite, Invalidate, Prefetch };
  OpState    : enum { Queued, InPipe, Waiting, Done };

  LineData : record
    line   : Line;
    writes : WriteCount;
    others : OtherCount;
  end;

  Op : record
    kind       : OpKind;
    line       : Line;
    state      : OpState;
    tag        : Tag;
    need_write : WriteCount;
    need_other : OtherCount;
  end;

  Stage : record
    valid      : boolean;
    kind       : OpKind;
    line       : Line;
    op         : OpIndex;
    hit        : boolean;
    way_match  : boolean;
    match      : boolean;
    match_tag  : Tag;
    tag        : Tag;
    data       : LineData;
  end;

  Entry : record
    busy      : boolean;
    fetch     : boolean;
    line      : Line;
    prefetch  : boolean;
    poisoned  : boolean;
    answered  : boolean;
    data      : LineData;
  end;

  HostRequest : record
    write : boolean;
    line  : Line;
    tag   : Tag;
  end;

var
  ops             : array [OpIndex] of Op;
  accepted        : OpCount;
  fifo_head       : OpCount;
  writes_accepted : array [Line] of WriteCount;
  inv_taken       : array [Line] of OtherCount;
  inv_done        : array [Line] of OtherCount;

  candidate_valid : boolean;
  candidate_line  : Line;
  prefetches_done : 0..NUM_PREFETCH;

  l1              : Stage;
  l2              : Stage;
  l3              : Stage;
  l3_allocated    : boolean;
  l3_prefetch     : boolean;
  free_seen       : TagCount;
  prefetch_seen   : TagCount;
  tag_write_due   : boolean;
  tag_write_line  : Line;

  way_valid       : boolean;
  way_pending     : boolean;
  way_tag         : Line;
  way_data        : LineData;
  tag_seen        : Line;

  entries         : array [Tag] of Entry;
  fill_valid      : boolean;
  fill_tag        : Tag;
  response_gap    : 0..1;

  host_queue      : array [QueueIndex] of HostRequest;
  host_count      : QueueCount;
  memory          : array [Line] of LineData;
  inv_offered     : array [Line] of OtherCount;
  others_done     : OtherCount;
  parity_done     : 0..NUM_PARITY;

-- ---------------------------------------------------------------- helpers
procedure HostPush(write: boolean; line: Line; tag: Tag);
begin
  assert host_count < QUEUE_DEPTH "host request queue overflow";
  host_queue[host_count].write := write;
  host_queue[host_count].line := line;
  host_queue[host_count].tag := tag;
  host_count := host_count + 1;
end;

procedure Answer(index: OpIndex; data: LineData);
begin
  assert ops[index].state != Done "read answered twice";
  assert data.line = ops[index].line "read answered with another line";
  assert data.writes = ops[index].need_write "read misses an earlier write or sees a later one";
  assert data.others >= ops[index].need_other "read misses an invalidated write";
  ops[index].state := Done;
  undefine ops[index].tag;
  undefine ops[index].need_write;
  undefine ops[index].need_other;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function Live(t: Tag; line: Line): boolean;
begin
  return entries[t].busy & entries[t].fetch & entries[t].line = line
         & (!entries[t].poisoned | !FIX_POISON_LEAVES_MATCH);
end;

function PrefetchTags(): TagCount;
var count: TagCount;
begin
  count := 0;
  for t: Tag do
    if entries[t].busy then
      if entries[t].prefetch then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function FreeTags(): TagCount;
var count: TagCount;
begin
  count := 0;
  for t: Tag do
    if !entries[t].busy then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Every read takes a tag at L2, a hit for its reorder buffer write, so any read may allocate.
function MayAllocate(stage: Stage): 0..1;
begin
  if stage.valid & (stage.kind = DemandRead | stage.kind = Prefetch) then
    return 1;
  endif;
  return 0;
end;

function IsPrefetch(stage: Stage): 0..1;
begin
  if stage.valid & stage.kind = Prefetch then
    return 1;
  endif;
  return 0;
end;

-- The L1 compare result comes too late for the L0 admission, so a read in L1 blocks as if it allocates.
function Blocks(stage: Stage; compared: boolean): boolean;
begin
  if !stage.valid then
    return false;
  endif;
  if FIX_INTERLOCK_ALL_UPDATES then
    if compared & stage.kind = DemandRead then
      return !stage.hit;
    endif;
    return true;
  endif;
  return stage.kind = Prefetch;
end;

-- ---------------------------------------------------------------- emulator link
ruleset kind: OpKind; line: Line do
  rule "emulator request accepted"
    accepted < NUM_OPS & (kind = DemandRead | kind = DemandWrite)
  ==>
  begin
    ops[accepted].kind := kind;
    ops[accepted].line := line;
    ops[accepted].state := Queued;
    if kind = DemandRead then
      ops[accepted].need_write := writes_accepted[line];
      ops[accepted].need_other := inv_taken[line];
    else
      writes_accepted[line] := writes_accepted[line] + 1;
    endif;
    accepted := accepted + 1;
  endrule;
endruleset;

ruleset line: Line do
  rule "prefetch candidate offered"
    !candidate_valid & prefetches_done < NUM_PREFETCH
  ==>
  begin
    candidate_valid := true;
    candidate_line := line;
    prefetches_done := prefetches_done + 1;
  endrule;

  rule "other agent writes line"
    others_done < NUM_OTHER
  ==>
  begin
    memory[line].others := memory[line].others + 1;
    inv_offered[line] := inv_offered[line] + 1;
    others_done := others_done + 1;
  endrule;
endruleset;

rule "host takes request"
  host_count > 0
==>
var request: HostRequest;
begin
  request := host_queue[0];
  for i: QueueIndex do
    if i + 1 < host_count then
      host_queue[i] := host_queue[i + 1];
    endif;
  endfor;
  host_count := host_count - 1;
  undefine host_queue[host_count];

  if request.write then
    memory[request.line].writes := memory[request.line].writes + 1;
  else
    assert entries[request.tag].busy & !entries[request.tag].answered "host read for a free tag";
    entries[request.tag].answered := true;
    entries[request.tag].data := memory[request.line];
  endif;
end;

-- ---------------------------------------------------------------- core clock
ruleset response: 0..NUM_TAGS; parity: boolean do
  rule "core clock edge"
    (response = NUM_TAGS | (response_gap = 0 & entries[response].busy & entries[response].answered
                            & !(fill_valid & fill_tag = response)))
    & (!parity | (parity_done < NUM_PARITY & l1.valid))
  ==>
  var
    fill_now     : boolean;
    fill_install : boolean;
    filled       : Tag;
    fill_waiters : boolean;
    fill_data    : LineData;
    clear_way    : boolean;
    next         : Stage;
    admit        : boolean;
    t            : Tag;
    found        : boolean;
    idle         : array [Tag] of boolean;
    free_now     : TagCount;
    prefetch_now : TagCount;
    claimed      : 0..NUM_TAGS+1;
    read_room    : boolean;
    prefetch_room: boolean;
    allocated    : boolean;
    allocated_pf : boolean;
    valid_seen   : boolean;
    pending_seen : boolean;
    data_seen    : LineData;
  begin

    -- L1 flags
    -- The L1 compare uses the flags registered at the end of L0, so updates
    -- made by L2 or the fill buffer in the L1 cycle come too late for it.
    valid_seen := way_valid;
    pending_seen := way_pending;
    undefine data_seen;
    if way_valid then
      data_seen := way_data;
    endif;

    -- tag reservation at L0
    -- The counts are registered, so they are a cycle old and miss the
    -- allocation that L2 made in that cycle. The arbiter adds it from L3.
    for u: Tag do
      idle[u] := !entries[u].busy;
    endfor;
    free_now := FreeTags();
    prefetch_now := PrefetchTags();
    claimed := MayAllocate(l1) + MayAllocate(l2);
    if FIX_COUNT_L3_ALLOCATION & l3_allocated then
      claimed := claimed + 1;
    endif;
    read_room := free_seen > claimed | !FIX_TAG_RESERVED_AT_L0;
    prefetch_room := free_seen > claimed
                     & prefetch_seen + IsPrefetch(l1) + IsPrefetch(l2) + (l3_prefetch ? 1 : 0) < PREFETCH_CAP;
    allocated := false;
    allocated_pf := false;

    -- fill buffer write
    fill_now := false;
    fill_install := false;
    fill_waiters := false;
    clear_way := false;
    if fill_valid then
      t := fill_tag;
      fill_install := entries[t].prefetch & way_pending & !entries[t].poisoned;
      for i: OpIndex do
        if i < accepted then
          if ops[i].state = Waiting then
            if ops[i].tag = t then
              fill_waiters := true;
            endif;
          endif;
        endif;
      endfor;

      -- The fill waits while L1 drives the data macros or L3 writes the reorder buffer.
      if !(fill_install & l1.valid & l1.kind = DemandRead & way_valid & way_tag = l1.line)
         & !(fill_waiters & l3.valid & l3.kind = DemandRead & l3.hit) then
        fill_now := true;
      endif;
    endif;

    -- L3 reorder buffer write
    -- A hit tag is freed at once, although the RTL keeps it until the answer
    -- slot is loaded. An earlier release only frees tags sooner.
    if l3.valid then
      if l3.kind = DemandRead & l3.hit then
        Answer(l3.op, l3.data);
        undefine entries[l3.tag];
        entries[l3.tag].busy := false;
      endif;
    endif;

    if fill_now then
      for i: OpIndex do
        if i < accepted then
          if ops[i].state = Waiting then
            if ops[i].tag = t then
              Answer(i, entries[t].data);
            endif;
          endif;
        endif;
      endfor;
      if fill_install then
        way_valid := true;
        way_pending := false;
        way_data := entries[t].data;
        if !FIX_TAG_WRITE_AT_ISSUE then
          way_tag := entries[t].line;
        endif;
      endif;
      filled := t;
      fill_data := entries[t].data;
      undefine entries[t];
      entries[t].busy := false;
      fill_valid := false;
      undefine fill_tag;
    endif;

    -- L2 decide
    if l2.valid then
      switch l2.kind
      case DemandRead:
        if l2.hit then
          found := false;
          for u: Tag do
            if !found & idle[u] then
              found := true;
              t := u;
            endif;
          endfor;
          if !found then
            error "read finds no free tag at L2";
          endif;
          entries[t].busy := true;
          entries[t].fetch := false;
          entries[t].line := l2.line;
          entries[t].prefetch := false;
          entries[t].poisoned := false;
          entries[t].answered := false;
          l2.tag := t;
          allocated := true;
        elsif l2.match then
          t := l2.match_tag;
          if FIX_ATTACH_ON_FILL & fill_now & filled = t then
            -- The fill writes the reorder buffer for a read that attaches in its cycle.
            Answer(l2.op, fill_data);
          else
            if !entries[t].busy then
              error "read attaches to a tag whose fill has completed";
            endif;
            if entries[t].line != l2.line then
              error "read attaches to a tag of another line";
            endif;
            ops[l2.op].state := Waiting;
            ops[l2.op].tag := t;
          endif;
        else
          -- The tag was reserved at L0, so a miss never goes back.
          found := false;
          for u: Tag do
            if !found & idle[u] then
              found := true;
              t := u;
            endif;
          endfor;
          if !found then
            error "read finds no free tag at L2";
          endif;
          entries[t].busy := true;
          entries[t].fetch := true;
          entries[t].line := l2.line;
          entries[t].prefetch := false;
          entries[t].poisoned := false;
          entries[t].answered := false;
          ops[l2.op].state := Waiting;
          ops[l2.op].tag := t;
          HostPush(false, l2.line, t);
          allocated := true;
        endif;

      case DemandWrite, Invalidate:
        if l2.way_match then
          clear_way := true;
        endif;
        for u: Tag do
          if entries[u].busy then
            if entries[u].line = l2.line then
              entries[u].poisoned := true;
            endif;
          endif;
        endfor;
        if l2.kind = DemandWrite then
          HostPush(true, l2.line, 0);
          ops[l2.op].state := Done;
        else
          inv_done[l2.line] := inv_done[l2.line] + 1;
        endif;

      case Prefetch:
        if l2.way_match | l2.match | way_pending then
        else
          found := false;
          for u: Tag do
            if !found & idle[u] then
              found := true;
              t := u;
            endif;
          endfor;
          if !found then
            error "prefetch finds no free tag at L2";
          endif;
          allocated := true;
          allocated_pf := true;
          entries[t].busy := true;
          entries[t].fetch := true;
          entries[t].line := l2.line;
          entries[t].prefetch := true;
          entries[t].poisoned := false;
          entries[t].answered := false;
          way_valid := false;
          way_pending := true;
          undefine way_data;
          if FIX_TAG_WRITE_AT_ISSUE then
            tag_write_due := true;
            tag_write_line := l2.line;
          endif;
          HostPush(false, l2.line, t);
        endif;
      endswitch;
    endif;

    if clear_way then
      if FIX_CLEAR_BEATS_FILL | !(fill_now & fill_install) then
        way_valid := false;
        way_pending := false;
        undefine way_data;
      endif;
    endif;

    -- L1 compare
    undefine next;
    next.valid := false;
    if l1.valid then
      next := l1;
      if parity then
        -- A parity error reads as a miss and clears the way.
        next.hit := false;
        next.way_match := false;
        if way_pending & FIX_PARITY_POISONS then
          for u: Tag do
            if entries[u].busy then
              if entries[u].prefetch & !entries[u].poisoned then
                entries[u].poisoned := true;
              endif;
            endif;
          endfor;
        endif;
        way_valid := false;
        way_pending := false;
        undefine way_data;
        parity_done := parity_done + 1;
      else
        next.way_match := (valid_seen | pending_seen) & tag_seen = l1.line;
        next.hit := valid_seen & tag_seen = l1.line;
        if next.hit & l1.kind = DemandRead then
          next.data := data_seen;
        endif;
      endif;
      next.match := false;
      for u: Tag do
        if !next.match & Live(u, l1.line) then
          next.match := true;
          next.match_tag := u;
        endif;
      endfor;
    endif;
    l3 := l2;
    if l3.valid & !(l3.kind = DemandRead & l3.hit) then
      ClearStage(l3);
    endif;
    l3_allocated := allocated;
    l3_prefetch := allocated_pf;
    l2 := next;
    if !l2.valid then
      ClearStage(l2);
    else
      if !l2.hit | l2.kind != DemandRead then
        undefine l2.data;
      endif;
      if !l2.match then
        undefine l2.match_tag;
      endif;
    endif;

    -- L0 arbiter and tag write
    ClearStage(next);
    admit := !Blocks(l1, false) & !Blocks(l2, true) & !Blocks(l3, true);
    if tag_write_due then
      way_tag := tag_write_line;
      tag_write_due := false;
      undefine tag_write_line;
    elsif admit then
      if fifo_head < accepted & (ops[fifo_head].kind != DemandRead | read_room) then
        next.valid := true;
        next.kind := ops[fifo_head].kind;
        next.line := ops[fifo_head].line;
        next.op := fifo_head;
        fifo_head := fifo_head + 1;
      elsif exists l: Line do inv_offered[l] > inv_taken[l] endexists then
        next.valid := true;
        next.kind := Invalidate;
        for l: Line do
          if inv_offered[l] > inv_taken[l] then
            next.line := l;
          endif;
        endfor;
        inv_taken[next.line] := inv_taken[next.line] + 1;
      elsif candidate_valid & prefetch_room then
        next.valid := true;
        next.kind := Prefetch;
        next.line := candidate_line;
        candidate_valid := false;
        undefine candidate_line;
      endif;
    endif;
    if next.valid & next.kind = DemandRead then
      ops[next.op].state := InPipe;
    endif;
    l1 := next;
    tag_seen := way_tag;
    free_seen := free_now;
    prefetch_seen := prefetch_now;

    -- host response into the fill buffer
    response_gap := 0;
    if response != NUM_TAGS then
      if fill_valid then
        error "fill buffer full when a response completes";
      endif;
      fill_valid := true;
      fill_tag := response;
      response_gap := 1;
    endif;
  endrule;
endruleset;

-- ---------------------------------------------------------------- quiescence
rule "all traffic done"
  accepted = NUM_OPS & fifo_head = accepted
  & forall i: OpIndex do ops[i].state = Done endforall
  & forall t: Tag do !entries[t].busy endforall
  & !l1.valid & !l2.valid & !l3.valid & !fill_valid & !tag_write_due & !candidate_valid
  & host_count = 0
  & forall l: Line do inv_offered[l] = inv_taken[l] endforall
==>
begin
  -- Returning to the start closes the graph, so the end of a run is not taken for a deadlock.
  undefine ops;
  accepted := 0;
  fifo_head := 0;
  for l: Line do
    writes_accepted[l] := 0;
    inv_taken[l] := 0;
    inv_done[l] := 0;
    inv_offered[l] := 0;
    memory[l].line := l;
    memory[l].writes := 0;
    memory[l].others := 0;
  endfor;
  prefetches_done := 0;
  others_done := 0;
  parity_done := 0;
  l3_allocated := false;
  l3_prefetch := false;
  free_seen := NUM_TAGS;
  prefetch_seen := 0;
  way_valid := false;
  way_pending := false;
  way_tag := 0;
  tag_seen := 0;
  undefine way_data;
  response_gap := 0;
end;

startstate "reset"
begin
  undefine ops;
  accepted := 0;
  fifo_head := 0;
  for l: Line do
    writes_accepted[l] := 0;
    inv_taken[l] := 0;
    inv_done[l] := 0;
    inv_offered[l] := 0;
    memory[l].line := l;
    memory[l].writes := 0;
    memory[l].others := 0;
  endfor;
  candidate_valid := false;
  undefine candidate_line;
  prefetches_done := 0;
  ClearStage(l1);
  ClearStage(l2);
  ClearStage(l3);
  l3_allocated := false;
  l3_prefetch := false;
  free_seen := NUM_TAGS;
  prefetch_seen := 0;
  tag_write_due := false;
  undefine tag_write_line;
  way_valid := false;
  way_pending := false;
  way_tag := 0;
  tag_seen := 0;
  undefine way_data;
  for t: Tag do
    undefine entries[t];
    entries[t].busy := false;
  endfor;
  fill_valid := false;
  undefine fill_tag;
  response_gap := 0;
  undefine host_queue;
  host_count := 0;
  others_done := 0;
  parity_done := 0;
end;

-- ---------------------------------------------------------------- ownership and data
invariant "one live entry per line"
  forall a: Tag do forall b: Tag do
    (a != b & entries[a].busy & entries[b].busy & entries[a].fetch & entries[b].fetch
     & entries[a].line = entries[b].line)
      -> (entries[a].poisoned | entries[b].poisoned)
  endforall endforall;

invariant "pending way has a live prefetch owner"
  way_pending ->
    exists t: Tag do entries[t].busy & entries[t].prefetch & !entries[t].poisoned endexists;

invariant "valid way holds its own line"
  way_valid -> (way_data.line = way_tag);

invariant "valid way holds current data"
  way_valid ->
    (way_data.writes = memory[way_data.line].writes
     & (way_data.others = memory[way_data.line].others
        | inv_done[way_data.line] < inv_offered[way_data.line]));

invariant "prefetch tags within cap"
  PrefetchTags() <= PREFETCH_CAP;
