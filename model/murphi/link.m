-- Link protocol with credits and ready levels

-- Take PACKETS, JUNK, SPURIOUS, RESETS and the switches from the constants
-- that mk/murphi.mk writes ahead of this file for each run
const
  VCS: 2;
  DEPTH: 2;
  MAXLEN: 3;
  CHAN: 10;

  SENDER: 0;
  RECEIVER: 1;

  -- what a flush does with an output VC whose packet is open
  RELEASE_ALL: 0;
  TAIL_IF_GRANTED: 1;
  TAIL_IF_SENT: 2;

type
  Side: 0..1;
  Vc: 0..VCS-1;
  Seq: 0..PACKETS;
  Index: 0..MAXLEN-1;
  Length: 1..MAXLEN;
  Count: 0..DEPTH;
  Position: 0..DEPTH-1;
  Slot: 0..CHAN-1;
  Fill: 0..CHAN;
  QueueSlot: 0..QUEUE-1;
  QueueFill: 0..QUEUE;

  Kind: enum { FLIT, CREDIT, READY_LOW, READY_HIGH };

  -- seq = PACKETS marks a flit that no packet owns
  Message: record
    kind: Kind;
    vc: Vc;
    seq: Seq;
    index: Index;
    head: boolean;
    tail: boolean;
  end;

  Channel: record
    slot: array [Slot] of Message;
    fill: Fill;
    stale: Fill;
  end;

  Entry: record
    seq: Seq;
    index: Index;
    head: boolean;
    tail: boolean;
  end;

  Fifo: record
    entry: array [Position] of Entry;
    fill: Count;
  end;

  -- output queue of granted flits, where a zero tail has seq PACKETS
  Queue: record
    slot: array [QueueSlot] of Message;
    fill: QueueFill;
  end;

var
  -- both directions, indexed by the side that sends
  channel: array [Side] of Channel;

  -- ready levels and reset
  up: array [Side] of boolean;
  ready: array [Side] of boolean;
  partner_ready: array [Side] of boolean;
  resets_left: array [Side] of 0..RESETS;

  -- sender: output unit and its output queue
  credit: array [Vc] of Count;
  sent: Queue;
  next_seq: array [Vc] of Seq;
  next_index: array [Vc] of Index;
  length: array [Vc] of Length;
  junk_left: 0..JUNK;
  spurious_left: 0..SPURIOUS;

  -- receiver: input unit, flush and the output toward the next hop
  fifo: array [Vc] of Fifo;
  open: array [Vc] of boolean;
  owed: array [Vc] of Count;
  flushing: boolean;
  head_left: array [Vc] of boolean;
  zero_tail: array [Vc] of boolean;
  forward: Queue;

  -- receiver output as the next hop sees it
  out_open: array [Vc] of boolean;
  out_seq: array [Vc] of Seq;
  out_index: array [Vc] of Index;
  out_expect: array [Vc] of Seq;

  -- packets below this number may be cut by a reset or flush
  cut: array [Vc] of Seq;

function obeying(): boolean;
begin
  return JUNK = 0 & SPURIOUS = 0;
end;

function suspect(v: Vc; s: Seq): boolean;
begin
  return s = PACKETS | s < cut[v];
end;

function link_up(): boolean;
begin
  return up[SENDER] & up[RECEIVER] & ready[SENDER] & ready[RECEIVER]
       & partner_ready[SENDER] & partner_ready[RECEIVER];
end;

function ready_in_flight(): boolean;
begin
  return exists s: Side do
           exists i: Slot do
             i < channel[s].fill
             & (channel[s].slot[i].kind = READY_LOW | channel[s].slot[i].kind = READY_HIGH)
           end
         end;
end;

-- The partner has seen every low level that s sent
function low_seen(s: Side): boolean;
begin
  return forall i: Slot do
           i >= channel[s].fill | channel[s].slot[i].kind != READY_LOW
         end;
end;

function flits_in_flight(v: Vc): 0..CHAN+QUEUE;
var n: 0..CHAN+QUEUE;
begin
  n := 0;
  for i: Slot do
    if i < channel[SENDER].fill & channel[SENDER].slot[i].kind = FLIT
       & channel[SENDER].slot[i].vc = v then
      n := n + 1;
    end;
  end;
  for i: QueueSlot do
    if i < sent.fill & sent.slot[i].vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The head of VC v's open packet is still in the forward queue
function head_queued(v: Vc): boolean;
begin
  return exists i: QueueSlot do
           i < forward.fill & forward.slot[i].vc = v & forward.slot[i].head
         end;
end;

function credits_in_flight(v: Vc): Fill;
var n: Fill;
begin
  n := 0;
  for i: Slot do
    if i < channel[RECEIVER].fill & channel[RECEIVER].slot[i].kind = CREDIT
       & channel[RECEIVER].slot[i].vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Channel procedures
procedure push(s: Side; m: Message);
begin
  if channel[s].fill = CHAN then
    error "channel bound of the model exceeded";
  end;
  channel[s].slot[channel[s].fill] := m;
  channel[s].fill := channel[s].fill + 1;
end;

procedure pop(s: Side);
begin
  for i: Slot do
    if i + 1 < channel[s].fill then
      channel[s].slot[i] := channel[s].slot[i + 1];
    end;
  end;
  channel[s].fill := channel[s].fill - 1;
  undefine channel[s].slot[channel[s].fill];
  if channel[s].stale > 0 then
    channel[s].stale := channel[s].stale - 1;
  end;
end;

procedure queue_push(var q: Queue; m: Message);
begin
  if q.fill = QUEUE then
    error "output queue overflow";
  end;
  q.slot[q.fill] := m;
  q.fill := q.fill + 1;
end;

procedure queue_pop(var q: Queue);
begin
  for i: QueueSlot do
    if i + 1 < q.fill then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.fill := q.fill - 1;
  undefine q.slot[q.fill];
end;

procedure queue_clear(var q: Queue);
begin
  undefine q;
  q.fill := 0;
end;

procedure send_level(s: Side; level: boolean);
var m: Message;
begin
  undefine m;
  if level then
    m.kind := READY_HIGH;
  else
    m.kind := READY_LOW;
  end;
  push(s, m);
end;

procedure send_credit(v: Vc);
var m: Message;
begin
  undefine m;
  m.kind := CREDIT;
  m.vc := v;
  push(RECEIVER, m);
end;

procedure owe_credit(v: Vc);
begin
  if owed[v] < DEPTH then
    owed[v] := owed[v] + 1;
  elsif obeying() then
    error "more credits owed than entries";
  end;
end;

-- Mark every packet that the sender has started as exposed to a cut
procedure mark_cut();
begin
  if !obeying() then
    return;
  end;
  for v: Vc do
    if next_index[v] > 0 then
      cut[v] := next_seq[v] + 1;
    else
      cut[v] := next_seq[v];
    end;
  end;
end;

-- Receiver FIFO procedures
procedure fifo_push(v: Vc; s: Seq; i: Index; h: boolean; t: boolean);
begin
  fifo[v].entry[fifo[v].fill].seq := s;
  fifo[v].entry[fifo[v].fill].index := i;
  fifo[v].entry[fifo[v].fill].head := h;
  fifo[v].entry[fifo[v].fill].tail := t;
  fifo[v].fill := fifo[v].fill + 1;
end;

procedure fifo_pop(v: Vc);
begin
  for i: Position do
    if i + 1 < fifo[v].fill then
      fifo[v].entry[i] := fifo[v].entry[i + 1];
    end;
  end;
  fifo[v].fill := fifo[v].fill - 1;
  undefine fifo[v].entry[fifo[v].fill];
end;

-- Flush the receiver's input. An output VC whose head was granted keeps
-- its owner until a zero tail closes the packet, and any other held
-- output VC is released at once.
procedure flush_input();
begin
  for v: Vc do
    while fifo[v].fill > 0 do
      fifo_pop(v);
    end;
    open[v] := false;
    owed[v] := 0;
    if head_left[v] & !zero_tail[v] then
      if FLUSH_RULE = TAIL_IF_GRANTED | (FLUSH_RULE = TAIL_IF_SENT & !head_queued(v)) then
        zero_tail[v] := true;
      else
        head_left[v] := false;
      end;
    end;
  end;
end;

-- Clear the sender to its reset state
procedure reset_sender();
begin
  mark_cut();
  queue_clear(sent);
  for v: Vc do
    credit[v] := DEPTH;
    if next_index[v] > 0 then
      next_seq[v] := next_seq[v] + 1;
      next_index[v] := 0;
    end;
    undefine length[v];
  end;
end;

-- Clear the receiver to its reset state
procedure reset_receiver();
begin
  mark_cut();
  flushing := false;
  queue_clear(forward);
  for v: Vc do
    while fifo[v].fill > 0 do
      fifo_pop(v);
    end;
    open[v] := false;
    owed[v] := 0;
    head_left[v] := false;
    zero_tail[v] := false;
    out_open[v] := false;
    undefine out_seq[v];
    undefine out_index[v];
  end;
end;

-- Receiver takes one flit from the link
procedure receive_flit(m: Message);
var v: Vc;
begin
  v := m.vc;

  -- drop while down or flushing
  if !up[RECEIVER] | !ready[RECEIVER] | !partner_ready[RECEIVER] then
    return;
  end;

  -- full FIFO: discard without credit
  if fifo[v].fill = DEPTH then
    if obeying() then
      error "flit into a full FIFO from an obeying sender";
    end;
    return;
  end;

  if m.head then
    if open[v] then
      -- head inside an open packet closes it as a tail
      if obeying() then
        error "head inside an open packet from an obeying sender";
      end;
      fifo_push(v, m.seq, m.index, false, true);
      open[v] := false;
    else
      fifo_push(v, m.seq, m.index, true, m.tail);
      open[v] := !m.tail;
    end;
  else
    if open[v] then
      fifo_push(v, m.seq, m.index, false, m.tail);
      open[v] := !m.tail;
    else
      -- body with no open packet: discard, return the credit
      if obeying() & (SENDER_ENDS | !suspect(v, m.seq)) then
        error "body flit with no open packet on an uncut packet";
      end;
      owe_credit(v);
    end;
  end;
end;

-- Sender takes one credit from the link
procedure receive_credit(v: Vc);
begin
  if !up[SENDER] | !partner_ready[SENDER] then
    return;
  end;
  if credit[v] = DEPTH then
    if obeying() then
      error "excess credit with an obeying receiver";
    end;
    return;
  end;
  credit[v] := credit[v] + 1;
end;

-- Side s sees its partner's ready level change
procedure receive_level(s: Side; level: boolean; choice: boolean);
var dip: boolean;
begin
  dip := choice;
  if partner_ready[s] = level then
    error "ready level repeated";
  end;
  partner_ready[s] := level;

  if up[s] & !level then
    -- partner down: hold credits, flush input, maybe dip rx_ready
    if s = SENDER then
      mark_cut();
      if QUEUE_CLEAR then
        queue_clear(sent);
      end;
      for v: Vc do
        credit[v] := DEPTH;
        -- end the packet being sent, whose rest is never sent
        if SENDER_ENDS & next_index[v] > 0 then
          next_seq[v] := next_seq[v] + 1;
          next_index[v] := 0;
          undefine length[v];
        end;
      end;
    else
      mark_cut();
      dip := exists v: Vc do fifo[v].fill > 0 | head_left[v] end;
      flush_input();
    end;
    if FOLLOW_PARTNER then
      if ready[s] then
        ready[s] := false;
        send_level(s, false);
      end;
    elsif s = RECEIVER then
      -- the level rises again in "end flush"
      if dip & ready[s] then
        ready[s] := false;
        flushing := true;
        send_level(s, false);
      end;
    elsif dip & ready[s] then
      send_level(s, false);
      send_level(s, true);
    end;
  end;

  if up[s] & level & FOLLOW_PARTNER & !ready[s] then
    ready[s] := true;
    send_level(s, true);
  end;

  -- everything already queued back to the partner predates its recovery
  if !level then
    channel[s].stale := channel[s].fill;
  end;
end;

startstate
begin
  undefine channel;
  for s: Side do
    channel[s].fill := 0;
    channel[s].stale := 0;
    up[s] := true;
    ready[s] := true;
    partner_ready[s] := true;
    resets_left[s] := RESETS;
  end;

  undefine length;
  for v: Vc do
    credit[v] := DEPTH;
    next_seq[v] := 0;
    next_index[v] := 0;
  end;
  junk_left := JUNK;
  spurious_left := SPURIOUS;
  queue_clear(sent);

  undefine fifo;
  flushing := false;
  queue_clear(forward);
  undefine out_seq;
  undefine out_index;
  for v: Vc do
    fifo[v].fill := 0;
    open[v] := false;
    owed[v] := 0;
    out_open[v] := false;
    out_expect[v] := 0;
    cut[v] := 0;
    head_left[v] := false;
    zero_tail[v] := false;
  end;
end;

-- Sender: next flit of a packet
ruleset v: Vc; n: Length do
  rule "send flit"
    up[SENDER] & partner_ready[SENDER] & credit[v] > 0 & next_seq[v] < PACKETS
    & (next_index[v] = 0 | n = length[v]) & sent.fill < QUEUE
  ==>
  var m: Message;
  begin
    if next_index[v] = 0 then
      length[v] := n;
    end;
    undefine m;
    m.kind := FLIT;
    m.vc := v;
    m.seq := next_seq[v];
    m.index := next_index[v];
    m.head := next_index[v] = 0;
    m.tail := next_index[v] + 1 = length[v];
    queue_push(sent, m);
    credit[v] := credit[v] - 1;
    if m.tail then
      next_seq[v] := next_seq[v] + 1;
      next_index[v] := 0;
      undefine length[v];
    else
      next_index[v] := next_index[v] + 1;
    end;
  end;
end;

-- Sender: the output queue's oldest flit leaves, or is discarded while
-- tx_ready is 0
rule "transmit"
  up[SENDER] & sent.fill > 0
==>
begin
  if partner_ready[SENDER] then
    push(SENDER, sent.slot[0]);
  end;
  queue_pop(sent);
end;

-- Sender: a flit that breaks the protocol
ruleset v: Vc; h: boolean; t: boolean do
  rule "send junk"
    junk_left > 0
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := FLIT;
    m.vc := v;
    m.seq := PACKETS;
    m.index := 0;
    m.head := h;
    m.tail := t;
    push(SENDER, m);
    junk_left := junk_left - 1;
  end;
end;

-- Receiver: the switch grants the front flit into the output queue
ruleset v: Vc do
  rule "grant flit"
    up[RECEIVER] & fifo[v].fill > 0 & !zero_tail[v] & forward.fill < QUEUE
  ==>
  var e: Entry;
      m: Message;
  begin
    e := fifo[v].entry[0];
    fifo_pop(v);
    undefine m;
    m.kind := FLIT;
    m.vc := v;
    m.seq := e.seq;
    m.index := e.index;
    m.head := e.head;
    m.tail := e.tail;
    queue_push(forward, m);
    head_left[v] := !e.tail;
    owe_credit(v);
  end;
end;

-- Receiver: the zero tail of a flushed packet is granted
ruleset v: Vc do
  rule "grant zero tail"
    up[RECEIVER] & zero_tail[v] & forward.fill < QUEUE
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := FLIT;
    m.vc := v;
    m.seq := PACKETS;
    m.index := 0;
    m.head := false;
    m.tail := true;
    queue_push(forward, m);
    zero_tail[v] := false;
    head_left[v] := false;
  end;
end;

-- Receiver: the flush ends once every zero tail is granted
rule "end flush"
  up[RECEIVER] & flushing & forall v: Vc do !zero_tail[v] end
==>
begin
  flushing := false;
  ready[RECEIVER] := true;
  send_level(RECEIVER, true);
end;

-- Receiver's router: the output queue's oldest flit reaches the next hop
rule "forward flit"
  up[RECEIVER] & forward.fill > 0
==>
var e: Message;
    v: Vc;
begin
  e := forward.slot[0];
  queue_pop(forward);
  v := e.vc;

  if e.head then
    if out_open[v] then
      error "next hop sees a head inside an open packet and loses the new packet";
    end;
    if obeying() & !suspect(v, e.seq) then
      if e.seq < out_expect[v] then
        error "packet delivered twice or out of order";
      end;
      if e.seq > out_expect[v] then
        if !suspect(v, e.seq - 1) then
          error "uncut packet lost";
        end;
      end;
    end;
    out_open[v] := !e.tail;
    if obeying() then
      out_expect[v] := e.seq + 1;
      out_seq[v] := e.seq;
      out_index[v] := e.index;
    end;
  else
    if !out_open[v] then
      error "next hop sees a body flit with no open packet";
    end;
    if obeying() & e.seq != PACKETS & !suspect(v, out_seq[v]) then
      if e.seq != out_seq[v] | e.index != out_index[v] + 1 then
        error "flits of a packet out of order or mixed";
      end;
    end;
    out_open[v] := !e.tail;
    if e.tail then
      undefine out_seq[v];
      undefine out_index[v];
    elsif obeying() then
      out_index[v] := e.index;
    end;
  end;
end;

-- Receiver: one owed credit goes out
ruleset v: Vc do
  rule "return credit"
    up[RECEIVER] & owed[v] > 0
  ==>
  begin
    send_credit(v);
    owed[v] := owed[v] - 1;
  end;
end;

-- Receiver: a credit that nothing is owed for
ruleset v: Vc do
  rule "send spurious credit"
    spurious_left > 0 & up[RECEIVER]
  ==>
  begin
    send_credit(v);
    spurious_left := spurious_left - 1;
  end;
end;

-- Link delivers the front message of one direction. The sender's own
-- input is not modelled, so its flush may or may not lower its rx_ready.
ruleset s: Side; dip: boolean do
  rule "deliver"
    channel[s].fill > 0
    & (channel[s].slot[0].kind = READY_LOW | !dip)
  ==>
  var m: Message;
  begin
    m := channel[s].slot[0];
    pop(s);
    switch m.kind
      case FLIT:
        receive_flit(m);
      case CREDIT:
        receive_credit(m.vc);
      case READY_LOW:
        receive_level(1 - s, false, dip);
      case READY_HIGH:
        receive_level(1 - s, true, false);
    end;
  end;
end;

-- Either side enters reset
ruleset s: Side do
  rule "reset"
    up[s] & resets_left[s] > 0
  ==>
  begin
    up[s] := false;
    resets_left[s] := resets_left[s] - 1;
    if s = SENDER then
      reset_sender();
    else
      reset_receiver();
    end;
    if ready[s] then
      ready[s] := false;
      send_level(s, false);
    end;
  end;
end;

-- Either side leaves reset
ruleset s: Side do
  rule "leave reset"
    !up[s]
    & (!BOUNDED_TRIP | (low_seen(s) & channel[1 - s].stale = 0))
  ==>
  begin
    up[s] := true;
    if !FOLLOW_PARTNER | partner_ready[s] then
      ready[s] := true;
      send_level(s, true);
    end;
  end;
end;

-- Start over once every packet is through
rule "restart"
  link_up() & !ready_in_flight()
  & forall v: Vc do next_seq[v] = PACKETS & fifo[v].fill = 0 & owed[v] = 0 end
  & channel[SENDER].fill = 0 & channel[RECEIVER].fill = 0
  & sent.fill = 0 & forward.fill = 0 & !flushing
  & forall v: Vc do !zero_tail[v] end
==>
begin
  for v: Vc do
    if credit[v] != DEPTH then
      error "credits not restored once the link is idle";
    end;
    if obeying() & cut[v] < PACKETS & out_expect[v] != PACKETS then
      error "uncut packet never delivered";
    end;
    next_seq[v] := 0;
    next_index[v] := 0;
    out_expect[v] := 0;
    cut[v] := 0;
  end;
  for s: Side do
    resets_left[s] := RESETS;
  end;
  junk_left := JUNK;
  spurious_left := SPURIOUS;
end;

-- Credits conserved while the link is up
invariant "credits conserved"
  !obeying() | !link_up() | ready_in_flight()
  | forall v: Vc do
      credit[v] + flits_in_flight(v) + fifo[v].fill + owed[v] + credits_in_flight(v) = DEPTH
    end;

invariant "counters in range"
  forall v: Vc do credit[v] <= DEPTH & fifo[v].fill <= DEPTH end;

-- Situations that the runs must reach
cover "zero tail waits behind its head in the output queue"
  exists v: Vc do zero_tail[v] & head_queued(v) end;

cover "sender's output queue holds a flit while the receiver is in reset"
  !up[RECEIVER] & sent.fill > 0;
