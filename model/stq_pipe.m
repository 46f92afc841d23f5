-- Store queue pipeline, one rule firing per clock edge: the entry table, pointers and credits, the
-- allocation, branch, write, commit and release stages, the eight-edge search pipeline with the hub's
-- input register and the per-bank read port, and the drain with the hub's drain-ready register.
-- Inputs that transfer at an edge are chosen per firing, at most two of them; ghost state checks
-- every answer against program order.

const
  -- sizes: 2 banks x 2 slots
  BANKS: 2;
  ENTRIES: 4;
  SEQ_MOD: 8;
  GEN_MOD: 4;
  CREDIT_LIMIT: 2;

  -- inputs in use (run_models.py picks one group a run): branch dispatch, resolve and kill; writes
  -- of killed stores that arrive late; two store-data writes in one cycle; searches; PAIRS: 0 = one
  -- input a cycle, 1 = a branch transfer may meet an allocation or a write, 2 = any two inputs,
  -- 3 = the two searches, or a search and an allocation or a credit, may meet;
  -- COMMITS: most stores a commit transfer may carry (0: none, so nothing drains)
  KILLS: true;
  LATE: true;
  STD_PAIRS: false;
  LOADS: false;
  PAIRS: 1;
  COMMITS: 2;
  -- true: a store commits only once its writes have transferred; false: in any cycle after its
  -- allocation, as the specification allows
  COMMIT_SENT: true;

  -- rules of the queue and its links (run_models.py changes these to reproduce each counterexample)
  KILL_LIMIT: 2;
  ALLOC_BUBBLE: true;
  BR_ON_ALLOC_STAGES: true;
  STD_BUBBLE: true;
  WRITE_GAP: 1;
  SEARCH_GAP: 1;
  -- an SRAM read and write of one word at one edge return the old word
  READ_OLD: true;
  -- false: the issue pointer takes a grant a cycle late from its register and the request of that
  -- cycle is for the store at the old pointer, whose bit is still set at the hub's inputs
  DRAIN_NEXT: true;

  -- every state is turned to release_seq = 0 and gen = 0
  NORMALIZE: true;

type
  idx_t: 0..ENTRIES-1;
  bank_t: 0..BANKS-1;
  seq_t: 0..SEQ_MOD-1;
  gen_t: 0..GEN_MOD-1;
  dist_t: 0..SEQ_MOD-1;
  credit_t: 0..CREDIT_LIMIT;
  lane_t: 0..1;
  port_t: 0..1;
  owner_t: enum { FWD0, FWD1, DRAIN };
  status_t: enum { MISS, HIT, WAIT, RETRY };
  event_t: 0..41;

  entry_t: record
    valid: boolean;
    seq: seq_t;
    gen: gen_t;
    shadow: boolean;
    addr_valid: boolean;
    data_valid: boolean;
    issued: boolean;
  end;

  -- store identity (idx is seq mod ENTRIES for every store)
  id_t: record
    seq: seq_t;
    gen: gen_t;
  end;

  -- ghost: which store's data an SRAM word or a read holds
  word_t: record
    known: boolean;
    id: id_t;
  end;

  alloc_t: record
    valid: boolean;
    id: id_t;
    shadow: boolean;
  end;

  -- a write in the queue's own stages; stale: its store is gone (ghost)
  write_t: record
    valid: boolean;
    id: id_t;
    stale: boolean;
  end;

  br_reg_t: record
    valid: boolean;
    kill: boolean;
    tail: seq_t;
  end;

  grant_t: record
    valid: boolean;
    owner: owner_t;
    idx: idx_t;
  end;

  -- a read in flight: a drain carries its entry's seq and whether the word is that store's (own),
  -- a search the word itself
  read_t: record
    valid: boolean;
    owner: owner_t;
    idx: idx_t;
    seq: seq_t;
    own: boolean;
    word: word_t;
  end;

  -- one search per lane in flight; stage = edges since its transfer
  load_t: record
    stage: 0..7;
    seq: seq_t;
    expect_valid: boolean;
    expect: id_t;
    expect_released: boolean;
    hit: boolean;
    cand: idx_t;
    block: boolean;
    status: status_t;
  end;

  -- dispatch side (ghost)
  phase_t: enum { FREE, LIVE };
  store_t: record
    phase: phase_t;
    id: id_t;
    shadow: boolean;
    sent: boolean;
  end;

  branch_t: record
    used: boolean;
    tail: seq_t;
  end;

  late_t: record
    used: boolean;
    id: id_t;
  end;

var
  -- inputs of the current edge
  chosen: boolean;
  first: event_t;

  -- queue
  entry: array[idx_t] of entry_t;
  sram: array[idx_t] of word_t;
  drain_rdy: array[idx_t] of boolean;
  hub_rdy: array[idx_t] of boolean;
  tail_seq: seq_t;
  commit_seq: seq_t;
  issue_seq: seq_t;
  release_seq: seq_t;
  gen: gen_t;
  credits: credit_t;
  alloc_ready: boolean;
  std_ready: boolean;

  alloc_top: array[port_t] of alloc_t;
  alloc_bank: array[bank_t] of alloc_t;
  br_reg: br_reg_t;
  commit_reg: 0..2;
  credit_reg: boolean;
  rel_reg: boolean;
  sta_top: array[port_t] of write_t;
  sta_bank: array[port_t] of write_t;
  std_top: array[port_t] of write_t;
  std_bank: array[bank_t] of write_t;

  grant: array[bank_t] of grant_t;
  rd: array[bank_t] of read_t;
  resp: array[bank_t] of read_t;
  drain_out: read_t;
  ld: array[lane_t] of load_t;

  -- dispatch, branch unit, cache (ghost)
  store: array[idx_t] of store_t;
  branch: branch_t;
  late: late_t;
  core_commit_seq: seq_t;
  core_tail: seq_t;
  cache_held: credit_t;
  cache_next: seq_t;
  cache_credit: seq_t;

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

function bank_of(s: seq_t): bank_t;
begin
  return s % BANKS;
end;

function add(s: seq_t; n: 0..ENTRIES): seq_t;
begin
  return (s + n) % SEQ_MOD;
end;

-- events

function is_alloc(e: event_t): boolean;
begin
  return e = 1 | e = 2 | e = 4 | e = 41;
end;

function is_branch(e: event_t): boolean;
begin
  return e >= 3 & e <= 10;
end;

function is_write(e: event_t): boolean;
begin
  return (e >= 11 & e <= 27) | e = 41;
end;

function is_commit(e: event_t): boolean;
begin
  return e = 28 | e = 29;
end;

function is_load(e: event_t; l: lane_t): boolean;
begin
  return e >= 31 + 5 * l & e <= 35 + 5 * l;
end;

function clash(a: event_t; b: event_t): boolean;
begin
  return (is_alloc(a) & is_alloc(b)) | (is_branch(a) & is_branch(b)) | (is_write(a) & is_write(b))
       | (is_commit(a) & is_commit(b)) | (a = 30 & b = 30)
       | (is_load(a, 0) & is_load(b, 0)) | (is_load(a, 1) & is_load(b, 1));
end;

function lanes_of(e: event_t): 0..2;
begin
  switch e
    case 1, 41: return 1;
    case 2, 4: return 2;
  else
    return 0;
  end;
end;

function load_ok(a: event_t; b: event_t): boolean;
var n: 0..8;
begin
  n := dist(commit_seq, tail_seq) + lanes_of(a) + lanes_of(b);
  return (a >= 31 -> (a - 31) % 5 <= n) & (b >= 31 -> (b - 31) % 5 <= n);
end;

function pair_ok(a: event_t; b: event_t): boolean;
begin
  switch PAIRS
    case 0: return false;
    case 1: return is_branch(a) & (is_alloc(b) | is_write(b));
    case 3: return (is_load(a, 0) & is_load(b, 1)) | (is_alloc(a) & (is_load(b, 0) | is_load(b, 1)))
                 | (a = 30 & is_load(b, 0));
  else
    return true;
  end;
end;

-- std pair event: ports 0 and 1 carry stores pair_first and pair_second
function pair_first(e: event_t): idx_t;
begin
  return (e - 15) / 3;
end;

function pair_second(e: event_t): idx_t;
var j: 0..2;
begin
  j := (e - 15) % 3;
  if j >= pair_first(e) then
    return j + 1;
  end;
  return j;
end;

-- idle state

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_alloc(var a: alloc_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_grant(var g: grant_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_load(l: lane_t);
begin
  undefine ld[l];
  ld[l].stage := 0;
end;

procedure clear_store(i: idx_t);
begin
  undefine store[i];
  store[i].phase := FREE;
end;

-- ghost: forget an SRAM word that no read can return any more, to keep states few: at a kill and
-- at an allocation, unless a search still has to read the previous occupant, and at a release where
-- no search runs. A search that chose the entry before its release reads it at its edge 6, which
-- can come after the next allocation's edge 3.
function read_pending(i: idx_t): boolean;
begin
  for l: lane_t do
    if ld[l].stage = 3 | ld[l].stage = 4 then
      if ld[l].hit then
        if !ld[l].block & ld[l].cand = i then
          return true;
        end;
      end;
    end;
  end;
  for b: bank_t do
    if grant[b].valid then
      if grant[b].owner != DRAIN & grant[b].idx = i then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure forget(i: idx_t);
begin
  if read_pending(i) then
    return;
  end;
  undefine sram[i];
  sram[i].known := false;
end;

procedure clear_entry(i: idx_t);
begin
  undefine entry[i];
  entry[i].valid := false;
end;

-- dispatch side: conditions on the inputs

function can_write(i: idx_t): boolean;
begin
  return store[i].phase = LIVE & !store[i].sent;
end;

-- a pending write counts kills since its allocation as gen - its gen
function kill_allowed(): boolean;
begin
  if KILL_LIMIT >= GEN_MOD then
    return true;
  end;
  return (forall i: idx_t do
            can_write(i) -> gen_dist(store[i].id.gen, gen) < KILL_LIMIT
          end)
       & (late.used -> gen_dist(late.id.gen, gen) < KILL_LIMIT);
end;

function can_commit(n: 1..2): boolean;
begin
  return dist(core_commit_seq, tail_seq) >= n
       & forall k: 0..1 do
           k < n -> (store[idx_of(add(core_commit_seq, k))].phase = LIVE
                     & !store[idx_of(add(core_commit_seq, k))].shadow
                     & (store[idx_of(add(core_commit_seq, k))].sent | !COMMIT_SENT))
         end;
end;

function event_ok(e: event_t): boolean;
begin
  switch e
    case 0: return true;
    case 1: return alloc_ready;
    case 2: return alloc_ready;
    case 3: return KILLS & !branch.used;
    case 4: return KILLS & alloc_ready & !branch.used;
    case 5: return KILLS & branch.used;
    case 6: return KILLS & branch.used & kill_allowed();
    case 7, 8, 9, 10:
      return KILLS & LATE & branch.used & kill_allowed() & !late.used
           & can_write(e - 7) & store[e - 7].shadow;
    case 11, 12, 13, 14: return std_ready & can_write(e - 11);
    case 27: return std_ready & late.used;
    case 28: return COMMITS >= 1 & can_commit(1);
    case 29: return COMMITS >= 2 & can_commit(2);
    case 30: return cache_held > 0;
    case 41: return WRITE_GAP = 0 & alloc_ready;
  else
    if e >= 15 & e <= 26 then
      return STD_PAIRS & std_ready & can_write(pair_first(e)) & can_write(pair_second(e));
    end;
    -- loads: k stores past the commit point are older than the load (with SEARCH_GAP = 0 also
    -- stores allocated at the same edge, see load_ok)
    return LOADS & ld[(e - 31) / 5].stage = 0
         & (e - 31) % 5 <= dist(commit_seq, tail_seq) + 2 * (1 - SEARCH_GAP);
  end;
end;

-- search, edge 3: youngest older valid entry (every store and load here use one address and mask)

procedure compare(l: lane_t);
var found: boolean;
begin
  found := false;
  for i: idx_t do
    if entry[i].valid then
      if older(entry[i].seq, ld[l].seq) then
        if !found then
          ld[l].cand := i;
          found := true;
        elsif older(entry[ld[l].cand].seq, entry[i].seq) then
          ld[l].cand := i;
        end;
      end;
    end;
  end;
  ld[l].hit := found;
  if found then
    ld[l].block := !entry[ld[l].cand].addr_valid | !entry[ld[l].cand].data_valid
                   | entry[ld[l].cand].shadow;
  else
    undefine ld[l].cand;
  end;
end;

-- ghost: the youngest live store older than a load at its transfer
procedure expect(l: lane_t);
var found: boolean;
    best: idx_t;
begin
  found := false;
  for i: idx_t do
    if store[i].phase = LIVE then
      if older(store[i].id.seq, ld[l].seq) then
        if !found then
          best := i;
          found := true;
        elsif older(store[best].id.seq, store[i].id.seq) then
          best := i;
        end;
      end;
    end;
  end;
  ld[l].expect_valid := found;
  if found then
    ld[l].expect := store[best].id;
    ld[l].expect_released := older(store[best].id.seq, cache_credit);
  end;
end;

function lane_owner(l: lane_t): owner_t;
begin
  if l = 0 then
    return FWD0;
  end;
  return FWD1;
end;

-- drain grant of the last cycle, as its register shows it
function drain_granted(): boolean;
begin
  for b: bank_t do
    if grant[b].valid then
      if grant[b].owner = DRAIN then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the store the drain asks for: the one at the issue pointer, which moves at the grant
-- (DRAIN_NEXT false: the one at the pointer before the last cycle's grant)
function drain_seq(): seq_t;
begin
  if !DRAIN_NEXT & drain_granted() then
    return (issue_seq + SEQ_MOD - 1) % SEQ_MOD;
  end;
  return issue_seq;
end;

-- with DRAIN_NEXT false the counts take the last grant a cycle late
function drain_ready(): boolean;
begin
  if !DRAIN_NEXT & drain_granted() then
    return credits - 1 < CREDIT_LIMIT;
  end;
  return issue_seq != commit_seq & credits < CREDIT_LIMIT;
end;

-- read-port requests in the hub cycle, from the hub's input registers only: the search results
-- registered at edge 4 and the drain-ready bits registered at the hub
function wants(b: bank_t; o: owner_t): boolean;
var l: lane_t;
begin
  if o = DRAIN then
    return drain_ready() & hub_rdy[idx_of(drain_seq())] & bank_of(drain_seq()) = b;
  end;
  if o = FWD0 then
    l := 0;
  else
    l := 1;
  end;
  if ld[l].stage != 4 then
    return false;
  end;
  if !ld[l].hit then
    return false;
  end;
  return !ld[l].block & ld[l].cand % BANKS = b;
end;

function want_idx(o: owner_t): idx_t;
begin
  if o = DRAIN then
    return idx_of(drain_seq());
  elsif o = FWD0 then
    return ld[0].cand;
  end;
  return ld[1].cand;
end;

-- win names the winner where a bank has two or more requesters, and is FWD0 elsewhere
function winner_ok(win: owner_t): boolean;
var contended: boolean;
    n: 0..3;
begin
  contended := false;
  for b: bank_t do
    n := 0;
    for o: owner_t do
      if wants(b, o) then
        n := n + 1;
      end;
    end;
    if n >= 2 then
      contended := true;
      if !wants(b, win) then
        return false;
      end;
    end;
  end;
  return contended | win = FWD0;
end;

-- edge 8: exactly one answer, and what program order demands
procedure respond(l: lane_t);
var hits: 0..BANKS;
    word: word_t;
begin
  hits := 0;
  for b: bank_t do
    if resp[b].valid then
      if resp[b].owner = lane_owner(l) then
        hits := hits + 1;
        word := resp[b].word;
      end;
    end;
  end;
  assert hits <= 1 "two bank responses merged into one lane";
  assert (hits = 1) = (ld[l].status = HIT) "search answer without its read, or a read without its answer";
  if ld[l].status = HIT then
    assert ld[l].expect_valid & word.known & word.id = ld[l].expect "HIT returns data other than the youngest older store's";
  elsif ld[l].status = MISS then
    assert !ld[l].expect_valid | ld[l].expect_released "MISS while an older store is not yet in the cache";
  end;
  clear_load(l);
end;

-- symmetry: only differences of seq and gen matter

function rs(s: seq_t; r: seq_t): seq_t;
begin
  return (s + SEQ_MOD - r) % SEQ_MOD;
end;

function rg(g: gen_t; r: gen_t): gen_t;
begin
  return (g + GEN_MOD - r) % GEN_MOD;
end;

function ri(i: idx_t; r: seq_t): idx_t;
begin
  return (i + ENTRIES - r % ENTRIES) % ENTRIES;
end;

function rb(b: bank_t; r: seq_t): bank_t;
begin
  return (b + BANKS - r % BANKS) % BANKS;
end;

procedure rot_id(var d: id_t; r: seq_t; g: gen_t);
begin
  d.seq := rs(d.seq, r);
  d.gen := rg(d.gen, g);
end;

procedure rot_write(var w: write_t; r: seq_t; g: gen_t);
begin
  if w.valid then
    rot_id(w.id, r, g);
  end;
end;

procedure rot_read(var x: read_t; r: seq_t; g: gen_t);
begin
  if x.valid then
    x.idx := ri(x.idx, r);
    if x.owner = DRAIN then
      x.seq := rs(x.seq, r);
    elsif x.word.known then
      rot_id(x.word.id, r, g);
    end;
  end;
end;

procedure normalize();
var r: seq_t;
    g: gen_t;
    old_entry: array[idx_t] of entry_t;
    old_sram: array[idx_t] of word_t;
    old_rdy: array[idx_t] of boolean;
    old_hub_rdy: array[idx_t] of boolean;
    old_store: array[idx_t] of store_t;
    old_alloc_bank: array[bank_t] of alloc_t;
    old_std_bank: array[bank_t] of write_t;
    old_grant: array[bank_t] of grant_t;
    old_rd: array[bank_t] of read_t;
    old_resp: array[bank_t] of read_t;
begin
  if !NORMALIZE | (release_seq = 0 & gen = 0) then
    return;
  end;
  r := release_seq;
  g := gen;

  old_entry := entry;
  old_sram := sram;
  old_rdy := drain_rdy;
  old_hub_rdy := hub_rdy;
  old_store := store;
  for i: idx_t do
    entry[ri(i, r)] := old_entry[i];
    sram[ri(i, r)] := old_sram[i];
    drain_rdy[ri(i, r)] := old_rdy[i];
    hub_rdy[ri(i, r)] := old_hub_rdy[i];
    store[ri(i, r)] := old_store[i];
  end;
  for i: idx_t do
    if entry[i].valid then
      entry[i].seq := rs(entry[i].seq, r);
      entry[i].gen := rg(entry[i].gen, g);
    end;
    if sram[i].known then
      rot_id(sram[i].id, r, g);
    end;
    if store[i].phase = LIVE then
      rot_id(store[i].id, r, g);
    end;
  end;

  old_alloc_bank := alloc_bank;
  old_std_bank := std_bank;
  old_grant := grant;
  old_rd := rd;
  old_resp := resp;
  for b: bank_t do
    alloc_bank[rb(b, r)] := old_alloc_bank[b];
    std_bank[rb(b, r)] := old_std_bank[b];
    grant[rb(b, r)] := old_grant[b];
    rd[rb(b, r)] := old_rd[b];
    resp[rb(b, r)] := old_resp[b];
  end;
  for b: bank_t do
    if alloc_bank[b].valid then
      rot_id(alloc_bank[b].id, r, g);
    end;
    rot_write(std_bank[b], r, g);
    if grant[b].valid then
      grant[b].idx := ri(grant[b].idx, r);
    end;
    rot_read(rd[b], r, g);
    rot_read(resp[b], r, g);
  end;
  for p: port_t do
    if alloc_top[p].valid then
      rot_id(alloc_top[p].id, r, g);
    end;
    rot_write(sta_top[p], r, g);
    rot_write(sta_bank[p], r, g);
    rot_write(std_top[p], r, g);
  end;
  rot_read(drain_out, r, g);
  for l: lane_t do
    if ld[l].stage != 0 then
      if ld[l].stage <= 2 then
        ld[l].seq := rs(ld[l].seq, r);
      end;
      if ld[l].expect_valid then
        rot_id(ld[l].expect, r, g);
      end;
      if ld[l].stage = 3 | ld[l].stage = 4 then
        if ld[l].hit then
          ld[l].cand := ri(ld[l].cand, r);
        end;
      end;
    end;
  end;
  if br_reg.valid then
    br_reg.tail := rs(br_reg.tail, r);
  end;
  if branch.used then
    branch.tail := rs(branch.tail, r);
  end;
  if late.used then
    rot_id(late.id, r, g);
  end;
  tail_seq := rs(tail_seq, r);
  commit_seq := rs(commit_seq, r);
  issue_seq := rs(issue_seq, r);
  core_commit_seq := rs(core_commit_seq, r);
  core_tail := rs(core_tail, r);
  cache_next := rs(cache_next, r);
  cache_credit := rs(cache_credit, r);
  release_seq := 0;
  gen := 0;
end;

-- Ready bits that no request will read are cleared, to keep states few. A hub bit is read only by
-- the next cycle's drain request, and a bank bit only becomes the hub bit at the next edge, when the
-- issue pointer has moved one store at most.
procedure drop_unread_rdy();
begin
  for k: idx_t do
    if !(drain_ready() & k = idx_of(drain_seq())) then
      hub_rdy[k] := false;
    end;
    if k != idx_of(issue_seq) & k != idx_of(add(issue_seq, 1)) then
      drain_rdy[k] := false;
    end;
  end;
end;

startstate "reset"
begin
  chosen := false;
  undefine first;
  for i: idx_t do
    clear_entry(i);
    undefine sram[i];
    sram[i].known := false;
    drain_rdy[i] := false;
    hub_rdy[i] := false;
    clear_store(i);
  end;
  tail_seq := 0;
  commit_seq := 0;
  issue_seq := 0;
  release_seq := 0;
  gen := 0;
  credits := 0;
  alloc_ready := true;
  std_ready := true;
  for p: port_t do
    clear_alloc(alloc_top[p]);
    clear_write(sta_top[p]);
    clear_write(sta_bank[p]);
    clear_write(std_top[p]);
  end;
  for b: bank_t do
    clear_alloc(alloc_bank[b]);
    clear_write(std_bank[b]);
    clear_grant(grant[b]);
    clear_read(rd[b]);
    clear_read(resp[b]);
  end;
  undefine br_reg;
  br_reg.valid := false;
  commit_reg := 0;
  credit_reg := false;
  rel_reg := false;
  clear_read(drain_out);
  for l: lane_t do
    clear_load(l);
  end;
  undefine branch;
  branch.used := false;
  undefine late;
  late.used := false;
  core_commit_seq := 0;
  core_tail := 0;
  cache_held := 0;
  cache_next := 0;
  cache_credit := 0;
end;

-- One clock edge takes two steps: "input" picks the first input that transfers at it, "clock" the
-- second one (0: none) and the read-port winner of a contended bank, and does the edge. A search on
-- ld1 transfers only together with one on ld0, where the two lanes can meet at a bank.

ruleset e: event_t do
  rule "input"
    !chosen & !is_load(e, 1) & event_ok(e) & load_ok(e, 0)
  ==>
  begin
    chosen := true;
    first := e;
  end;
end;

ruleset e1: event_t; win: owner_t do
  rule "clock"
    chosen & (e1 = 0 | (first != 0 & e1 > first & pair_ok(first, e1)))
    & (is_load(e1, 1) -> is_load(first, 0))
    & !clash(first, e1) & event_ok(e1) & load_ok(first, e1) & winner_ok(win)
  ==>
  var ev: array[0..1] of event_t;
      kill_now: boolean;
      kill_mask: boolean;
      br_act: br_reg_t;
      lanes: 0..2;
      split: boolean;
      dispatch_first: boolean;
      req: array[bank_t] of array[owner_t] of boolean;
      req_idx: array[owner_t] of idx_t;
      nreq: 0..3;
      winner: owner_t;
      old_std_top: array[port_t] of write_t;
      held: write_t;
      w: write_t;
      i: idx_t;
      j: idx_t;
      s: seq_t;
      bk: bank_t;
      ln: lane_t;
      ek: 0..1;
      pre_commit: seq_t;
      new_rdy: array[idx_t] of boolean;
  begin
    ev[0] := first;
    ev[1] := e1;
    chosen := false;
    undefine first;

    -- br register acts in this cycle (resolution or kill that transferred at the previous edge)
    br_act := br_reg;
    kill_now := br_act.valid & br_act.kill;
    pre_commit := commit_seq;

    -- bank drain-ready registers sample the entries as they stand before this edge, less the slot
    -- whose drain grant reaches the bank in this cycle
    for k: idx_t do
      new_rdy[k] := entry[k].valid;
      if entry[k].valid then
        new_rdy[k] := entry[k].addr_valid & entry[k].data_valid & !entry[k].issued;
      end;
    end;
    for b: bank_t do
      if grant[b].valid then
        if grant[b].owner = DRAIN then
          new_rdy[grant[b].idx] := false;
        end;
      end;
    end;

    ---------------------------------------------------------------- read port, edges 6 to 8
    -- top outputs: search answers and the drain
    for l: lane_t do
      if ld[l].stage = 7 then
        respond(l);
      end;
    end;
    if drain_out.valid then
      assert cache_held < CREDIT_LIMIT "drain beyond the credit limit";
      assert drain_out.seq = cache_next "cache written out of program order";
      assert drain_out.own "drain carries another store's data";
      assert older(drain_out.seq, core_commit_seq) "drain of a store that is not committed";
      cache_held := cache_held + 1;
      cache_next := add(cache_next, 1);
    end;
    clear_read(drain_out);
    for b: bank_t do
      if resp[b].valid then
        if resp[b].owner = DRAIN then
          drain_out := resp[b];
        end;
      end;
    end;

    -- bank output registers, then the SRAM input registers with the word read at this edge
    for b: bank_t do
      resp[b] := rd[b];
      clear_read(rd[b]);
      if grant[b].valid then
        rd[b].valid := true;
        rd[b].owner := grant[b].owner;
        rd[b].idx := grant[b].idx;
        if grant[b].owner = DRAIN then
          i := grant[b].idx;
          assert entry[i].valid "drain read of an invalid entry";
          rd[b].seq := entry[i].seq;
          rd[b].own := sram[i].known;
          if sram[i].known then
            rd[b].own := sram[i].id.seq = entry[i].seq & sram[i].id.gen = entry[i].gen;
          end;
          entry[i].issued := true;
        else
          rd[b].word := sram[grant[b].idx];
        end;
      end;
    end;

    ---------------------------------------------------------------- hub, edge 5
    -- read requests: searches whose answer would be HIT, and the drain at the issue pointer
    for b: bank_t do
      for o: owner_t do
        req[b][o] := wants(b, o);
        if req[b][o] then
          req_idx[o] := want_idx(o);
        end;
      end;
    end;
    for b: bank_t do
      clear_grant(grant[b]);
      nreq := 0;
      for o: owner_t do
        if req[b][o] then
          nreq := nreq + 1;
          winner := o;
        end;
      end;
      if nreq >= 2 then
        winner := win;
      end;
      if nreq >= 1 then
        grant[b].valid := true;
        grant[b].owner := winner;
        grant[b].idx := req_idx[winner];
        if winner = DRAIN then
          assert entry[grant[b].idx].valid & !entry[grant[b].idx].issued "drain grant of a store already issued";
          issue_seq := add(issue_seq, 1);
          credits := credits + 1;
        end;
      end;
    end;
    for l: lane_t do
      if ld[l].stage = 4 then
        ld[l].stage := 5;
        if !ld[l].hit then
          ld[l].status := MISS;
        elsif ld[l].block then
          ld[l].status := WAIT;
        elsif grant[ld[l].cand % BANKS].valid & grant[ld[l].cand % BANKS].owner = lane_owner(l) then
          ld[l].status := HIT;
        else
          ld[l].status := RETRY;
        end;
        undefine ld[l].hit;
        undefine ld[l].cand;
        undefine ld[l].block;
        -- ghost: keep only what the response is still checked against, to keep states few
        if ld[l].status = HIT then
          if ld[l].expect_valid then
            ld[l].expect_released := true;
          end;
        elsif !(ld[l].status = MISS & ld[l].expect_valid & !ld[l].expect_released) then
          undefine ld[l].expect;
          undefine ld[l].expect_released;
          ld[l].expect_valid := false;
        end;
      elsif ld[l].stage >= 5 & ld[l].stage <= 6 then
        ld[l].stage := ld[l].stage + 1;
      end;
    end;

    ---------------------------------------------------------------- search, edges 2 to 4
    -- the compare of edge 3 is the youngest candidate over all banks; the hub's input register of
    -- edge 4 holds it unchanged, and the select of edge 5 over the banks' own youngest gives the same
    for l: lane_t do
      if ld[l].stage = 3 then
        ld[l].stage := 4;
      elsif ld[l].stage = 2 then
        ld[l].stage := 3;
        compare(l);
        undefine ld[l].seq;
      elsif ld[l].stage = 1 then
        ld[l].stage := 2;
      end;
    end;

    hub_rdy := drain_rdy;
    drain_rdy := new_rdy;

    ---------------------------------------------------------------- entry writes at this edge
    -- store-address writes from the bank stages
    for p: port_t do
      w := sta_bank[p];
      if w.valid then
        i := idx_of(w.id.seq);
        if entry[i].valid & entry[i].seq = w.id.seq & entry[i].gen = w.id.gen
           & !(kill_now & entry[i].shadow) then
          assert !w.stale "late store-address write lands on another store";
          entry[i].addr_valid := true;
        end;
      end;
      sta_bank[p] := sta_top[p];
      clear_write(sta_top[p]);
    end;

    -- store-data writes from the bank data registers: SRAM write and data_valid
    for b: bank_t do
      w := std_bank[b];
      if w.valid then
        i := idx_of(w.id.seq);
        if entry[i].valid & entry[i].seq = w.id.seq & entry[i].gen = w.id.gen
           & !(kill_now & entry[i].shadow) then
          assert !w.stale "late store-data write lands on another store";
          entry[i].data_valid := true;
          sram[i].known := true;
          sram[i].id := w.id;
          if !READ_OLD then
            for r: bank_t do
              if rd[r].valid then
                if rd[r].owner != DRAIN & rd[r].idx = i then
                  rd[r].word := sram[i];
                end;
              end;
            end;
          end;
        end;
      end;
      clear_write(std_bank[b]);
    end;

    -- top data registers to the banks; port 1 waits a cycle when both ports go to one bank
    old_std_top := std_top;
    clear_write(std_top[0]);
    clear_write(std_top[1]);
    held := old_std_top[1];
    if old_std_top[0].valid then
      std_bank[bank_of(old_std_top[0].id.seq)] := old_std_top[0];
    end;
    if old_std_top[1].valid then
      if old_std_top[0].valid & bank_of(old_std_top[0].id.seq) = bank_of(old_std_top[1].id.seq) then
        std_top[1] := held;
      else
        assert !std_bank[bank_of(held.id.seq)].valid "two store-data writes for one bank register";
        std_bank[bank_of(held.id.seq)] := held;
      end;
    end;

    -- branch register: resolution clears the bit, kill invalidates, in entries and allocations
    if br_act.valid then
      for k: idx_t do
        if entry[k].valid then
          if entry[k].shadow then
            if br_act.kill then
              assert dist(release_seq, entry[k].seq) >= dist(release_seq, commit_seq) "kill of a committed store";
              clear_entry(k);
              forget(k);
            else
              entry[k].shadow := false;
            end;
          end;
        end;
      end;
      if BR_ON_ALLOC_STAGES then
        for b: bank_t do
          if alloc_bank[b].valid then
            if alloc_bank[b].shadow then
              if br_act.kill then
                clear_alloc(alloc_bank[b]);
              else
                alloc_bank[b].shadow := false;
              end;
            end;
          end;
        end;
        for p: port_t do
          if alloc_top[p].valid then
            if alloc_top[p].shadow then
              if br_act.kill then
                clear_alloc(alloc_top[p]);
              else
                alloc_top[p].shadow := false;
              end;
            end;
          end;
        end;
      end;
      -- writes still in the queue's stages for killed stores are cancelled (ghost: marked stale)
      if br_act.kill then
        for p: port_t do
          if sta_bank[p].valid then
            if store[idx_of(sta_bank[p].id.seq)].phase = FREE then
              sta_bank[p].stale := true;
            end;
          end;
          if std_top[p].valid then
            if store[idx_of(std_top[p].id.seq)].phase = FREE then
              std_top[p].stale := true;
            end;
          end;
        end;
        for b: bank_t do
          if std_bank[b].valid then
            if store[idx_of(std_bank[b].id.seq)].phase = FREE then
              std_bank[b].stale := true;
            end;
          end;
        end;
      end;
    end;

    -- allocation: bank stage writes the entry, top stage moves to the bank stage
    for b: bank_t do
      if alloc_bank[b].valid then
        i := idx_of(alloc_bank[b].id.seq);
        assert !entry[i].valid "allocation over a valid entry";
        entry[i].valid := true;
        entry[i].seq := alloc_bank[b].id.seq;
        entry[i].gen := alloc_bank[b].id.gen;
        entry[i].shadow := alloc_bank[b].shadow;
        entry[i].addr_valid := false;
        entry[i].data_valid := false;
        entry[i].issued := false;
        forget(i);
      end;
      clear_alloc(alloc_bank[b]);
    end;
    for p: port_t do
      if alloc_top[p].valid then
        bk := bank_of(alloc_top[p].id.seq);
        assert !alloc_bank[bk].valid "two allocations for one bank stage";
        alloc_bank[bk] := alloc_top[p];
      end;
      clear_alloc(alloc_top[p]);
    end;

    -- release, edge 3: the release register clears the entry left by the release pointer (and the
    -- store on the dispatch side, which a search up to this edge may still find)
    if rel_reg then
      i := idx_of((release_seq + SEQ_MOD - 1) % SEQ_MOD);
      clear_entry(i);
      if !LOADS then
        forget(i);
      end;
      clear_store(i);
    end;

    -- release, edge 2: a credit sampled at the previous edge moves the release pointer past the
    -- oldest held entry and lowers the count
    rel_reg := credit_reg;
    if credit_reg then
      assert credits > 0 "drain credit with no store outstanding";
      i := idx_of(release_seq);
      assert entry[i].valid & entry[i].issued "credit for an entry that was not drained";
      release_seq := add(release_seq, 1);
      credits := credits - 1;
    end;

    -- commit pointer from the hub register
    assert dist(commit_seq, tail_seq) >= commit_reg "commit passes the tail";
    commit_seq := add(commit_seq, commit_reg);

    -- tail and gen: a kill restores the tail and wins over this edge's allocations
    lanes := 0;
    split := false;
    dispatch_first := false;
    for k: 0..1 do
      switch ev[k]
        case 1: lanes := 1;
        case 2: lanes := 2;
        case 4: lanes := 2; split := true;
        case 41: lanes := 1;
        case 3: dispatch_first := true;
      else
      end;
    end;
    -- dispatch keeps its own tail: alloc_idx still shows the old tail in the cycle after a kill
    if dispatch_first then
      branch.used := true;
      branch.tail := core_tail;
    end;
    if split then
      branch.used := true;
      branch.tail := add(core_tail, 1);
    end;
    if lanes > 0 then
      assert core_tail = tail_seq "allocation while alloc_idx shows a stale tail";
    end;
    core_tail := add(core_tail, lanes);
    for k: port_t do
      if k < lanes then
        s := add(tail_seq, k);
        alloc_top[k].valid := true;
        alloc_top[k].id.seq := s;
        alloc_top[k].id.gen := gen;
        alloc_top[k].shadow := branch.used & !(split & k = 0);
        i := idx_of(s);
        assert store[i].phase = FREE "allocation over a live store";
        store[i].phase := LIVE;
        store[i].id := alloc_top[k].id;
        store[i].shadow := alloc_top[k].shadow;
        store[i].sent := false;
      end;
    end;
    if kill_now then
      tail_seq := br_act.tail;
      gen := (gen + 1) % GEN_MOD;
    else
      tail_seq := add(tail_seq, lanes);
    end;
    undefine br_reg;
    br_reg.valid := false;

    ---------------------------------------------------------------- inputs that transfer now
    kill_mask := false;
    commit_reg := 0;
    credit_reg := false;
    -- writes before branch events, so a write that transfers with the kill of its store is seen
    for n: 0..1 do
      ek := 1 - n;
      switch ev[ek]
        case 5, 6, 7, 8, 9, 10:
          br_reg.valid := true;
          br_reg.kill := ev[ek] != 5;
          br_reg.tail := branch.tail;
          assert dist(commit_seq, branch.tail) <= dist(commit_seq, tail_seq) "kill restores the tail outside [commit, tail]";
          if ev[ek] >= 7 then
            late.used := true;
            late.id := store[ev[ek] - 7].id;
          end;
          kill_mask := ev[ek] != 5;
          if kill_mask then
            core_tail := branch.tail;
          end;
          for m: idx_t do
            if store[m].phase = LIVE then
              if store[m].shadow then
                if ev[ek] = 5 then
                  store[m].shadow := false;
                else
                  clear_store(m);
                end;
              end;
            end;
          end;
          undefine branch;
          branch.used := false;
        case 11, 12, 13, 14:
          i := ev[ek] - 11;
          sta_top[0].valid := true;
          sta_top[0].id := store[i].id;
          sta_top[0].stale := false;
          std_top[0] := sta_top[0];
          store[i].sent := true;
        case 27:
          sta_top[0].valid := true;
          sta_top[0].id := late.id;
          sta_top[0].stale := true;
          std_top[0] := sta_top[0];
          undefine late;
          late.used := false;
        case 28:
          commit_reg := 1;
          core_commit_seq := add(core_commit_seq, 1);
        case 29:
          commit_reg := 2;
          core_commit_seq := add(core_commit_seq, 2);
        case 30:
          credit_reg := true;
          cache_held := cache_held - 1;
          for l: lane_t do
            if ld[l].stage != 0 then
              if ld[l].expect_valid then
                if ld[l].expect.seq = cache_credit then
                  ld[l].expect_released := true;
                end;
              end;
            end;
          end;
          cache_credit := add(cache_credit, 1);
        case 41:
          i := idx_of(alloc_top[0].id.seq);
          sta_top[0].valid := true;
          sta_top[0].id := store[i].id;
          sta_top[0].stale := false;
          std_top[0] := sta_top[0];
          store[i].sent := true;
      else
        if ev[ek] >= 15 & ev[ek] <= 26 then
          i := pair_first(ev[ek]);
          j := pair_second(ev[ek]);
          sta_top[0].valid := true;
          sta_top[0].id := store[i].id;
          sta_top[0].stale := false;
          std_top[0] := sta_top[0];
          sta_top[1].valid := true;
          sta_top[1].id := store[j].id;
          sta_top[1].stale := false;
          assert !std_top[1].valid "store-data write overruns a held port-1 write";
          std_top[1] := sta_top[1];
          store[i].sent := true;
          store[j].sent := true;
        elsif ev[ek] >= 31 then
          ln := (ev[ek] - 31) / 5;
          ld[ln].stage := 1;
          ld[ln].seq := add(pre_commit, (ev[ek] - 31) % 5);
          expect(ln);
        end;
      end;
    end;

    -- registered readies
    alloc_ready := ENTRIES - dist(release_seq, tail_seq) >= 2 & !(ALLOC_BUBBLE & kill_mask);
    std_ready := !(STD_BUBBLE & std_top[0].valid & std_top[1].valid
                   & bank_of(std_top[0].id.seq) = bank_of(std_top[1].id.seq));

    normalize();
    drop_unread_rdy();
  end;
end;

-- properties

invariant "ownership: entries match dispatch"
  forall k: idx_t do
    entry[k].valid
    -> ((store[k].phase = LIVE & store[k].id.seq = entry[k].seq & store[k].id.gen = entry[k].gen
         & (store[k].shadow = entry[k].shadow | (br_reg.valid & entry[k].shadow)))
        | (br_reg.valid & br_reg.kill & entry[k].shadow))
  end;

-- the entry that the release register clears at the next edge
function releasing(k: idx_t): boolean;
begin
  return rel_reg & k = idx_of((release_seq + SEQ_MOD - 1) % SEQ_MOD);
end;

invariant "order: pointers"
  (forall k: idx_t do
     entry[k].valid & !releasing(k) -> dist(release_seq, entry[k].seq) < dist(release_seq, tail_seq)
   end)
  & (forall k: idx_t do
       store[k].phase = LIVE & !releasing(k)
       -> dist(release_seq, store[k].id.seq) < dist(release_seq, core_tail)
     end)
  & (forall k: idx_t do
       releasing(k) -> entry[k].valid & entry[k].issued & store[k].phase = LIVE
                       & entry[k].seq = (release_seq + SEQ_MOD - 1) % SEQ_MOD
     end)
  & dist(release_seq, issue_seq) <= dist(release_seq, commit_seq)
  & dist(release_seq, commit_seq) <= dist(release_seq, core_commit_seq)
  & dist(release_seq, core_commit_seq) <= dist(release_seq, tail_seq)
  & dist(release_seq, tail_seq) <= ENTRIES
  & credits = dist(release_seq, issue_seq);

-- deadlock: the pipeline loses no write and no credit (the link model checks that the queue can
-- always empty; its liveness check takes too long here)

function write_on_way(d: id_t; to_data: boolean): boolean;
begin
  if to_data then
    return (exists p: port_t do std_top[p].valid & std_top[p].id = d end)
         | (exists b: bank_t do std_bank[b].valid & std_bank[b].id = d end);
  end;
  return exists p: port_t do (sta_top[p].valid & sta_top[p].id = d) | (sta_bank[p].valid & sta_bank[p].id = d) end;
end;

function drains_in_flight(): 0..8;
var n: 0..8;
begin
  n := 0;
  for b: bank_t do
    if grant[b].valid then
      if grant[b].owner = DRAIN then n := n + 1; end;
    end;
    if rd[b].valid then
      if rd[b].owner = DRAIN then n := n + 1; end;
    end;
    if resp[b].valid then
      if resp[b].owner = DRAIN then n := n + 1; end;
    end;
  end;
  if drain_out.valid then n := n + 1; end;
  if credit_reg then n := n + 1; end;
  return n + cache_held;
end;

invariant "deadlock: no write or credit is lost"
  (forall k: idx_t do
     (store[k].phase = LIVE & store[k].sent & entry[k].valid)
     -> ((entry[k].addr_valid | write_on_way(store[k].id, false))
         & (entry[k].data_valid | write_on_way(store[k].id, true)))
   end)
  & credits = drains_in_flight();
