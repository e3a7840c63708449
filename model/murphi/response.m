-- Configuration response across dips of the host's level

-- Take DELAY, MIN_LOW, QUEUE, WINDOW and the switches from the
-- constants that mk/murphi.mk writes ahead of this file for each run
const
  -- what a finished read must have taken: one copy, the stated outcome,
  -- or any count (the second-copy check alone)
  ONCE: 0;
  STATED: 1;
  ANY: 2;

  -- A copy stays in tile 0 for at most QUEUE + 2 cycles from its grant,
  -- and the next grant comes 5 cycles after it at the earliest.
  COPIES: (QUEUE + 1) / 5 + 1;

type
  Fill: 0..QUEUE;
  Ahead: 0..QUEUE+1;
  Left: 0..QUEUE+WINDOW;
  Words: 0..2;
  Taken: 0..2;
  Low: 0..3;
  Copy: 0..COPIES-1;

  Decoder: enum { IDLE, VC_WAIT, SWITCH_WAIT, LEAVE_WAIT };
  Read: enum { NO_READ, OPEN, DONE };

  -- a copy of the response in tile 0, in its column or in the queue, with
  -- the words still ahead of it
  Word: record
    valid: boolean;
    queued: boolean;
    ahead: Ahead;
    stale: boolean;
  end;

var
  -- host
  host_q: boolean;
  host_low: Low;
  read: Read;
  taken: Taken;
  late_fall: boolean;
  again: boolean;

  -- tile 0: registers of the level, history of out_ready, and its own level
  link_up_q: boolean;
  fall_one_q: boolean;
  fall_two_q: boolean;
  ready_one: boolean;
  ready_two: boolean;
  ready_three: boolean;
  ready_four: boolean;
  router_low: boolean;
  router_low_last: boolean;
  router_low_run: Low;

  -- output 0: the top's count, copies in the tile, and copies on tx and on
  -- the link the cycle after
  occupancy: Fill;
  word: array [Copy] of Word;
  on_tx: boolean;
  on_link: boolean;
  link_router_low: boolean;

  -- configuration decoder
  state: Decoder;
  left: Left;

startstate
begin
  host_q := true;
  host_low := 0;
  read := NO_READ;
  taken := 0;
  late_fall := false;
  again := false;
  link_up_q := true;
  fall_one_q := false;
  fall_two_q := false;
  ready_one := true;
  ready_two := true;
  ready_three := true;
  ready_four := true;
  router_low := false;
  router_low_last := false;
  router_low_run := 0;
  occupancy := 0;
  for c: Copy do
    undefine word[c];
    word[c].valid := false;
  end;
  on_tx := false;
  on_link := false;
  link_router_low := false;
  state := IDLE;
  undefine left;
end;

-- The response asks for the switch with tile 0's credit level of this cycle
-- and, with CREDIT_RULE, of the last one, which the tiles' picks read. With
-- LEVEL_GATE it also needs tile 0's own level of the last cycle.
function asks(): boolean;
begin
  return state = SWITCH_WAIT & ready_one & (!CREDIT_RULE | ready_two)
         & (!LEVEL_GATE | !router_low_last);
end;

-- copies in tile 0
function in_tile(): 0..COPIES;
var n: 0..COPIES;
begin
  n := 0;
  for c: Copy do
    if word[c].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- One clock cycle. The parameters are the host's level in this cycle, the
-- words that tiles win on output 0, whether the response wins when it asks
-- and as which column, the VC grant, a new read, and tile 0's own level in
-- the next cycle.
ruleset level: boolean; words: Words; win: boolean; second: boolean;
        vc: boolean; start: boolean; router_next: boolean do
rule "clock"
  -- the host keeps a level that fell low for MIN_LOW cycles
  (host_q | host_low >= MIN_LOW | !level)
  & (!vc | state = VC_WAIT)
  & (!start | (state = IDLE & read != OPEN & in_tile() = 0 & !on_tx & !on_link))
  & (!win | asks())
  -- tiles picked with the credit level of the cycle before
  & (words = 0 | ready_two)
  & (!second | (win & words = 1))
  & words + (win ? 1 : 0) <= 2
  & (words + (win ? 1 : 0) < 2 | occupancy < QUEUE)
  -- tile 0's level falls only behind a flush and then stays low 3 cycles
  & (!router_next | (ROUTER_LEVEL & (router_low | !link_up_q)))
  & (router_next | !router_low | router_low_run >= 3)
==>
var
  tx_ready: boolean;
  out_ready: boolean;
  host_fell: boolean;
  total: 0..2;
  ahead: Ahead;
  free: Copy;
  sent: boolean;
begin
  -- levels in this cycle
  tx_ready := (DELAY = 0) ? level : host_q;
  out_ready := tx_ready & !fall_one_q & !fall_two_q;
  host_fell := host_q & !level;
  total := words + (win ? 1 : 0);

  cover "host's level falls while the response asks and loses" host_fell & asks() & !win;
  cover "host's level falls in the grant cycle" host_fell & win;
  cover "host's level falls while the copy is on tx" host_fell & on_tx;
  cover "host's level falls the cycle after the copy was on tx" host_fell & on_link;
  cover "response wins behind a full count" win & !second & occupancy = QUEUE;
  cover "response wins as the second word" win & second;

  -- the host takes what reaches it while both levels are high
  if (DELAY = 0 & on_tx & level & !router_low)
     | (DELAY = 1 & on_link & level & !link_router_low) then
    cover "copy sent again is taken" !LEAVE_RULE | again;
    taken := taken + 1;
  end;
  if host_fell & (on_tx | (DELAY = 1 & on_link)) then
    late_fall := true;
  end;

  -- tile 0 sends or discards the copy at the head, and moves the others on
  sent := false;
  for c: Copy do
    if word[c].valid then
      if word[c].ahead = 0 then
        if out_ready & !(word[c].queued & word[c].stale) then
          if sent then
            error "two copies sent in one cycle";
          end;
          sent := true;
        end;
        undefine word[c];
        word[c].valid := false;
      else
        word[c].stale := (word[c].queued & word[c].stale) | !out_ready;
        word[c].queued := true;
        word[c].ahead := word[c].ahead - 1;
      end;
    end;
  end;

  -- a granted copy arrives in tile 0 in the next cycle
  if win then
    ahead := occupancy + (second ? 1 : 0);
    if in_tile() = COPIES then
      error "more copies in tile 0 than the model holds";
    end;
    for c: Copy do
      if !word[c].valid then
        free := c;
      end;
    end;
    word[free].valid := true;
    word[free].queued := false;
    word[free].ahead := ahead;
    late_fall := false;
  end;

  -- the top's count drains one word a cycle, whatever the link does
  if total = 2 then
    occupancy := occupancy + 1;
  elsif total = 0 & occupancy > 0 then
    occupancy := occupancy - 1;
  end;

  -- decoder
  switch state
  case IDLE:
    if start then
      state := VC_WAIT;
      read := OPEN;
      taken := 0;
      late_fall := false;
      again := false;
    end;
  case VC_WAIT:
    if vc then
      state := SWITCH_WAIT;
    end;
  case SWITCH_WAIT:
    if win then
      if LEAVE_RULE then
        state := LEAVE_WAIT;
        left := ahead + WINDOW - 1;
      else
        state := IDLE;
      end;
    end;
  case LEAVE_WAIT:
    if !link_up_q then
      state := VC_WAIT;
      again := true;
      undefine left;
    elsif left = 0 then
      state := IDLE;
      undefine left;
    else
      left := left - 1;
    end;
  end;

  -- copies on their way to the host
  on_link := on_tx;
  link_router_low := router_low;
  on_tx := sent;

  -- the read ends once the decoder is idle and no copy is left
  if read = OPEN & state = IDLE & in_tile() = 0 & !on_tx & !on_link then
    read := DONE;
    cover "read finished without a response" !(DELAY = 1 & OUTCOME = STATED) | taken = 0;
  end;

  -- registers of the levels
  fall_two_q := fall_one_q;
  fall_one_q := link_up_q & !tx_ready;
  link_up_q := tx_ready;
  ready_four := ready_three;
  ready_three := ready_two;
  ready_two := ready_one;
  ready_one := out_ready;
  router_low_run := router_next ? (router_low_run < 3 ? router_low_run + 1 : 3) : 0;
  router_low_last := router_low;
  router_low := router_next;
  host_low := level ? 0 : (host_low < 3 ? host_low + 1 : 3);
  host_q := level;
end;
end;

-- No host takes two copies of one response
invariant "no second copy"
  taken <= 1;

-- A finished read took one copy, or none where the host's level fell while
-- the copy was on tx or on the link after it
invariant "finished read got its response"
  OUTCOME != ANY & read = DONE -> taken = ((OUTCOME = STATED & late_fall) ? 0 : 1);

-- Every copy on tx keeps the quiet time of the Link protocol, so out_ready
-- was high in each of the 4 cycles before
invariant "copy on tx after the quiet time"
  on_tx -> (ready_one & ready_two & ready_three & ready_four);
