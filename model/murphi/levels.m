-- Own ready level across the host and one fabric port

-- Take DEPTH, HOST_DIPS, FABRIC_DIPS and the switches from the constants
-- that mk/murphi.mk writes ahead of this file for each run
const
  -- port 1 of the model is port 3 of the router
  HOST: 0;
  FABRIC: 1;

type
  Port: 0..1;
  Count: 0..DEPTH;
  Position: 0..DEPTH-1;
  Dips: 0..HOST_DIPS+FABRIC_DIPS;

  -- packets of 2 flits on one VC
  Kind: enum { HEAD, TAIL, ZERO_TAIL };

  Fifo: record
    entry: array [Position] of Kind;
    fill: Count;
  end;

var
  -- levels: tx_ready[p] is partner p's, rx_ready[p] the router's own,
  -- and the dips that partner p has left
  tx_ready: array [Port] of boolean;
  rx_ready: array [Port] of boolean;
  dips: array [Port] of Dips;

  -- partners: counter toward input p, framing of what output p sends
  partner_credit: array [Port] of Count;
  partner_open: array [Port] of boolean;
  partner_cut: array [Port] of boolean;
  host_tail_next: boolean;

  -- partner 3 sends back into input 3 each flit that it took from output 3
  relay: Fifo;

  -- router inputs
  fifo: array [Port] of Fifo;
  input_open: array [Port] of boolean;
  head_left: array [Port] of boolean;
  zero_tail: array [Port] of boolean;

  -- router outputs: counter and a queue of one granted word
  credit: array [Port] of Count;
  queued: array [Port] of boolean;
  word: array [Port] of Kind;

function other(p: Port): Port;
begin
  return 1 - p;
end;

-- Output q may grant and send data
function output_open(q: Port): boolean;
begin
  return tx_ready[q] & (!OWN_LEVEL_WAIT | rx_ready[q]);
end;

function link_up(p: Port): boolean;
begin
  return tx_ready[p] & rx_ready[p];
end;

-- flits that partner q holds on the router's credits
function partner_held(q: Port): Count;
begin
  if q = FABRIC then
    return relay.fill;
  end;
  return 0;
end;

-- FIFO procedures
procedure push(var f: Fifo; k: Kind);
begin
  if f.fill = DEPTH then
    error "flit into a full FIFO";
  end;
  f.entry[f.fill] := k;
  f.fill := f.fill + 1;
end;

procedure pop(var f: Fifo);
begin
  for i: Position do
    if i + 1 < f.fill then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.fill := f.fill - 1;
  undefine f.entry[f.fill];
end;

procedure discard(var f: Fifo);
begin
  undefine f;
  f.fill := 0;
end;

procedure clear_word(q: Port);
begin
  queued[q] := false;
  undefine word[q];
end;

-- Partner q closes its open packet and discards what it holds, so the
-- rest of a cut packet may follow as link errors
procedure partner_flush(q: Port);
begin
  partner_open[q] := false;
  partner_cut[q] := true;
  if q = FABRIC then
    discard(relay);
  end;
end;

-- The router's own level of port p falls. It falls only with the
-- partner's, whose fall has already held the output's counters at DEPTH
-- and cleared its queue.
procedure own_level_falls(p: Port);
begin
  rx_ready[p] := false;

  -- partner restores its counter and drops the rest of its packet
  partner_credit[p] := DEPTH;
  if p = HOST then
    host_tail_next := false;
  end;
  partner_flush(p);
end;

-- Flush input p. A packet whose head has left is closed by a zero tail on
-- its output, and rx_ready[p] falls if there was anything to clear.
procedure flush_input(p: Port);
var dirty: boolean;
begin
  dirty := fifo[p].fill > 0 | head_left[p] | zero_tail[p];
  discard(fifo[p]);
  input_open[p] := false;
  if head_left[p] then
    zero_tail[p] := true;
    head_left[p] := false;
  end;
  if dirty & rx_ready[p] then
    own_level_falls(p);
  end;
end;

-- Input p takes a flit from its partner
procedure input_receive(p: Port; k: Kind);
begin
  if !link_up(p) then
    error "partner sent while a level was 0";
  end;
  if k = HEAD then
    if input_open[p] then
      error "input sees a head inside an open packet";
    end;
    input_open[p] := true;
  else
    if !input_open[p] then
      error "input sees a tail with no open packet";
    end;
    input_open[p] := false;
  end;
  push(fifo[p], k);
end;

-- Partner q takes a flit from output q, or ignores it while the router's
-- own level is 0
procedure partner_receive(q: Port; k: Kind);
begin
  if !rx_ready[q] then
    if OWN_LEVEL_WAIT then
      error "partner takes a flit while the router's own level is 0";
    end;
    return;
  end;

  -- a tail with no open packet is a link error after a cut, and its
  -- credit is returned
  if k = HEAD then
    if partner_open[q] then
      error "partner sees a head inside an open packet";
    end;
    partner_open[q] := true;
    partner_cut[q] := false;
  else
    if !partner_open[q] then
      if !partner_cut[q] then
        error "partner sees a tail with no open packet and no cut";
      end;
      credit[q] := credit[q] + 1;
      return;
    end;
    partner_open[q] := false;
  end;

  -- the host takes every flit at once, partner 3 holds it for input 3
  if q = HOST then
    if k = ZERO_TAIL then
      cover "zero tail closes a packet at the host" true;
    end;
    credit[q] := credit[q] + 1;
  else
    push(relay, k);
  end;
end;

startstate
begin
  for p: Port do
    tx_ready[p] := true;
    rx_ready[p] := true;
    partner_credit[p] := DEPTH;
    partner_open[p] := false;
    partner_cut[p] := false;
    discard(fifo[p]);
    input_open[p] := false;
    head_left[p] := false;
    zero_tail[p] := false;
    credit[p] := DEPTH;
    clear_word(p);
  end;
  dips[HOST] := HOST_DIPS;
  dips[FABRIC] := FABRIC_DIPS;
  host_tail_next := false;
  discard(relay);
end;

-- Host sends packets for port 3
rule "host sends"
  link_up(HOST) & partner_credit[HOST] > 0
==>
begin
  partner_credit[HOST] := partner_credit[HOST] - 1;
  if host_tail_next then
    input_receive(HOST, TAIL);
  else
    input_receive(HOST, HEAD);
  end;
  host_tail_next := !host_tail_next;
end;

-- Partner 3 sends its oldest flit back for port 0 and frees its entry
rule "partner 3 sends"
  link_up(FABRIC) & partner_credit[FABRIC] > 0 & relay.fill > 0
==>
var k: Kind;
begin
  k := relay.entry[0];
  pop(relay);
  partner_credit[FABRIC] := partner_credit[FABRIC] - 1;
  credit[FABRIC] := credit[FABRIC] + 1;
  input_receive(FABRIC, k);
end;

-- Switch grants the front flit of input p to the other port's output
ruleset p: Port do
  rule "grant flit"
    fifo[p].fill > 0 & !zero_tail[p]
    & output_open(other(p)) & credit[other(p)] > 0 & !queued[other(p)]
  ==>
  var q: Port;
      k: Kind;
  begin
    q := other(p);
    k := fifo[p].entry[0];
    pop(fifo[p]);
    partner_credit[p] := partner_credit[p] + 1;
    credit[q] := credit[q] - 1;
    queued[q] := true;
    word[q] := k;
    head_left[p] := k = HEAD;
  end;
end;

-- Switch grants the zero tail of a flushed packet. While the output's own
-- level is 0 in release 1.6 it wins without a credit and is discarded,
-- because the partner closed that packet when the level fell.
ruleset p: Port do
  rule "grant zero tail"
    zero_tail[p]
    & ((OWN_LEVEL_WAIT & !rx_ready[other(p)])
       | (output_open(other(p)) & credit[other(p)] > 0 & !queued[other(p)]))
  ==>
  var q: Port;
  begin
    q := other(p);
    zero_tail[p] := false;
    if OWN_LEVEL_WAIT & !rx_ready[q] then
      cover "zero tail discarded without a credit" true;
    else
      if rx_ready[p] then
        cover "zero tail waits past the rise of its own level" true;
      end;
      credit[q] := credit[q] - 1;
      queued[q] := true;
      word[q] := ZERO_TAIL;
    end;
  end;
end;

-- Output q sends its queued word
ruleset q: Port do
  rule "transmit"
    queued[q] & tx_ready[q]
  ==>
  var k: Kind;
  begin
    k := word[q];
    clear_word(q);
    partner_receive(q, k);
  end;
end;

-- Partner p dips. Output p holds its counters at DEPTH and discards its
-- queue, and input p flushes.
ruleset p: Port do
  rule "partner level falls"
    tx_ready[p] & dips[p] > 0
  ==>
  begin
    dips[p] := dips[p] - 1;
    tx_ready[p] := false;
    if p = HOST then
      host_tail_next := false;
    end;
    partner_flush(p);
    credit[p] := DEPTH;
    clear_word(p);
    flush_input(p);
  end;
end;

ruleset p: Port do
  rule "partner level rises"
    !tx_ready[p]
  ==>
  begin
    tx_ready[p] := true;
  end;
end;

-- The router's own level rises once the FIFO is clear and its zero tail
-- has won the switch. Without RISE_WAITS_FOR_TAILS a pending zero tail
-- holds it only until the partner's level is back.
ruleset p: Port do
  rule "own level rises"
    !rx_ready[p] & fifo[p].fill = 0
    & (!zero_tail[p] | (!RISE_WAITS_FOR_TAILS & tx_ready[p]))
  ==>
  begin
    rx_ready[p] := true;
  end;
end;

-- Credits conserved on both links while both levels are 1
invariant "credits conserved"
  forall p: Port do
    !link_up(p)
    | (partner_credit[p] + fifo[p].fill = DEPTH
       & credit[p] + (queued[p] ? 1 : 0) + partner_held(p) = DEPTH)
  end;

invariant "no head leaves ahead of its VC's zero tail"
  forall p: Port do !(zero_tail[p] & head_left[p]) end;

-- Situations that the passing run must reach
cover "head out on output 3 with every buffer of the loop full"
  head_left[HOST] & credit[FABRIC] = 0 & relay.fill = DEPTH & fifo[FABRIC].fill = DEPTH;

cover "both inputs wait with zero tails"
  zero_tail[HOST] & zero_tail[FABRIC];
