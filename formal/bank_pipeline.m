-- ============================================================================
-- bank_pipeline.m
-- One bank's lookup pipeline, cycle by cycle
-- ============================================================================

const
  SET_COUNT        : 2;
  GROUP_COUNT      : 2;
  TAG_COUNT        : 3;
  OTHER_TAG_COUNT  : 1;
  QUEUE_DEPTH      : 2;
  DEFERRED_DEPTH   : 1;
  INVALIDATE_DEPTH : 2;
  WAKE_CYCLES      : 2;

  -- The progress check doubles the run time, so it runs in its own
  -- configuration with one back-invalidation entry.
  CHECK_PROGRESS   : false;

  -- Design switches
  SAME_SET_ORDER         : true;
  RESERVE_DEFERRED       : true;
  PENDING_WRITE_ACCESSED : true;

type
  Set          : 0..SET_COUNT-1;
  Group        : 0..GROUP_COUNT-1;
  Tag          : 0..TAG_COUNT-1;
  QueueSlot    : 0..QUEUE_DEPTH-1;
  QueueFill    : 0..QUEUE_DEPTH;
  DeferredSlot : 0..DEFERRED_DEPTH-1;
  DeferredFill : 0..DEFERRED_DEPTH;
  InvalidateSlot : 0..INVALIDATE_DEPTH-1;
  InvalidateFill : 0..INVALIDATE_DEPTH;
  WakeTimer    : 1..WAKE_CYCLES;

  Opcode     : enum { READ_SHARED, INVALIDATE };
  Power      : enum { AWAKE, ASLEEP, WAKING };
  SlotKind   : enum { SLOT_EMPTY, SLOT_READ, SLOT_WRITE };

  GroupMask  : array [Group] of boolean;

  Content : record
    valid : boolean;
    tag   : Tag;
  end;

  Row : array [Group] of Content;

  Request : record
    set    : Set;
    tag    : Tag;
    opcode : Opcode;
  end;

  -- Issue register beside the macros, holding a read or a write
  Issue : record
    kind       : SlotKind;
    request    : Request;
    read       : GroupMask;
    reserved   : boolean;
    overtook   : boolean;
    group      : Group;
    content    : Content;
  end;

  -- Array and compare stage registers
  Stage : record
    valid    : boolean;
    request  : Request;
    read     : GroupMask;
    reserved : boolean;
    overtook : boolean;
    row      : Row;
  end;

  Deferred : record
    set     : Set;
    group   : Group;
    content : Content;
  end;

  Line : record
    set : Set;
    tag : Tag;
  end;

  -- Nondeterministic inputs of one cycle
  Arrival : 0..(TAG_COUNT + (SET_COUNT - 1) * OTHER_TAG_COUNT) * 2;

var
  macro        : array [Set] of Row;
  occupancy    : array [Set] of GroupMask;

  queue        : array [QueueSlot] of Request;
  queue_fill   : QueueFill;

  issue        : Issue;
  array_stage  : Stage;
  compare_stage: Stage;

  deferred      : array [DeferredSlot] of Deferred;
  deferred_fill : DeferredFill;
  deferred_held : DeferredFill;

  invalidate        : array [InvalidateSlot] of Line;
  invalidate_fill   : InvalidateFill;
  invalidate_held   : InvalidateFill;

  power        : array [Group] of Power;
  wake_timer   : array [Group] of WakeTimer;
  accessed     : GroupMask;

  -- Sequential filter in merge order
  golden       : array [Set] of array [Tag] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function allocates(opcode : Opcode) : boolean;
begin
  return opcode = READ_SHARED;
end;

function line_pending(s : Set; t : Tag) : boolean;
begin
  return exists i : InvalidateSlot do
    i < invalidate_fill & invalidate[i].set = s & invalidate[i].tag = t
  endexists;
end;

function older_same_set(i : QueueSlot) : boolean;
begin
  return exists j : QueueSlot do j < i & queue[j].set = queue[i].set endexists;
end;

function needs_sleeping(s : Set) : boolean;
begin
  return exists g : Group do occupancy[s][g] & power[g] != AWAKE endexists;
end;

-- A parked request keeps its groups awake and waking
function parked_need(g : Group) : boolean;
begin
  return exists i : QueueSlot do
    i < queue_fill & !older_same_set(i)
    & occupancy[queue[i].set][g] & power[g] != AWAKE
  endexists;
end;

function inflight_read(g : Group) : boolean;
begin
  return (issue.kind = SLOT_READ & issue.read[g])
       | (array_stage.valid & array_stage.read[g])
       | (compare_stage.valid & compare_stage.read[g]);
end;

function pending_write(g : Group) : boolean;
begin
  return (issue.kind = SLOT_WRITE & issue.group = g)
       | exists i : DeferredSlot do i < deferred_fill & deferred[i].group = g endexists;
end;

function in_deferred(s : Set) : boolean;
begin
  return exists i : DeferredSlot do i < deferred_fill & deferred[i].set = s endexists;
end;

function in_flight(s : Set) : boolean;
begin
  return (issue.kind = SLOT_READ & issue.request.set = s)
       | (array_stage.valid & array_stage.request.set = s)
       | (compare_stage.valid & compare_stage.request.set = s);
end;

-- Contents of a way once its decided writes have reached the macro
function pending_content(s : Set; g : Group) : Content;
begin
  if issue.kind = SLOT_WRITE & issue.request.set = s & issue.group = g then
    return issue.content;
  endif;
  for i : DeferredSlot do
    if i < deferred_fill & deferred[i].set = s & deferred[i].group = g then
      return deferred[i].content;
    endif;
  endfor;
  return macro[s][g];
end;

function pending_valid(s : Set; g : Group) : boolean;
var content : Content;
begin
  content := pending_content(s, g);
  return content.valid;
end;

function pending_holds(s : Set; g : Group; t : Tag) : boolean;
var content : Content;
begin
  content := pending_content(s, g);
  return content.valid & content.tag = t;
end;

function free_read_way(g : Group) : boolean;
begin
  return compare_stage.read[g] & !compare_stage.row[g].valid;
end;

function has_free_read_way() : boolean;
begin
  return exists g : Group do free_read_way(g) endexists;
end;

function free_sleeping_way(g : Group) : boolean;
begin
  return !compare_stage.read[g] & !occupancy[compare_stage.request.set][g];
end;

function merge_hits() : boolean;
begin
  return exists g : Group do
    compare_stage.read[g] & compare_stage.row[g].valid
    & compare_stage.row[g].tag = compare_stage.request.tag
  endexists;
end;

-- The merge choice is free among equal candidates. It is pinned to group 0
-- wherever the merge has no choice, to avoid duplicate transitions.
function choice_allowed(choice : Group) : boolean;
begin
  if !compare_stage.valid | !allocates(compare_stage.request.opcode) | merge_hits() then
    return choice = 0;
  endif;
  if has_free_read_way() then
    return free_read_way(choice);
  endif;
  if exists g : Group do free_sleeping_way(g) endexists then
    return free_sleeping_way(choice);
  endif;
  return compare_stage.read[choice] & compare_stage.row[choice].valid;
end;

-- Set 0 sees TAG_COUNT lines, enough to evict, and every other set sees
-- OTHER_TAG_COUNT lines.
function decode(arrival : Arrival) : Request;
var request : Request;
var line : 0..TAG_COUNT + (SET_COUNT - 1) * OTHER_TAG_COUNT;
begin
  request.opcode := (arrival - 1) % 2 = 0 ? READ_SHARED : INVALIDATE;
  line := (arrival - 1) / 2;
  if line < TAG_COUNT then
    request.set := 0;
    request.tag := line;
  else
    request.set := 1 + (line - TAG_COUNT) / OTHER_TAG_COUNT;
    request.tag := (line - TAG_COUNT) % OTHER_TAG_COUNT;
  endif;
  return request;
end;

procedure clear_issue();
begin
  issue.kind := SLOT_EMPTY;
  undefine issue.request;
  undefine issue.read;
  undefine issue.reserved;
  undefine issue.overtook;
  undefine issue.group;
  undefine issue.content;
end;

procedure clear_stage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.request;
  undefine stage.read;
  undefine stage.reserved;
  undefine stage.overtook;
  undefine stage.row;
end;

procedure write_slot(s : Set; g : Group; content : Content);
begin
  issue.kind := SLOT_WRITE;
  issue.request.set := s;
  issue.group := g;
  issue.content := content;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after initialization"
  for s : Set do
    for g : Group do
      macro[s][g].valid := false;
      undefine macro[s][g].tag;
      occupancy[s][g] := false;
    endfor;
    for t : Tag do golden[s][t] := false; endfor;
  endfor;

  undefine queue;
  queue_fill := 0;
  clear_issue();
  clear_stage(array_stage);
  clear_stage(compare_stage);

  undefine deferred;
  deferred_fill := 0;
  deferred_held := 0;
  undefine invalidate;
  invalidate_fill := 0;
  invalidate_held := 0;

  for g : Group do
    power[g] := AWAKE;
    undefine wake_timer[g];
    accessed[g] := false;
  endfor;
endstartstate;

-- ============================================================================
-- One clock edge
-- ============================================================================

ruleset arrival : Arrival; interval_end : boolean; choice : Group do

rule "clock"
  (arrival = 0 | queue_fill < QUEUE_DEPTH)
  & choice_allowed(choice)
==>
var
  sleep_now    : GroupMask;
  wake_now     : GroupMask;
  deferred_wake: GroupMask;
  awake_before : GroupMask;
  merge_write  : boolean;
  write_group  : Group;
  write_content: Content;
  old_issue    : Issue;
  tracked_before  : array [Set] of boolean;
  invalidate_used : InvalidateFill;
  deferred_used   : DeferredFill;
  old_array    : Stage;
  old_compare  : Stage;
  selected     : QueueFill;
  request      : Request;
  hit          : boolean;
  victim       : Tag;
begin
  -- Sleep decision on the state before the edge
  for g : Group do
    awake_before[g] := (power[g] = AWAKE);
    sleep_now[g] := interval_end & power[g] != ASLEEP
                  & !accessed[g] & !parked_need(g) & !inflight_read(g)
                  & !(PENDING_WRITE_ACCESSED & pending_write(g));
  endfor;

  old_issue := issue;
  for s : Set do tracked_before[s] := in_flight(s); endfor;
  invalidate_used := invalidate_fill + invalidate_held;
  deferred_used := deferred_fill + deferred_held;
  old_array := array_stage;
  old_compare := compare_stage;
  merge_write := false;
  for g : Group do deferred_wake[g] := false; endfor;

  -- Merge
  if old_compare.valid then
    alias s : old_compare.request.set; t : old_compare.request.tag do
      if old_compare.overtook then
        error "result out of acceptance order within a set";
      endif;
      for g : Group do
        if !old_compare.read[g] & macro[s][g].valid & macro[s][g].tag = t then
          error "lookup skipped a group holding its line";
        endif;
      endfor;

      hit := merge_hits();
      if hit != golden[s][t] then
        error "result differs from the filter in merge order";
      endif;

      switch old_compare.request.opcode
      case READ_SHARED:
        if !hit then
          golden[s][t] := true;
          write_content.valid := true;
          write_content.tag := t;
          if has_free_read_way() | !free_sleeping_way(choice) then
            if compare_stage.row[choice].valid then
              victim := compare_stage.row[choice].tag;
              golden[s][victim] := false;
              assert old_compare.reserved "eviction without a reserved invalidation";
              invalidate[invalidate_fill].set := s;
              invalidate[invalidate_fill].tag := victim;
              invalidate_fill := invalidate_fill + 1;
            endif;
            merge_write := true;
            write_group := choice;
            occupancy[s][choice] := true;
          else
            if RESERVE_DEFERRED then
              assert old_compare.reserved "deferred write without a reservation";
            elsif deferred_fill = DEFERRED_DEPTH then
              error "deferred-write store overflow";
            endif;
            deferred[deferred_fill].set := s;
            deferred[deferred_fill].group := choice;
            deferred[deferred_fill].content := write_content;
            deferred_fill := deferred_fill + 1;
            occupancy[s][choice] := true;
            deferred_wake[choice] := true;
          endif;
        endif;
      case INVALIDATE:
        if hit then
          golden[s][t] := false;
          for g : Group do
            if old_compare.read[g] & old_compare.row[g].valid & old_compare.row[g].tag = t then
              merge_write := true;
              write_group := g;
              write_content.valid := false;
              undefine write_content.tag;
              occupancy[s][g] := false;
            endif;
          endfor;
        endif;
      endswitch;

      -- Reservations end at merge, used or not
      if old_compare.reserved then
        invalidate_held := invalidate_held - 1;
        if RESERVE_DEFERRED then
          deferred_held := deferred_held - 1;
        endif;
      endif;
    endalias;
  endif;

  -- Macro samples the issue register
  clear_stage(array_stage);
  switch old_issue.kind
  case SLOT_WRITE:
    if !awake_before[old_issue.group] then
      error "write to a sleeping macro";
    endif;
    macro[old_issue.request.set][old_issue.group] := old_issue.content;
  case SLOT_READ:
    array_stage.valid := true;
    array_stage.request := old_issue.request;
    array_stage.read := old_issue.read;
    array_stage.reserved := old_issue.reserved;
    array_stage.overtook := old_issue.overtook;
    for g : Group do
      if old_issue.read[g] then
        if !awake_before[g] then
          error "read of a sleeping macro";
        endif;
        array_stage.row[g] := macro[old_issue.request.set][g];
      endif;
    endfor;
  else
  endswitch;
  compare_stage := old_array;

  -- Interval end
  if interval_end then
    for g : Group do accessed[g] := false; endfor;
  endif;

  -- Issue: merge write, then deferred write, then oldest eligible lookup
  clear_issue();
  if merge_write then
    write_slot(old_compare.request.set, write_group, write_content);
    accessed[write_group] := true;
  elsif deferred_fill > 0 & awake_before[deferred[0].group] then
    write_slot(deferred[0].set, deferred[0].group, deferred[0].content);
    accessed[deferred[0].group] := true;
    for i : DeferredSlot do
      if i + 1 < deferred_fill then deferred[i] := deferred[i + 1]; endif;
    endfor;
    undefine deferred[deferred_fill - 1];
    deferred_fill := deferred_fill - 1;
  else
    selected := QUEUE_DEPTH;
    for i : QueueSlot do
      if selected = QUEUE_DEPTH & i < queue_fill
         & !tracked_before[queue[i].set] & !in_deferred(queue[i].set)
         & !needs_sleeping(queue[i].set)
         & !(SAME_SET_ORDER & older_same_set(i))
         & !line_pending(queue[i].set, queue[i].tag)
         & !(allocates(queue[i].opcode)
             & (invalidate_used >= INVALIDATE_DEPTH
                | (RESERVE_DEFERRED & deferred_used >= DEFERRED_DEPTH))) then
        selected := i;
      endif;
    endfor;
    if selected < QUEUE_DEPTH then
      request := queue[selected];
      issue.kind := SLOT_READ;
      issue.request := request;
      issue.overtook := older_same_set(selected);
      issue.reserved := allocates(request.opcode);
      if issue.reserved then
        invalidate_held := invalidate_held + 1;
        if RESERVE_DEFERRED then
          deferred_held := deferred_held + 1;
        endif;
      endif;
      for g : Group do
        issue.read[g] := awake_before[g];
        if awake_before[g] then accessed[g] := true; endif;
      endfor;
      for i : QueueSlot do
        if i >= selected & i + 1 < queue_fill then queue[i] := queue[i + 1]; endif;
      endfor;
      undefine queue[queue_fill - 1];
      queue_fill := queue_fill - 1;
    endif;
  endif;

  -- An issue at the interval-end edge counts as an access of that interval,
  -- because the macro samples it one edge later.
  for g : Group do
    if (issue.kind = SLOT_READ & issue.read[g])
       | (issue.kind = SLOT_WRITE & issue.group = g) then
      sleep_now[g] := false;
    endif;
  endfor;

  -- Power states. A parked request asks for its wake at every edge, but a
  -- deferred write asks only once, when it is decided.
  for g : Group do
    if power[g] = WAKING then
      if wake_timer[g] = 1 then
        power[g] := AWAKE;
        undefine wake_timer[g];
      else
        wake_timer[g] := wake_timer[g] - 1;
      endif;
    endif;
    if sleep_now[g] then
      power[g] := ASLEEP;
      undefine wake_timer[g];
    endif;
  endfor;

  for g : Group do
    wake_now[g] := parked_need(g) | deferred_wake[g];
    if wake_now[g] & power[g] = ASLEEP then
      power[g] := WAKING;
      wake_timer[g] := WAKE_CYCLES;
    endif;
  endfor;

  -- Entry stage
  if arrival > 0 then
    queue[queue_fill] := decode(arrival);
    queue_fill := queue_fill + 1;
  endif;

end;

endruleset;

-- Completions arrive in order, at most one per cycle from the channel
rule "back-invalidation completes"
  invalidate_fill > 0
==>
  for i : InvalidateSlot do
    if i + 1 < invalidate_fill then invalidate[i] := invalidate[i + 1]; endif;
  endfor;
  undefine invalidate[invalidate_fill - 1];
  invalidate_fill := invalidate_fill - 1;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every line of the filter is held once"
  forall s : Set do forall t : Tag do
    golden[s][t] = exists g : Group do pending_holds(s, g, t) endexists
    & forall g : Group do forall h : Group do
        g = h | !(pending_holds(s, g, t) & pending_holds(s, h, t))
      endforall endforall
  endforall endforall;

invariant "deferred write keeps its group awake or waking"
  forall i : DeferredSlot do
    i < deferred_fill -> power[deferred[i].group] != ASLEEP
  endforall;

invariant "occupancy covers every valid way"
  forall s : Set do forall g : Group do
    pending_valid(s, g) -> occupancy[s][g]
  endforall endforall;

liveness "every accepted request completes"
  !CHECK_PROGRESS
  | queue_fill = 0 & issue.kind = SLOT_EMPTY & !array_stage.valid
  & !compare_stage.valid & deferred_fill = 0;
