-- link protocol at the event builder
--
-- Event numbers are held modulo GHOST and relative to the next trigger, which is always
-- 0, so a trigger shifts every stored number down by one. The builder only looks at
-- numbers modulo MODULUS through the signed difference, as the RTL does with 16 bits,
-- while the checks use the full value, so an aliased number shows up as a data error.
-- VARIANT selects a weakened builder that must fail (0 is the design).

const
  LINKS: 3;
  DEPTH: 2;
  MODULUS: 8;
  HALF: 4;
  GHOST: 16;
  AHEAD: 3;
  SPREAD: 3;
  LOSS_LIMIT: 2;
  MAX_SILENT: 1;
  VARIANT: 0;

type
  link_t: scalarset(LINKS);
  number_t: 0..GHOST-1;
  depth_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  miss_t: 0..LOSS_LIMIT-1;
  phase_t: enum { RUNNING, ADOPT_WAIT, ADOPT_WINDOW };
  fifo_t: record
    depth: depth_t;
    frame: array[slot_t] of number_t;
  end;

var
  fifo: array[link_t] of fifo_t;
  up: array[link_t] of boolean;
  silent: array[link_t] of boolean;

  phase: phase_t;
  current: number_t;
  first: number_t;
  active: array[link_t] of boolean;
  waited: array[link_t] of boolean;
  delivered: array[link_t] of boolean;
  misses: array[link_t] of miss_t;
  timer: boolean;
  closed: boolean;

-- arithmetic

function ghost_diff(a: number_t; b: number_t): -8..7;
var d: 0..GHOST-1;
begin
  d := (a - b + GHOST) % GHOST;
  if d >= GHOST / 2 then return d - GHOST; else return d; endif;
end;

-- what the builder sees: (n - E) modulo MODULUS as a signed number
function builder_diff(a: number_t; b: number_t): -4..3;
var d: 0..MODULUS-1;
begin
  d := (a - b + GHOST) % MODULUS;
  if VARIANT = 3 then
    if a % MODULUS = b % MODULUS then
      return 0;
    elsif a % MODULUS > b % MODULUS then
      return 1;
    else
      return -1;
    endif;
  endif;
  if d >= HALF then return d - MODULUS; else return d; endif;
end;

function silent_boards(): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for j: link_t do
    if silent[j] then n := n + 1; endif;
  endfor;
  return n;
end;

function head(i: link_t): number_t;
begin
  return fifo[i].frame[0];
end;

function has_frame(i: link_t): boolean;
begin
  return fifo[i].depth > 0;
end;

function newer_at_head(i: link_t): boolean;
begin
  return up[i] & has_frame(i) & builder_diff(head(i), current) > 0;
end;

function any_active(): boolean;
begin
  return exists j: link_t do active[j] endexists;
end;

procedure pop(i: link_t);
begin
  for s: slot_t do
    if s + 1 < fifo[i].depth then
      fifo[i].frame[s] := fifo[i].frame[s + 1];
    endif;
  endfor;
  fifo[i].depth := fifo[i].depth - 1;
  undefine fifo[i].frame[fifo[i].depth];
end;

procedure push(i: link_t; n: number_t);
begin
  fifo[i].frame[fifo[i].depth] := n;
  fifo[i].depth := fifo[i].depth + 1;
end;

procedure enter_adoption();
begin
  phase := ADOPT_WAIT;
  undefine current;
  undefine first;
  timer := false;
  for j: link_t do
    undefine waited[j];
    undefine delivered[j];
  endfor;
end;

-- no active link and no event open: adopt the next numbers that come
procedure settle();
begin
  if VARIANT != 4 & phase = RUNNING & !any_active() & !timer then
    enter_adoption();
  endif;
end;

procedure close_event();
var smallest: number_t;
var all_newer: boolean;
begin
  closed := true;

  -- miss counters and loss
  for j: link_t do
    if delivered[j] then
      misses[j] := 0;
    elsif active[j] & waited[j] then
      if misses[j] + 1 = LOSS_LIMIT then
        active[j] := false;
        misses[j] := 0;
      else
        misses[j] := misses[j] + 1;
      endif;
    endif;
  endfor;

  -- next event number
  all_newer := any_active();
  smallest := current;
  for j: link_t do
    if active[j] then
      if newer_at_head(j) then
        if smallest = current | builder_diff(head(j), smallest) < 0 then
          smallest := head(j);
        endif;
      else
        all_newer := false;
      endif;
    endif;
  endfor;
  -- order: the next event is strictly newer, so no event leaves twice
  if all_newer then
    assert ghost_diff(smallest, current) > 0 "events out of order or repeated";
    current := smallest;
  else
    current := (current + 1) % GHOST;
  endif;

  for j: link_t do
    waited[j] := active[j];
    delivered[j] := false;
  endfor;
  timer := false;
  settle();
end;

procedure shift(skip: number_t);
begin
  for j: link_t do
    for s: slot_t do
      if s < fifo[j].depth then
        fifo[j].frame[s] := (fifo[j].frame[s] + GHOST - skip) % GHOST;
      endif;
    endfor;
  endfor;
  if !isundefined(current) then current := (current + GHOST - skip) % GHOST; endif;
  if !isundefined(first) then first := (first + GHOST - skip) % GHOST; endif;
end;

-- environment

ruleset i: link_t do
  -- a silent board keeps its link aligned, which is the case the time-out is for
  rule "link down"
    up[i] & !silent[i]
  ==>
    closed := false;
    up[i] := false;
  end;

  rule "link up"
    !up[i]
  ==>
    closed := false;
    up[i] := true;
  end;

  rule "board goes silent"
    up[i] & !silent[i] & silent_boards() < MAX_SILENT
  ==>
    closed := false;
    silent[i] := true;
  end;

  -- the frame of the latest trigger is lost on the way (code or CRC error)
  rule "frame lost"
    has_frame(i) & fifo[i].frame[fifo[i].depth - 1] = GHOST - 1
  ==>
    closed := false;
    fifo[i].depth := fifo[i].depth - 1;
    undefine fifo[i].frame[fifo[i].depth];
  end;
end;

-- Every board sends one frame per trigger, and a full FIFO drops it whole. The trigger
-- may run at most AHEAD events ahead of the builder. While nothing is in flight and no
-- event is open, the builder number is carried along instead, which stands for the
-- empty events that the real builder closes on the time-out once frames return.
rule "trigger"
  (phase != RUNNING | ghost_diff(1, current) <= AHEAD |
   (!timer & forall j: link_t do !has_frame(j) endforall)) &
  (forall j: link_t do
     !has_frame(j) | ghost_diff(1, head(j)) <= SPREAD
   endforall)
==>
  closed := false;
  if phase = RUNNING & ghost_diff(1, current) > AHEAD then
    current := (current + 1) % GHOST;
  endif;
  for j: link_t do
    if up[j] & !silent[j] & fifo[j].depth < DEPTH then
      push(j, 0);
    endif;
  endfor;
  shift(1);
end;

-- a long outage of every link: the boards come back any number of events later
ruleset skip: 1..GHOST-1 do
  rule "outage"
    !timer & forall j: link_t do !up[j] & !has_frame(j) & !active[j] endforall
  ==>
    closed := false;
    shift(skip);
  end;
end;

-- builder

ruleset i: link_t do
  rule "link_up low"
    !up[i] & (active[i] | has_frame(i))
  ==>
    closed := false;
    if active[i] then
      active[i] := false;
      misses[i] := 0;
    else
      pop(i);
    endif;
    settle();
  end;

  rule "frame at head"
    phase = RUNNING & up[i] & has_frame(i) &
    (VARIANT = 4 | any_active() | timer) &
    !(active[i] & timer & builder_diff(head(i), current) > 0)
  ==>
    closed := false;
    -- a reactivated link is waited for in the event already open, so a link whose first
    -- frame back is late for its own event still delivers the next one
    if !active[i] then
      active[i] := true;
      waited[i] := true;
      misses[i] := 0;
    endif;
    if builder_diff(head(i), current) = 0 | (VARIANT = 2 & builder_diff(head(i), current) > 0) then
      assert !delivered[i] "second frame of one link in one event";
      assert head(i) = current "frame taken into another event";
      delivered[i] := true;
      pop(i);
      timer := true;
    elsif builder_diff(head(i), current) < 0 then
      pop(i);
    else
      timer := true;
    endif;
  end;
end;

rule "all links in"
  phase = RUNNING & timer &
  forall j: link_t do
    !(active[j] & waited[j] & up[j]) | delivered[j] | newer_at_head(j)
  endforall
==>
  close_event();
end;

rule "time-out"
  VARIANT != 1 & phase = RUNNING & timer
==>
  close_event();
end;

rule "first frame while no link active"
  phase = ADOPT_WAIT & exists j: link_t do up[j] & has_frame(j) endexists
==>
  closed := false;
  phase := ADOPT_WINDOW;
  for j: link_t do
    if up[j] & has_frame(j) & isundefined(first) then
      first := head(j);
    endif;
  endfor;
end;

rule "adoption window ends"
  phase = ADOPT_WINDOW
==>
  closed := false;
  if exists j: link_t do up[j] & has_frame(j) endexists then
    undefine current;
    for j: link_t do
      if up[j] & has_frame(j) then
        if isundefined(current) then
          current := head(j);
        elsif builder_diff(head(j), first) < builder_diff(current, first) then
          current := head(j);
        endif;
      endif;
    endfor;
    for j: link_t do
      active[j] := up[j] & has_frame(j);
      waited[j] := active[j];
      delivered[j] := false;
      misses[j] := 0;
    endfor;
    phase := RUNNING;
    undefine first;
    timer := true;
  else
    phase := ADOPT_WAIT;
    undefine first;
  endif;
end;

startstate
  for j: link_t do
    undefine fifo[j].frame;
    fifo[j].depth := 0;
    up[j] := true;
    silent[j] := false;
    active[j] := false;
    misses[j] := 0;
  endfor;
  closed := false;
  enter_adoption();

  -- the weakened builder that never adopts starts from event 0 and keeps counting
  if VARIANT = 4 then
    phase := RUNNING;
    current := 0;
    for j: link_t do
      waited[j] := false;
      delivered[j] := false;
    endfor;
  endif;
end;

-- checks

invariant "frames in flight stay within half the modulus of the builder"
  phase != RUNNING |
  forall j: link_t do
    forall s: slot_t do
      s >= fifo[j].depth |
      (ghost_diff(fifo[j].frame[s], current) >= -HALF & ghost_diff(fifo[j].frame[s], current) < HALF)
    endforall
  endforall;

invariant "link FIFOs hold increasing numbers"
  forall j: link_t do
    fifo[j].depth < 2 | ghost_diff(fifo[j].frame[1], fifo[j].frame[0]) > 0
  endforall;

invariant "an event holding a frame has its time-out running"
  phase != RUNNING |
  forall j: link_t do !delivered[j] | timer endforall;

liveness "events keep closing"
  closed;
