-- One rule is one rising edge of clk. Each step below reads the registers it
-- needs before a later step of the same edge overwrites them, so the steps run
-- from the result port back to the parser.

const
  LANES: 2;
  BANKS: 2;
  BUFFER_DEPTH: 3;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  ENTRIES: 2;
  OUT_DEPTH: 1;

  -- whether the result port may hold res_ready low
  PORT_STALLS: 1;

  -- when not 0, the most grants to other lanes that a waiting request may see
  WAIT_GRANTS: 0;

  -- rule writes (commits) and position writes that lane 0 may send in a run
  COMMITS: 1;
  POSITION_WRITES: 1;

  -- what a position write waits for: bit 0 the requests already sent to a
  -- bank, bit 1 the keys in the miss registers, bit 2 the keys in the other
  -- lanes' lookup registers
  DRAIN: 7;

  -- 1 lets the stop of a position write also hold the lane request registers
  STOP_HOLDS_REQUESTS: 0;

  -- 0 keeps every returned rule out of the cache, so that a drain fault shows
  -- where a key takes its bank and bucket, not first in the cache
  CACHE_RETURNS: 1;

  -- lane 0 starts nothing behind a configuration packet until its answer
  LANE0_WAIT: 1;

  -- a rule write's answer invalidates the cache
  ANSWER_INVALIDATES: 1;

  -- what a rule write does before it is sent: bit 0 it waits in lane 0's
  -- lookup register, with every lane stopped, until the drain of a position
  -- write is done, bit 1 the cache is cleared as it leaves
  WRITE_DRAIN: 3;

  -- 1 lets lane 1 also send keys of bank 0 that match no rule, in a run with
  -- a rule write, the only change that such a key can see
  OTHER_KEYS: 1;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  offer_t: 0..3;
  kind_t: enum { LOOKUP, COMMIT, POSITION };
  slot_state_t: enum { FREE, WAIT, QUEUED, QUEUED_READ, WRITTEN };
  version_t: 0..COMMITS;

  -- old_mapping marks a lookup whose bank was selected before the last
  -- position write, old_data a rule read before a rule write whose answer has
  -- not reached the top yet, behind_write a lane 0 lookup accepted after a
  -- rule write that is not answered yet, and version the number of rule
  -- writes to its bank before a rule was read. An other key is a key of bank
  -- 0 that matches no rule, so it never hits and reads only the state of the
  -- bank.
  key_t: record
    valid: boolean;
    kind: kind_t;
    bank: bank_t;
    slot: slot_t;
    old_mapping: boolean;
    behind_write: boolean;
    other: boolean;
  end;

  stage_t: record
    valid: boolean;
    lane: lane_t;
    kind: kind_t;
    slot: slot_t;
    old_mapping: boolean;
    other: boolean;
    match: boolean;
    old_data: boolean;
    version: version_t;
    passed: 0..LANES*BUFFER_DEPTH;
  end;

  -- the version of the rule that a lookup of bank 0, the bank that rule
  -- writes go to, was given in its slot
  given_t: record
    valid: boolean;
    version: version_t;
  end;

  lane_state_t: record
    lookup: key_t;
    miss: key_t;
    request: key_t;
    credits: array [bank_t] of 0..BUFFER_DEPTH;
    config_wait: boolean;
    slots: array [slot_t] of slot_state_t;
    head: slot_t;
    used: 0..SLOTS;
    queue: array [0..QUEUE_DEPTH-1] of slot_t;
    queue_count: 0..QUEUE_DEPTH;
    reserved: 0..QUEUE_DEPTH;
    out_count: 0..OUT_DEPTH;
    given: array [slot_t] of given_t;
    seen: version_t;
  end;

  bank_state_t: record
    waiting: array [0..LANES*BUFFER_DEPTH-1] of stage_t;
    waiting_count: 0..LANES*BUFFER_DEPTH;
    granted: stage_t;
    sampled: stage_t;
    read: stage_t;
    credit_pulse: array [lane_t] of boolean;
    stored: boolean;
    writes: version_t;
    write_pending: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    bank: bank_t;
    old_mapping: boolean;
    old_data: boolean;
    version: version_t;
  end;

  registered_t: record
    valid: boolean;
    entry: entry_t;
  end;

var
  lane: array [lane_t] of lane_state_t;
  bank: array [bank_t] of bank_state_t;
  returned: array [bank_t] of stage_t;
  cache: array [entry_t] of entry_state_t;
  lru: array [entry_t] of entry_t;
  registered: array [lane_t] of registered_t;
  commits_left: 0..COMMITS;
  positions_left: 0..POSITION_WRITES;
  write_open: boolean;
  write_held: boolean;

-- idle values

procedure clear_key(var k: key_t);
begin
  undefine k;
  k.valid := false;
end;

procedure clear_stage(var r: stage_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry(var e: entry_state_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_registered(var h: registered_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_given(var g: given_t);
begin
  undefine g;
  g.valid := false;
end;

procedure to_stage(var r: stage_t; k: key_t; i: lane_t);
begin
  clear_stage(r);
  r.valid := true;
  r.lane := i;
  r.kind := k.kind;
  r.slot := k.slot;
  if k.kind = LOOKUP then
    r.old_mapping := k.old_mapping;
    r.other := k.other;
  end;
end;

-- counts

function waiting_of(b: bank_t; i: lane_t): 0..LANES*BUFFER_DEPTH;
var count: 0..LANES*BUFFER_DEPTH;
begin
  count := 0;
  for w := 0 to LANES*BUFFER_DEPTH-1 do
    if w < bank[b].waiting_count then
      if bank[b].waiting[w].lane = i then count := count + 1; end;
    end;
  end;
  return count;
end;

function stage_of(r: stage_t; i: lane_t): 0..1;
begin
  if r.valid then
    if r.lane = i then return 1; end;
  end;
  return 0;
end;

function key_of(k: key_t): 0..1;
begin
  return k.valid ? 1 : 0;
end;

function in_flight(i: lane_t): 0..SLOTS;
var count: 0..LANES*BUFFER_DEPTH+16;
begin
  count := key_of(lane[i].lookup) + key_of(lane[i].miss) + key_of(lane[i].request);
  for b: bank_t do
    count := count + waiting_of(b, i) + stage_of(bank[b].granted, i)
             + stage_of(bank[b].sampled, i) + stage_of(bank[b].read, i)
             + stage_of(returned[b], i);
  end;
  return count;
end;

function waiting_slots(i: lane_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if lane[i].slots[s] = WAIT then count := count + 1; end;
  end;
  return count;
end;

-- cache

function hit(b: bank_t): boolean;
begin
  return exists e: entry_t do cache[e].valid & cache[e].bank = b end;
end;

function key_hits(k: key_t): boolean;
begin
  return !k.other & hit(k.bank);
end;

function hit_entry(b: bank_t): entry_t;
begin
  for e: entry_t do
    if cache[e].valid then
      if cache[e].bank = b then return e; end;
    end;
  end;
  error "no entry hit";
end;

procedure touch(e: entry_t);
var at: entry_t;
begin
  for p: entry_t do
    if lru[p] = e then at := p; end;
  end;
  for p: entry_t do
    if p >= at & p < ENTRIES-1 then lru[p] := lru[p+1]; end;
  end;
  lru[ENTRIES-1] := e;
end;

procedure invalidate();
begin
  for e: entry_t do clear_entry(cache[e]); end;
end;

-- ghost marks: at a rule write, every copy of the bank's rule already read;
-- at a position write, every lookup whose bank is already selected

procedure mark_stage_data(var r: stage_t);
begin
  if r.valid then
    if r.kind = LOOKUP then r.old_data := true; end;
  end;
end;

procedure mark_old_data(b: bank_t);
begin
  mark_stage_data(bank[b].read);
  mark_stage_data(returned[b]);
  for e: entry_t do
    if cache[e].valid then
      if cache[e].bank = b then cache[e].old_data := true; end;
    end;
  end;
end;

procedure mark_stage_mapping(var r: stage_t);
begin
  if r.valid then
    if r.kind = LOOKUP then r.old_mapping := true; end;
  end;
end;

procedure mark_key_mapping(var k: key_t);
begin
  if k.valid then
    if k.kind = LOOKUP then k.old_mapping := true; end;
  end;
end;

procedure mark_old_mapping();
begin
  for i: lane_t do
    mark_key_mapping(lane[i].lookup);
    mark_key_mapping(lane[i].miss);
    mark_key_mapping(lane[i].request);
  end;
  for b: bank_t do
    for w := 0 to LANES*BUFFER_DEPTH-1 do
      if w < bank[b].waiting_count then mark_stage_mapping(bank[b].waiting[w]); end;
    end;
    mark_stage_mapping(bank[b].granted);
    mark_stage_mapping(bank[b].sampled);
    mark_stage_mapping(bank[b].read);
    mark_stage_mapping(returned[b]);
  end;
end;

-- every request still waiting after a grant to another lane counts it
procedure count_passes(b: bank_t);
begin
  for w := 0 to LANES*BUFFER_DEPTH-1 do
    if w < bank[b].waiting_count then
      if bank[b].waiting[w].lane != bank[b].granted.lane then
        if isundefined(bank[b].waiting[w].passed) then bank[b].waiting[w].passed := 0; end;
        bank[b].waiting[w].passed := bank[b].waiting[w].passed + 1;
        assert bank[b].waiting[w].passed <= WAIT_GRANTS "request waits for more grants than the interface allows";
      end;
    end;
  end;
end;

-- reorder buffer

function tail(i: lane_t): slot_t;
begin
  return (lane[i].head + lane[i].used) % SLOTS;
end;

procedure deliver(i: lane_t; s: slot_t);
begin
  assert lane[i].slots[s] = WAIT "result for a slot that waits for none";
  assert !lane[i].given[s].valid "slot given two rules";
  assert lane[i].queue_count < QUEUE_DEPTH "write queue overflow";
  assert lane[i].reserved > 0 "result without a write queue entry";
  lane[i].slots[s] := QUEUED;
  lane[i].queue[lane[i].queue_count] := s;
  lane[i].queue_count := lane[i].queue_count + 1;
  lane[i].reserved := lane[i].reserved - 1;
end;

procedure give(i: lane_t; s: slot_t; b: bank_t; v: version_t);
begin
  if b = 0 & COMMITS > 0 then
    lane[i].given[s].valid := true;
    lane[i].given[s].version := v;
  end;
end;

-- position write

function banks_empty(): boolean;
begin
  return forall b: bank_t do
           bank[b].waiting_count = 0 & !bank[b].granted.valid &
           !bank[b].sampled.valid & !bank[b].read.valid & !returned[b].valid
         end
       & forall i: lane_t do !lane[i].request.valid end;
end;

function misses_empty(): boolean;
begin
  return forall i: lane_t do !lane[i].miss.valid end;
end;

function lookups_empty(): boolean;
begin
  return forall i: lane_t do i = 0 | !lane[i].lookup.valid end;
end;

function drained(): boolean;
begin
  return ((DRAIN & 1) = 0 | banks_empty()) & ((DRAIN & 2) = 0 | misses_empty()) &
         ((DRAIN & 4) = 0 | lookups_empty());
end;

function position_stopped(): boolean;
begin
  if lane[0].lookup.valid then
    return lane[0].lookup.kind = POSITION;
  end;
  return false;
end;

function stopped(): boolean;
begin
  return position_stopped() | write_held;
end;

function quiescent(): boolean;
begin
  return forall i: lane_t do
           !lane[i].lookup.valid & !lane[i].miss.valid &
           lane[i].queue_count = 0 & lane[i].out_count = 0 &
           forall s: slot_t do lane[i].slots[s] = FREE end
         end
       & banks_empty();
end;

-- the lookup register is free after this edge: empty, or its key hits, goes
-- on to the miss register or is an applied position write
function lookup_frees(i: lane_t): boolean;
var k: key_t;
begin
  if !lane[i].lookup.valid then return true; end;
  k := lane[i].lookup;
  if k.kind = POSITION then return drained(); end;
  if k.kind = COMMIT & write_held then return false; end;
  if k.kind = LOOKUP then
    if key_hits(k) then return true; end;
  end;
  if !lane[i].miss.valid then return true; end;
  return lane[i].credits[lane[i].miss.bank] > 0 & (STOP_HOLDS_REQUESTS = 0 | !stopped());
end;

function loadable(i: lane_t): boolean;
begin
  return lookup_frees(i) & !stopped() & (LANE0_WAIT = 0 | !lane[i].config_wait) &
         lane[i].used < SLOTS & lane[i].slots[tail(i)] = FREE &
         lane[i].queue_count + lane[i].reserved < QUEUE_DEPTH;
end;

-- parser: lane 0 offers 0 nothing, 1 a lookup to bank 0, 2 a commit to
-- bank 0 or 3 a position write; lane 1 offers 0 nothing, 1 and 2 a lookup to
-- bank 0 and 1, or 3 an other key of bank 0. The input FIFO is not modelled,
-- so a key can reach the lookup register in every cycle in which that
-- register can take it.

function offer_allowed(i: lane_t; offer: offer_t): boolean;
begin
  if offer = 0 then return true; end;
  if !loadable(i) then return false; end;
  if i != 0 then return offer <= 2 | (OTHER_KEYS = 1 & COMMITS > 0); end;
  if offer = 2 then return commits_left > 0; end;
  if offer = 3 then return positions_left > 0; end;
  return true;
end;

procedure accept(i: lane_t; offer: offer_t);
var k: key_t;
begin
  clear_key(k);
  k.valid := true;
  if i != 0 | offer = 1 then
    k.kind := LOOKUP;
    k.bank := (i = 0 | offer = 3) ? 0 : offer - 1;
    k.other := offer = 3;
    k.old_mapping := false;
    k.behind_write := i = 0 & write_open;
  elsif offer = 2 then
    k.kind := COMMIT;
    k.bank := 0;
    commits_left := commits_left - 1;
    write_open := true;
    write_held := (WRITE_DRAIN & 1) = 1;
  else
    k.kind := POSITION;
    positions_left := positions_left - 1;
  end;
  k.slot := tail(i);
  lane[i].slots[k.slot] := WAIT;
  lane[i].used := lane[i].used + 1;
  lane[i].reserved := lane[i].reserved + 1;
  if k.kind != LOOKUP then lane[i].config_wait := true; end;
  lane[i].lookup := k;
end;

function tie_matters(): boolean;
begin
  return exists b: bank_t do
           forall i: lane_t do lane[i].request.valid & lane[i].request.bank = b end
         end;
end;

function ready_matters(ready: boolean): boolean;
begin
  if PORT_STALLS = 0 then return ready; end;
  return !ready | exists i: lane_t do lane[i].out_count > 0 end;
end;

startstate
begin
  for i: lane_t do
    clear_key(lane[i].lookup);
    clear_key(lane[i].miss);
    clear_key(lane[i].request);
    for b: bank_t do lane[i].credits[b] := BUFFER_DEPTH; end;
    lane[i].config_wait := false;
    for s: slot_t do lane[i].slots[s] := FREE; end;
    lane[i].head := 0;
    lane[i].used := 0;
    for q := 0 to QUEUE_DEPTH-1 do undefine lane[i].queue[q]; end;
    lane[i].queue_count := 0;
    lane[i].reserved := 0;
    lane[i].out_count := 0;
    for s: slot_t do clear_given(lane[i].given[s]); end;
    lane[i].seen := 0;
  end;
  for b: bank_t do
    for w := 0 to LANES*BUFFER_DEPTH-1 do clear_stage(bank[b].waiting[w]); end;
    bank[b].waiting_count := 0;
    clear_stage(bank[b].granted);
    clear_stage(bank[b].sampled);
    clear_stage(bank[b].read);
    for i: lane_t do bank[b].credit_pulse[i] := false; end;
    bank[b].stored := true;
    bank[b].writes := 0;
    bank[b].write_pending := false;
    clear_stage(returned[b]);
  end;
  for e: entry_t do
    clear_entry(cache[e]);
    lru[e] := e;
  end;
  for i: lane_t do clear_registered(registered[i]); end;
  commits_left := COMMITS;
  positions_left := POSITION_WRITES;
  write_open := false;
  write_held := false;
end;

ruleset offer0: offer_t; offer1: offer_t; ready: boolean; tie: lane_t do
rule "clock"
  offer_allowed(0, offer0) & offer_allowed(1, offer1) & ready_matters(ready) &
  (tie = 0 | tie_matters())
==>
var
  k: key_t;
  r: stage_t;
  e: entry_t;
  s: slot_t;
  i: lane_t;
  apply: boolean;
  release: boolean;
  held: boolean;
  invalidating: boolean;
  stop: boolean;
  pulse: array [bank_t] of array [lane_t] of boolean;
  load: array [lane_t] of boolean;
  hit_now: array [lane_t] of entry_t;
  target: array [bank_t] of entry_t;
  claimed: array [entry_t] of boolean;
  replaced: array [entry_t] of boolean;
  taken: boolean;
begin
  -- decisions taken from the registers before the edge
  stop := stopped();
  apply := position_stopped() & drained();
  held := write_held;
  release := held & drained();
  for b: bank_t do
    for j: lane_t do pulse[b][j] := bank[b].credit_pulse[j]; end;
  end;
  load[0] := offer0 != 0;
  load[1] := offer1 != 0;

  -- result port, output stage and write queue. A slot read from the queue
  -- stays reserved until its word is in the SRAM, so that a slot never has two
  -- words in the queue.
  for j: lane_t do
    taken := lane[j].used > 0 & lane[j].out_count < OUT_DEPTH &
             (lane[j].slots[lane[j].head] = QUEUED | lane[j].slots[lane[j].head] = WRITTEN);
    if ready & lane[j].out_count > 0 then
      lane[j].out_count := lane[j].out_count - 1;
    end;

    if lane[j].queue_count > 0 then
      s := lane[j].queue[0];
      if lane[j].slots[s] = QUEUED then
        lane[j].slots[s] := WRITTEN;
      elsif lane[j].slots[s] = QUEUED_READ then
        lane[j].slots[s] := FREE;
      else
        error "write queue holds a word for a slot that has none";
      end;
      for q := 0 to QUEUE_DEPTH-1 do
        if q + 1 < lane[j].queue_count then
          lane[j].queue[q] := lane[j].queue[q+1];
        else
          undefine lane[j].queue[q];
        end;
      end;
      lane[j].queue_count := lane[j].queue_count - 1;
    end;

    if taken then
      s := lane[j].head;
      if lane[j].given[s].valid then
        assert lane[j].given[s].version >= lane[j].seen
          "lane given a rule older than one given to its earlier keys";
        lane[j].seen := lane[j].given[s].version;
        clear_given(lane[j].given[s]);
      end;
      if lane[j].slots[s] = QUEUED then
        lane[j].slots[s] := QUEUED_READ;
      else
        lane[j].slots[s] := FREE;
      end;
      lane[j].head := (s + 1) % SLOTS;
      lane[j].used := lane[j].used - 1;
      lane[j].out_count := lane[j].out_count + 1;
    end;
  end;

  -- cache lookups in the lookup registers on the entries held before this
  -- edge. A hit is registered and moves its entry in the LRU order one edge
  -- later.
  for j: lane_t do
    undefine hit_now[j];
    if lane[j].lookup.valid then
      k := lane[j].lookup;
      if k.kind = LOOKUP then
        if key_hits(k) then
          e := hit_entry(k.bank);
          -- every entry is older than a rule write that is still open
          assert !(k.behind_write & write_open) "lane 0 given a rule older than its own write";
          hit_now[j] := e;
          deliver(j, k.slot);
          give(j, k.slot, k.bank, cache[e].version);
          clear_key(lane[j].lookup);
        end;
      end;
    end;
  end;

  -- configuration answers, an applied position write and a released rule
  -- write clear the entries held before this edge. The hardware clears the
  -- cache one edge after the release, and no lookup or return falls between.
  invalidating := apply | (release & (WRITE_DRAIN & 2) = 2);
  if release then write_held := false; end;
  for b: bank_t do
    if returned[b].valid then
      if returned[b].kind = COMMIT then
        invalidating := invalidating | ANSWER_INVALIDATES = 1;
        bank[b].write_pending := false;
        write_open := false;
        lane[returned[b].lane].config_wait := false;
      end;
    end;
  end;

  -- entries for the returns, from the order held before this edge: refreshes
  -- of entries that are not being cleared first, then each insertion takes
  -- the least recently used entry, an invalid one first, that no other return
  -- of this edge takes
  for f: entry_t do
    claimed[f] := false;
    replaced[f] := false;
  end;
  for b: bank_t do
    undefine target[b];
    if returned[b].valid then
      if returned[b].kind = LOOKUP & returned[b].match & CACHE_RETURNS = 1 & hit(b) & !invalidating then
        target[b] := hit_entry(b);
        claimed[target[b]] := true;
      end;
    end;
  end;
  for b: bank_t do
    if returned[b].valid then
      if returned[b].kind = LOOKUP & returned[b].match & CACHE_RETURNS = 1 & isundefined(target[b]) then
        for p := ENTRIES-1 to 0 by -1 do
          if !claimed[lru[p]] then target[b] := lru[p]; end;
        end;
        for p := ENTRIES-1 to 0 by -1 do
          if !claimed[lru[p]] & !cache[lru[p]].valid then target[b] := lru[p]; end;
        end;
        assert !isundefined(target[b]) "no entry left for a return";
        claimed[target[b]] := true;
        replaced[target[b]] := true;
      end;
    end;
  end;

  -- LRU order: hits registered at the last edge, then the returns in bank order
  for j: lane_t do
    if registered[j].valid then touch(registered[j].entry); end;
  end;
  for b: bank_t do
    if !isundefined(target[b]) then touch(target[b]); end;
  end;

  -- the returns land after the invalidation
  if invalidating then invalidate(); end;
  for b: bank_t do
    if returned[b].valid then
      if !isundefined(target[b]) then
        cache[target[b]].valid := true;
        cache[target[b]].bank := b;
        cache[target[b]].old_mapping := returned[b].old_mapping;
        cache[target[b]].old_data := returned[b].old_data;
        cache[target[b]].version := returned[b].version;
      end;
      deliver(returned[b].lane, returned[b].slot);
      if returned[b].kind = LOOKUP then
        give(returned[b].lane, returned[b].slot, b, returned[b].version);
      end;
    end;
  end;

  -- a registered hit whose entry is replaced or cleared now is dropped
  for j: lane_t do
    if isundefined(hit_now[j]) then
      clear_registered(registered[j]);
    elsif replaced[hit_now[j]] | invalidating then
      clear_registered(registered[j]);
    else
      registered[j].valid := true;
      registered[j].entry := hit_now[j];
    end;
  end;

  -- position write: every lane stopped, the drain done, apply and answer
  if apply then
    lane[0].config_wait := false;
    deliver(0, lane[0].lookup.slot);
    clear_key(lane[0].lookup);
  end;

  -- bank to the top's return registers, macro access, resolver
  for b: bank_t do
    returned[b] := bank[b].read;
    bank[b].read := bank[b].sampled;

    r := bank[b].granted;
    if r.valid then
      if r.kind = LOOKUP then
        r.match := bank[b].stored & !r.other;
        r.old_data := false;
        r.version := bank[b].writes;
      else
        mark_old_data(b);
        bank[b].stored := !bank[b].stored;
        bank[b].writes := bank[b].writes + 1;
        bank[b].write_pending := true;
      end;
    end;
    bank[b].sampled := r;

    -- a buffered request goes before any that arrives now, and the order
    -- among requests arriving together is free (the tie input)
    for j: lane_t do bank[b].credit_pulse[j] := false; end;
    clear_stage(bank[b].granted);
    if bank[b].waiting_count > 0 then
      bank[b].granted := bank[b].waiting[0];
      for w := 0 to LANES*BUFFER_DEPTH-1 do
        if w + 1 < bank[b].waiting_count then
          bank[b].waiting[w] := bank[b].waiting[w+1];
        else
          clear_stage(bank[b].waiting[w]);
        end;
      end;
      bank[b].waiting_count := bank[b].waiting_count - 1;
    end;
    for n: lane_t do
      i := (tie + n) % LANES;
      if lane[i].request.valid then
        if lane[i].request.bank = b then
          to_stage(r, lane[i].request, i);
          if !bank[b].granted.valid then
            bank[b].granted := r;
          else
            assert waiting_of(b, i) < BUFFER_DEPTH "request buffer overflow";
            bank[b].waiting[bank[b].waiting_count] := r;
            bank[b].waiting_count := bank[b].waiting_count + 1;
          end;
        end;
      end;
    end;
    if bank[b].granted.valid then
      bank[b].credit_pulse[bank[b].granted.lane] := true;
      if WAIT_GRANTS > 0 then count_passes(b); end;
    end;
  end;

  -- lane request register: one cycle per request, reloaded while a credit is
  -- held
  for j: lane_t do
    clear_key(lane[j].request);
    if lane[j].miss.valid & (STOP_HOLDS_REQUESTS = 0 | !stop) then
      k := lane[j].miss;
      if lane[j].credits[k.bank] > 0 then
        lane[j].request := k;
        lane[j].credits[k.bank] := lane[j].credits[k.bank] - 1;
        clear_key(lane[j].miss);
      end;
    end;
    for b: bank_t do
      if pulse[b][j] then
        lane[j].credits[b] := lane[j].credits[b] + 1;
      end;
    end;
  end;

  -- lookup register to miss register, the bucket index selected with the
  -- positions before this edge and the bank with those before the key loaded.
  -- A held rule write stays.
  for j: lane_t do
    if lane[j].lookup.valid & !lane[j].miss.valid then
      k := lane[j].lookup;
      if k.kind != POSITION & !(k.kind = COMMIT & held) then
        if k.kind = LOOKUP then
          assert !k.old_mapping "bank and bucket selected under two mappings";
        end;
        lane[j].miss := k;
        clear_key(lane[j].lookup);
      end;
    end;
  end;

  -- parser to the lookup register, with a slot and a write queue entry and the
  -- bank selected with the positions before this edge
  for j: lane_t do
    if load[j] then
      assert !lane[j].lookup.valid "lookup register taken twice";
    end;
  end;
  if load[0] then accept(0, offer0); end;
  if load[1] then accept(1, offer1); end;

  if apply then mark_old_mapping(); end;
end;
end;

-- ownership

invariant "bank credits are conserved"
  forall i: lane_t do
    forall b: bank_t do
      lane[i].credits[b]
      + ((lane[i].request.valid & lane[i].request.bank = b) ? 1 : 0)
      + waiting_of(b, i)
      + (bank[b].credit_pulse[i] ? 1 : 0) = BUFFER_DEPTH
    end
  end;

invariant "every key past the lookup register holds one slot and one queue entry"
  forall i: lane_t do
    in_flight(i) = lane[i].reserved & waiting_slots(i) = lane[i].reserved &
    lane[i].queue_count + lane[i].reserved <= QUEUE_DEPTH
  end;

invariant "one cache entry per location"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & cache[e].valid & cache[f].valid) -> cache[e].bank != cache[f].bank
    end
  end;

invariant "the LRU order holds every entry once"
  forall e: entry_t do exists p: entry_t do lru[p] = e end end;

-- data

invariant "no rule read before an answered write is cached"
  forall e: entry_t do
    (cache[e].valid & cache[e].old_data) -> bank[cache[e].bank].write_pending
  end;

invariant "no rule under an old mapping is cached"
  forall e: entry_t do
    cache[e].valid -> !cache[e].old_mapping
  end;

-- deadlock

liveness "every accepted key gets its result"
  quiescent();
