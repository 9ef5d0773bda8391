-- ============================================================================
-- message_protocol.m
-- Agents, home node, filter and back-invalidation channel
-- ============================================================================

const
  AGENT_COUNT     : 2;
  LINE_COUNT      : 2;
  WAY_COUNT       : 1;
  QUEUE_DEPTH     : 2;
  CHANNEL_CREDITS : 1;
  VERSION_COUNT   : 2;

  -- Design switches
  COMPLETION_HOLD   : true;
  RECEIVER_WAITS    : true;
  SEND_AFTER_RESULT : true;

type
  Agent   : scalarset(AGENT_COUNT);
  Line    : scalarset(LINE_COUNT);
  Way     : 0..WAY_COUNT-1;
  Slot    : 0..QUEUE_DEPTH-1;
  Fill    : 0..QUEUE_DEPTH;
  Credits : 0..CHANNEL_CREDITS;
  Version : 0..VERSION_COUNT-1;

  -- Cache states, with transients named from and to
  CacheState : enum { CACHE_I, CACHE_S, CACHE_M,
                      CACHE_IS, CACHE_IM, CACHE_SM,
                      CACHE_SI, CACHE_MI, CACHE_II };

  Opcode    : enum { READ_SHARED, READ_UNIQUE, EVICT };
  HomePhase : enum { HOME_IDLE, HOME_LOOKUP, HOME_SNOOP, HOME_GRANT, HOME_EVICT };
  SnoopKind : enum { SNOOP_NONE, SNOOP_SHARE, SNOOP_INVALIDATE };

  Presence : array [Agent] of boolean;

  Request : record
    valid  : boolean;
    line   : Line;
    opcode : Opcode;
  end;

  Reply : record
    valid    : boolean;
    has_data : boolean;
    version  : Version;
  end;

  Grant : record
    valid     : boolean;
    line      : Line;
    exclusive : boolean;
    version   : Version;
  end;

  Home : record
    phase     : HomePhase;
    requester : Agent;
    opcode    : Opcode;
    waiting   : Presence;
  end;

  Entry : record
    valid    : boolean;
    line     : Line;
    presence : Presence;
  end;

  Result : record
    valid    : boolean;
    presence : Presence;
  end;

  Invalidation : record
    line          : Line;
    targets       : Presence;
    sent          : boolean;
    overtaken     : boolean;
    behind_result : boolean;
  end;

var
  -- Agents
  cache      : array [Agent] of array [Line] of CacheState;
  data       : array [Agent] of array [Line] of Version;
  busy       : array [Agent] of boolean;

  -- Agent to home
  request    : array [Agent] of Request;
  snoop_reply: array [Agent] of array [Line] of Reply;
  comp_ack   : array [Agent] of array [Line] of boolean;
  evict_data : array [Agent] of array [Line] of Reply;

  -- Home to agent
  snoop      : array [Agent] of array [Line] of SnoopKind;
  grant      : array [Agent] of Grant;
  evict_ack  : array [Agent] of array [Line] of boolean;

  -- Home node and memory
  home       : array [Line] of Home;
  memory     : array [Line] of Version;
  latest     : array [Line] of Version;

  -- Filter set
  way        : array [Way] of Entry;

  -- Results applied but not yet seen by the home
  lookup_result : array [Line] of Result;

  -- Back-invalidation queue and channel
  queue      : array [Slot] of Invalidation;
  queue_fill : Fill;
  credits    : Credits;

  -- Receiver
  receiver_busy    : boolean;
  receiver_waiting : Presence;
  receiver_snoop   : array [Agent] of boolean;
  receiver_reply   : array [Agent] of Reply;

-- ============================================================================
-- Helpers
-- ============================================================================

function holds(state : CacheState) : boolean;
begin
  return state = CACHE_S | state = CACHE_M | state = CACHE_SM
       | state = CACHE_SI | state = CACHE_MI;
end;

function dirty(state : CacheState) : boolean;
begin
  return state = CACHE_M | state = CACHE_MI;
end;

function in_presence(a : Agent; l : Line) : boolean;
begin
  return exists w : Way do way[w].valid & way[w].line = l & way[w].presence[a] endexists;
end;

function line_queued(l : Line) : boolean;
begin
  return exists i : Slot do i < queue_fill & queue[i].line = l endexists;
end;

function next_unsent() : Slot;
begin
  for i : Slot do
    if i < queue_fill & !queue[i].sent then
      return i;
    endif;
  endfor;
  error "no message to send";
end;

function hit_way(l : Line) : boolean;
begin
  return exists w : Way do way[w].valid & way[w].line = l endexists;
end;

function presence_count(w : Way) : 0..AGENT_COUNT;
var n : 0..AGENT_COUNT;
begin
  n := 0;
  for a : Agent do
    if way[w].presence[a] then n := n + 1; endif;
  endfor;
  return n;
end;

-- Allocation takes an invalid way first, else a valid way with the fewest
-- presence bits. Any way is accepted for a lookup that does not allocate, so
-- the choice parameter must be pinned to way 0 there to avoid duplicates.
function victim_allowed(l : Line; opcode : Opcode; w : Way) : boolean;
begin
  if opcode = EVICT | hit_way(l) then
    return w = 0;
  endif;
  if exists v : Way do !way[v].valid endexists then
    return !way[w].valid;
  endif;
  return forall v : Way do presence_count(w) <= presence_count(v) endforall;
end;

function evicting(a : Agent; l : Line) : boolean;
begin
  return (home[l].phase = HOME_EVICT | lookup_result[l].valid)
       & home[l].requester = a & home[l].opcode = EVICT;
end;

function lookup_allowed(l : Line; opcode : Opcode) : boolean;
begin
  if COMPLETION_HOLD & line_queued(l) then
    return false;
  endif;
  if opcode != EVICT & queue_fill = QUEUE_DEPTH then
    return false;
  endif;
  return true;
end;

procedure clear_reply(var reply : Reply);
begin
  reply.valid := false;
  undefine reply.has_data;
  undefine reply.version;
end;

procedure send_reply(var reply : Reply; has_data : boolean; version : Version);
begin
  assert !reply.valid "reply channel busy";
  reply.valid := true;
  reply.has_data := has_data;
  if has_data then
    reply.version := version;
  endif;
end;

procedure clear_result(l : Line);
begin
  lookup_result[l].valid := false;
  for a : Agent do lookup_result[l].presence[a] := false; endfor;
end;

procedure idle_home(l : Line);
begin
  home[l].phase := HOME_IDLE;
  undefine home[l].requester;
  undefine home[l].opcode;
  for a : Agent do home[l].waiting[a] := false; endfor;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  for a : Agent do
    for l : Line do
      cache[a][l] := CACHE_I;
      undefine data[a][l];
      snoop[a][l] := SNOOP_NONE;
      clear_reply(snoop_reply[a][l]);
      comp_ack[a][l] := false;
      evict_ack[a][l] := false;
      clear_reply(evict_data[a][l]);
    endfor;
    busy[a] := false;
    request[a].valid := false;
    undefine request[a].line;
    undefine request[a].opcode;
    grant[a].valid := false;
    undefine grant[a].line;
    undefine grant[a].exclusive;
    undefine grant[a].version;
    receiver_waiting[a] := false;
    receiver_snoop[a] := false;
    clear_reply(receiver_reply[a]);
  endfor;

  for l : Line do
    idle_home(l);
    clear_result(l);
    memory[l] := 0;
    latest[l] := 0;
  endfor;

  for w : Way do
    way[w].valid := false;
    undefine way[w].line;
    for a : Agent do way[w].presence[a] := false; endfor;
  endfor;

  undefine queue;
  queue_fill := 0;
  credits := CHANNEL_CREDITS;
  receiver_busy := false;
endstartstate;

-- ============================================================================
-- Agents
-- ============================================================================

ruleset a : Agent; l : Line do

  rule "agent reads shared"
    !busy[a] & cache[a][l] = CACHE_I
  ==>
    cache[a][l] := CACHE_IS;
    busy[a] := true;
    request[a].valid := true;
    request[a].line := l;
    request[a].opcode := READ_SHARED;
  endrule;

  rule "agent reads unique"
    !busy[a] & (cache[a][l] = CACHE_I | cache[a][l] = CACHE_S)
  ==>
    if cache[a][l] = CACHE_I then
      cache[a][l] := CACHE_IM;
    else
      cache[a][l] := CACHE_SM;
    endif;
    busy[a] := true;
    request[a].valid := true;
    request[a].line := l;
    request[a].opcode := READ_UNIQUE;
  endrule;

  rule "agent evicts"
    !busy[a] & (cache[a][l] = CACHE_S | cache[a][l] = CACHE_M)
  ==>
    if cache[a][l] = CACHE_S then
      cache[a][l] := CACHE_SI;
    else
      cache[a][l] := CACHE_MI;
    endif;
    busy[a] := true;
    request[a].valid := true;
    request[a].line := l;
    request[a].opcode := EVICT;
  endrule;

  rule "agent stores"
    cache[a][l] = CACHE_M
  ==>
    data[a][l] := (data[a][l] + 1) % VERSION_COUNT;
    latest[l] := data[a][l];
  endrule;

  -- Home snoop
  rule "agent takes home snoop"
    snoop[a][l] != SNOOP_NONE
  ==>
    switch cache[a][l]
    case CACHE_M:
      send_reply(snoop_reply[a][l], true, data[a][l]);
      if snoop[a][l] = SNOOP_SHARE then
        cache[a][l] := CACHE_S;
      else
        cache[a][l] := CACHE_I;
        undefine data[a][l];
      endif;
    case CACHE_S:
      send_reply(snoop_reply[a][l], false, 0);
      if snoop[a][l] = SNOOP_INVALIDATE then
        cache[a][l] := CACHE_I;
        undefine data[a][l];
      endif;
    case CACHE_SM:
      send_reply(snoop_reply[a][l], false, 0);
      if snoop[a][l] = SNOOP_INVALIDATE then
        cache[a][l] := CACHE_IM;
        undefine data[a][l];
      endif;
    case CACHE_MI:
      send_reply(snoop_reply[a][l], true, data[a][l]);
      cache[a][l] := CACHE_II;
      undefine data[a][l];
    case CACHE_SI:
      send_reply(snoop_reply[a][l], false, 0);
      if snoop[a][l] = SNOOP_INVALIDATE then
        cache[a][l] := CACHE_II;
        undefine data[a][l];
      endif;
    case CACHE_II:
      send_reply(snoop_reply[a][l], false, 0);
    else
      error "home snoop in unexpected state";
    endswitch;
    snoop[a][l] := SNOOP_NONE;
  endrule;

end;

ruleset a : Agent do

  rule "agent takes grant"
    grant[a].valid
  ==>
    alias l : grant[a].line do
      switch cache[a][l]
      case CACHE_IS:
        if grant[a].exclusive then error "exclusive grant to shared read"; endif;
        cache[a][l] := CACHE_S;
      case CACHE_IM, CACHE_SM:
        if !grant[a].exclusive then error "shared grant to unique read"; endif;
        cache[a][l] := CACHE_M;
      else
        error "grant in unexpected state";
      endswitch;
      data[a][l] := grant[a].version;
      comp_ack[a][l] := true;
    endalias;
    busy[a] := false;
    grant[a].valid := false;
    undefine grant[a].line;
    undefine grant[a].exclusive;
    undefine grant[a].version;
  endrule;

end;

ruleset a : Agent; l : Line do

  rule "agent takes evict acknowledge"
    evict_ack[a][l]
  ==>
    switch cache[a][l]
    case CACHE_MI:
      send_reply(evict_data[a][l], true, data[a][l]);
    case CACHE_SI, CACHE_II:
      send_reply(evict_data[a][l], false, 0);
    else
      error "evict acknowledge in unexpected state";
    endswitch;
    cache[a][l] := CACHE_I;
    undefine data[a][l];
    busy[a] := false;
    evict_ack[a][l] := false;
  endrule;

end;

ruleset a : Agent do

  -- Back-invalidation snoop
  rule "agent takes back-invalidation"
    receiver_snoop[a]
  ==>
    alias l : queue[0].line do
      switch cache[a][l]
      case CACHE_M, CACHE_MI:
        send_reply(receiver_reply[a], true, data[a][l]);
      else
        send_reply(receiver_reply[a], false, 0);
      endswitch;

      switch cache[a][l]
      case CACHE_M, CACHE_S:
        cache[a][l] := CACHE_I;
        undefine data[a][l];
      case CACHE_SM:
        cache[a][l] := CACHE_IM;
        undefine data[a][l];
      case CACHE_MI, CACHE_SI:
        cache[a][l] := CACHE_II;
        undefine data[a][l];
      case CACHE_II, CACHE_IS, CACHE_IM:
      else
        error "back-invalidation in unexpected state";
      endswitch;
    endalias;
    receiver_snoop[a] := false;
  endrule;

end;

-- ============================================================================
-- Home node
-- ============================================================================

ruleset l : Line; a : Agent do

  rule "home accepts request"
    home[l].phase = HOME_IDLE & request[a].valid & request[a].line = l
  ==>
    home[l].phase := HOME_LOOKUP;
    home[l].requester := a;
    home[l].opcode := request[a].opcode;
    request[a].valid := false;
    undefine request[a].line;
    undefine request[a].opcode;
  endrule;

  rule "home takes snoop reply"
    snoop_reply[a][l].valid
  ==>
    if home[l].phase != HOME_SNOOP | !home[l].waiting[a] then
      error "snoop reply not expected";
    endif;
    if snoop_reply[a][l].has_data then
      memory[l] := snoop_reply[a][l].version;
    endif;
    home[l].waiting[a] := false;
    clear_reply(snoop_reply[a][l]);
  endrule;

end;

ruleset l : Line; w : Way do

  rule "filter lookup"
    home[l].phase = HOME_LOOKUP & !lookup_result[l].valid
    & lookup_allowed(l, home[l].opcode)
    & victim_allowed(l, home[l].opcode, w)
  ==>
  var
    before    : Presence;
    requester : Agent;
    found     : boolean;
  begin
    requester := home[l].requester;
    found := false;
    for a : Agent do before[a] := false; endfor;

    -- Ghost mark of a lookup that passes a pending back-invalidation
    for i : Slot do
      if i < queue_fill & queue[i].line = l then
        queue[i].overtaken := true;
      endif;
    endfor;

    -- Hit
    for v : Way do
      if way[v].valid & way[v].line = l then
        found := true;
        before := way[v].presence;
        switch home[l].opcode
        case READ_SHARED:
          way[v].presence[requester] := true;
        case READ_UNIQUE:
          for a : Agent do way[v].presence[a] := (a = requester); endfor;
        case EVICT:
          way[v].presence[requester] := false;
          if forall a : Agent do !way[v].presence[a] endforall then
            way[v].valid := false;
            undefine way[v].line;
          endif;
        endswitch;
      endif;
    endfor;

    -- Allocate on miss
    if !found & home[l].opcode != EVICT then
      if way[w].valid then
        assert queue_fill < QUEUE_DEPTH "back-invalidation queue overflow";
        queue[queue_fill].line := way[w].line;
        queue[queue_fill].targets := way[w].presence;
        queue[queue_fill].sent := false;
        queue[queue_fill].overtaken := false;
        queue[queue_fill].behind_result := lookup_result[way[w].line].valid;
        queue_fill := queue_fill + 1;
      endif;
      way[w].valid := true;
      way[w].line := l;
      for a : Agent do way[w].presence[a] := (a = requester); endfor;
    endif;

    -- Result waits in the port slot
    lookup_result[l].valid := true;
    lookup_result[l].presence := before;
  end;

end;

-- The result can wait in its port slot for any number of cycles behind the
-- results of other lanes, and the filter keeps taking lookups meanwhile.
ruleset l : Line do

  rule "home takes lookup result"
    lookup_result[l].valid
  ==>
    alias requester : home[l].requester do
      if home[l].opcode = EVICT then
        home[l].phase := HOME_EVICT;
        evict_ack[requester][l] := true;
      else
        home[l].phase := HOME_SNOOP;
        for a : Agent do
          if lookup_result[l].presence[a] & a != requester then
            home[l].waiting[a] := true;
            if home[l].opcode = READ_SHARED then
              snoop[a][l] := SNOOP_SHARE;
            else
              snoop[a][l] := SNOOP_INVALIDATE;
            endif;
          endif;
        endfor;
      endif;
    endalias;

    for i : Slot do
      if i < queue_fill & queue[i].line = l then
        queue[i].behind_result := false;
      endif;
    endfor;
    clear_result(l);
  endrule;

end;

ruleset l : Line do

  rule "home grants"
    home[l].phase = HOME_SNOOP
    & forall a : Agent do !home[l].waiting[a] endforall
  ==>
    alias requester : home[l].requester do
      assert !grant[requester].valid "grant channel busy";
      grant[requester].valid := true;
      grant[requester].line := l;
      grant[requester].exclusive := (home[l].opcode = READ_UNIQUE);
      grant[requester].version := memory[l];
    endalias;
    home[l].phase := HOME_GRANT;
  endrule;

end;

ruleset a : Agent; l : Line do

  rule "home takes completion acknowledge"
    comp_ack[a][l]
  ==>
    if home[l].phase != HOME_GRANT | home[l].requester != a then
      error "completion acknowledge not expected";
    endif;
    idle_home(l);
    comp_ack[a][l] := false;
  endrule;

  rule "home takes evict data"
    evict_data[a][l].valid
  ==>
    if home[l].phase != HOME_EVICT | home[l].requester != a then
      error "evict data not expected";
    endif;
    if evict_data[a][l].has_data then
      memory[l] := evict_data[a][l].version;
    endif;
    idle_home(l);
    clear_reply(evict_data[a][l]);
  endrule;

end;

-- ============================================================================
-- Back-invalidation channel
-- ============================================================================

-- A message waits until every result of its line applied before the
-- eviction has left its port. Sent earlier, it reaches the receiver while the
-- home still waits for that result, and the receiver does not hold it.
rule "filter sends back-invalidation"
  credits > 0
  & exists i : Slot do i < queue_fill & !queue[i].sent endexists
  & (!SEND_AFTER_RESULT | !queue[next_unsent()].behind_result)
==>
  queue[next_unsent()].sent := true;
  credits := credits - 1;
endrule;

-- The receiver holds the invalidation of line L while a home transaction on L
-- is past its lookup, because the fill it is waiting for could otherwise
-- arrive after the snoop. It never waits for a held lookup.
rule "receiver starts back-invalidation"
  !receiver_busy & queue_fill > 0 & queue[0].sent
  & (!RECEIVER_WAITS
     | home[queue[0].line].phase = HOME_IDLE
     | home[queue[0].line].phase = HOME_LOOKUP)
==>
  assert credits < CHANNEL_CREDITS "credit overflow";
  credits := credits + 1;
  receiver_busy := true;
  for a : Agent do
    if queue[0].targets[a] then
      receiver_snoop[a] := true;
      receiver_waiting[a] := true;
    endif;
  endfor;
endrule;

ruleset a : Agent do

  rule "receiver takes reply"
    receiver_reply[a].valid
  ==>
    if !receiver_busy | !receiver_waiting[a] then
      error "back-invalidation reply not expected";
    endif;
    if receiver_reply[a].has_data then
      memory[queue[0].line] := receiver_reply[a].version;
    endif;
    receiver_waiting[a] := false;
    clear_reply(receiver_reply[a]);
  endrule;

end;

rule "receiver completes back-invalidation"
  receiver_busy & forall a : Agent do !receiver_waiting[a] endforall
==>
  for i : Slot do
    if i + 1 < queue_fill then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_fill - 1];
  queue_fill := queue_fill - 1;
  receiver_busy := false;
endrule;

-- ============================================================================
-- Properties
-- ============================================================================

-- A requester counts as a holder from the lookup of its read on. A holder
-- may be missing from the presence while the home is still snooping it or
-- has a result that will snoop it, or while a back-invalidation to it is
-- outstanding and no lookup of its line has been accepted since that was
-- queued.
invariant "inclusion"
  forall a : Agent do forall l : Line do
    (holds(cache[a][l]) & !evicting(a, l))
    | ((lookup_result[l].valid | home[l].phase = HOME_SNOOP)
       & home[l].requester = a & home[l].opcode != EVICT)
    | (grant[a].valid & grant[a].line = l)
    ->
    in_presence(a, l)
    | (home[l].phase = HOME_SNOOP & home[l].waiting[a])
    | (lookup_result[l].valid & lookup_result[l].presence[a]
       & home[l].requester != a)
    | exists i : Slot do
        i < queue_fill & queue[i].line = l & queue[i].targets[a]
        & !queue[i].overtaken
      endexists
  endforall endforall;

invariant "single writer"
  forall l : Line do forall a : Agent do
    dirty(cache[a][l]) ->
      forall b : Agent do b = a | !holds(cache[b][l]) endforall
  endforall endforall;

invariant "holders see the latest data"
  forall a : Agent do forall l : Line do
    holds(cache[a][l]) -> data[a][l] = latest[l]
  endforall endforall;

invariant "grants carry the latest data"
  forall a : Agent do
    grant[a].valid -> grant[a].version = latest[grant[a].line]
  endforall;

invariant "memory is current when no copy is dirty"
  forall l : Line do
    (forall a : Agent do
       !dirty(cache[a][l])
       & !(snoop_reply[a][l].valid & snoop_reply[a][l].has_data)
       & !(evict_data[a][l].valid & evict_data[a][l].has_data)
       & !(receiver_reply[a].valid & receiver_reply[a].has_data
           & queue[0].line = l)
     endforall)
    -> memory[l] = latest[l]
  endforall;

liveness "every transaction completes"
  forall l : Line do home[l].phase = HOME_IDLE endforall
  & queue_fill = 0;
