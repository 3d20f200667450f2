-- Message model of one host link: flit check, link retry, credits, queue commit, lane reset and L1

const
  MESSAGES: 2;
  SEQ_MAX: 4;
  RETRY_LIMIT: 2;
  LIMIT_POSTED: 2;
  LIMIT_OTHER: 1;

  -- Fault switches, changed only by the broken targets of the Makefile
  DISCARD_BELOW_E: true;
  REOPEN_AFTER_NOTICES: true;
  CREDIT_AHEAD_OF_GATE: true;
  RETRY_TIMER: true;
  COUNT_PROTOCOL_ONLY: true;

type
  class_t: 0..1;
  msg_t: 0..MESSAGES-1;
  msg_count_t: 0..MESSAGES;
  seq_t: 0..SEQ_MAX;
  good_seq_t: -1..SEQ_MAX;
  length_t: 1..2;
  unit_t: 0..1;
  credit_t: 0..2;
  attempt_t: 1..RETRY_LIMIT;

  -- Excess is a message sent without the credits for it
  kind_t: enum { Normal, Config, Excess };
  fate_t: enum { Unsent, Open, Delivered, Consumed, Overrun, Flushed };
  flit_kind_t: enum { Protocol, NullFlit, ReplayStart };

  message_t: record
    fate: fate_t;
    class: class_t;
    length: length_t;
    kind: kind_t;
    written: 0..2;
    committed: boolean;
    dequeued: 0..2;
  end;

  flit_t: record
    kind: flit_kind_t;
    good: boolean;
    seq: seq_t;
    msg: msg_t;
    unit: unit_t;
    replay_from: seq_t;
  end;

  log_entry_t: record
    msg: msg_t;
    unit: unit_t;
  end;

var
  messages: array [msg_t] of message_t;

  -- host
  next_msg: msg_count_t;
  next_unit: unit_t;
  next_length: length_t;
  next_seq: seq_t;
  oldest_unacked: seq_t;
  replay_log: array [0..SEQ_MAX-1] of log_entry_t;
  replay_next: seq_t;
  replay_start_due: seq_t;
  host_credit: array [class_t] of credit_t;

  -- link
  flit: flit_t;
  ack_slot: seq_t;
  retry_slot: good_seq_t;

  -- flit check
  trained: boolean;
  expected: seq_t;
  incoming: seq_t;
  in_retry: boolean;
  attempts: attempt_t;

  -- unpack
  data_for: msg_t;
  dropping: boolean;

  -- credits
  port_open: boolean;
  in_l1: boolean;
  credit_view: array [class_t] of credit_t;
  pending: array [class_t] of credit_t;
  deq_notices: array [class_t] of credit_t;

  -- configuration path
  cfg_to_top: 0..MESSAGES;
  cfg_to_port: 0..MESSAGES;
  cfg_sent: 0..MESSAGES;
  cfg_applied: 0..MESSAGES;

  -- bookkeeping
  in_flight: array [class_t] of credit_t;
  last_msg: -1..MESSAGES-1;
  last_unit: unit_t;
  resets_left: 0..1;

-- Functions

function limit(c: class_t): credit_t;
begin
  if c = 0 then return LIMIT_POSTED; else return LIMIT_OTHER; endif;
end;

function queued(c: class_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for m: msg_t do
    if messages[m].fate = Open & messages[m].class = c then
      n := n + messages[m].written - messages[m].dequeued;
    endif;
  endfor;
  return n;
end;

function finished(m: msg_t): boolean;
begin
  return messages[m].fate != Unsent & messages[m].fate != Open;
end;

function host_busy(): boolean;
begin
  return !isundefined(next_unit);
end;

function can_send(): boolean;
begin
  return trained & port_open & !in_l1 & isundefined(flit.kind);
end;

function replay_due(): boolean;
begin
  return !isundefined(replay_start_due) | !isundefined(replay_next);
end;

function rx_gated(): boolean;
begin
  return in_l1;
end;

function done(): boolean;
begin
  return next_msg = MESSAGES & !host_busy() & isundefined(flit.kind)
       & oldest_unacked = next_seq & !replay_due()
       & (forall m: msg_t do finished(m) endforall)
       & (forall c: class_t do deq_notices[c] = 0 & pending[c] = 0 endforall)
       & cfg_to_top = 0 & cfg_to_port = 0 & port_open;
end;

procedure close_message(m: msg_t; fate: fate_t);
begin
  messages[m].fate := fate;
  undefine messages[m].class;
  undefine messages[m].length;
  undefine messages[m].kind;
  undefine messages[m].written;
  undefine messages[m].committed;
  undefine messages[m].dequeued;
end;

procedure send(kind: flit_kind_t; m: msg_t; u: unit_t);
begin
  flit.kind := kind;
  flit.good := true;
  if kind = Protocol then
    flit.seq := next_seq;
    flit.msg := m;
    flit.unit := u;
    replay_log[next_seq].msg := m;
    replay_log[next_seq].unit := u;
    next_seq := next_seq + 1;
  endif;
end;

procedure send_unit(m: msg_t; u: unit_t);
begin
  send(Protocol, m, u);
  if u + 1 = next_length then
    undefine next_unit;
    undefine next_length;
    next_msg := next_msg + 1;
  else
    next_unit := u + 1;
  endif;
end;

procedure raise_retry();
begin
  retry_slot := expected - 1;
end;

procedure enter_retry();
begin
  in_retry := true;
  attempts := 1;
  raise_retry();
end;

procedure replay_start(r: seq_t);
begin
  if r > expected then
    error "replay start ahead of the expected sequence number";
  endif;
  cover !in_retry & r < expected "replay start outside the retry state";
  incoming := r;
  in_retry := false;
  undefine attempts;
end;

-- Unpack and queue write

procedure take_header(m: msg_t);
var c: class_t;
begin
  if !isundefined(data_for) then
    error "header while a data unit is expected";
  endif;
  c := messages[m].class;
  if messages[m].length > credit_view[c] then
    if messages[m].kind != Excess then
      error "message within its credits dropped as an overrun";
    endif;
    -- link_error is raised here
    cover true "overrun dropped";
    if messages[m].length = 2 then
      data_for := m;
      dropping := true;
    endif;
    close_message(m, Overrun);
    return;
  endif;
  if messages[m].kind = Excess then
    error "message beyond its credits accepted";
  endif;
  credit_view[c] := credit_view[c] - messages[m].length;
  in_flight[c] := in_flight[c] - 1;
  if messages[m].kind = Config then
    pending[c] := pending[c] + 1;
    cfg_to_top := cfg_to_top + 1;
    cfg_sent := cfg_sent + 1;
    close_message(m, Consumed);
    return;
  endif;
  messages[m].written := 1;
  messages[m].committed := messages[m].length = 1;
  if messages[m].length = 2 then
    data_for := m;
    dropping := false;
  endif;
end;

procedure take_data(m: msg_t);
begin
  if isundefined(data_for) then
    error "data unit without a header";
  endif;
  if data_for != m then
    error "data unit of another message";
  endif;
  undefine data_for;
  if dropping then
    undefine dropping;
    return;
  endif;
  undefine dropping;
  if messages[m].written != 1 then
    error "data unit written twice";
  endif;
  messages[m].written := 2;
  messages[m].committed := true;
  in_flight[messages[m].class] := in_flight[messages[m].class] - 1;
end;

procedure accept(f: flit_t);
begin
  if f.unit = 0 then
    if f.msg <= last_msg then
      error "message header accepted twice or out of order";
    endif;
    if messages[f.msg].fate != Open then
      error "header of a message that is not in flight";
    endif;
  else
    if f.msg != last_msg | last_unit != 0 then
      error "data unit out of order";
    endif;
  endif;
  last_msg := f.msg;
  last_unit := f.unit;
  if f.seq = expected then
    expected := expected + 1;
    ack_slot := f.seq;
  endif;
  if f.unit = 0 then
    take_header(f.msg);
  else
    take_data(f.msg);
  endif;
end;

-- Host rules

ruleset c: class_t; length: length_t; kind: kind_t do
  rule "host starts a message"
    can_send() & !replay_due() & !host_busy() & next_msg < MESSAGES
    & (kind = Config -> c = 0 & length = 1)
    & (kind = Excess -> length > limit(c))
    & (kind != Excess -> length <= host_credit[c])
  ==>
  begin
    messages[next_msg].fate := Open;
    messages[next_msg].class := c;
    messages[next_msg].length := length;
    messages[next_msg].kind := kind;
    messages[next_msg].written := 0;
    messages[next_msg].committed := false;
    messages[next_msg].dequeued := 0;
    if kind != Excess then
      host_credit[c] := host_credit[c] - length;
      in_flight[c] := in_flight[c] + length;
    endif;
    next_length := length;
    send_unit(next_msg, 0);
  end;
end;

rule "host sends a data unit"
  can_send() & !replay_due() & host_busy()
==>
begin
  send_unit(next_msg, next_unit);
end;

rule "host sends a null flit"
  can_send() & !replay_due() & !host_busy()
==>
begin
  send(NullFlit, 0, 0);
end;

rule "host sends replay start"
  can_send() & !isundefined(replay_start_due)
==>
begin
  -- A request older than the last ack replays from the oldest flit still held
  if replay_start_due < oldest_unacked then
    replay_start_due := oldest_unacked;
  endif;
  send(ReplayStart, 0, 0);
  flit.replay_from := replay_start_due;
  if replay_start_due < next_seq then
    replay_next := replay_start_due;
  endif;
  undefine replay_start_due;
end;

rule "host replays a flit"
  can_send() & isundefined(replay_start_due) & !isundefined(replay_next)
==>
var s: seq_t;
begin
  s := replay_next;
  flit.kind := Protocol;
  flit.good := true;
  flit.seq := s;
  flit.msg := replay_log[s].msg;
  flit.unit := replay_log[s].unit;
  if s < oldest_unacked then
    undefine replay_log[s];
  endif;
  if s + 1 = next_seq then
    undefine replay_next;
  else
    replay_next := s + 1;
  endif;
end;

rule "host takes an ack"
  !isundefined(ack_slot)
==>
begin
  -- Flits still owed to a replay in progress are kept until sent
  for s: seq_t do
    if s <= ack_slot & (isundefined(replay_next) | s < replay_next) then
      undefine replay_log[s];
    endif;
  endfor;
  if ack_slot + 1 > oldest_unacked then
    oldest_unacked := ack_slot + 1;
  endif;
  undefine ack_slot;
end;

rule "host takes a retry request"
  !isundefined(retry_slot)
==>
begin
  replay_start_due := retry_slot + 1;
  undefine replay_next;
  undefine retry_slot;
end;

-- Link faults

rule "flit corrupted"
  !isundefined(flit.kind) & flit.good
==>
begin
  flit.good := false;
end;

rule "retry request lost"
  !isundefined(retry_slot)
==>
begin
  undefine retry_slot;
end;

-- A retrain restarts flit framing with an SDS, so the flit on the wire is lost
rule "retrain"
  !isundefined(flit.kind)
==>
begin
  undefine flit;
  if !in_retry then
    enter_retry();
  endif;
end;

rule "first SDS after reset"
  !trained & !in_l1
==>
begin
  trained := true;
end;

-- Flit check

rule "flit arrives"
  !isundefined(flit.kind)
==>
var f: flit_t;
begin
  f := flit;
  undefine flit;

  if !port_open then
    error "flit while the port is closed";
  endif;
  if rx_gated() then
    error "flit while the receive clock is gated";
  endif;

  if !f.good then
    if !in_retry then
      enter_retry();
    endif;
    return;
  endif;

  if f.kind = ReplayStart then
    replay_start(f.replay_from);
    return;
  endif;
  if in_retry then
    return;
  endif;
  if f.kind = NullFlit then
    if !COUNT_PROTOCOL_ONLY then
      incoming := incoming + 1;
      expected := expected + 1;
    endif;
    return;
  endif;

  if f.seq != incoming then
    error "receiver and host disagree on the sequence number";
  endif;
  incoming := incoming + 1;
  if f.seq < expected & DISCARD_BELOW_E then
    cover true "replayed flit below E discarded";
    return;
  endif;
  if f.seq > expected then
    error "flit ahead of the expected sequence number";
  endif;
  accept(f);
end;

-- At RETRY_LIMIT unanswered requests link_error asks for a retrain, and the
-- requests go on, so a lost request never hangs the port
rule "retry timer"
  RETRY_TIMER & in_retry & !in_l1
==>
begin
  raise_retry();
  if attempts < RETRY_LIMIT then
    attempts := attempts + 1;
  endif;
  cover attempts = RETRY_LIMIT "retry limit reached";
end;

-- Credit return and dequeue

ruleset c: class_t do
  rule "credit returned"
    port_open & !in_l1 & pending[c] > 0
  ==>
  begin
    pending[c] := pending[c] - 1;
    host_credit[c] := host_credit[c] + 1;
    credit_view[c] := credit_view[c] + 1;
  end;

  rule "dequeue notice"
    deq_notices[c] > 0
  ==>
  begin
    if rx_gated() & !CREDIT_AHEAD_OF_GATE then
      error "dequeue notice while the credit logic is gated";
    endif;
    deq_notices[c] := deq_notices[c] - 1;
    cover in_l1 "dequeue notice in L1";
    cover !port_open "dequeue notice ignored while the port is closed";
    if port_open then
      if pending[c] = limit(c) then
        error "dequeue notice beyond the class limit";
      endif;
      pending[c] := pending[c] + 1;
    endif;
  end;
end;

ruleset m: msg_t do
  rule "top dequeues an entry"
    messages[m].fate = Open & messages[m].committed
    & messages[m].dequeued < messages[m].written
    & (forall n: msg_t do
         n < m & messages[n].fate = Open -> messages[n].class != messages[m].class
       endforall)
  ==>
  var c: class_t;
  begin
    c := messages[m].class;
    messages[m].dequeued := messages[m].dequeued + 1;
    deq_notices[c] := deq_notices[c] + 1;
    if messages[m].dequeued = messages[m].length then
      close_message(m, Delivered);
    endif;
  end;
end;

-- Configuration writes

rule "top broadcasts a configuration write"
  cfg_to_top > 0
==>
begin
  cfg_to_top := cfg_to_top - 1;
  cfg_to_port := cfg_to_port + 1;
end;

rule "configuration register written"
  cfg_to_port > 0
==>
begin
  if rx_gated() & !CREDIT_AHEAD_OF_GATE then
    error "configuration write while the register clock is gated";
  endif;
  cover in_l1 "configuration write in L1";
  cfg_to_port := cfg_to_port - 1;
  cfg_applied := cfg_applied + 1;
end;

-- Power states

rule "enter L1"
  port_open & !in_l1 & trained & isundefined(flit.kind) & !host_busy()
  & !replay_due() & oldest_unacked = next_seq & !in_retry
  & isundefined(retry_slot) & isundefined(ack_slot)
==>
begin
  in_l1 := true;
end;

rule "leave L1"
  in_l1
==>
begin
  in_l1 := false;
end;

-- Lane reset and reopen

rule "lane reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  -- host side
  if host_busy() then
    next_msg := next_msg + 1;
  endif;
  undefine next_unit;
  undefine next_length;
  undefine replay_log;
  undefine replay_next;
  undefine replay_start_due;
  next_seq := 0;
  oldest_unacked := 0;
  for c: class_t do
    host_credit[c] := 0;
    credit_view[c] := 0;
    pending[c] := 0;
    in_flight[c] := 0;
  endfor;

  -- link and partition
  undefine flit;
  undefine ack_slot;
  undefine retry_slot;
  trained := false;
  expected := 0;
  incoming := 0;
  in_retry := false;
  undefine attempts;
  undefine data_for;
  undefine dropping;
  port_open := false;
  in_l1 := false;

  -- q_flush drops every entry not yet committed
  for m: msg_t do
    if messages[m].fate = Open then
      if !messages[m].committed then
        cover messages[m].written = 1 "lane reset between the flits of a message";
        close_message(m, Flushed);
      endif;
    endif;
  endfor;
end;

-- A dequeue notice still on its way at reopen would add a credit on top of
-- the full limits, so the port also waits for the notices to pass
rule "port reopens"
  !port_open & (forall c: class_t do queued(c) = 0 endforall)
  & (forall c: class_t do deq_notices[c] = 0 | !REOPEN_AFTER_NOTICES endforall)
==>
begin
  port_open := true;
  for c: class_t do
    host_credit[c] := limit(c);
    credit_view[c] := limit(c);
  endfor;
end;

startstate "reset budget"
begin
  for m: msg_t do
    messages[m].fate := Unsent;
  endfor;
  next_msg := 0;
  next_seq := 0;
  oldest_unacked := 0;
  trained := false;
  expected := 0;
  incoming := 0;
  in_retry := false;
  undefine attempts;
  port_open := true;
  in_l1 := false;
  for c: class_t do
    host_credit[c] := limit(c);
    credit_view[c] := limit(c);
    pending[c] := 0;
    deq_notices[c] := 0;
    in_flight[c] := 0;
  endfor;
  cfg_to_top := 0;
  cfg_to_port := 0;
  cfg_sent := 0;
  cfg_applied := 0;
  last_msg := -1;
  last_unit := 0;
  resets_left := 1;
end;

-- A second start without a lane reset, so that every state before a reset
-- has a twin that must drain without one
startstate "no reset"
begin
  for m: msg_t do
    messages[m].fate := Unsent;
  endfor;
  next_msg := 0;
  next_seq := 0;
  oldest_unacked := 0;
  trained := false;
  expected := 0;
  incoming := 0;
  in_retry := false;
  undefine attempts;
  port_open := true;
  in_l1 := false;
  for c: class_t do
    host_credit[c] := limit(c);
    credit_view[c] := limit(c);
    pending[c] := 0;
    deq_notices[c] := 0;
    in_flight[c] := 0;
  endfor;
  cfg_to_top := 0;
  cfg_to_port := 0;
  cfg_sent := 0;
  cfg_applied := 0;
  last_msg := -1;
  last_unit := 0;
  resets_left := 0;
end;

-- Properties

invariant "credits conserved"
  port_open ->
  forall c: class_t do
    host_credit[c] + in_flight[c] + pending[c] + deq_notices[c] + queued(c) = limit(c)
  endforall;

invariant "committed entries only for whole messages"
  forall m: msg_t do
    messages[m].fate = Open & messages[m].committed -> messages[m].written = messages[m].length
  endforall;

invariant "drained link delivered every message"
  done() ->
  (forall m: msg_t do messages[m].fate != Open endforall) & cfg_applied = cfg_sent;

liveness "link drains" done();
