-- Cycle model of the top's scheduler, crossbar pipeline and stream output buffers

const
  HOSTS: 2;
  STREAMS: 2;
  DEPTH: 2;
  BUFFER: 6;
  STAGES: 3;
  POSTED: 0;
  MEM: 1;

  -- Fault switches, changed only by the broken targets of the Makefile
  FOLLOWER_WAITS: true;
  GRANT_BEFORE_ACCEPT: true;
  WAIT_EXTRA: 0;
  SPACE: BUFFER;

type
  host_t: 0..HOSTS-1;
  stream_t: 0..STREAMS-1;
  class_t: 0..1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  beat_t: 0..2;
  length_t: 1..2;
  outstanding_t: 0..HOSTS*DEPTH;
  fill_t: 0..BUFFER+1;

  -- One message of a host, from arrival to the acceptance of its last beat
  entry_t: record
    class: class_t;
    stream: stream_t;
    length: length_t;
    posted_ahead: count_t;
    granted: boolean;
    read: beat_t;
    accepted: beat_t;
    wait: 0..HOSTS*DEPTH+1;
  end;

  beat_token_t: record
    host: host_t;
    slot: slot_t;
    first: boolean;
    last: boolean;
  end;

  grant_ref_t: record
    host: host_t;
    slot: slot_t;
  end;

var
  ledger: array [host_t] of array [slot_t] of entry_t;
  count: array [host_t] of count_t;

  -- stage 1 is the SRAM read, 2 the read register, 3 the crossbar register
  stage: array [stream_t] of array [1..STAGES] of beat_token_t;
  buffer: array [stream_t] of array [0..BUFFER-1] of beat_token_t;
  fill: array [stream_t] of fill_t;
  space: array [stream_t] of fill_t;

  holder: array [stream_t] of grant_ref_t;
  grant_order: array [stream_t] of array [0..HOSTS*DEPTH-1] of grant_ref_t;
  outstanding: array [stream_t] of outstanding_t;
  priority: array [stream_t] of host_t;

-- Ordering rules

function must_follow(h: host_t; earlier: slot_t; later: slot_t): boolean;
begin
  return earlier < later
       & (ledger[h][earlier].class = POSTED | ledger[h][earlier].class = ledger[h][later].class);
end;

function predecessors_granted(h: host_t; k: slot_t): boolean;
begin
  return forall j: slot_t do
           (j < count[h] & must_follow(h, j, k)) -> ledger[h][j].granted
         endforall;
end;

function predecessors_accepted(h: host_t; k: slot_t): boolean;
begin
  return forall j: slot_t do
           !(j < count[h] & must_follow(h, j, k))
         endforall;
end;

-- A class head may go once no earlier posted write of its host is waiting for
-- a grant. Waiting for their acceptance instead cuts a host to a third of its rate.
function eligible(h: host_t; k: slot_t): boolean;
begin
  if k >= count[h] then return false; endif;
  if ledger[h][k].granted then return false; endif;
  if ledger[h][k].posted_ahead != 0 then return false; endif;
  for j: slot_t do
    if j < k & ledger[h][j].class = ledger[h][k].class & !ledger[h][j].granted then
      return false;
    endif;
  endfor;
  if !GRANT_BEFORE_ACCEPT & !predecessors_accepted(h, k) then
    return false;
  endif;
  return true;
end;

function head_for(h: host_t; s: stream_t): 0..DEPTH;
begin
  for k: slot_t do
    if eligible(h, k) then
      if ledger[h][k].stream = s then return k; endif;
    endif;
  endfor;
  return DEPTH;
end;

function position(s: stream_t; h: host_t; k: slot_t): outstanding_t;
begin
  for i: 0..HOSTS*DEPTH-1 do
    if i < outstanding[s] then
      if grant_order[s][i].host = h & grant_order[s][i].slot = k then
        return i + 1;
      endif;
    endif;
  endfor;
  error "granted message missing from its stream's grant order";
end;

-- The follower waits for the last of its predecessors on the other stream
function wait_count(h: host_t; k: slot_t): 0..HOSTS*DEPTH+1;
var w: outstanding_t;
var other: stream_t;
begin
  w := 0;
  other := 1 - ledger[h][k].stream;
  if !FOLLOWER_WAITS then return 0; endif;
  for j: slot_t do
    if j < count[h] & must_follow(h, j, k) then
      if ledger[h][j].stream = other & position(other, h, j) > w then
        w := position(other, h, j);
      endif;
    endif;
  endfor;
  if w > 0 then
    return w + WAIT_EXTRA;
  endif;
  return w;
end;

function valid(s: stream_t): boolean;
var t: beat_token_t;
begin
  if fill[s] = 0 then return false; endif;
  t := buffer[s][0];
  return !t.first | ledger[t.host][t.slot].wait = 0;
end;

function in_pipeline(s: stream_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  for i: 1..STAGES do
    if !isundefined(stage[s][i].host) then n := n + 1; endif;
  endfor;
  return n;
end;

function empty(): boolean;
begin
  return forall h: host_t do count[h] = 0 endforall;
end;

-- Slot renumbering after a message leaves its host's ledger

procedure renumber(var t: beat_token_t; h: host_t; k: slot_t);
begin
  if !isundefined(t.host) then
    if t.host = h & t.slot > k then
      t.slot := t.slot - 1;
    endif;
  endif;
end;

procedure retire(h: host_t; k: slot_t);
begin
  for j: slot_t do
    if j >= k & j + 1 < count[h] then
      ledger[h][j] := ledger[h][j + 1];
    endif;
  endfor;
  count[h] := count[h] - 1;
  undefine ledger[h][count[h]];

  for s: stream_t do
    for i: 1..STAGES do
      renumber(stage[s][i], h, k);
    endfor;
    for i: 0..BUFFER-1 do
      renumber(buffer[s][i], h, k);
    endfor;
    for i: 0..HOSTS*DEPTH-1 do
      if !isundefined(grant_order[s][i].host) then
        if grant_order[s][i].host = h & grant_order[s][i].slot > k then
          grant_order[s][i].slot := grant_order[s][i].slot - 1;
        endif;
      endif;
    endfor;
    if !isundefined(holder[s].host) then
      if holder[s].host = h & holder[s].slot > k then
        holder[s].slot := holder[s].slot - 1;
      endif;
    endif;
  endfor;
end;

-- One core cycle

ruleset ready0: boolean; ready1: boolean; arrive0: 0..8; arrive1: 0..8 do
  rule "cycle"
    (arrive0 = 0 | count[0] < DEPTH) & (arrive1 = 0 | count[1] < DEPTH)
  ==>
  var ready: array [stream_t] of boolean;
  var arrive: array [host_t] of 0..8;
  var accept: array [stream_t] of boolean;
  var taken: array [stream_t] of beat_token_t;
  var busy: array [host_t] of boolean;
  var granted: array [stream_t] of boolean;
  var read: array [stream_t] of beat_token_t;
  var new_grant: array [stream_t] of boolean;
  var h: host_t;
  var k: slot_t;
  var t: beat_token_t;
  var e: entry_t;
  var stalled: boolean;
  begin
    stalled := !empty() & in_pipeline(0) = 0 & in_pipeline(1) = 0;
    ready[0] := ready0;
    ready[1] := ready1;
    arrive[0] := arrive0;
    arrive[1] := arrive1;

    -- acceptance, from the registered state
    for s: stream_t do
      accept[s] := valid(s) & ready[s];
      if accept[s] then
        taken[s] := buffer[s][0];
      endif;
    endfor;

    -- arbitration, with the registered space count
    for i: host_t do
      busy[i] := false;
    endfor;
    -- a message that holds its stream reads its next beat ahead of new grants
    for s: stream_t do
      granted[s] := false;
      new_grant[s] := false;
      if space[s] > 0 & !isundefined(holder[s].host) then
        h := holder[s].host;
        if !busy[h] then
          busy[h] := true;
          granted[s] := true;
          read[s].host := h;
          read[s].slot := holder[s].slot;
        endif;
      endif;
    endfor;
    for s: stream_t do
      if space[s] > 0 & isundefined(holder[s].host) then
          for n: host_t do
            h := (priority[s] + n) % HOSTS;
            if !granted[s] & !busy[h] & head_for(h, s) < DEPTH then
              busy[h] := true;
              granted[s] := true;
              new_grant[s] := true;
              read[s].host := h;
              read[s].slot := head_for(h, s);
            endif;
          endfor;
      endif;
    endfor;

    -- a request whose predecessors are all granted must not be held back
    for s: stream_t do
      if space[s] > 0 & isundefined(holder[s].host) & !granted[s] then
        for i: host_t do
          if !busy[i] then
            for j: slot_t do
              if j < count[i] then
                if !ledger[i][j].granted & ledger[i][j].stream = s
                   & predecessors_granted(i, j) then
                  error "request held back although its predecessors are granted";
                endif;
              endif;
            endfor;
          endif;
        endfor;
      endif;
    endfor;

    -- grants and reads
    for s: stream_t do
      if new_grant[s] then
        h := read[s].host;
        k := read[s].slot;
        ledger[h][k].granted := true;
        ledger[h][k].wait := wait_count(h, k);
        grant_order[s][outstanding[s]].host := h;
        grant_order[s][outstanding[s]].slot := k;
        outstanding[s] := outstanding[s] + 1;
        priority[s] := (h + 1) % HOSTS;
        if ledger[h][k].class = POSTED then
          for j: slot_t do
            if j > k & j < count[h] then
              ledger[h][j].posted_ahead := ledger[h][j].posted_ahead - 1;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- pipeline advance
    for s: stream_t do
      if accept[s] then
        for i: 0..BUFFER-2 do
          buffer[s][i] := buffer[s][i + 1];
        endfor;
        undefine buffer[s][BUFFER-1];
        fill[s] := fill[s] - 1;
        space[s] := space[s] + 1;
      endif;
      if !isundefined(stage[s][STAGES].host) then
        if fill[s] = BUFFER then
          error "output buffer overflow";
        endif;
        buffer[s][fill[s]] := stage[s][STAGES];
        fill[s] := fill[s] + 1;
      endif;
      for i: 2..STAGES do
        stage[s][STAGES + 2 - i] := stage[s][STAGES + 1 - i];
      endfor;
      undefine stage[s][1];
      if granted[s] then
        h := read[s].host;
        k := read[s].slot;
        stage[s][1].host := h;
        stage[s][1].slot := k;
        stage[s][1].first := ledger[h][k].read = 0;
        stage[s][1].last := ledger[h][k].read + 1 = ledger[h][k].length;
        ledger[h][k].read := ledger[h][k].read + 1;
        space[s] := space[s] - 1;
        if ledger[h][k].read = ledger[h][k].length then
          undefine holder[s];
        else
          holder[s].host := h;
          holder[s].slot := k;
        endif;
      endif;
    endfor;

    -- acceptance bookkeeping and ordering checks
    for s: stream_t do
      if accept[s] then
        t := taken[s];
        if t.first != (ledger[t.host][t.slot].accepted = 0) then
          error "first beat out of place";
        endif;
        ledger[t.host][t.slot].accepted := ledger[t.host][t.slot].accepted + 1;
        if t.last != (ledger[t.host][t.slot].accepted = ledger[t.host][t.slot].length) then
          error "last beat out of place";
        endif;
        if t.last then
          if grant_order[s][0].host != t.host | grant_order[s][0].slot != t.slot then
            error "stream accepted a message out of grant order";
          endif;
          for j: slot_t do
            if j < count[t.host] then
              if must_follow(t.host, j, t.slot) then
                error "message accepted before an earlier one it must follow";
              endif;
            endif;
          endfor;
          for i: 0..HOSTS*DEPTH-2 do
            grant_order[s][i] := grant_order[s][i + 1];
          endfor;
          undefine grant_order[s][HOSTS*DEPTH-1];
          outstanding[s] := outstanding[s] - 1;
          for i: host_t do
            for j: slot_t do
              if j < count[i] then
                if ledger[i][j].granted & ledger[i][j].stream != s & ledger[i][j].wait > 0 then
                  ledger[i][j].wait := ledger[i][j].wait - 1;
                endif;
              endif;
            endfor;
          endfor;
        endif;
      endif;
    endfor;

    -- Retire the higher slot first when one host finishes two messages in a cycle
    if accept[0] & accept[1] then
      if taken[0].last & taken[1].last & taken[0].host = taken[1].host
         & taken[0].slot < taken[1].slot then
        retire(taken[1].host, taken[1].slot);
        retire(taken[0].host, taken[0].slot);
      else
        if taken[0].last then retire(taken[0].host, taken[0].slot); endif;
        if taken[1].last then retire(taken[1].host, taken[1].slot); endif;
      endif;
    else
      for s: stream_t do
        if accept[s] & taken[s].last then
          retire(taken[s].host, taken[s].slot);
        endif;
      endfor;
    endif;

    -- With every stream ready and nothing arriving, a cycle in which nothing
    -- moves can only repeat, so it is a deadlock. Every move brings the system
    -- closer to empty, which makes this check enough for draining.
    if stalled & ready0 & ready1 & arrive0 = 0 & arrive1 = 0
       & !accept[0] & !accept[1] & !granted[0] & !granted[1] then
      error "deadlock with every stream ready";
    endif;

    -- arrivals: choice 1..8 encodes class, stream and length
    for i: host_t do
      if arrive[i] != 0 then
        e.class := (arrive[i] - 1) / 4;
        e.stream := ((arrive[i] - 1) / 2) % 2;
        e.length := (arrive[i] - 1) % 2 + 1;
        e.posted_ahead := 0;
        for j: slot_t do
          if j < count[i] & ledger[i][j].class = POSTED & !ledger[i][j].granted then
            e.posted_ahead := e.posted_ahead + 1;
          endif;
        endfor;
        e.granted := false;
        e.read := 0;
        e.accepted := 0;
        undefine e.wait;
        ledger[i][count[i]] := e;
        count[i] := count[i] + 1;
      endif;
    endfor;
  end;
end;

startstate "empty"
begin
  for h: host_t do
    count[h] := 0;
  endfor;
  for s: stream_t do
    fill[s] := 0;
    space[s] := SPACE;
    outstanding[s] := 0;
    priority[s] := 0;
  endfor;
end;

-- Properties

invariant "space counts every beat from grant to acceptance"
  forall s: stream_t do
    space[s] + fill[s] + in_pipeline(s) = SPACE
  endforall;


function in_stage(s: stream_t; i: 1..STAGES; h: host_t; k: slot_t): boolean;
begin
  if isundefined(stage[s][i].host) then return false; endif;
  return stage[s][i].host = h & stage[s][i].slot = k;
end;

-- Two one-beat requests of one host on two streams, granted on successive cycles
cover "back-to-back grants to two streams"
  exists h: host_t do
    count[h] = 2
    & ledger[h][0].class = MEM & ledger[h][1].class = MEM
    & ledger[h][0].length = 1 & ledger[h][1].length = 1
    & ledger[h][0].stream != ledger[h][1].stream
    & in_stage(ledger[h][0].stream, 2, h, 0)
    & in_stage(ledger[h][1].stream, 1, h, 1)
  endexists;

cover "read held at the buffer head behind a stalled posted write"
  exists s: stream_t do
    fill[s] > 0 & buffer[s][0].first
    & ledger[buffer[s][0].host][buffer[s][0].slot].class = MEM
    & ledger[buffer[s][0].host][buffer[s][0].slot].wait > 0
  endexists;
