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

-- ---------------------------------------------------------------- sizes
  NUM_LINES     : 2;
  NUM_OPS       : 3;
  NUM_TAGS      : 2;
  PREFETCH_CAP  : 2;
  NUM_PREFETCH  : 2;
  NUM_OTHER     : 1;
  NUM_PARITY    : 1;
  QUEUE_DEPTH   : 5;
  REPLAY_DEPTH  : 2;

type
  Line       : 0..NUM_LINES-1;
  OpIndex    : 0..NUM_OPS-1;
  OpCount    : 0..NUM_OPS;
  Tag        : 0..NUM_TAGS-1;
  WriteCount : 0..NUM_OPS;
  OtherCount : 0..NUM_OTHER;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  ReplayIndex: 0..REPLAY_DEPTH-1;
  ReplayCount: 0..REPLAY_DEPTH;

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
    data       : LineData;
  end;

  Entry : record
    busy      : boolean;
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

  replay          : array [ReplayIndex] of OpIndex;
  replay_count    : ReplayCount;
  candidate_valid : boolean;
  candidate_line  : Line;
  prefetches_done : 0..NUM_PREFETCH;

  l1              : Stage;
  l2              : Stage;
  l3              : Stage;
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

procedure PushReplay(index: OpIndex);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count] := index;
  replay_count := replay_count + 1;
  ops[index].state := Queued;
end;

function Live(t: Tag; line: Line): boolean;
begin
  return entries[t].busy & entries[t].line = line
         & (!entries[t].poisoned | !FIX_POISON_LEAVES_MATCH);
end;

function PrefetchTags(): 0..NUM_TAGS;
var count: 0..NUM_TAGS;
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
  begin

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
    if l3.valid then
      if l3.kind = DemandRead & l3.hit then
        Answer(l3.op, l3.data);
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
          found := false;
          for u: Tag do
            if !found & !entries[u].busy then
              found := true;
              t := u;
            endif;
          endfor;
          if found then
            entries[t].busy := true;
            entries[t].line := l2.line;
            entries[t].prefetch := false;
            entries[t].poisoned := false;
            entries[t].answered := false;
            ops[l2.op].state := Waiting;
            ops[l2.op].tag := t;
            HostPush(false, l2.line, t);
          else
            PushReplay(l2.op);
          endif;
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
        if l2.way_match | l2.match | way_pending | PrefetchTags() >= PREFETCH_CAP then
        else
          found := false;
          for u: Tag do
            if !found & !entries[u].busy then
              found := true;
              t := u;
            endif;
          endfor;
          if found then
            entries[t].busy := true;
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
        next.way_match := (way_valid | way_pending) & tag_seen = l1.line;
        next.hit := way_valid & tag_seen = l1.line;
        if next.hit & l1.kind = DemandRead then
          next.data := way_data;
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
      if replay_count > 0 then
        next.valid := true;
        next.kind := DemandRead;
        next.op := replay[0];
        next.line := ops[replay[0]].line;
        if replay_count > 1 then
          replay[0] := replay[1];
        else
          undefine replay[0];
        endif;
        undefine replay[1];
        replay_count := replay_count - 1;
      elsif fifo_head < accepted then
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
      elsif candidate_valid then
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
  accepted = NUM_OPS & fifo_head = accepted & replay_count = 0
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
  undefine replay;
  replay_count := 0;
  candidate_valid := false;
  undefine candidate_line;
  prefetches_done := 0;
  ClearStage(l1);
  ClearStage(l2);
  ClearStage(l3);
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
    (a != b & entries[a].busy & entries[b].busy & entries[a].line = entries[b].line)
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
