-- Allocation pipeline, cycle by cycle

-- INPUTS, OVCS, SCENARIO and the switches are set for each run by mk/murphi.mk

const
  OUTPUTS: 2;
  IVCS: 2;
  DEPTH: 2;
  ROUTES: SCENARIO = 0 ? OUTPUTS : 1;

type
  Input: 0..INPUTS-1;
  Output: 0..OUTPUTS-1;
  Ivc: 0..IVCS-1;
  Ovc: 0..OVCS-1;
  Count: 0..DEPTH;
  Position: 0..DEPTH-1;
  Wait: 0..WAIT_LIMIT+1;

  -- 0 is no flit, else ivc, tail and a route index for heads
  Arrival: 0..IVCS*2*ROUTES;
  Arrival3: 0..(INPUTS = 3 ? IVCS*2*ROUTES : 0);

  -- one bit per output, set when its next router frees entries
  Drains: 0..(DRAIN_ANY ? (1 << OUTPUTS) - 1 : 0);

  -- port and ovc are kept for heads only
  Entry: record
    head: boolean;
    tail: boolean;
    port: Output;
    ovc: Ovc;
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
    input: Input;
    ivc: Ivc;
  end;

  Request: record
    valid: boolean;
    ivc: Ivc;
    port: Output;
    ovc: Ovc;
    tail: boolean;
  end;

  Choice: record
    valid: boolean;
    ivc: Ivc;
  end;

  Pick: record
    valid: boolean;
    ivc: Ivc;
    port: Output;
    ovc: Ovc;
  end;

var
  -- input side, one tile per input
  fifo: array [Input] of array [Ivc] of Fifo;
  route: array [Input] of array [Ivc] of Route;
  va_select: array [Input] of Choice;
  sa_request: array [Input] of Request;
  vc_pointer: array [Input] of Ivc;
  held: array [Input] of Choice;
  steered: array [Input] of array [Ivc] of boolean;

  -- upstream link into each input
  source_open: array [Input] of array [Ivc] of boolean;

  -- top: allocator tables
  owner: array [Output] of array [Ovc] of Owner;
  va_pointer: array [Output] of array [Ovc] of Input;
  sa_pointer: array [Output] of Input;

  -- output side and the next router
  credit: array [Output] of array [Ovc] of Count;
  returning: array [Output] of array [Ovc] of boolean;
  downstream: array [Output] of array [Ovc] of Count;
  out_open: array [Output] of array [Ovc] of boolean;

  -- bounded waiting of input 0
  waiting: array [Ivc] of Wait;

-- Input 0 sends to both outputs, inputs 1 and 2 to output 0 only.
-- Packets never end here, so only the arbitration is exercised.
function fixed_port(i: Input; v: Ivc): Output;
begin
  return i = 0 ? v : 0;
end;

function fixed_ovc(i: Input; v: Ivc): Ovc;
begin
  return i;
end;

function fixed_used(i: Input; v: Ivc): boolean;
begin
  return i = 0 | v = 0;
end;

-- Input k places after a round-robin pointer
function rotate(pointer: Input; k: Input): Input;
begin
  return (pointer + k) % INPUTS;
end;

function eligible_now(i: Input; v: Ivc): boolean;
begin
  return route[i][v].valid & fifo[i][v].fill > 0
       & credit[route[i][v].port][route[i][v].ovc] >= 1;
end;

-- Eligibility for the pick at this edge
function eligible_next(i: Input; v: Ivc; granted: boolean): boolean;
var o: Output;
    w: Ovc;
begin
  if !route[i][v].valid | fifo[i][v].fill = 0 then
    return false;
  end;
  o := route[i][v].port;
  w := route[i][v].ovc;
  if granted & sa_request[i].ivc = v then
    if TAIL_RULE & sa_request[i].tail then
      return false;
    end;
    return fifo[i][v].fill >= 2 & credit[o][w] >= 2;
  end;
  return credit[o][w] >= 1;
end;

-- Output of this VC's route for the pick
function port_of(i: Input; v: Ivc): Output;
begin
  return route[i][v].port;
end;

function arrival_ivc(a: Arrival): Ivc;
begin
  return (a - 1) % IVCS;
end;

function arrival_tail(a: Arrival): boolean;
begin
  return ((a - 1) / IVCS) % 2 = 1;
end;

function arrival_port(i: Input; a: Arrival): Output;
begin
  if SCENARIO = 1 then
    return fixed_port(i, arrival_ivc(a));
  end;
  return ((a - 1) / (IVCS * 2)) % OUTPUTS;
end;

function arrival_ovc(i: Input; a: Arrival): Ovc;
begin
  if SCENARIO = 1 then
    return fixed_ovc(i, arrival_ivc(a));
  end;
  return arrival_ivc(a) % OVCS;
end;

function arrival_route(a: Arrival): 0..ROUTES-1;
begin
  return (a - 1) / (IVCS * 2);
end;

-- Upstream may send this flit at this edge. It sees a credit for every
-- free entry at once, which allows more than the real link. With any
-- route, only input 0 uses both VCs, and packets are one flit long on
-- VC 0 and two flits on VC 1, to keep the state space small.
function arrival_legal(i: Input; a: Arrival): boolean;
var v: Ivc;
begin
  if a = 0 then
    return true;
  end;
  v := arrival_ivc(a);
  if fifo[i][v].fill = DEPTH then
    return false;
  end;
  if SCENARIO = 1 & (!fixed_used(i, v) | arrival_tail(a)) then
    return false;
  end;
  if SCENARIO = 0 & (arrival_tail(a) != (v = 0 | source_open[i][v]) | (i > 0 & v > 0)) then
    return false;
  end;
  if source_open[i][v] then
    return arrival_route(a) = 0;
  end;
  return true;
end;

function drains(d: Drains; o: Output): boolean;
begin
  return ((d >> o) & 1) = 1;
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

startstate
begin
  undefine fifo;
  undefine route;
  undefine va_select;
  undefine sa_request;
  undefine held;
  undefine owner;
  for i: Input do
    for v: Ivc do
      fifo[i][v].fill := 0;
      route[i][v].valid := false;
      steered[i][v] := false;
      source_open[i][v] := false;
    end;
    va_select[i].valid := false;
    sa_request[i].valid := false;
    held[i].valid := false;
    vc_pointer[i] := 0;
  end;
  for o: Output do
    for w: Ovc do
      owner[o][w].valid := false;
      va_pointer[o][w] := 0;
      credit[o][w] := DEPTH;
      returning[o][w] := false;
      downstream[o][w] := 0;
      out_open[o][w] := false;
    end;
    sa_pointer[o] := 0;
  end;
  for v: Ivc do
    waiting[v] := 0;
  end;
end;

-- Rising clock edge, with the flits and drains of this edge
ruleset a0: Arrival; a1: Arrival; a2: Arrival3; d: Drains do
rule "clock"
  arrival_legal(0, a0) & arrival_legal(1, a1)
  & (INPUTS = 2 | arrival_legal(INPUTS - 1, a2))
  & (DRAIN_ANY | d = 0)
==>
var
  arrival: array [Input] of Arrival;
  sa_grant: array [Input] of boolean;
  va_grant: array [Input] of boolean;
  va_route: array [Input] of Route;
  pick: array [Input] of Pick;
  lost: boolean;
  found: boolean;
  j: Input;
  v: Ivc;
  u: Ivc;
  o: Output;
  w: Ovc;
  e: Entry;
begin
  -- switch allocation for each output
  for i: Input do
    sa_grant[i] := false;
  end;
  for out: Output do
    found := false;
    for k: Input do
      j := rotate(sa_pointer[out], k);
      if !found & sa_request[j].valid & sa_request[j].port = out then
        found := true;
        sa_grant[j] := true;
      end;
    end;
  end;

  -- VC allocation for each output VC
  for i: Input do
    va_grant[i] := false;
    undefine va_route[i];
    va_route[i].valid := false;
    if va_select[i].valid then
      v := va_select[i].ivc;
      va_route[i].valid := true;
      va_route[i].port := fifo[i][v].entry[0].port;
      va_route[i].ovc := fifo[i][v].entry[0].ovc;
    end;
  end;
  for out: Output do
    for vc: Ovc do
      if !owner[out][vc].valid then
        found := false;
        for k: Input do
          j := rotate(va_pointer[out][vc], k);
          if !found & va_route[j].valid & va_route[j].port = out & va_route[j].ovc = vc then
            found := true;
            va_grant[j] := true;
          end;
        end;
      end;
    end;
  end;

  -- next pick in each tile, from this cycle's grant
  for i: Input do
    undefine pick[i];
    pick[i].valid := false;
    lost := sa_request[i].valid & !sa_grant[i];

    if HOLD & held[i].valid then
      if eligible_next(i, held[i].ivc, sa_grant[i]) then
        pick[i].valid := true;
        pick[i].ivc := held[i].ivc;
      end;
    end;

    if HOLD & !pick[i].valid & lost then
      if steered[i][sa_request[i].ivc] & eligible_next(i, sa_request[i].ivc, false) then
        held[i].valid := true;
        held[i].ivc := sa_request[i].ivc;
        pick[i].valid := true;
        pick[i].ivc := sa_request[i].ivc;
      end;
    end;

    if STEER & !pick[i].valid & lost then
      for k: Ivc do
        u := (vc_pointer[i] + k) % IVCS;
        if !pick[i].valid & eligible_next(i, u, sa_grant[i])
           & port_of(i, u) != sa_request[i].port then
          pick[i].valid := true;
          pick[i].ivc := u;
          steered[i][sa_request[i].ivc] := true;
        end;
      end;
    end;

    for k: Ivc do
      u := (vc_pointer[i] + k) % IVCS;
      if !pick[i].valid & eligible_next(i, u, sa_grant[i]) then
        pick[i].valid := true;
        pick[i].ivc := u;
      end;
    end;
  end;

  for i: Input do
    if pick[i].valid then
      pick[i].port := route[i][pick[i].ivc].port;
      pick[i].ovc := route[i][pick[i].ivc].ovc;
    end;
  end;

  -- bounded waiting of input 0
  for x: Ivc do
    if WAIT_LIMIT = 0 then
      waiting[x] := 0;
    elsif eligible_now(0, x) & !(sa_grant[0] & sa_request[0].ivc = x) then
      if waiting[x] <= WAIT_LIMIT then
        waiting[x] := waiting[x] + 1;
      end;
    else
      waiting[x] := 0;
    end;
  end;

  -- returned credits reach the counters, the next router frees entries
  for out: Output do
    for vc: Ovc do
      if returning[out][vc] then
        credit[out][vc] := credit[out][vc] + 1;
      end;
      returning[out][vc] := downstream[out][vc] > 0 & (!DRAIN_ANY | drains(d, out));
      if returning[out][vc] then
        downstream[out][vc] := downstream[out][vc] - 1;
      end;
    end;
  end;

  -- granted flits leave their FIFOs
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

      if !owner[o][w].valid | owner[o][w].input != i | owner[o][w].ivc != v then
        error "flit sent on an output VC that its VC does not own";
      end;
      if e.tail != sa_request[i].tail then
        error "registered tail does not match the flit";
      end;
      if e.head = out_open[o][w] then
        error "packets interleaved on an output VC";
      end;
      out_open[o][w] := !e.tail;

      if credit[o][w] = 0 then
        error "credit overdraw";
      end;
      credit[o][w] := credit[o][w] - 1;
      if downstream[o][w] = DEPTH then
        error "next router FIFO overflow";
      end;
      downstream[o][w] := downstream[o][w] + 1;

      if e.tail then
        undefine owner[o][w];
        owner[o][w].valid := false;
        undefine route[i][v];
        route[i][v].valid := false;
      end;

      sa_pointer[o] := rotate(i, 1);
      vc_pointer[i] := (v + 1) % IVCS;
      steered[i][v] := false;
      if held[i].valid & held[i].ivc = v then
        undefine held[i];
        held[i].valid := false;
      end;
    end;
  end;

  -- granted heads own their output VC
  for i: Input do
    if va_grant[i] then
      v := va_select[i].ivc;
      o := va_route[i].port;
      w := va_route[i].ovc;
      owner[o][w].valid := true;
      owner[o][w].input := i;
      owner[o][w].ivc := v;
      route[i][v] := va_route[i];
      va_pointer[o][w] := rotate(i, 1);
      undefine va_select[i];
      va_select[i].valid := false;
    end;
  end;

  -- upstream flits written at this edge
  arrival[0] := a0;
  arrival[1] := a1;
  if INPUTS = 3 then
    arrival[INPUTS - 1] := a2;
  end;
  for i: Input do
    if arrival[i] != 0 then
      v := arrival_ivc(arrival[i]);
      undefine e;
      e.head := !source_open[i][v];
      e.tail := arrival_tail(arrival[i]);
      if e.head then
        e.port := arrival_port(i, arrival[i]);
        e.ovc := arrival_ovc(i, arrival[i]);
      end;
      fifo_push(i, v, e);
      source_open[i][v] := !e.tail;
    end;
  end;

  -- register the picks
  for i: Input do
    undefine sa_request[i];
    sa_request[i].valid := false;
    if pick[i].valid then
      v := pick[i].ivc;
      sa_request[i].valid := true;
      sa_request[i].ivc := v;
      sa_request[i].port := pick[i].port;
      sa_request[i].ovc := pick[i].ovc;
      if fifo[i][v].fill = 0 then
        error "pick of an empty FIFO";
      end;
      sa_request[i].tail := fifo[i][v].entry[0].tail;
    end;
  end;

  -- register one VC allocation request per tile, held until granted
  for i: Input do
    if !va_select[i].valid then
      for x: Ivc do
        if !va_select[i].valid & !route[i][x].valid & fifo[i][x].fill > 0 then
          if fifo[i][x].entry[0].head then
            va_select[i].valid := true;
            va_select[i].ivc := x;
          end;
        end;
      end;
    end;
  end;
end;

end;

-- No eligible VC of input 0 waits past the limit
invariant "bounded waiting"
  WAIT_LIMIT = 0 | forall v: Ivc do waiting[v] <= WAIT_LIMIT end;

-- Credits of each output VC are conserved
invariant "credits conserved"
  forall o: Output do
    forall w: Ovc do
      credit[o][w] + (returning[o][w] ? 1 : 0) + downstream[o][w] = DEPTH
    end
  end;

-- One owner per output VC, matching the input side
invariant "ownership consistent"
  forall o: Output do
    forall w: Ovc do
      owner[o][w].valid ->
        (route[owner[o][w].input][owner[o][w].ivc].valid
         & route[owner[o][w].input][owner[o][w].ivc].port = o
         & route[owner[o][w].input][owner[o][w].ivc].ovc = w)
    end
  end;

-- Everything can drain
liveness "drains"
  !DRAIN_CHECK
  | forall i: Input do
    forall v: Ivc do fifo[i][v].fill = 0 & !route[i][v].valid end
  end;
