-- Allocation pipeline, cycle by cycle

-- Take QUEUE, OWN_CAP, the limits and the switches from the constants that
-- mk/murphi.mk writes ahead of this file for each run
const
  INPUTS: 2;
  OUTPUTS: 2;
  IVCS: 2;
  OVCS: 2;
  DEPTH: 2;
  ROUTES: OUTPUTS * OVCS;

  -- the response shares the spine slot of this input on output 0
  SHARED: 0;
  RESPONSE_VC: 0;
  RESPONSE_ID: INPUTS;

  -- cap rules
  CAP_NONE: 0;
  CAP_PLAIN: 1;
  CAP_HOPS: 2;

type
  Input: 0..INPUTS-1;
  Requester: 0..INPUTS;
  Output: 0..OUTPUTS-1;
  Ivc: 0..IVCS-1;
  Ovc: 0..OVCS-1;
  Count: 0..DEPTH;
  Position: 0..DEPTH-1;
  Places: 1..INPUTS+1;
  Column: 0..1;
  Slot: 0..QUEUE-1;
  Fill: 0..QUEUE;

  -- one above QUEUE, which only a second grant into a full queue reaches
  Occupancy: 0..QUEUE+1;
  Length: 0..2;
  Wait: 0..SA_LIMIT+1;

  -- 0 is no flit, then a head for each VC and route, then a tail for each
  -- VC. Input 1 uses VC 0 only, so its range stops at the heads of VC 0
  -- and one more value for its tail.
  Arrival: 0..IVCS*ROUTES+IVCS;
  Arrival1: 0..ROUTES+1;

  -- one bit per output in STALLS (0, 1 or 3), set when its next router
  -- frees entries
  Drains: 0..STALLS;
  Start: 0..(RESPONSE ? 1 : 0);

  Phase: enum { IDLE, VC_WAIT, SWITCH_WAIT };

  -- port, ovc and tag are kept for heads only, and ovc is also the head's
  -- hop count
  Entry: record
    head: boolean;
    tail: boolean;
    port: Output;
    ovc: Ovc;
    tag: boolean;
  end;

  Fifo: record
    entry: array [Position] of Entry;
    fill: Count;
  end;

  Route: record
    valid: boolean;
    port: Output;
    ovc: Ovc;
  end;

  Owner: record
    valid: boolean;
    who: Requester;
    ivc: Ivc;
  end;

  Request: record
    valid: boolean;
    ivc: Ivc;
    port: Output;
    ovc: Ovc;
    tail: boolean;
  end;

  -- a word in a column, the output queue or on tx
  Word: record
    valid: boolean;
    who: Requester;
    ivc: Ivc;
    head: boolean;
    tail: boolean;
    ovc: Ovc;
    tag: boolean;
  end;

  Queue: record
    word: array [Slot] of Word;
    fill: Fill;
  end;

  Source: record
    who: Requester;
    ivc: Ivc;
  end;

var
  -- tiles
  fifo: array [Input] of array [Ivc] of Fifo;
  owns: array [Input] of array [Ivc] of Route;
  va_request: array [Input] of array [Ivc] of boolean;
  excepted: array [Input] of array [Ivc] of boolean;
  va_turn: array [Input] of Ivc;
  sa_request: array [Input] of Request;
  vc_pointer: array [Input] of Ivc;

  -- upstream links, and the packet tag of each flow
  source_open: array [Input] of array [Ivc] of boolean;
  source_tag: array [Input] of array [Ivc] of array [Output] of boolean;

  -- configuration response
  phase: Phase;

  -- top
  owner: array [Output] of array [Ovc] of Owner;
  va_pointer: array [Output] of array [Ovc] of Requester;
  sa_pointer: array [Output] of Requester;
  occupancy: array [Output] of Occupancy;

  -- output units: columns (spine registers and xb), queue, next router
  column: array [Output] of array [Column] of Word;
  queue: array [Output] of Queue;
  credit: array [Output] of array [Ovc] of Count;
  returning: array [Output] of array [Ovc] of boolean;
  downstream: array [Output] of array [Ovc] of Count;
  out_open: array [Output] of array [Ovc] of boolean;
  out_source: array [Output] of array [Ovc] of Source;
  out_tag: array [Output] of array [Input] of array [Ivc] of boolean;

  -- waits of input 0
  sa_wait: array [Ivc] of Wait;
  passed: array [Ivc] of array [Requester] of boolean;

  -- edges in a row without progress while the router owes some
  stuck: 0..PROGRESS_LIMIT+1;

-- Input k places after a round-robin pointer over n places
function rotate(pointer: Requester; k: Requester; n: Places): Requester;
begin
  return (pointer + k) % n;
end;

-- Arbiter places of an output VC and of an output
function va_places(o: Output; w: Ovc): Places;
begin
  return RESPONSE & o = 0 & w = RESPONSE_VC ? INPUTS + 1 : INPUTS;
end;

function sa_places(o: Output): Places;
begin
  return RESPONSE & o = 0 ? INPUTS + 1 : INPUTS;
end;

-- Traffic: input 0 sends single flits on VC 0 and two-flit packets on
-- VC 1, input 1 uses VC 0 with packets of LENGTH_1 flits.
function length_of(i: Input; v: Ivc): Length;
begin
  if i = 0 then
    return v = 0 ? 1 : 2;
  end;
  return v = 0 ? LENGTH_1 : 0;
end;

function route_allowed(i: Input; port: Output; ovc: Ovc): boolean;
begin
  if i = 1 then
    return ((ROUTES_1 >> (port * OVCS + ovc)) & 1) = 1;
  end;
  return ((ROUTES_0 >> (port * OVCS + ovc)) & 1) = 1;
end;

function arrival_head(a: Arrival): boolean;
begin
  return a >= 1 & a <= IVCS * ROUTES;
end;

function arrival_ivc(a: Arrival): Ivc;
begin
  if arrival_head(a) then
    return (a - 1) / ROUTES;
  end;
  return a - IVCS * ROUTES - 1;
end;

function arrival_port(a: Arrival): Output;
begin
  return ((a - 1) % ROUTES) / OVCS;
end;

function arrival_ovc(a: Arrival): Ovc;
begin
  return (a - 1) % OVCS;
end;

function widen(c: Arrival1): Arrival;
begin
  return c = ROUTES + 1 ? IVCS * ROUTES + 1 : c;
end;

-- Upstream may write this flit at this edge. It sees a credit for every
-- free entry at once, which allows more than the real link.
function arrival_legal(i: Input; a: Arrival): boolean;
var v: Ivc;
begin
  if a = 0 then
    return true;
  end;
  if a <= IVCS * ROUTES then
    v := (a - 1) / ROUTES;
    return length_of(i, v) > 0 & fifo[i][v].fill < DEPTH & !source_open[i][v]
         & route_allowed(i, ((a - 1) % ROUTES) / OVCS, (a - 1) % OVCS);
  end;
  v := a - IVCS * ROUTES - 1;
  return source_open[i][v] & fifo[i][v].fill < DEPTH;
end;

-- A next router outside STALLS frees an entry of every VC each cycle
function drains(d: Drains; o: Output): boolean;
begin
  return ((STALLS >> o) & 1) = 0 | ((d >> o) & 1) = 1;
end;

-- A head waits for VC allocation at the front of its FIFO
function waiting(i: Input; v: Ivc): boolean;
begin
  return fifo[i][v].fill > 0 & fifo[i][v].entry[0].head & !owns[i][v].valid;
end;

-- Ready rank: the tail is in the FIFO or the FIFO is full
function ready(i: Input; v: Ivc): boolean;
begin
  return fifo[i][v].fill = DEPTH
       | exists k: Position do k < fifo[i][v].fill & fifo[i][v].entry[k].tail end;
end;

-- Hop count of an output VC that the input VC holds or asks for
function held_hops(i: Input; u: Ivc): Ovc;
begin
  if owns[i][u].valid then
    return owns[i][u].ovc;
  end;
  return fifo[i][u].entry[0].ovc;
end;

function holds_or_asks(i: Input; u: Ivc): boolean;
begin
  return owns[i][u].valid | va_request[i][u];
end;

-- Output VCs that count against the cap, from registers
function cap_count(i: Input): 0..IVCS;
var n: 0..IVCS;
begin
  n := 0;
  for u: Ivc do
    if owns[i][u].valid | (CAP_COUNTS_REQUESTS & va_request[i][u]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_count(i: Input): 0..IVCS;
var n: 0..IVCS;
begin
  n := 0;
  for u: Ivc do
    if holds_or_asks(i, u) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Output VCs held or asked for without the hop exception
function normal_count(i: Input): 0..IVCS;
var n: 0..IVCS;
begin
  n := 0;
  for u: Ivc do
    if holds_or_asks(i, u) & !excepted[i][u] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Some output VC held or asked for carries a hop count of k or lower
function lower_held(i: Input; k: Ovc): boolean;
begin
  return exists u: Ivc do holds_or_asks(i, u) & held_hops(i, u) <= k end;
end;

function eligible_now(i: Input; v: Ivc): boolean;
begin
  return owns[i][v].valid & fifo[i][v].fill > 0
       & credit[owns[i][v].port][owns[i][v].ovc] >= 1;
end;

-- Eligibility for the pick at this edge
function eligible_next(i: Input; v: Ivc; granted: boolean): boolean;
var o: Output;
    w: Ovc;
begin
  if !owns[i][v].valid | fifo[i][v].fill = 0 then
    return false;
  end;
  o := owns[i][v].port;
  w := owns[i][v].ovc;
  if granted & sa_request[i].ivc = v then
    if TAIL_RULE & sa_request[i].tail then
      return false;
    end;
    return fifo[i][v].fill >= 2 & credit[o][w] >= 2;
  end;
  return credit[o][w] >= 1;
end;

function words_of(o: Output; w: Ovc): 0..QUEUE+2;
var n: 0..QUEUE+2;
begin
  n := 0;
  for k: Column do
    if column[o][k].valid & column[o][k].ovc = w then
      n := n + 1;
    end;
  end;
  for k: Slot do
    if k < queue[o].fill & queue[o].word[k].ovc = w then
      n := n + 1;
    end;
  end;
  return n;
end;

function columns_used(o: Output): 0..2;
begin
  return (column[o][0].valid ? 1 : 0) + (column[o][1].valid ? 1 : 0);
end;

-- A head of this flow is still in its FIFO, a column or the output queue
function flow_pending(i: Input; v: Ivc; o: Output): boolean;
begin
  return (exists k: Position do
            k < fifo[i][v].fill & fifo[i][v].entry[k].head & fifo[i][v].entry[k].port = o
          end)
       | (exists c: Column do
            column[o][c].valid & column[o][c].head & column[o][c].who = i & column[o][c].ivc = v
          end)
       | (exists k: Slot do
            k < queue[o].fill & queue[o].word[k].head & queue[o].word[k].who = i
            & queue[o].word[k].ivc = v
          end);
end;

procedure fifo_push(i: Input; v: Ivc; e: Entry);
begin
  if fifo[i][v].fill = DEPTH then
    error "input FIFO overflow";
  end;
  fifo[i][v].entry[fifo[i][v].fill] := e;
  fifo[i][v].fill := fifo[i][v].fill + 1;
end;

procedure fifo_pop(i: Input; v: Ivc);
begin
  if fifo[i][v].fill = 0 then
    error "input FIFO underflow";
  end;
  for k: Position do
    if k + 1 < fifo[i][v].fill then
      fifo[i][v].entry[k] := fifo[i][v].entry[k + 1];
    end;
  end;
  fifo[i][v].fill := fifo[i][v].fill - 1;
  undefine fifo[i][v].entry[fifo[i][v].fill];
end;

procedure queue_push(o: Output; x: Word);
begin
  if queue[o].fill = QUEUE then
    error "output queue overflow";
  end;
  queue[o].word[queue[o].fill] := x;
  queue[o].fill := queue[o].fill + 1;
end;

-- The next router takes one word from tx
procedure transmit(o: Output; x: Word);
var w: Ovc;
begin
  w := x.ovc;
  if x.head then
    if out_open[o][w] then
      error "next router sees a head inside an open packet";
    end;
    if x.who < INPUTS then
      if x.tag != out_tag[o][x.who][x.ivc] then
        error "packets of one flow leave out of order";
      end;
      out_tag[o][x.who][x.ivc] := ORDER_TAGS & !x.tag;
    end;
    if !x.tail then
      out_open[o][w] := true;
      out_source[o][w].who := x.who;
      out_source[o][w].ivc := x.ivc;
    end;
  else
    if !out_open[o][w] then
      error "next router sees a flit with no open packet";
    end;
    if out_source[o][w].who != x.who | out_source[o][w].ivc != x.ivc then
      error "packets interleaved on an output VC";
    end;
    if x.tail then
      out_open[o][w] := false;
      undefine out_source[o][w];
    end;
  end;
  if downstream[o][w] = DEPTH then
    error "next router FIFO overflow";
  end;
  downstream[o][w] := downstream[o][w] + 1;
end;

startstate
begin
  undefine fifo;
  undefine owns;
  undefine sa_request;
  undefine owner;
  undefine column;
  undefine queue;
  undefine out_source;
  for i: Input do
    for v: Ivc do
      fifo[i][v].fill := 0;
      owns[i][v].valid := false;
      va_request[i][v] := false;
      excepted[i][v] := false;
      source_open[i][v] := false;
      for o: Output do
        source_tag[i][v][o] := false;
      end;
    end;
    va_turn[i] := 0;
    sa_request[i].valid := false;
    vc_pointer[i] := 0;
  end;
  phase := IDLE;
  for o: Output do
    for w: Ovc do
      owner[o][w].valid := false;
      va_pointer[o][w] := 0;
      credit[o][w] := DEPTH;
      returning[o][w] := false;
      downstream[o][w] := 0;
      out_open[o][w] := false;
    end;
    for i: Input do
      for v: Ivc do
        out_tag[o][i][v] := false;
      end;
    end;
    sa_pointer[o] := 0;
    occupancy[o] := 0;
    for k: Column do
      column[o][k].valid := false;
    end;
    queue[o].fill := 0;
  end;
  for v: Ivc do
    sa_wait[v] := 0;
    for p: Requester do
      passed[v][p] := false;
    end;
  end;
  stuck := 0;
end;

-- Rising clock edge, with the flits, drains and response start of this edge
ruleset s: Start; d: Drains; a0: Arrival; a1: Arrival1 do
rule "clock"
  (s = 0 | phase = IDLE) & arrival_legal(0, a0) & arrival_legal(1, widen(a1))
==>
var
  arrival: array [Input] of Arrival;
  sa_grant: array [Input] of boolean;
  sa_column: array [Input] of Column;
  response_sa: boolean;
  response_sa_grant: boolean;
  response_column: Column;
  va_grant: array [Input] of array [Ivc] of boolean;
  response_va_grant: boolean;
  winner: array [Output] of array [Ovc] of Requester;
  granted: array [Output] of array [Ovc] of boolean;
  asking: array [Output] of array [Ovc] of array [Requester] of boolean;
  asking_ivc: array [Output] of array [Ovc] of array [Input] of Ivc;
  asking_ready: array [Output] of array [Ovc] of array [Requester] of boolean;
  front_port: array [Input] of array [Ivc] of Output;
  front_ovc: array [Input] of array [Ivc] of Ovc;
  front_ready: array [Input] of array [Ivc] of boolean;
  any_ready: boolean;
  places: Places;
  request: array [Requester] of boolean;
  second_request: array [Requester] of boolean;
  forward: Requester;
  backward: Requester;
  has_forward: boolean;
  has_backward: boolean;
  grants: 0..2;
  who: Requester;
  pick_valid: array [Input] of boolean;
  pick_ivc: array [Input] of Ivc;
  pick_port: array [Input] of Output;
  pick_ovc: array [Input] of Ovc;
  register: array [Input] of array [Ivc] of boolean;
  over: array [Input] of array [Ivc] of boolean;
  excused: array [Input] of array [Ivc] of boolean;
  candidate: boolean;
  clash: boolean;
  target_port: Output;
  target_ovc: Ovc;
  ahead: 0..IVCS;
  last: array [Input] of Ivc;
  has_last: array [Input] of boolean;
  current: Ivc;
  first: Ivc;
  has_current: boolean;
  found: boolean;
  moved: boolean;
  owed: boolean;
  j: Requester;
  v: Ivc;
  u: Ivc;
  o: Output;
  w: Ovc;
  e: Entry;
  x: Word;
begin
  arrival[0] := a0;
  arrival[1] := widen(a1);

  -- switch allocation: two grants per output, on different inputs
  for i: Input do
    sa_grant[i] := false;
    sa_column[i] := 0;
  end;
  response_sa := RESPONSE & phase = SWITCH_WAIT & credit[0][RESPONSE_VC] >= 1;
  response_sa_grant := false;
  response_column := 0;
  for out: Output do
    places := sa_places(out);
    for p: Requester do
      request[p] := false;
      if p < INPUTS then
        request[p] := sa_request[p].valid & sa_request[p].port = out;
      elsif p < places then
        request[p] := response_sa;
      end;
      second_request[p] := request[p];
    end;

    -- T2: while both ask, the backward pick takes neither the response nor
    -- the shared input
    if T2_RULE & RESPONSE & out = 0 & request[SHARED] & response_sa then
      second_request[SHARED] := false;
      second_request[RESPONSE_ID] := false;
    end;

    has_forward := false;
    forward := 0;
    for k: Requester do
      if k < places then
        j := rotate(sa_pointer[out], k, places);
        if !has_forward & request[j] then
          has_forward := true;
          forward := j;
        end;
      end;
    end;

    has_backward := false;
    backward := 0;
    if has_forward & (!SECOND_RULE | occupancy[out] < QUEUE) then
      for k: Requester do
        if k < places then
          j := rotate(sa_pointer[out], places - 1 - k, places);
          if !has_backward & second_request[j] & j != forward then
            has_backward := true;
            backward := j;
          end;
        end;
      end;
    end;

    grants := 0;
    for c: Column do
      if (c = 0 & has_forward) | (c = 1 & has_backward) then
        who := c = 0 ? forward : backward;
        if who = RESPONSE_ID then
          response_sa_grant := true;
          response_column := c;
        else
          sa_grant[who] := true;
          sa_column[who] := c;
        end;
        grants := grants + 1;
      end;
    end;

    if out = 0 & response_sa_grant & sa_grant[SHARED] & sa_request[SHARED].port = 0 then
      error "word written twice into one spine slot";
    end;

    if has_forward then
      sa_pointer[out] := rotate(forward, 1, places);
    end;
    if occupancy[out] + grants >= 1 then
      occupancy[out] := occupancy[out] + grants - 1;
    else
      occupancy[out] := 0;
    end;
  end;

  -- VC allocation: each free output VC, round-robin within the ready rank
  for i: Input do
    for t: Ivc do
      va_grant[i][t] := false;
      front_ready[i][t] := false;
      if fifo[i][t].fill > 0 then
        if fifo[i][t].entry[0].head then
          front_port[i][t] := fifo[i][t].entry[0].port;
          front_ovc[i][t] := fifo[i][t].entry[0].ovc;
        end;
        front_ready[i][t] := ready(i, t);
      end;
    end;
  end;
  response_va_grant := false;
  for out: Output do
    for vc: Ovc do
      granted[out][vc] := false;
      winner[out][vc] := 0;
      for p: Requester do
        asking[out][vc][p] := false;
        asking_ready[out][vc][p] := false;
      end;
    end;
  end;
  for i: Input do
    for t: Ivc do
      if va_request[i][t] then
        o := front_port[i][t];
        w := front_ovc[i][t];
        if asking[o][w][i] then
          error "two requests of one input name one output VC";
        end;
        asking[o][w][i] := true;
        asking_ivc[o][w][i] := t;
        asking_ready[o][w][i] := front_ready[i][t];
      end;
    end;
  end;
  if RESPONSE & phase = VC_WAIT then
    asking[0][RESPONSE_VC][RESPONSE_ID] := true;
    asking_ready[0][RESPONSE_VC][RESPONSE_ID] := true;
  end;

  for out: Output do
    for vc: Ovc do
      if !owner[out][vc].valid then
        places := va_places(out, vc);
        any_ready := false;
        for p: Requester do
          if READY_RANK & asking[out][vc][p] & asking_ready[out][vc][p] then
            any_ready := true;
          end;
        end;

        found := false;
        for k: Requester do
          if k < places then
            j := rotate(va_pointer[out][vc], k, places);
            if !found & asking[out][vc][j] & (!any_ready | asking_ready[out][vc][j]) then
              found := true;
              winner[out][vc] := j;
            end;
          end;
        end;

        if found then
          granted[out][vc] := true;
          j := winner[out][vc];
          if j = RESPONSE_ID then
            response_va_grant := true;
          else
            va_grant[j][asking_ivc[out][vc][j]] := true;
          end;
          va_pointer[out][vc] := rotate(j, 1, places);
        end;
      end;
    end;
  end;

  -- next pick in each tile, from the VC after a granted one
  for i: Input do
    pick_valid[i] := false;
    pick_ivc[i] := 0;
    first := sa_grant[i] ? (sa_request[i].ivc + 1) % IVCS : vc_pointer[i];
    for k: Ivc do
      u := (first + k) % IVCS;
      if !pick_valid[i] & eligible_next(i, u, sa_grant[i]) then
        pick_valid[i] := true;
        pick_ivc[i] := u;
        pick_port[i] := owns[i][u].port;
        pick_ovc[i] := owns[i][u].ovc;
      end;
    end;
  end;

  -- new VC allocation requests, from registers and the heads written now
  for i: Input do
    ahead := 0;
    has_last[i] := false;
    last[i] := 0;
    for t: Ivc do
      register[i][t] := false;
      over[i][t] := false;
      excused[i][t] := false;
    end;

    -- with MOVE_REQUEST, one request per tile that moves on when refused
    has_current := false;
    current := 0;
    if MOVE_REQUEST then
      for t: Ivc do
        if va_request[i][t] & !va_grant[i][t] then
          has_current := true;
          current := t;
        end;
      end;
    end;

    for k: Ivc do
      v := ((has_current ? current + 1 : va_turn[i]) + k) % IVCS;
      candidate := !owns[i][v].valid & (MOVE_REQUEST | !va_request[i][v]);
      if fifo[i][v].fill > 0 then
        candidate := candidate & fifo[i][v].entry[0].head;
        if candidate then
          target_port := front_port[i][v];
          target_ovc := front_ovc[i][v];
        end;
      else
        candidate := candidate & arrival[i] != 0 & arrival_head(arrival[i])
                   & arrival_ivc(arrival[i]) = v;
        if candidate then
          target_port := arrival_port(arrival[i]);
          target_ovc := arrival_ovc(arrival[i]);
        end;
      end;
      if candidate & MOVE_REQUEST & va_grant[i][v] then
        candidate := false;
      end;

      if candidate then
        clash := false;
        for t: Ivc do
          if t != v & (va_request[i][t] | register[i][t]) & fifo[i][t].fill > 0
             & front_port[i][t] = target_port & front_ovc[i][t] = target_ovc then
            clash := true;
          end;
          if t != v & register[i][t] & fifo[i][t].fill = 0 then
            if arrival_port(arrival[i]) = target_port & arrival_ovc(arrival[i]) = target_ovc then
              clash := true;
            end;
          end;
        end;

        if MOVE_REQUEST then
          -- pass the request on to the next waiting head
          if !exists t: Ivc do register[i][t] end then
            register[i][v] := true;
          end;
        elsif clash then
          excused[i][v] := true;
        elsif CAP_RULE = CAP_NONE | cap_count(i) + ahead < OWN_CAP
              | (CAP_RULE = CAP_HOPS & lower_held(i, target_ovc)) then
          -- Mark a request past the cap that the hop exception allows, so
          -- that a request past it by a wrong count shows as unmarked.
          register[i][v] := true;
          over[i][v] := CAP_RULE = CAP_HOPS & held_count(i) + ahead >= OWN_CAP
                        & lower_held(i, target_ovc);
          ahead := ahead + 1;
          has_last[i] := true;
          last[i] := v;
        else
          -- T1: the cap holds a head only behind higher hop counts
          excused[i][v] := true;
          if lower_held(i, target_ovc) then
            error "cap holds a head behind an equal or lower hop count";
          end;
        end;
      end;
    end;
  end;

  -- bounded wait of input 0's heads for an output VC
  for t: Ivc do
    if !waiting(0, t) | va_grant[0][t] then
      for p: Requester do
        passed[t][p] := false;
      end;
    elsif (front_ready[0][t] | !READY_RANK) & !excused[0][t] then
      o := front_port[0][t];
      w := front_ovc[0][t];
      if granted[o][w] then
        j := winner[o][w];
        if j != 0 then
          if passed[t][j] then
            error "output VC granted twice to another requester while a head waits";
          end;
          passed[t][j] := true;
        end;
      end;
    end;
  end;

  -- bounded wait of input 0's VCs for the switch
  for t: Ivc do
    if eligible_now(0, t) & !(sa_grant[0] & sa_request[0].ivc = t) then
      if sa_wait[t] <= SA_LIMIT then
        sa_wait[t] := sa_wait[t] + 1;
      end;
    else
      sa_wait[t] := 0;
    end;
  end;

  -- Count edges without a grant or a word on tx while every flit that the
  -- upstream has started can arrive no further, so the router owes progress.
  moved := response_sa_grant | response_va_grant
         | (exists i: Input do sa_grant[i] | exists t: Ivc do va_grant[i][t] end end)
         | (exists out: Output do queue[out].fill > 0 | column[out][0].valid end);
  owed := phase != IDLE
        | (exists i: Input do exists t: Ivc do fifo[i][t].fill > 0 end end)
        | (exists out: Output do queue[out].fill > 0 | column[out][0].valid end);
  if PROGRESS_LIMIT = 0 | moved | !owed
     | (exists i: Input do exists t: Ivc do source_open[i][t] & fifo[i][t].fill < DEPTH end end) then
    stuck := 0;
  elsif stuck <= PROGRESS_LIMIT then
    stuck := stuck + 1;
  end;

  -- columns of the last cycle reach tx and the output queue
  for out: Output do
    if queue[out].fill > 0 then
      x := queue[out].word[0];
      for k: Slot do
        if k + 1 < queue[out].fill then
          queue[out].word[k] := queue[out].word[k + 1];
        end;
      end;
      queue[out].fill := queue[out].fill - 1;
      undefine queue[out].word[queue[out].fill];
      transmit(out, x);
      for c: Column do
        if column[out][c].valid then
          queue_push(out, column[out][c]);
        end;
      end;
    else
      if column[out][1].valid & !column[out][0].valid then
        error "column 1 used without column 0";
      end;
      if column[out][0].valid then
        transmit(out, column[out][0]);
      end;
      if column[out][1].valid then
        queue_push(out, column[out][1]);
      end;
    end;
    for c: Column do
      undefine column[out][c];
      column[out][c].valid := false;
    end;
  end;

  -- returned credits reach the counters, the next router frees entries
  for out: Output do
    for vc: Ovc do
      if returning[out][vc] then
        credit[out][vc] := credit[out][vc] + 1;
      end;
      returning[out][vc] := downstream[out][vc] > 0 & drains(d, out);
      if returning[out][vc] then
        downstream[out][vc] := downstream[out][vc] - 1;
      end;
    end;
  end;

  -- granted flits leave their FIFOs into the spine and the columns
  for i: Input do
    if sa_grant[i] then
      v := sa_request[i].ivc;
      o := sa_request[i].port;
      w := sa_request[i].ovc;
      if fifo[i][v].fill = 0 then
        error "input FIFO underflow";
      end;
      e := fifo[i][v].entry[0];
      fifo_pop(i, v);

      if !owner[o][w].valid | owner[o][w].who != i | owner[o][w].ivc != v then
        error "flit sent on an output VC that its VC does not own";
      end;
      if e.tail != sa_request[i].tail then
        error "registered tail does not match the flit";
      end;
      if credit[o][w] = 0 then
        error "credit overdraw";
      end;
      credit[o][w] := credit[o][w] - 1;

      x.valid := true;
      x.who := i;
      x.ivc := v;
      x.head := e.head;
      x.tail := e.tail;
      x.ovc := w;
      if e.head then
        x.tag := e.tag;
      else
        undefine x.tag;
      end;
      if column[o][sa_column[i]].valid then
        error "two words in one column";
      end;
      column[o][sa_column[i]] := x;

      if e.tail then
        undefine owner[o][w];
        owner[o][w].valid := false;
        undefine owns[i][v];
        owns[i][v].valid := false;
        excepted[i][v] := false;
      end;
      vc_pointer[i] := (v + 1) % IVCS;
    end;
  end;

  if response_sa_grant then
    if !owner[0][RESPONSE_VC].valid | owner[0][RESPONSE_VC].who != RESPONSE_ID then
      error "response sent on an output VC that it does not own";
    end;
    if credit[0][RESPONSE_VC] = 0 then
      error "credit overdraw";
    end;
    credit[0][RESPONSE_VC] := credit[0][RESPONSE_VC] - 1;
    undefine x;
    x.valid := true;
    x.who := RESPONSE_ID;
    x.ivc := 0;
    x.head := true;
    x.tail := true;
    x.ovc := RESPONSE_VC;
    if column[0][response_column].valid then
      error "two words in one column";
    end;
    column[0][response_column] := x;
    undefine owner[0][RESPONSE_VC];
    owner[0][RESPONSE_VC].valid := false;
    phase := IDLE;
  end;

  -- granted heads own their output VC
  for i: Input do
    for t: Ivc do
      if va_grant[i][t] then
        o := fifo[i][t].entry[0].port;
        w := fifo[i][t].entry[0].ovc;
        if owner[o][w].valid then
          error "output VC owned twice";
        end;
        owner[o][w].valid := true;
        owner[o][w].who := i;
        owner[o][w].ivc := t;
        owns[i][t].valid := true;
        owns[i][t].port := o;
        owns[i][t].ovc := w;
        va_request[i][t] := false;
      end;
    end;
  end;
  if response_va_grant then
    if owner[0][RESPONSE_VC].valid then
      error "output VC owned twice";
    end;
    owner[0][RESPONSE_VC].valid := true;
    owner[0][RESPONSE_VC].who := RESPONSE_ID;
    undefine owner[0][RESPONSE_VC].ivc;
    phase := SWITCH_WAIT;
  end;

  -- upstream flits written at this edge
  for i: Input do
    if arrival[i] != 0 then
      v := arrival_ivc(arrival[i]);
      undefine e;
      e.head := arrival_head(arrival[i]);
      e.tail := !e.head | length_of(i, v) = 1;
      if e.head then
        e.port := arrival_port(arrival[i]);
        e.ovc := arrival_ovc(arrival[i]);
        e.tag := source_tag[i][v][e.port];
        source_tag[i][v][e.port] := ORDER_TAGS & !e.tag;
      end;
      fifo_push(i, v, e);
      source_open[i][v] := !e.tail;
    end;
  end;

  -- register the picks
  for i: Input do
    undefine sa_request[i];
    sa_request[i].valid := false;
    if pick_valid[i] then
      v := pick_ivc[i];
      if fifo[i][v].fill = 0 then
        error "pick of an empty FIFO";
      end;
      sa_request[i].valid := true;
      sa_request[i].ivc := v;
      sa_request[i].port := pick_port[i];
      sa_request[i].ovc := pick_ovc[i];
      sa_request[i].tail := fifo[i][v].entry[0].tail;
    end;
  end;

  -- register the VC allocation requests
  for i: Input do
    for t: Ivc do
      if MOVE_REQUEST then
        va_request[i][t] := register[i][t];
      elsif register[i][t] then
        va_request[i][t] := true;
        excepted[i][t] := over[i][t];
      end;
    end;
    if has_last[i] then
      va_turn[i] := (last[i] + 1) % IVCS;
    end;
  end;

  -- a read command starts its response
  if s = 1 then
    phase := VC_WAIT;
  end;

  -- Clear the tags of a flow with no packet left in the router, so that
  -- they do not multiply the states.
  if ORDER_TAGS then
    for i: Input do
      for t: Ivc do
        for out: Output do
          if !flow_pending(i, t, out) then
            if source_tag[i][t][out] != out_tag[out][i][t] then
              error "packet of a flow lost";
            end;
            source_tag[i][t][out] := false;
            out_tag[out][i][t] := false;
          end;
        end;
      end;
    end;
  end;
end;

end;

-- T1 and T3: only the hop exception takes an input past the cap
invariant "ownership cap"
  CAP_RULE = CAP_NONE
  | forall i: Input do
      normal_count(i) <= OWN_CAP
    end;

-- Credits of each output VC are conserved
invariant "credits conserved"
  forall o: Output do
    forall w: Ovc do
      credit[o][w] + (returning[o][w] ? 1 : 0) + downstream[o][w] + words_of(o, w) = DEPTH
    end
  end;

-- The top's count is the queue that this cycle's grants will find
invariant "occupancy exact"
  forall o: Output do
    occupancy[o] = (queue[o].fill + columns_used(o) >= 1 ? queue[o].fill + columns_used(o) - 1 : 0)
  end;

-- One owner per output VC, matching the input side
invariant "ownership consistent"
  forall o: Output do
    forall w: Ovc do
      owner[o][w].valid & owner[o][w].who < INPUTS ->
        (owns[owner[o][w].who][owner[o][w].ivc].valid
         & owns[owner[o][w].who][owner[o][w].ivc].port = o
         & owns[owner[o][w].who][owner[o][w].ivc].ovc = w)
    end
  end;

-- No eligible VC of input 0 waits past the limit for the switch
invariant "bounded switch wait"
  forall v: Ivc do sa_wait[v] <= SA_LIMIT end;

-- Something moves within the limit whenever the router owes progress
invariant "progress"
  PROGRESS_LIMIT = 0 | stuck <= PROGRESS_LIMIT;

-- Situations that the runs must reach
function requests_to(o: Output): 0..INPUTS;
var n: 0..INPUTS;
begin
  n := 0;
  for i: Input do
    if sa_request[i].valid & sa_request[i].port = o then
      n := n + 1;
    end;
  end;
  return n;
end;

function capped(i: Input; v: Ivc): boolean;
begin
  return waiting(i, v) & !va_request[i][v] & cap_count(i) >= OWN_CAP
       & !lower_held(i, fifo[i][v].entry[0].ovc);
end;

cover "two words granted to one output"
  exists o: Output do columns_used(o) = 2 end;

cover "second grant refused by a full queue"
  exists o: Output do occupancy[o] = QUEUE & requests_to(o) = 2 end;

cover "response and its shared input ask for output 0 together"
  !RESPONSE
  | phase = SWITCH_WAIT & credit[0][RESPONSE_VC] >= 1
  & sa_request[SHARED].valid & sa_request[SHARED].port = 0;

-- Runs without the cap or the ready rank do not ask for their situations
cover "input past the cap by the hop exception"
  CAP_RULE != CAP_HOPS
  | exists i: Input do exists v: Ivc do holds_or_asks(i, v) & excepted[i][v] end end;

cover "head held by the cap"
  CAP_RULE = CAP_NONE
  | exists i: Input do exists v: Ivc do capped(i, v) end end;

cover "ready and unready requests for one free output VC"
  !READY_RANK
  | exists o: Output do
    exists w: Ovc do
      !owner[o][w].valid
      & ((RESPONSE & o = 0 & w = RESPONSE_VC & phase = VC_WAIT)
         | exists i: Input do
             exists v: Ivc do
               va_request[i][v] & ready(i, v)
               & fifo[i][v].entry[0].port = o & fifo[i][v].entry[0].ovc = w
             end
           end)
      & exists i: Input do
          exists v: Ivc do
            va_request[i][v] & !ready(i, v)
            & fifo[i][v].entry[0].port = o & fifo[i][v].entry[0].ovc = w
          end
        end
    end
  end;

-- only where input 0 may want output VC 0 of output 0 as input 1 does
cover "head of input 0 passed by two other requesters"
  ((ROUTES_0 & ROUTES_1 & 1) = 0)
  | exists v: Ivc do passed[v][1] & (!RESPONSE | passed[v][RESPONSE_ID]) end;

cover "eligible VC of input 0 at the switch wait limit"
  exists v: Ivc do sa_wait[v] = SA_LIMIT end;

cover "router at the progress limit"
  PROGRESS_LIMIT = 0 | stuck = PROGRESS_LIMIT;

cover "two heads of one input want one output VC"
  exists i: Input do
    exists v: Ivc do
      exists u: Ivc do
        u != v & va_request[i][v] & waiting(i, u) & !va_request[i][u]
        & fifo[i][u].entry[0].port = fifo[i][v].entry[0].port
        & fifo[i][u].entry[0].ovc = fifo[i][v].entry[0].ovc
      end
    end
  end;
