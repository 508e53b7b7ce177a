-- vote read-modify-write pipeline of one plane, cycle by cycle
--
-- One rule is one clk_core cycle. The lanes choose their votes freely each cycle, which
-- covers every pattern and every rotation, so lane l feeds bank l. Loop stages: read
-- (address to EBR port A), output (EBR data, forwarding mux), add (count + 1 registered),
-- write (port B). The last written value stays one more cycle in a register so that a
-- read latched on the edge of that write can take it. VARIANT selects a weakened plane
-- that must fail (0 is the design).

const
  BANKS: 2;
  ADDRESSES: 2;
  VOTE_CYCLES: 2;
  HITS: 2;
  SKID: 2;
  VARIANT: 0;

type
  bank_t: 0..BANKS-1;
  address_t: 0..ADDRESSES-1;
  count_t: 0..7;
  cycle_t: 0..VOTE_CYCLES-1;
  hits_t: 0..HITS;
  occupancy_t: 0..SKID;
  slot_t: 0..SKID-1;
  phase_t: enum { VOTE, DONE, SCAN, HANDBACK };

  vote_t: record
    valid: boolean;
    address: address_t;
  end;

  stage_t: record
    valid: boolean;
    address: address_t;
    count: count_t;
  end;

  bank_state_t: record
    memory: array[address_t] of count_t;
    issue: vote_t;
    skid: array[slot_t] of address_t;
    occupancy: occupancy_t;
    read: vote_t;
    output: stage_t;
    add: stage_t;
    write: stage_t;
    written: stage_t;
    expected: array[address_t] of count_t;
  end;

var
  bank: array[bank_t] of bank_state_t;

  -- lane sequencer
  busy: boolean;
  step: cycle_t;
  last_hit: boolean;
  last_read: boolean;
  hits: hits_t;

  -- scan side
  phase: phase_t;
  scan_address: address_t;
  scan_pending: vote_t;
  count_pending: vote_t;
  clear_pending: vote_t;

function stage_idle(b: bank_t): boolean;
begin
  return !bank[b].issue.valid & bank[b].occupancy = 0 & !bank[b].read.valid &
         !bank[b].output.valid & !bank[b].add.valid & !bank[b].write.valid;
end;

function plane_drained(): boolean;
begin
  if VARIANT = 1 then
    -- weakened: ignores the loop stages
    return last_read & !busy &
           forall b: bank_t do !bank[b].issue.valid & bank[b].occupancy = 0 endforall;
  endif;
  return last_read & !busy & forall b: bank_t do stage_idle(b) endforall;
end;

function hold(): boolean;
begin
  return exists b: bank_t do bank[b].occupancy > 0 endexists;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.address;
  undefine s.count;
end;

procedure clear_vote(var v: vote_t);
begin
  v.valid := false;
  undefine v.address;
end;

-- forwarding: newest in-flight count of the address, else the EBR output
function forwarded(b: bank_t; a: address_t; ebr: count_t): count_t;
begin
  if bank[b].add.valid & bank[b].add.address = a then return bank[b].add.count; endif;
  if bank[b].write.valid & bank[b].write.address = a then return bank[b].write.count; endif;
  if VARIANT != 2 & bank[b].written.valid & bank[b].written.address = a then
    return bank[b].written.count;
  endif;
  return ebr;
end;

-- one cycle; the lane votes, the bank stalls and the hit beat are this cycle's inputs
ruleset lane0: 0..ADDRESSES; lane1: 0..ADDRESSES; stall: 0..3; beat: 0..3 do
  rule "clock"
    -- inputs that cannot matter this cycle are fixed to one value
    ((busy & !hold() & phase = VOTE) | (lane0 = 0 & lane1 = 0)) &
    ((phase = VOTE & !busy & !last_read & !hold()) | beat = 0) &
    (phase = VOTE | phase = DONE | stall = 0) &
    (beat != 1 | hits + 1 < HITS) & (beat != 2 | hits < HITS) & (beat != 3 | hits = 0)
  ==>
  var next: bank_state_t;
  var ready: boolean;
  var lane_vote: 0..ADDRESSES;
  var hold_now: boolean;
  var start_hit: boolean;
  var hit_last: boolean;
  begin
    hold_now := hold();

    -- scan read path: address in this cycle, EBR output next, count register after
    if count_pending.valid then
      for b: bank_t do
        assert bank[b].memory[count_pending.address] = bank[b].expected[count_pending.address]
          "scan count differs from the votes of the event";
        bank[b].expected[count_pending.address] := 0;
      endfor;
    endif;
    count_pending := scan_pending;
    if clear_pending.valid then
      for b: bank_t do
        bank[b].memory[clear_pending.address] := 0;
      endfor;
    endif;
    clear_vote(clear_pending);
    if scan_pending.valid then
      clear_pending := scan_pending;
    endif;
    clear_vote(scan_pending);

    for b: bank_t do
      next := bank[b];
      ready := (b = 0 ? stall % 2 = 0 : stall / 2 = 0) & phase = VOTE;

      -- write stage lands at the end of this cycle
      if bank[b].write.valid then
        assert phase = VOTE | phase = DONE "vote written while the scan owns the bank";
        next.memory[bank[b].write.address] := bank[b].write.count;
        next.written := bank[b].write;
      else
        clear_stage(next.written);
      endif;

      -- add stage moves to write
      next.write := bank[b].add;

      -- output stage: EBR data, then forwarding
      if bank[b].output.valid then
        next.add.valid := true;
        next.add.address := bank[b].output.address;
        next.add.count := (forwarded(b, bank[b].output.address, bank[b].output.count) + 1) % 8;
      else
        clear_stage(next.add);
      endif;

      -- read stage: a write on the same edge is not seen (DP16KD read-before-write)
      if bank[b].read.valid then
        next.output.valid := true;
        next.output.address := bank[b].read.address;
        next.output.count := bank[b].memory[bank[b].read.address];
      else
        clear_stage(next.output);
      endif;

      -- skid buffer and bypass into the read stage
      clear_vote(next.read);
      if ready & bank[b].occupancy > 0 then
        next.read.valid := true;
        next.read.address := bank[b].skid[0];
        if bank[b].occupancy = 2 then next.skid[0] := bank[b].skid[1]; endif;
        undefine next.skid[bank[b].occupancy - 1];
        next.occupancy := bank[b].occupancy - 1;
        if bank[b].issue.valid then
          assert next.occupancy < SKID "skid buffer overflow";
          next.skid[next.occupancy] := bank[b].issue.address;
          next.occupancy := next.occupancy + 1;
        endif;
      elsif bank[b].issue.valid then
        if ready then
          next.read := bank[b].issue;
        else
          assert bank[b].occupancy < (VARIANT = 3 ? 1 : SKID) "skid buffer overflow";
          next.skid[bank[b].occupancy] := bank[b].issue.address;
          next.occupancy := bank[b].occupancy + 1;
        endif;
      endif;

      -- lane output register
      clear_vote(next.issue);
      lane_vote := (b = 0 ? lane0 : lane1);
      if lane_vote > 0 then
        next.issue.valid := true;
        next.issue.address := lane_vote - 1;
        next.expected[lane_vote - 1] := (bank[b].expected[lane_vote - 1] + 1) % 8;
      endif;

      bank[b] := next;
    endfor;

    -- lane sequencer
    if phase = VOTE & busy & !hold_now then
      if step = VOTE_CYCLES - 1 then
        busy := false;
        undefine step;
        if last_hit then last_read := true; endif;
        undefine last_hit;
      else
        step := step + 1;
      endif;
    endif;

    -- hit beat: 1 hit, 2 hit with last, 3 empty last
    if beat = 1 | beat = 2 then
      busy := true;
      step := 0;
      last_hit := (beat = 2);
      hits := hits + 1;
    elsif beat = 3 then
      last_read := true;
    endif;

    -- end of vote and hand-over
    if phase = VOTE & plane_drained() then
      phase := DONE;
    elsif phase = DONE then
      -- the scan sequencer may wait; it starts on the first address
      if stall = 1 then
        phase := SCAN;
        scan_address := 0;
        scan_pending.valid := true;
        scan_pending.address := 0;
      endif;
    elsif phase = SCAN then
      if scan_address = ADDRESSES - 1 then
        phase := HANDBACK;
        undefine scan_address;
      else
        scan_address := scan_address + 1;
        scan_pending.valid := true;
        scan_pending.address := scan_address;
      endif;
    elsif phase = HANDBACK then
      -- scan_own is low; the bank takes votes again once its last clear has landed
      if !clear_pending.valid then
        phase := VOTE;
        last_read := false;
        hits := 0;
      endif;
    endif;
  end;
end;

startstate
  for b: bank_t do
    for a: address_t do
      bank[b].memory[a] := 0;
      bank[b].expected[a] := 0;
    endfor;
    clear_vote(bank[b].issue);
    undefine bank[b].skid;
    bank[b].occupancy := 0;
    clear_vote(bank[b].read);
    clear_stage(bank[b].output);
    clear_stage(bank[b].add);
    clear_stage(bank[b].write);
    clear_stage(bank[b].written);
  endfor;
  busy := false;
  undefine step;
  undefine last_hit;
  last_read := false;
  hits := 0;
  phase := VOTE;
  undefine scan_address;
  clear_vote(scan_pending);
  clear_vote(count_pending);
  clear_vote(clear_pending);
end;

invariant "counts stay below the wrap of the model"
  forall b: bank_t do forall a: address_t do bank[b].expected[a] < 7 endforall endforall;

invariant "no vote in flight once the scan owns the banks"
  phase = VOTE | phase = DONE | forall b: bank_t do stage_idle(b) endforall;

liveness "every event reaches its scan"
  phase = SCAN;
