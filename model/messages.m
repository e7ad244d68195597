const
  AGENT_COUNT : 2;
  LINE_COUNT : 3;
  WAY_COUNT : 2;
  RECALL_ENTRIES : 2;
  REPLAY_PLACES : 1;
  REQUEST_DEPTH : 2;
  RESPONSE_DEPTH : 2;
  INVALIDATION_DEPTH : 1;
  ACKNOWLEDGMENT_DEPTH : 2;

  -- an invalidation waits until every earlier response to its line has left
  -- the response port
  ORDER_RULE : true;

  -- rst_n also clears the acknowledgment sources and their network
  RESET_CLEARS_ACKNOWLEDGMENTS : true;

  -- an acknowledgment that matches no recall is an error of the model, or,
  -- when false, is dropped as the slice drops it
  SURPLUS_ACKNOWLEDGMENT_IS_ERROR : true;

type
  agent_t : scalarset(AGENT_COUNT);
  line_t : scalarset(LINE_COUNT);
  way_t : scalarset(WAY_COUNT);
  recall_t : scalarset(RECALL_ENTRIES);
  agent_mask_t : array[agent_t] of boolean;

  opcode_t : enum { read_shared, read_own, drop, query };
  entry_state_t : enum { invalid, shared, exclusive };
  cache_state_t : enum { cache_invalid, cache_shared, cache_exclusive };

  request_t : record
    opcode : opcode_t;
    agent : agent_t;
    line : line_t;
  end;

  response_t : record
    opcode : opcode_t;
    agent : agent_t;
    line : line_t;
    prior_state : entry_state_t;
    prior_sharers : agent_mask_t;
  end;

  invalidation_t : record
    line : line_t;
    entry : recall_t;
  end;

  entry_t : record
    valid : boolean;
    line : line_t;
    state : entry_state_t;
    sharers : agent_mask_t;
  end;

  recall_entry_t : record
    live : boolean;
    sent : boolean;
    line : line_t;
    mask : agent_mask_t;
    due : 0..AGENT_COUNT;
  end;

  request_queue_t : record
    count : 0..REQUEST_DEPTH;
    slot : array[0..REQUEST_DEPTH-1] of request_t;
  end;

  replay_queue_t : record
    count : 0..REPLAY_PLACES;
    slot : array[0..REPLAY_PLACES-1] of request_t;
  end;

  response_queue_t : record
    count : 0..RESPONSE_DEPTH;
    slot : array[0..RESPONSE_DEPTH-1] of response_t;
  end;

  invalidation_queue_t : record
    count : 0..INVALIDATION_DEPTH;
    slot : array[0..INVALIDATION_DEPTH-1] of invalidation_t;
  end;

  acknowledgment_queue_t : record
    count : 0..ACKNOWLEDGMENT_DEPTH;
    slot : array[0..ACKNOWLEDGMENT_DEPTH-1] of line_t;
  end;

  arrival_t : record
    count : 0..AGENT_COUNT;
    agent : array[0..AGENT_COUNT-1] of agent_t;
  end;

var
  directory : array[way_t] of entry_t;
  recall : array[recall_t] of recall_entry_t;
  replay : replay_queue_t;
  request_link : request_queue_t;
  response_link : response_queue_t;
  invalidation_link : array[agent_t] of invalidation_queue_t;
  acknowledgment_link : acknowledgment_queue_t;
  cache : array[agent_t] of array[line_t] of cache_state_t;
  outstanding : array[agent_t] of boolean;
  arrival : array[line_t] of arrival_t;
  reset_done : boolean;

-- utility functions

function sharer_count(mask : agent_mask_t) : 0..AGENT_COUNT;
var n : 0..AGENT_COUNT;
begin
  n := 0;
  for a : agent_t do
    if mask[a] then n := n + 1; endif;
  endfor;
  return n;
end;

function line_under_recall(l : line_t) : boolean;
begin
  return exists r : recall_t do recall[r].live & recall[r].line = l endexists;
end;

function line_waiting(l : line_t) : boolean;
begin
  for i : 0..REPLAY_PLACES-1 do
    if i < replay.count then
      if replay.slot[i].line = l then return true; endif;
    endif;
  endfor;
  return false;
end;

function hit_way_exists(l : line_t) : boolean;
begin
  return exists w : way_t do directory[w].valid & directory[w].line = l endexists;
end;

function free_way_exists() : boolean;
begin
  return exists w : way_t do !directory[w].valid endexists;
end;

function free_recall_exists() : boolean;
begin
  return exists r : recall_t do !recall[r].live endexists;
end;

function fewest_sharers() : 0..AGENT_COUNT;
var n : 0..AGENT_COUNT;
begin
  n := AGENT_COUNT;
  for w : way_t do
    if directory[w].valid & sharer_count(directory[w].sharers) < n then
      n := sharer_count(directory[w].sharers);
    endif;
  endfor;
  return n;
end;

function needs_victim(q : request_t) : boolean;
begin
  return (q.opcode = read_shared | q.opcode = read_own)
         & !hit_way_exists(q.line) & !free_way_exists();
end;

function response_pending_for(l : line_t) : boolean;
begin
  for i : 0..RESPONSE_DEPTH-1 do
    if i < response_link.count then
      if response_link.slot[i].line = l then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_recall(var e : recall_entry_t);
begin
  undefine e;
  e.live := false;
end;

procedure pop_request();
begin
  for i : 0..REQUEST_DEPTH-1 do
    if i + 1 < request_link.count then
      request_link.slot[i] := request_link.slot[i+1];
    endif;
  endfor;
  undefine request_link.slot[request_link.count-1];
  request_link.count := request_link.count - 1;
end;

procedure pop_replay(k : 0..REPLAY_PLACES-1);
begin
  for i : 0..REPLAY_PLACES-1 do
    if i + 1 < replay.count then
      if i >= k then replay.slot[i] := replay.slot[i+1]; endif;
    endif;
  endfor;
  undefine replay.slot[replay.count-1];
  replay.count := replay.count - 1;
end;

procedure push_replay(q : request_t);
begin
  replay.slot[replay.count] := q;
  replay.count := replay.count + 1;
end;

procedure push_response(q : request_t; prior_state : entry_state_t; prior_sharers : agent_mask_t);
var m : response_t;
begin
  m.opcode := q.opcode;
  m.agent := q.agent;
  m.line := q.line;
  m.prior_state := prior_state;
  m.prior_sharers := prior_sharers;
  response_link.slot[response_link.count] := m;
  response_link.count := response_link.count + 1;
end;

procedure push_acknowledgment(l : line_t);
begin
  acknowledgment_link.slot[acknowledgment_link.count] := l;
  acknowledgment_link.count := acknowledgment_link.count + 1;
end;

-- directory update of one request, v is the victim way when one is needed

procedure apply(q : request_t; v : way_t; r : recall_t);
var
  empty : agent_mask_t;
  hit : boolean;
  h : way_t;
  f : way_t;
  found_free : boolean;
begin
  for a : agent_t do empty[a] := false; endfor;
  hit := false;
  found_free := false;
  for w : way_t do
    if directory[w].valid then
      if directory[w].line = q.line then
        hit := true;
        h := w;
      endif;
    elsif !found_free then
      found_free := true;
      f := w;
    endif;
  endfor;

  if hit then
    push_response(q, directory[h].state, directory[h].sharers);
    switch q.opcode
      case read_shared:
        directory[h].sharers[q.agent] := true;
        directory[h].state := shared;
      case read_own:
        directory[h].sharers := empty;
        directory[h].sharers[q.agent] := true;
        directory[h].state := exclusive;
      case drop:
        directory[h].sharers[q.agent] := false;
        if sharer_count(directory[h].sharers) = 0 then
          clear_entry(directory[h]);
        endif;
      case query:
    endswitch;
    return;
  endif;

  push_response(q, invalid, empty);
  if q.opcode = drop | q.opcode = query then
    return;
  endif;

  -- miss that allocates, evicting v into recall entry r when the set is full
  if !found_free then
    f := v;
    recall[r].live := true;
    recall[r].sent := false;
    recall[r].line := directory[v].line;
    recall[r].mask := directory[v].sharers;
    recall[r].due := sharer_count(directory[v].sharers);
    if recall[r].due = 0 then
      clear_recall(recall[r]);
    endif;
  endif;
  directory[f].valid := true;
  directory[f].line := q.line;
  directory[f].sharers := empty;
  directory[f].sharers[q.agent] := true;
  if q.opcode = read_own then
    directory[f].state := exclusive;
  else
    directory[f].state := shared;
  endif;
end;

function victim_allowed(q : request_t; v : way_t; r : recall_t) : boolean;
begin
  if !needs_victim(q) then return true; endif;
  return directory[v].valid
         & sharer_count(directory[v].sharers) = fewest_sharers()
         & !recall[r].live;
end;

procedure start_state();
begin
  for w : way_t do clear_entry(directory[w]); endfor;
  for r : recall_t do clear_recall(recall[r]); endfor;
  undefine replay;
  replay.count := 0;
  undefine request_link;
  request_link.count := 0;
  undefine response_link;
  response_link.count := 0;
  for a : agent_t do
    undefine invalidation_link[a];
    invalidation_link[a].count := 0;
    outstanding[a] := false;
    for l : line_t do cache[a][l] := cache_invalid; endfor;
  endfor;
  for l : line_t do
    undefine arrival[l];
    arrival[l].count := 0;
  endfor;
end;

startstate
begin
  start_state();
  undefine acknowledgment_link;
  acknowledgment_link.count := 0;
  reset_done := false;
end;

-- caching agents and the home agent's request port

ruleset a : agent_t; l : line_t; op : opcode_t do
  rule "agent sends request"
    !outstanding[a] & request_link.count < REQUEST_DEPTH
    & (op != read_shared | cache[a][l] = cache_invalid)
    & (op != read_own | cache[a][l] != cache_exclusive)
    & (op != drop | cache[a][l] != cache_invalid)
  ==>
  var q : request_t;
  begin
    q.opcode := op;
    q.agent := a;
    q.line := l;
    if op = drop then cache[a][l] := cache_invalid; endif;
    outstanding[a] := true;
    request_link.slot[request_link.count] := q;
    request_link.count := request_link.count + 1;
    arrival[l].agent[arrival[l].count] := a;
    arrival[l].count := arrival[l].count + 1;
  endrule;
endruleset;

-- slice: a new request from the link, when no replay is ready

function replay_ready(i : 0..REPLAY_PLACES-1) : boolean;
begin
  if i >= replay.count then return false; endif;
  if line_under_recall(replay.slot[i].line) then return false; endif;
  for k : 0..REPLAY_PLACES-1 do
    if k < i then
      if replay.slot[k].line = replay.slot[i].line then return false; endif;
    endif;
  endfor;
  return true;
end;

function any_replay_ready() : boolean;
begin
  return exists i : 0..REPLAY_PLACES-1 do replay_ready(i) endexists;
end;

ruleset v : way_t; r : recall_t do
  rule "slice takes request"
    request_link.count > 0 & !any_replay_ready()
    & !line_under_recall(request_link.slot[0].line)
    & !line_waiting(request_link.slot[0].line)
    & response_link.count < RESPONSE_DEPTH
    & victim_allowed(request_link.slot[0], v, r)
  ==>
  begin
    apply(request_link.slot[0], v, r);
    pop_request();
  endrule;
endruleset;

rule "slice diverts request to replay queue"
  request_link.count > 0 & !any_replay_ready()
  & (line_under_recall(request_link.slot[0].line) | line_waiting(request_link.slot[0].line))
  & replay.count < REPLAY_PLACES
==>
begin
  push_replay(request_link.slot[0]);
  pop_request();
endrule;

-- slice: the oldest ready replay re-issues ahead of new requests

ruleset i : 0..REPLAY_PLACES-1; v : way_t; r : recall_t do
  rule "slice replays request"
    replay_ready(i)
    & !(exists k : 0..REPLAY_PLACES-1 do k < i & replay_ready(k) endexists)
    & response_link.count < RESPONSE_DEPTH
    & victim_allowed(replay.slot[i], v, r)
  ==>
  begin
    apply(replay.slot[i], v, r);
    pop_replay(i);
  endrule;
endruleset;

-- response port, the home agent and the grant to the agent

rule "response leaves port"
  response_link.count > 0
==>
var m : response_t;
begin
  m := response_link.slot[0];
  for i : 0..RESPONSE_DEPTH-1 do
    if i + 1 < response_link.count then
      response_link.slot[i] := response_link.slot[i+1];
    endif;
  endfor;
  undefine response_link.slot[response_link.count-1];
  response_link.count := response_link.count - 1;

  if !outstanding[m.agent] then
    error "response to an agent with no request";
  endif;
  if arrival[m.line].count = 0 then
    error "response with no request to its line";
  endif;
  if arrival[m.line].agent[0] != m.agent then
    error "responses to one line out of arrival order";
  endif;
  for i : 0..AGENT_COUNT-1 do
    if i + 1 < arrival[m.line].count then
      arrival[m.line].agent[i] := arrival[m.line].agent[i+1];
    endif;
  endfor;
  undefine arrival[m.line].agent[arrival[m.line].count-1];
  arrival[m.line].count := arrival[m.line].count - 1;
  outstanding[m.agent] := false;

  -- the home agent snoops the prior sharers before it grants
  switch m.opcode
    case read_shared:
      for b : agent_t do
        if b != m.agent & m.prior_sharers[b] & cache[b][m.line] = cache_exclusive then
          cache[b][m.line] := cache_shared;
        endif;
      endfor;
      cache[m.agent][m.line] := cache_shared;
    case read_own:
      for b : agent_t do
        if b != m.agent & m.prior_sharers[b] then
          cache[b][m.line] := cache_invalid;
        endif;
      endfor;
      cache[m.agent][m.line] := cache_exclusive;
    case drop:
    case query:
  endswitch;
endrule;

-- recall buffer: invalidation onto the credit link

ruleset r : recall_t do
  rule "recall sends invalidation"
    recall[r].live & !recall[r].sent
    & (forall a : agent_t do
         !recall[r].mask[a] | invalidation_link[a].count < INVALIDATION_DEPTH
       endforall)
    & (!ORDER_RULE | !response_pending_for(recall[r].line))
  ==>
  var m : invalidation_t;
  begin
    m.line := recall[r].line;
    m.entry := r;
    for a : agent_t do
      if recall[r].mask[a] then
        invalidation_link[a].slot[invalidation_link[a].count] := m;
        invalidation_link[a].count := invalidation_link[a].count + 1;
      endif;
    endfor;
    recall[r].sent := true;
  endrule;
endruleset;

-- agent: invalidation in, acknowledgment out

ruleset a : agent_t do
  rule "agent acknowledges invalidation"
    invalidation_link[a].count > 0
    & acknowledgment_link.count < ACKNOWLEDGMENT_DEPTH
  ==>
  var m : invalidation_t;
  begin
    m := invalidation_link[a].slot[0];
    for i : 0..INVALIDATION_DEPTH-1 do
      if i + 1 < invalidation_link[a].count then
        invalidation_link[a].slot[i] := invalidation_link[a].slot[i+1];
      endif;
    endfor;
    undefine invalidation_link[a].slot[invalidation_link[a].count-1];
    invalidation_link[a].count := invalidation_link[a].count - 1;

    cache[a][m.line] := cache_invalid;
    if recall[m.entry].live then
      if recall[m.entry].line = m.line then
        recall[m.entry].mask[a] := false;
      endif;
    endif;
    push_acknowledgment(m.line);
  endrule;
endruleset;

-- recall buffer: acknowledgment match and retirement

rule "slice takes acknowledgment"
  acknowledgment_link.count > 0
==>
var
  l : line_t;
  matched : boolean;
begin
  l := acknowledgment_link.slot[0];
  for i : 0..ACKNOWLEDGMENT_DEPTH-1 do
    if i + 1 < acknowledgment_link.count then
      acknowledgment_link.slot[i] := acknowledgment_link.slot[i+1];
    endif;
  endfor;
  undefine acknowledgment_link.slot[acknowledgment_link.count-1];
  acknowledgment_link.count := acknowledgment_link.count - 1;

  matched := false;
  for r : recall_t do
    if !matched & recall[r].live then
      if recall[r].line = l & recall[r].due > 0 then
        matched := true;
        recall[r].due := recall[r].due - 1;
        if recall[r].due = 0 then
          clear_recall(recall[r]);
        endif;
      endif;
    endif;
  endfor;
  if !matched & SURPLUS_ACKNOWLEDGMENT_IS_ERROR then
    error "acknowledgment matches no recall with acknowledgments due";
  endif;
endrule;

-- core reset, once, with the whole coherence domain

rule "rst_n"
  !reset_done
==>
begin
  start_state();
  if RESET_CLEARS_ACKNOWLEDGMENTS then
    undefine acknowledgment_link;
    acknowledgment_link.count := 0;
  endif;
  reset_done := true;
endrule;

-- checks

invariant "at most one exclusive owner"
  forall l : line_t do
    forall a : agent_t do
      cache[a][l] = cache_exclusive ->
        forall b : agent_t do b = a | cache[b][l] = cache_invalid endforall
    endforall
  endforall;

invariant "every holder is tracked"
  forall a : agent_t do
    forall l : line_t do
      cache[a][l] != cache_invalid ->
        ((exists w : way_t do
            directory[w].valid & directory[w].line = l & directory[w].sharers[a]
          endexists)
         | (exists r : recall_t do
              recall[r].live & recall[r].line = l & recall[r].mask[a]
            endexists)
         | (exists i : 0..RESPONSE_DEPTH-1 do
              i < response_link.count & response_link.slot[i].line = l
              & response_link.slot[i].prior_sharers[a]
            endexists))
    endforall
  endforall;

invariant "acknowledgments due match the mask"
  forall r : recall_t do
    recall[r].live & recall[r].sent -> recall[r].due >= sharer_count(recall[r].mask)
  endforall;

ruleset a : agent_t do
  liveness "every request is answered" !outstanding[a];
endruleset;
