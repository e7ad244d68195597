const
  AGENT_COUNT : 2;
  LINE_COUNT : 4;
  WAY_COUNT : 2;
  RECALL_ENTRIES : 2;
  REPLAY_PLACES : 1;
  INPUT_DEPTH : 1;
  WRITE_DEPTH : 1;
  FORWARD_ENTRIES : 4;

  -- a written forwarding entry stays until every request that read its set
  -- before the write has left S5
  FORWARD_HOLD : true;

  -- a request issues only while the replay queue has a place for it and for
  -- every request in S1 to S4 that has none
  REPLAY_RESERVATION : true;

  -- an acknowledgment matches only an entry with acknowledgments due
  ACK_MATCH_DUE_ONLY : true;

  -- the agents may send one surplus acknowledgment after the last one due
  SURPLUS_ACKNOWLEDGMENT : false;

  STAGE_COUNT : 5;
  INFLIGHT_MAX : 12;

type
  agent_t : scalarset(AGENT_COUNT);
  line_t : scalarset(LINE_COUNT);
  way_t : 0..WAY_COUNT-1;
  recall_t : scalarset(RECALL_ENTRIES);
  mask_t : array[agent_t] of boolean;
  count_t : 0..AGENT_COUNT;

  opcode_t : enum { read_shared, read_own, drop };
  entry_state_t : enum { invalid, shared, exclusive };

  entry_t : record
    valid : boolean;
    line : line_t;
    state : entry_state_t;
    sharers : mask_t;
  end;

  set_t : array[way_t] of entry_t;

  request_t : record
    opcode : opcode_t;
    agent : agent_t;
    line : line_t;
    ahead : 0..INFLIGHT_MAX;
    place : boolean;
    reissued : boolean;
    waited_on : recall_t;
  end;

  stage_t : record
    full : boolean;
    request : request_t;
    data : set_t;
  end;

  waiter_t : record
    request : request_t;
    entry : recall_t;
    issued : boolean;
  end;

  recall_entry_t : record
    used : boolean;
    line : line_t;
    due : count_t;
    owed : count_t;
  end;

  forward_step_t : enum { pending, queued, written };

  forward_t : record
    step : forward_step_t;
    data : set_t;
    hold : array[2..STAGE_COUNT] of boolean;
  end;

var
  sram : set_t;
  reference : set_t;
  way_pointer : way_t;
  input_queue : record
    count : 0..INPUT_DEPTH;
    slot : array[0..INPUT_DEPTH-1] of request_t;
  end;
  replay : record
    count : 0..REPLAY_PLACES;
    slot : array[0..REPLAY_PLACES-1] of waiter_t;
  end;
  stage : array[1..STAGE_COUNT] of stage_t;
  forward : record
    count : 0..FORWARD_ENTRIES;
    slot : array[0..FORWARD_ENTRIES-1] of forward_t;
  end;
  recall : array[recall_t] of recall_entry_t;
  ack_register : record
    full : boolean;
    line : line_t;
  end;
  surplus_sent : boolean;
  inflight : 0..INFLIGHT_MAX;

-- utility functions

function sharer_count(m : mask_t) : count_t;
var n : count_t;
begin
  n := 0;
  for a : agent_t do
    if m[a] then n := n + 1; endif;
  endfor;
  return n;
end;

function waiters_on(e : recall_t) : 0..REPLAY_PLACES;
var n : 0..REPLAY_PLACES;
begin
  n := 0;
  for i : 0..REPLAY_PLACES-1 do
    if i < replay.count then
      if replay.slot[i].entry = e then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure clear_stage(k : 1..STAGE_COUNT);
begin
  undefine stage[k];
  stage[k].full := false;
end;

procedure free_recall(e : recall_t);
begin
  undefine recall[e];
  recall[e].used := false;
  recall[e].due := 0;
  recall[e].owed := 0;
end;

procedure free_unused_recalls();
begin
  for e : recall_t do
    if recall[e].used & recall[e].due = 0 & waiters_on(e) = 0 then
      free_recall(e);
    endif;
  endfor;
end;

procedure remove_forward(k : 0..FORWARD_ENTRIES-1);
begin
  for i : 0..FORWARD_ENTRIES-1 do
    if i >= k & i + 1 < forward.count then
      forward.slot[i] := forward.slot[i+1];
    endif;
  endfor;
  undefine forward.slot[forward.count-1];
  forward.count := forward.count - 1;
end;

procedure remove_waiter(k : 0..REPLAY_PLACES-1);
begin
  for i : 0..REPLAY_PLACES-1 do
    if i >= k & i + 1 < replay.count then
      replay.slot[i] := replay.slot[i+1];
    endif;
  endfor;
  undefine replay.slot[replay.count-1];
  replay.count := replay.count - 1;
end;

function queued_writes() : 0..FORWARD_ENTRIES;
var n : 0..FORWARD_ENTRIES;
begin
  n := 0;
  for i : 0..FORWARD_ENTRIES-1 do
    if i < forward.count then
      if forward.slot[i].step = queued then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function requests_to_line(l : line_t) : 0..INFLIGHT_MAX;
var n : 0..INFLIGHT_MAX;
begin
  n := 0;
  for i : 0..INPUT_DEPTH-1 do
    if i < input_queue.count then
      if input_queue.slot[i].line = l then n := n + 1; endif;
    endif;
  endfor;
  for k : 1..STAGE_COUNT do
    if stage[k].full then
      if stage[k].request.line = l then n := n + 1; endif;
    endif;
  endfor;
  for i : 0..REPLAY_PLACES-1 do
    if i < replay.count then
      if !replay.slot[i].issued & replay.slot[i].request.line = l then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function requests_present() : 0..INFLIGHT_MAX;
var n : 0..INFLIGHT_MAX;
begin
  n := input_queue.count;
  for k : 1..STAGE_COUNT do
    if stage[k].full then n := n + 1; endif;
  endfor;
  for i : 0..REPLAY_PLACES-1 do
    if i < replay.count then
      if !replay.slot[i].issued then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- one request answered, so every younger request to its line moves up

procedure answered(l : line_t);
begin
  for i : 0..INPUT_DEPTH-1 do
    if i < input_queue.count then
      if input_queue.slot[i].line = l then
        input_queue.slot[i].ahead := input_queue.slot[i].ahead - 1;
      endif;
    endif;
  endfor;
  for k : 1..STAGE_COUNT do
    if stage[k].full then
      if stage[k].request.line = l then
        stage[k].request.ahead := stage[k].request.ahead - 1;
      endif;
    endif;
  endfor;
  for i : 0..REPLAY_PLACES-1 do
    if i < replay.count then
      if replay.slot[i].request.line = l then
        replay.slot[i].request.ahead := replay.slot[i].request.ahead - 1;
      endif;
    endif;
  endfor;
  inflight := inflight - 1;
end;

-- directory update, the same function for the pipeline and the reference

function hit_way(s : set_t; l : line_t; var w : way_t) : boolean;
begin
  for v : way_t do
    if s[v].valid then
      if s[v].line = l then
        w := v;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function free_way(s : set_t; var w : way_t) : boolean;
begin
  for v : way_t do
    if !s[v].valid then
      w := v;
      return true;
    endif;
  endfor;
  return false;
end;

function victim_way(s : set_t) : way_t;
var
  best : way_t;
  n : count_t;
  v : way_t;
begin
  n := AGENT_COUNT;
  best := way_pointer;
  for i : 0..WAY_COUNT-1 do
    v := (way_pointer + i) % WAY_COUNT;
    if sharer_count(s[v].sharers) < n then
      n := sharer_count(s[v].sharers);
      best := v;
    endif;
  endfor;
  return best;
end;

function needs_victim(s : set_t; q : request_t) : boolean;
var w : way_t;
begin
  if q.opcode = drop then return false; endif;
  if hit_way(s, q.line, w) then return false; endif;
  return !free_way(s, w);
end;

function updated(s : set_t; q : request_t) : set_t;
var
  n : set_t;
  w : way_t;
begin
  n := s;
  if hit_way(s, q.line, w) then
    switch q.opcode
      case read_shared:
        n[w].sharers[q.agent] := true;
        n[w].state := shared;
      case read_own:
        for a : agent_t do n[w].sharers[a] := false; endfor;
        n[w].sharers[q.agent] := true;
        n[w].state := exclusive;
      case drop:
        n[w].sharers[q.agent] := false;
        if sharer_count(n[w].sharers) = 0 then
          undefine n[w];
          n[w].valid := false;
        endif;
    endswitch;
    return n;
  endif;

  if q.opcode = drop then return n; endif;
  if !free_way(s, w) then
    w := victim_way(s);
  endif;
  n[w].valid := true;
  n[w].line := q.line;
  for a : agent_t do n[w].sharers[a] := false; endfor;
  n[w].sharers[q.agent] := true;
  if q.opcode = read_own then
    n[w].state := exclusive;
  else
    n[w].state := shared;
  endif;
  return n;
end;

-- S4 view: the newest forwarded update, else the data read in S2

function s4_view() : set_t;
begin
  if forward.count > 0 then
    return forward.slot[forward.count-1].data;
  endif;
  return stage[4].data;
end;

function match_entry(q : request_t; var e : recall_t) : boolean;
begin
  for r : recall_t do
    if recall[r].used & (recall[r].due > 0 | waiters_on(r) > 0) then
      if recall[r].line = q.line & !(q.reissued & q.waited_on = r) then
        e := r;
        return true;
      endif;
    endif;
  endfor;
  if !q.reissued then
    for i : 0..REPLAY_PLACES-1 do
      if i < replay.count then
        if replay.slot[i].request.line = q.line then
          e := replay.slot[i].entry;
          return true;
        endif;
      endif;
    endfor;
  endif;
  return false;
end;

function free_recall_exists() : boolean;
begin
  return exists r : recall_t do !recall[r].used endexists;
end;

function ready_waiter(var k : 0..REPLAY_PLACES-1) : boolean;
begin
  for i : 0..REPLAY_PLACES-1 do
    if i < replay.count then
      if !replay.slot[i].issued & recall[replay.slot[i].entry].due = 0 then
        k := i;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function without_place() : 0..STAGE_COUNT;
var n : 0..STAGE_COUNT;
begin
  n := 0;
  for k : 1..4 do
    if stage[k].full then
      if !stage[k].request.place then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- one clock cycle

procedure cycle(take : boolean; incoming : request_t; ack : boolean; ack_entry : recall_t; surplus : boolean; surplus_line : line_t);
var
  stall : boolean;
  divert : boolean;
  pass : boolean;
  read : boolean;
  e : recall_t;
  view : set_t;
  next : set_t;
  victim : way_t;
  q : request_t;
  k : 0..REPLAY_PLACES-1;
  matched : boolean;
  found : boolean;
  write_done : boolean;
  queued_before : 0..FORWARD_ENTRIES;
  s5_write : boolean;
begin
  queued_before := queued_writes();

  -- acknowledgment match and update
  if ack_register.full then
    matched := false;
    for r : recall_t do
      if !matched & recall[r].used then
        if recall[r].line = ack_register.line & (recall[r].due > 0 | !ACK_MATCH_DUE_ONLY) then
          matched := true;
          if recall[r].due = 0 then
            -- the count wraps and never reaches zero again
            recall[r].due := AGENT_COUNT;
            recall[r].owed := 0;
          else
            recall[r].due := recall[r].due - 1;
          endif;
        endif;
      endif;
    endfor;
    undefine ack_register;
    ack_register.full := false;
  endif;
  free_unused_recalls();

  -- S5 response
  s5_write := false;
  if stage[5].full then
    if stage[5].request.ahead != 0 then
      error "responses to one line out of arrival order";
    endif;
    q := stage[5].request;
    clear_stage(5);
    answered(q.line);
    for i : 0..FORWARD_ENTRIES-1 do
      if i < forward.count then
        if forward.slot[i].step = pending then s5_write := true; endif;
      endif;
    endfor;
  endif;

  -- S4 recall match, forwarding, compare, victim and allocation
  stall := false;
  divert := false;
  pass := false;
  if stage[4].full then
    q := stage[4].request;
    if match_entry(q, e) then
      if q.reissued then
        error "re-issued request diverted again";
      endif;
      divert := true;
      if replay.count = REPLAY_PLACES then
        error "replay queue overflow";
      endif;
      q.place := true;
      replay.slot[replay.count].request := q;
      replay.slot[replay.count].entry := e;
      replay.slot[replay.count].issued := false;
      replay.count := replay.count + 1;
    else
      view := s4_view();
      if needs_victim(view, q) & !free_recall_exists() then
        stall := true;
      else
        pass := true;
        if view != reference then
          error "S4 works from stale set data";
        endif;
        next := updated(view, q);
        if needs_victim(view, q) then
          victim := victim_way(view);
          found := false;
          for r : recall_t do
            if !recall[r].used & !found then
              found := true;
              recall[r].used := true;
              recall[r].line := view[victim].line;
              recall[r].due := sharer_count(view[victim].sharers);
              recall[r].owed := recall[r].due;
            endif;
          endfor;
          way_pointer := (way_pointer + 1) % WAY_COUNT;
        endif;
        reference := next;
        if next != view then
          if forward.count = FORWARD_ENTRIES then
            error "forwarding table overflow";
          endif;
          forward.slot[forward.count].step := pending;
          forward.slot[forward.count].data := next;
          for h : 2..STAGE_COUNT do forward.slot[forward.count].hold[h] := false; endfor;
          forward.count := forward.count + 1;
        endif;
        -- the entry it waited on is freed after this request has passed
        if q.reissued then
          found := false;
          for i : 0..REPLAY_PLACES-1 do
            if !found & i < replay.count then
              if replay.slot[i].issued & replay.slot[i].request.line = q.line then
                found := true;
                remove_waiter(i);
              endif;
            endif;
          endfor;
          if !found then
            error "re-issued request has no place";
          endif;
          q.place := false;
          free_unused_recalls();
        endif;
      endif;
    endif;
  endif;

  -- pipeline advance, S1 reads the bank as it moves to S2
  read := false;
  if stall then
    for i : 0..FORWARD_ENTRIES-1 do
      if i < forward.count then
        forward.slot[i].hold[5] := false;
      endif;
    endfor;
  else
    for i : 0..FORWARD_ENTRIES-1 do
      if i < forward.count then
        if pass then
          forward.slot[i].hold[5] := forward.slot[i].hold[4];
        else
          forward.slot[i].hold[5] := false;
        endif;
        forward.slot[i].hold[4] := forward.slot[i].hold[3];
        forward.slot[i].hold[3] := forward.slot[i].hold[2];
        forward.slot[i].hold[2] := false;
      endif;
    endfor;
    if pass then
      stage[5].full := true;
      stage[5].request := q;
      undefine stage[5].data;
    endif;
    clear_stage(4);
    stage[4] := stage[3];
    stage[3] := stage[2];

    -- the bank goes to a queued write instead when its write queue is full
    if stage[1].full & queued_before < WRITE_DEPTH then
      read := true;
      stage[2].full := true;
      stage[2].request := stage[1].request;
      stage[2].data := sram;
      clear_stage(1);
    else
      clear_stage(2);
    endif;

    -- S1 issue: replays first, then the input queue
    if !stage[1].full then
      if ready_waiter(k) then
        replay.slot[k].issued := true;
        stage[1].full := true;
        stage[1].request := replay.slot[k].request;
        stage[1].request.reissued := true;
        stage[1].request.waited_on := replay.slot[k].entry;
        undefine stage[1].data;
      elsif input_queue.count > 0
            & (!REPLAY_RESERVATION | REPLAY_PLACES - replay.count >= 1 + without_place()) then
        stage[1].full := true;
        stage[1].request := input_queue.slot[0];
        undefine stage[1].data;
        for i : 0..INPUT_DEPTH-1 do
          if i + 1 < input_queue.count then
            input_queue.slot[i] := input_queue.slot[i+1];
          endif;
        endfor;
        undefine input_queue.slot[input_queue.count-1];
        input_queue.count := input_queue.count - 1;
      endif;
    endif;
  endif;

  -- bank write when the bank has no read
  if !read then
    write_done := false;
    for i : 0..FORWARD_ENTRIES-1 do
      if !write_done & i < forward.count then
        if forward.slot[i].step = queued then
          write_done := true;
          sram := forward.slot[i].data;
          forward.slot[i].step := written;
          for h : 2..STAGE_COUNT do
            forward.slot[i].hold[h] := stage[h].full;
          endfor;
        endif;
      endif;
    endfor;
  endif;

  -- S5 write enters the write queue
  if s5_write then
    write_done := false;
    for i : 0..FORWARD_ENTRIES-1 do
      if !write_done & i < forward.count then
        if forward.slot[i].step = pending then
          write_done := true;
          forward.slot[i].step := queued;
        endif;
      endif;
    endfor;
    if queued_writes() > WRITE_DEPTH then
      error "write queue overflow";
    endif;
  endif;

  -- forwarding entries end once written, oldest first
  while forward.count > 0
        & forward.slot[0].step = written
        & (!FORWARD_HOLD
           | forall h : 2..STAGE_COUNT do !forward.slot[0].hold[h] endforall) do
    remove_forward(0);
  endwhile;

  -- request link and acknowledgment port
  if take then
    q := incoming;
    q.ahead := requests_to_line(q.line);
    q.place := false;
    q.reissued := false;
    undefine q.waited_on;
    input_queue.slot[input_queue.count] := q;
    input_queue.count := input_queue.count + 1;
    inflight := inflight + 1;
  endif;
  if ack then
    ack_register.full := true;
    ack_register.line := recall[ack_entry].line;
    recall[ack_entry].owed := recall[ack_entry].owed - 1;
  endif;
  if surplus then
    ack_register.full := true;
    ack_register.line := surplus_line;
    surplus_sent := true;
  endif;
end;

startstate
begin
  for w : way_t do
    undefine sram[w];
    sram[w].valid := false;
  endfor;
  reference := sram;
  way_pointer := 0;
  undefine input_queue;
  input_queue.count := 0;
  undefine replay;
  replay.count := 0;
  for k : 1..STAGE_COUNT do clear_stage(k); endfor;
  undefine forward;
  forward.count := 0;
  for r : recall_t do free_recall(r); endfor;
  undefine ack_register;
  ack_register.full := false;
  surplus_sent := false;
  inflight := 0;
end;

-- inputs of one cycle: at most one request and at most one acknowledgment

rule "cycle"
  true
==>
var q : request_t; r : recall_t; l : line_t;
begin
  undefine q;
  undefine r;
  undefine l;
  cycle(false, q, false, r, false, l);
endrule;

ruleset op : opcode_t; a : agent_t; l : line_t do
  rule "cycle with request"
    input_queue.count < INPUT_DEPTH & inflight < INFLIGHT_MAX
  ==>
  var q : request_t; r : recall_t;
  begin
    undefine q;
    q.opcode := op;
    q.agent := a;
    q.line := l;
    undefine r;
    cycle(true, q, false, r, false, l);
  endrule;
endruleset;

ruleset r : recall_t do
  rule "cycle with acknowledgment"
    recall[r].used & recall[r].owed > 0
  ==>
  var q : request_t; l : line_t;
  begin
    undefine q;
    undefine l;
    cycle(false, q, true, r, false, l);
  endrule;

  rule "cycle with surplus acknowledgment"
    SURPLUS_ACKNOWLEDGMENT & !surplus_sent
    & recall[r].used & recall[r].due = 0 & waiters_on(r) > 0
  ==>
  var q : request_t; l : line_t;
  begin
    undefine q;
    cycle(false, q, false, r, true, recall[r].line);
  endrule;
endruleset;

-- checks

invariant "no lost request"
  inflight = requests_present();

invariant "newest set data equals the reference"
  (forward.count > 0 -> forward.slot[forward.count-1].data = reference)
  & (forward.count = 0 -> sram = reference);
