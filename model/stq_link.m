-- Store queue protocol at the level of its links: every transfer is one atomic step, and the
-- writes of a store travel from its allocation on and arrive in any order after any delay.
-- Ghost state keeps what each store really is, so every answer is checked against program order.

const
  -- sizes: 2 banks x 2 slots
  ENTRIES: 4;
  SEQ_MOD: 8;
  GEN_MOD: 4;
  TAGS: 2;
  CREDIT_LIMIT: 2;

  -- store masks: 1 = every store writes both bytes, 2 = byte 0 or both, 3 = any; TAINT: address taint
  MASKS: 2;
  TAINT: true;

  -- reset events; a reset empties the queue, so runs that check deadlock leave it out
  RESET: true;

  -- link rules (run_models.py changes these to reproduce each counterexample)
  -- KILL_LIMIT: kills that may transfer after a store's allocation while one of its writes is
  -- pending (GEN_MOD - 2 scales the 14 of a 16-value gen); ALLOC_LIMIT: a write arrives before
  -- SEQ_MOD further allocations
  KILL_LIMIT: 2;
  ALLOC_LIMIT: true;
  RESET_DROPS_WRITES: true;
  RESET_CANCELS_CREDITS: true;
  CREDITS_IN_ORDER: true;
  UNKNOWN_ADDR_BLOCKS: true;
  STICKY_UNTAINT: true;

  -- every state is turned to release_seq = 0 and gen = 0 (exact while reset drops every write)
  NORMALIZE: true;

type
  idx_t: 0..ENTRIES-1;
  seq_t: 0..SEQ_MOD-1;
  gen_t: 0..GEN_MOD-1;
  tag_t: scalarset(TAGS);
  dist_t: 0..SEQ_MOD-1;
  credit_t: 0..CREDIT_LIMIT;
  fifo_t: 0..CREDIT_LIMIT-1;
  mask_t: 1..3;
  shadow_t: array[tag_t] of boolean;

  -- queue entry
  entry_t: record
    valid: boolean;
    seq: seq_t;
    gen: gen_t;
    shadow: shadow_t;
    addr_valid: boolean;
    mask: mask_t;
    addr_taint: boolean;
    addr_clean: boolean;
    data_valid: boolean;
    issued: boolean;
  end;

  -- dispatch's view of each ring position, with ghost state
  phase_t: enum { FREE, LIVE, WRITTEN };
  send_t: enum { NONE, FLYING, LANDED };
  store_t: record
    phase: phase_t;
    seq: seq_t;
    gen: gen_t;
    shadow: shadow_t;
    mask: mask_t;
    committed: boolean;
    sta: send_t;
    sta_taint: boolean;
    std: send_t;
    unt: send_t;
  end;

  -- a write of a store that was killed, released or reset while the write was in flight; its kind
  -- and contents do not matter, because its landing anywhere is already an error
  kind_t: enum { STA, STD, UNT };
  late_t: record
    used: boolean;
    seq: seq_t;
    gen: gen_t;
    allocs: 0..SEQ_MOD;
  end;

  branch_t: record
    used: boolean;
    shadow: shadow_t;
    tail: seq_t;
  end;

  -- L1 cache: stores in drain order, written, then credited
  drain_t: record
    used: boolean;
    idx: idx_t;
    written: boolean;
    before_reset: boolean;
  end;

  pick_t: 0..ENTRIES;

var
  stq: array[idx_t] of entry_t;
  tail_seq: seq_t;
  commit_seq: seq_t;
  issue_seq: seq_t;
  release_seq: seq_t;
  gen: gen_t;
  credits: credit_t;

  store: array[idx_t] of store_t;
  branch: array[tag_t] of branch_t;
  late: late_t;
  cache: array[fifo_t] of drain_t;

-- ring arithmetic

function dist(a: seq_t; b: seq_t): dist_t;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

function gen_dist(a: gen_t; b: gen_t): gen_t;
begin
  return (b + GEN_MOD - a) % GEN_MOD;
end;

function older(a: seq_t; b: seq_t): boolean;
begin
  return dist(b, a) >= SEQ_MOD / 2;
end;

function idx_of(s: seq_t): idx_t;
begin
  return s % ENTRIES;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function occupancy(): dist_t;
begin
  return dist(release_seq, tail_seq);
end;

-- byte masks of a two-byte line: 1 = byte 0, 2 = byte 1, 3 = both

function overlap(a: mask_t; b: mask_t): boolean;
begin
  return (a % 2 = 1 & b % 2 = 1) | (a >= 2 & b >= 2);
end;

function covers(a: mask_t; b: mask_t): boolean;
begin
  return (b % 2 = 1 -> a % 2 = 1) & (b >= 2 -> a >= 2);
end;

function store_mask(h: 0..2): mask_t;
begin
  switch h
    case 0: return 3;
    case 1: return 1;
  else
    return 2;
  end;
end;

function no_shadow(s: shadow_t): boolean;
begin
  return forall t: tag_t do !s[t] end;
end;

function in_use(): shadow_t;
var s: shadow_t;
begin
  for t: tag_t do
    s[t] := branch[t].used;
  end;
  return s;
end;

-- idle state

procedure clear_entry(i: idx_t);
begin
  undefine stq[i];
  stq[i].valid := false;
end;

procedure clear_store(i: idx_t);
begin
  undefine store[i];
  store[i].phase := FREE;
end;

procedure clear_late();
begin
  undefine late;
  late.used := false;
end;

procedure clear_branch(t: tag_t);
begin
  undefine branch[t];
  branch[t].used := false;
end;

procedure clear_drain(f: fifo_t);
begin
  undefine cache[f];
  cache[f].used := false;
end;

-- writes in flight

function flying(i: idx_t; k: kind_t): boolean;
begin
  if store[i].phase = FREE then
    return false;
  end;
  switch k
    case STA: return store[i].sta = FLYING;
    case STD: return store[i].std = FLYING;
  else
    return store[i].unt = FLYING;
  end;
end;

function any_flying(i: idx_t): boolean;
begin
  return flying(i, STA) | flying(i, STD) | flying(i, UNT);
end;

-- one write of store i stays on its link after the store leaves; the others were not sent yet
-- or land now on an entry that no longer matches, which is the same
procedure keep_late(i: idx_t);
begin
  assert !late.used "late-write slot in use";
  late.used := true;
  late.seq := store[i].seq;
  late.gen := store[i].gen;
  late.allocs := dist(store[i].seq, tail_seq);
end;

-- kills since a write's allocation are gen - its gen, while fewer than GEN_MOD
function kill_allowed(): boolean;
begin
  if KILL_LIMIT >= GEN_MOD then
    return true;
  end;
  return (forall i: idx_t do
            any_flying(i) -> gen_dist(store[i].gen, gen) < KILL_LIMIT
          end)
       & (late.used -> gen_dist(late.gen, gen) < KILL_LIMIT);
end;

-- allocations since the write's store are exact while no kill came between (otherwise gen differs)
function alloc_allowed(n: 1..2): boolean;
begin
  if !ALLOC_LIMIT then
    return true;
  end;
  return late.used -> late.allocs + n < SEQ_MOD;
end;

-- symmetry: only differences of seq and gen matter

function rot_seq(s: seq_t; r: seq_t): seq_t;
begin
  return (s + SEQ_MOD - r) % SEQ_MOD;
end;

function rot_gen(g: gen_t; r: gen_t): gen_t;
begin
  return (g + GEN_MOD - r) % GEN_MOD;
end;

function rot_idx(i: idx_t; r: seq_t): idx_t;
begin
  return (i + ENTRIES - (r % ENTRIES)) % ENTRIES;
end;

procedure normalize();
var r: seq_t;
    rg: gen_t;
    j: idx_t;
    old_stq: array[idx_t] of entry_t;
    old_store: array[idx_t] of store_t;
begin
  if NORMALIZE & (release_seq != 0 | gen != 0) then
    r := release_seq;
    rg := gen;
    old_stq := stq;
    old_store := store;
    for i: idx_t do
      j := rot_idx(i, r);
      stq[j] := old_stq[i];
      if stq[j].valid then
        stq[j].seq := rot_seq(stq[j].seq, r);
        stq[j].gen := rot_gen(stq[j].gen, rg);
      end;
      store[j] := old_store[i];
      if store[j].phase != FREE then
        store[j].seq := rot_seq(store[j].seq, r);
        store[j].gen := rot_gen(store[j].gen, rg);
      end;
    end;
    if late.used then
      late.seq := rot_seq(late.seq, r);
      late.gen := rot_gen(late.gen, rg);
    end;
    for t: tag_t do
      if branch[t].used then
        branch[t].tail := rot_seq(branch[t].tail, r);
      end;
    end;
    for f: fifo_t do
      if cache[f].used then
        cache[f].idx := rot_idx(cache[f].idx, r);
      end;
    end;
    tail_seq := rot_seq(tail_seq, r);
    commit_seq := rot_seq(commit_seq, r);
    issue_seq := rot_seq(issue_seq, r);
    release_seq := 0;
    gen := 0;
  end;
end;

-- queue: writes land only on a valid entry with equal seq and gen

function matches(i: idx_t; s: seq_t; g: gen_t): boolean;
begin
  return stq[i].valid & stq[i].seq = s & stq[i].gen = g;
end;

procedure land_sta(i: idx_t; s: seq_t; g: gen_t; m: mask_t; taint: boolean);
begin
  if matches(i, s, g) then
    assert !stq[i].addr_valid "second store-address write to one store";
    stq[i].addr_valid := true;
    stq[i].mask := m;
    stq[i].addr_taint := taint & !stq[i].addr_clean;
  end;
end;

procedure land_std(i: idx_t; s: seq_t; g: gen_t);
begin
  if matches(i, s, g) then
    assert !stq[i].data_valid "second store-data write to one store";
    stq[i].data_valid := true;
  end;
end;

procedure land_unt(i: idx_t; s: seq_t; g: gen_t);
begin
  if matches(i, s, g) then
    stq[i].addr_taint := false;
    stq[i].addr_clean := STICKY_UNTAINT;
  end;
end;

-- queue: search

function candidate(i: idx_t; lmask: mask_t): boolean;
begin
  if !stq[i].addr_valid then
    return UNKNOWN_ADDR_BLOCKS;
  end;
  return overlap(stq[i].mask, lmask);
end;

function blocking(i: idx_t; lmask: mask_t): boolean;
begin
  if !stq[i].addr_valid | !stq[i].data_valid then
    return true;
  end;
  return !no_shadow(stq[i].shadow) | stq[i].addr_taint | !covers(stq[i].mask, lmask);
end;

-- One pass over the ring, youngest first, does the queue's search (the first candidate is the
-- youngest older one) and the ghost check beside it: a store that writes a byte of the load and is
-- younger than the answer must not be passed over, and a MISS must pass over no store that the
-- cache does not hold yet.
function load_correct(lseq: seq_t; lmask: mask_t): boolean;
var n: dist_t;
    pos: seq_t;
    i: idx_t;
    done: boolean;
    passed: boolean;
    passed_live: boolean;
    ok: boolean;
begin
  n := dist(release_seq, lseq);
  done := false;
  passed := false;
  passed_live := false;
  ok := true;
  for d: 1..ENTRIES do
    if !done & d <= n then
      pos := (lseq + SEQ_MOD - d) % SEQ_MOD;
      i := idx_of(pos);
      if stq[i].valid & candidate(i, lmask) then
        done := true;
        if !blocking(i, lmask) then
          ok := !passed & store[i].phase != FREE & covers(store[i].mask, lmask);
        end;
      elsif store[i].phase != FREE then
        if overlap(store[i].mask, lmask) then
          passed := true;
          if store[i].phase = LIVE then
            passed_live := true;
          end;
        end;
      end;
    end;
  end;
  if !done then
    ok := !passed_live;
  end;
  return ok;
end;

-- queue: allocation, release, reset

procedure allocate(m: 1..3; taint: boolean);
var i: idx_t;
begin
  i := idx_of(tail_seq);
  assert !stq[i].valid "allocation into a valid entry";
  assert store[i].phase = FREE "allocation over a store that the cache has not written";
  stq[i].valid := true;
  stq[i].seq := tail_seq;
  stq[i].gen := gen;
  stq[i].shadow := in_use();
  stq[i].addr_valid := false;
  stq[i].addr_taint := false;
  stq[i].addr_clean := false;
  stq[i].data_valid := false;
  stq[i].issued := false;

  store[i].phase := LIVE;
  store[i].seq := tail_seq;
  store[i].gen := gen;
  store[i].shadow := in_use();
  store[i].mask := m;
  store[i].committed := false;
  store[i].sta := FLYING;
  store[i].sta_taint := taint;
  store[i].std := FLYING;
  if taint then
    store[i].unt := FLYING;
  else
    store[i].unt := NONE;
  end;

  tail_seq := next(tail_seq);
  if late.used then
    if late.allocs < SEQ_MOD then
      late.allocs := late.allocs + 1;
    end;
  end;
end;

procedure take_credit();
var i: idx_t;
begin
  assert credits > 0 "drain credit with no store outstanding";
  i := idx_of(release_seq);
  assert stq[i].valid & stq[i].issued "credit for an entry that was not drained";
  assert store[i].phase = WRITTEN "store released before the cache wrote it";
  clear_entry(i);
  release_seq := next(release_seq);
  credits := credits - 1;
end;

procedure reset_queue();
begin
  for i: idx_t do
    clear_entry(i);
  end;
  tail_seq := 0;
  commit_seq := 0;
  issue_seq := 0;
  release_seq := 0;
  gen := 0;
  credits := 0;
  for t: tag_t do
    clear_branch(t);
  end;
end;

startstate "reset"
begin
  reset_queue();
  for i: idx_t do
    clear_store(i);
  end;
  clear_late();
  for f: fifo_t do
    clear_drain(f);
  end;
end;

-- dispatch: a store writes the bytes of store_mask; a tainted address write gets one
-- untaint. An untaint for a store whose address write carried no taint changes nothing until the
-- store is released, so it is modelled only where it can outlive the store (see credit).

ruleset h: 0..2; taint: boolean do
  rule "alloc one"
    h < MASKS & (taint -> TAINT)
    & ENTRIES - occupancy() >= 2 & alloc_allowed(1)
  ==>
  begin
    allocate(store_mask(h), taint);
  end;
end;

ruleset h0: 0..2; taint0: boolean; h1: 0..2; taint1: boolean do
  rule "alloc two"
    h0 < MASKS & h1 < MASKS & (taint0 -> TAINT) & (taint1 -> TAINT)
    & ENTRIES - occupancy() >= 2 & alloc_allowed(2)
  ==>
  begin
    allocate(store_mask(h0), taint0);
    allocate(store_mask(h1), taint1);
  end;
end;

-- deliveries

ruleset i: idx_t; k: kind_t do
  rule "deliver write"
    flying(i, k)
  ==>
  begin
    if k != UNT then
      assert matches(i, store[i].seq, store[i].gen) "write of a live store finds no entry";
    end;
    switch k
      case STA:
        land_sta(i, store[i].seq, store[i].gen, store[i].mask, store[i].sta_taint);
        store[i].sta := LANDED;
        undefine store[i].sta_taint;
      case STD:
        land_std(i, store[i].seq, store[i].gen);
        store[i].std := LANDED;
    else
      land_unt(i, store[i].seq, store[i].gen);
      store[i].unt := LANDED;
    end;
  end;
end;

rule "deliver late write"
  late.used
==>
begin
  assert !matches(idx_of(late.seq), late.seq, late.gen) "late write lands on another store";
  clear_late();
end;

-- branch unit

ruleset t: tag_t do
  rule "dispatch branch"
    !branch[t].used
  ==>
  begin
    branch[t].used := true;
    branch[t].shadow := in_use();
    branch[t].shadow[t] := false;
    branch[t].tail := tail_seq;
  end;

  rule "resolve"
    branch[t].used
  ==>
  begin
    for i: idx_t do
      if stq[i].valid then
        stq[i].shadow[t] := false;
      end;
      if store[i].phase != FREE then
        store[i].shadow[t] := false;
      end;
    end;
    for u: tag_t do
      if branch[u].used then
        branch[u].shadow[t] := false;
      end;
    end;
    clear_branch(t);
  end;
end;

-- a kill may leave one write of killed store keep - 1 on its link (keep = 0: none)
ruleset t: tag_t; keep: pick_t do
  rule "kill"
    branch[t].used & kill_allowed()
    & (keep != 0 -> (!late.used & any_flying(keep - 1) & store[keep - 1].shadow[t]))
  ==>
  begin
    assert dist(commit_seq, branch[t].tail) <= dist(commit_seq, tail_seq) "kill restores the tail outside [commit, tail]";
    for i: idx_t do
      if stq[i].valid then
        if stq[i].shadow[t] then
          assert dist(release_seq, stq[i].seq) >= dist(release_seq, commit_seq) "kill of a committed store";
          clear_entry(i);
        end;
      end;
    end;
    if keep != 0 then
      keep_late(keep - 1);
    end;
    tail_seq := branch[t].tail;
    gen := (gen + 1) % GEN_MOD;

    for i: idx_t do
      if store[i].phase != FREE then
        if store[i].shadow[t] then
          clear_store(i);
        end;
      end;
    end;
    for u: tag_t do
      if branch[u].used then
        if branch[u].shadow[t] then
          clear_branch(u);
        end;
      end;
    end;
    clear_branch(t);
    normalize();
  end;
end;

-- commit: a store retires once its branches are resolved

rule "commit"
  commit_seq != tail_seq
  & store[idx_of(commit_seq)].phase = LIVE
  & no_shadow(store[idx_of(commit_seq)].shadow)
==>
begin
  store[idx_of(commit_seq)].committed := true;
  commit_seq := next(commit_seq);
end;

-- drain issue

rule "drain issue"
  issue_seq != commit_seq & credits < CREDIT_LIMIT
  & stq[idx_of(issue_seq)].valid
  & stq[idx_of(issue_seq)].addr_valid & stq[idx_of(issue_seq)].data_valid
  & !stq[idx_of(issue_seq)].addr_taint
  & !stq[idx_of(issue_seq)].issued
==>
var placed: boolean;
begin
  stq[idx_of(issue_seq)].issued := true;
  placed := false;
  for f: fifo_t do
    if !placed & !cache[f].used then
      cache[f].used := true;
      cache[f].idx := idx_of(issue_seq);
      cache[f].written := false;
      cache[f].before_reset := false;
      placed := true;
    end;
  end;
  assert placed "drain with no cache buffer left";
  issue_seq := next(issue_seq);
  credits := credits + 1;
end;

-- L1 cache. In order, the write and its credit are one step: nothing in the queue changes between
-- them. Out of order (a variant), the cache writes any store that overlaps no older one it holds,
-- and credits any written store.

procedure cache_write(f: fifo_t);
var i: idx_t;
begin
  if cache[f].before_reset then
    cache[f].written := true;
    return;
  end;
  i := cache[f].idx;
  assert store[i].phase = LIVE & store[i].committed "cache written with a store that is not committed";
  assert forall j: idx_t do
           (store[j].phase = LIVE & j != i & older(store[j].seq, store[i].seq))
           -> (!CREDITS_IN_ORDER & !overlap(store[j].mask, store[i].mask))
         end "cache written out of program order";
  store[i].phase := WRITTEN;
  cache[f].written := true;
end;

-- at the release an untaint may still be on its link (keep), also one sent for an untainted store;
-- otherwise it lands now on nothing, which is the same as never sent
procedure credit(f: fifo_t; keep: boolean);
var i: idx_t;
begin
  for g: fifo_t do
    if g >= f & g < CREDIT_LIMIT - 1 then
      cache[g] := cache[g + 1];
    end;
  end;
  clear_drain(CREDIT_LIMIT - 1);
  i := idx_of(release_seq);
  if keep then
    keep_late(i);
  end;
  take_credit();
  clear_store(i);
  normalize();
end;

ruleset keep: boolean do
  rule "cache write and credit"
    CREDITS_IN_ORDER & cache[0].used & (keep -> !late.used)
  ==>
  begin
    cache_write(0);
    credit(0, keep);
  end;
end;

ruleset f: fifo_t do
  rule "cache write"
    !CREDITS_IN_ORDER & cache[f].used & !cache[f].written
    & forall g: fifo_t do
        (g < f & cache[g].used & !cache[g].written)
        -> !overlap(store[cache[g].idx].mask, store[cache[f].idx].mask)
      end
  ==>
  begin
    cache_write(f);
  end;
end;

ruleset f: fifo_t; keep: boolean do
  rule "credit"
    !CREDITS_IN_ORDER & cache[f].used & cache[f].written & (keep -> !late.used)
  ==>
  begin
    credit(f, keep);
  end;
end;

-- reset of the queue, dispatch and the cache together; keep: a write that survives it (variant)

ruleset keep: pick_t do
  rule "reset"
    RESET & (keep != 0 -> (!RESET_DROPS_WRITES & !late.used & any_flying(keep - 1)))
  ==>
  begin
    if keep != 0 then
      keep_late(keep - 1);
    elsif RESET_DROPS_WRITES then
      clear_late();
    end;
    reset_queue();
    for i: idx_t do
      clear_store(i);
    end;
    for f: fifo_t do
      if RESET_CANCELS_CREDITS then
        clear_drain(f);
      elsif cache[f].used then
        cache[f].before_reset := true;
      end;
    end;
    normalize();
  end;
end;

-- properties

invariant "ownership: entries match dispatch"
  forall i: idx_t do
    (stq[i].valid = (store[i].phase != FREE))
    & (stq[i].valid -> (stq[i].seq = store[i].seq & stq[i].gen = store[i].gen
                        & stq[i].shadow = store[i].shadow
                        & (stq[i].addr_valid -> stq[i].mask = store[i].mask)))
  end;

invariant "order: entries fill the ring from release to tail"
  (forall i: idx_t do
     stq[i].valid = ((i + ENTRIES - idx_of(release_seq)) % ENTRIES < occupancy())
   end)
  & dist(release_seq, issue_seq) <= dist(release_seq, commit_seq)
  & dist(release_seq, commit_seq) <= dist(release_seq, tail_seq)
  & occupancy() <= ENTRIES
  & credits = dist(release_seq, issue_seq);

invariant "data: every search answers as program order demands"
  forall k: 0..ENTRIES do
    forall m: 1..3 do
      (k <= dist(commit_seq, tail_seq) & (MASKS = 2 | m = 3))
      -> load_correct((commit_seq + k) % SEQ_MOD, m)
    end
  end;

liveness "deadlock: the queue can always empty"
  release_seq = tail_seq;
