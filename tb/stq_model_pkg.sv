`timescale 1ns/1ps

// Greisen-STQ transaction-level reference model
//
// The model follows the queue at the level of link transfers. Every store keeps the cycle of each event
// that touched it (allocation, writes, untaint, resolution, kill, commit, drain, release). A search that
// transfers in cycle S certainly sees an event of cycle S-2 or earlier, may see one of cycle S-1 or S, and
// never sees a later one, so the model gives each search the set of outcomes that some choice of the
// uncertain events allows.
package stq_model_pkg;

  import stq_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;

  // searches see events of cycle S-VIS_SURE and earlier
  localparam int VIS_SURE = 2;

  // a search that transfers in cycle S is answered in cycle S+FWD_LATENCY
  localparam int FWD_LATENCY = 8;

  // earliest drain output after the last of a store's conditions: commit, a write or untaint, port 1's data write
  // of a pair to one bank, and a credit with the outstanding count at the limit
  localparam int DRAIN_AFTER_COMMIT = 6;
  localparam int DRAIN_AFTER_WRITE = 9;
  localparam int DRAIN_AFTER_PAIR = 10;
  localparam int DRAIN_AFTER_CREDIT = 6;

  // a store granted in cycle g is on drain_valid in cycle g+DRAIN_GRANT_TO_VALID
  localparam int DRAIN_GRANT_TO_VALID = 4;

  // a credit of cycle c frees issue from the decision of cycle c+CREDIT_TO_DECISION
  localparam int CREDIT_TO_DECISION = DRAIN_AFTER_CREDIT - DRAIN_GRANT_TO_VALID;

  // a store whose conditions were all met this many cycles ago has surely drained, lost read ports included
  localparam int DRAIN_SETTLE = DRAIN_AFTER_PAIR + 3;

  // role of one entry in one search
  localparam int ROLE_NONE = 0;
  localparam int ROLE_BLOCK = 1;
  localparam int ROLE_HIT = 2;

  localparam int MAX_ERRORS = 20;

  // error reporting of the model and the bench
  int error_count = 0;
  int now_cycle = 0;

  function automatic void fail(string check, string text);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d [%s] %s", now_cycle, check, text);
    end
  endfunction

  function automatic int idx_add(int idx, int count);
    return (idx + count) % NUM_ENTRIES;
  endfunction

  function automatic int seq_add(int seq, int count);
    return (seq + count) & ((1 << SEQ_W) - 1);
  endfunction

  // a older than b
  function automatic bit seq_older(int a, int b);
    logic [SEQ_W-1:0] diff;
    diff = SEQ_W'(a - b);
    return diff[SEQ_W-1];
  endfunction

  // distance from an older store to a load, 1 for the youngest older store
  function automatic int seq_dist(int load_seq, int store_seq);
    return (load_seq - store_seq) & ((1 << SEQ_W) - 1);
  endfunction

  function automatic int lowest_bit(logic [PAR_GROUPS-1:0] mask);
    for (int g = 0; g < PAR_GROUPS; g++) begin
      if (mask[g]) return g;
    end
    return -1;
  endfunction

  // 0 unseen, 1 maybe seen, 2 seen, by a search of cycle search_cycle
  function automatic int seen(int event_cycle, int search_cycle);
    if (event_cycle == NEVER || event_cycle > search_cycle) return 0;
    if (event_cycle <= search_cycle - VIS_SURE) return 2;
    return 1;
  endfunction

  // compare only the load's bytes
  function automatic bit bytes_equal(logic [DATA_W-1:0] a, logic [DATA_W-1:0] b, logic [MASK_W-1:0] mask);
    for (int k = 0; k < MASK_W; k++) begin
      if (mask[k] && a[8*k +: 8] !== b[8*k +: 8]) return 0;
    end
    return 1;
  endfunction

  class stq_store;

    int serial;
    int epoch;
    int idx;
    int seq;
    int gen;
    logic [SHADOW_W-1:0] shadow;
    int res_cycle [SHADOW_W];
    int kills_at_alloc;
    int allocs_at_alloc;

    // event cycles
    int alloc_cycle;
    int kill_cycle;
    int commit_cycle;
    int drain_cycle;
    int release_cycle;
    int addr_cycle;
    int data_cycle;
    int ua_cycle;
    int ud_cycle;

    // landed contents
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    bit addr_taint;
    logic [DATA_W-1:0] data;
    bit data_taint;
    logic [PAR_GROUPS-1:0] perr;

    // the data write was port 1's of a pair to one bank, and landed a cycle late
    bit data_late;

    // plan of the bench's dispatch and address units
    bit planned;
    logic [ADDR_W-1:0] plan_addr;
    logic [MASK_W-1:0] plan_mask;
    logic [DATA_W-1:0] plan_data;
    bit plan_addr_taint;
    bit plan_data_taint;
    int sta_due;
    int std_due;
    int ua_due;
    int ud_due;
    bit sta_sent;
    bit std_sent;
    bit ua_sent;
    bit ud_sent;
    int credit_delay;

    function new(int serial_in, int idx_in, int seq_in, int gen_in, logic [SHADOW_W-1:0] shadow_in, int cycle);
      serial = serial_in;
      epoch = 0;
      idx = idx_in;
      seq = seq_in;
      gen = gen_in;
      shadow = shadow_in;
      for (int b = 0; b < SHADOW_W; b++) res_cycle[b] = NEVER;
      alloc_cycle = cycle;
      kill_cycle = NEVER;
      commit_cycle = NEVER;
      drain_cycle = NEVER;
      release_cycle = NEVER;
      addr_cycle = NEVER;
      data_cycle = NEVER;
      ua_cycle = NEVER;
      ud_cycle = NEVER;
      addr = '0;
      mask = '0;
      data = '0;
      perr = '0;
      data_late = 0;
      planned = 0;
      sta_due = NEVER;
      std_due = NEVER;
      ua_due = NEVER;
      ud_due = NEVER;
      credit_delay = -1;
    endfunction

    function int bank();
      return idx % NUM_BANKS;
    endfunction

    function int slot();
      return idx / NUM_BANKS;
    endfunction

    // shadow bits still set after resolutions of cycle at_cycle and earlier
    function logic [SHADOW_W-1:0] shadow_at(int at_cycle);
      logic [SHADOW_W-1:0] result;
      result = shadow;
      for (int b = 0; b < SHADOW_W; b++) begin
        if (res_cycle[b] <= at_cycle) result[b] = 1'b0;
      end
      return result;
    endfunction

    function bit alive();
      return kill_cycle == NEVER && release_cycle == NEVER;
    endfunction

    // role bits (1 << ROLE_*) over every choice of the uncertain events
    function int roles(logic [LINE_W-1:0] line, logic [MASK_W-1:0] load_mask, int search_cycle);
      int events [16];
      int kinds [16];
      int count;
      int result;
      int kind_seen [9];
      int shadow_bit [16];
      logic [SHADOW_W-1:0] shadow_left;
      bit valid;
      bit block;

      // kinds: 0 alloc, 1 kill, 2 release, 3 addr, 4 data, 5 ua, 6 ud, 7 resolution
      count = 0;
      result = 0;
      shadow_left = shadow;
      for (int k = 0; k < 9; k++) kind_seen[k] = 0;
      begin
        int cycles [7];
        cycles[0] = alloc_cycle;
        cycles[1] = kill_cycle;
        cycles[2] = release_cycle;
        cycles[3] = addr_cycle;
        cycles[4] = data_cycle;
        cycles[5] = ua_cycle;
        cycles[6] = ud_cycle;
        for (int k = 0; k < 7; k++) begin
          int v;
          v = seen(cycles[k], search_cycle);
          if (v == 2) kind_seen[k] = 1;
          if (v == 1) begin
            events[count] = k;
            kinds[count] = k;
            count++;
          end
        end
      end
      for (int b = 0; b < SHADOW_W; b++) begin
        if (shadow[b]) begin
          int v;
          v = seen(res_cycle[b], search_cycle);
          if (v == 2) shadow_left[b] = 1'b0;
          if (v == 1) begin
            kinds[count] = 7;
            shadow_bit[count] = b;
            count++;
          end
        end
      end

      for (int combo = 0; combo < (1 << count); combo++) begin
        int s [9];
        logic [SHADOW_W-1:0] sh;
        for (int k = 0; k < 9; k++) s[k] = kind_seen[k];
        sh = shadow_left;
        for (int e = 0; e < count; e++) begin
          if (combo[e]) begin
            if (kinds[e] == 7) sh[shadow_bit[e]] = 1'b0;
            else s[kinds[e]] = 1;
          end
        end
        valid = s[0] && !s[1] && !s[2];
        if (!valid) begin
          result |= 1 << ROLE_NONE;
        end else if (!s[3]) begin
          result |= 1 << ROLE_BLOCK;
        end else if (addr_taint && !s[5]) begin
          // a tainted address is never compared, so the store blocks every younger load
          result |= 1 << ROLE_BLOCK;
        end else if (addr[ADDR_W-1:LINE_LSB] != line || (mask & load_mask) == '0) begin
          result |= 1 << ROLE_NONE;
        end else begin
          block = (sh != '0) || (addr_taint && !s[5]) || !s[4] || (data_taint && !s[6]) || ((load_mask & ~mask) != '0);
          if (block) result |= 1 << ROLE_BLOCK;
          else result |= 1 << ROLE_HIT;
        end
      end
      return result;
    endfunction

  endclass

  // legal outcomes of one search
  class stq_search;
    int cycle;
    int lane;
    logic [LD_ID_W-1:0] id;
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    int seq;
    bit miss_ok;
    bit wait_ok;
    stq_store hits [$];

    // the answer, once it has come
    bit answered;
    logic [1:0] status;
    logic [DATA_W-1:0] data;

    function new(int cycle_in, int lane_in, logic [LD_ID_W-1:0] id_in, logic [ADDR_W-1:0] addr_in,
                 logic [MASK_W-1:0] mask_in, int seq_in);
      cycle = cycle_in;
      lane = lane_in;
      id = id_in;
      addr = addr_in;
      mask = mask_in;
      seq = seq_in;
      miss_ok = 0;
      wait_ok = 0;
      answered = 0;
      status = STATUS_MISS;
      data = '0;
    endfunction

    // only a WAIT is right
    function bit must_wait();
      return wait_ok && !miss_ok && hits.size() == 0;
    endfunction

    // only a HIT with the data of store s is right (or RETRY after a lost read)
    function bit must_hit(stq_store s);
      return !wait_ok && !miss_ok && hits.size() == 1 && hits[0] == s && s.perr == '0;
    endfunction

    function string show();
      string text;
      text = $sformatf("load lane %0d id %0d cycle %0d line %h mask %h seq %0d: miss %0b wait %0b hits",
                       lane, id, cycle, addr[ADDR_W-1:LINE_LSB], mask, seq, miss_ok, wait_ok);
      foreach (hits[k]) text = {text, $sformatf(" idx%0d/seq%0d%s", hits[k].idx, hits[k].seq, hits[k].perr != 0 ? "/perr" : "")};
      return text;
    endfunction
  endclass

  // transfers of one clock cycle, as sampled at its rising edge
  typedef struct {
    bit br;
    bit br_kill;
    logic [SHADOW_W-1:0] br_res;
    int br_tail_idx;
    int br_tail_seq;
    logic [1:0] alloc;
    logic [SHADOW_W-1:0] shadow0;
    logic [SHADOW_W-1:0] shadow1;
    bit sta [2];
    int sta_idx [2];
    int sta_seq [2];
    int sta_gen [2];
    logic [ADDR_W-1:0] sta_addr [2];
    logic [MASK_W-1:0] sta_mask [2];
    bit sta_taint [2];
    bit std [2];
    int std_idx [2];
    int std_seq [2];
    int std_gen [2];
    logic [DATA_W-1:0] std_data [2];
    bit std_taint [2];
    bit ut;
    int ut_idx;
    int ut_seq;
    int ut_gen;
    bit ut_addr;
    bit ut_data;
    bit commit;
    int commit_cnt;
    bit credit;
    bit drain;
    logic [ADDR_W-1:0] drain_addr;
    logic [MASK_W-1:0] drain_mask;
    logic [DATA_W-1:0] drain_data;
    bit drain_perr;
    bit ld [2];
    logic [ADDR_W-1:0] ld_addr [2];
    logic [MASK_W-1:0] ld_mask [2];
    int ld_seq [2];
    logic [LD_ID_W-1:0] ld_id [2];
    bit fwd [2];
    logic [LD_ID_W-1:0] fwd_id [2];
    logic [1:0] fwd_status [2];
    logic [DATA_W-1:0] fwd_data [2];
  } cycle_t;

  class stq_model;

    // pointers
    int tail_idx;
    int tail_seq;
    int tail_seq_prev;

    // occupancy before a kill's restore; the queue may count the dropped stores until the restore
    int occupancy_pre;
    int gen;
    int kills;
    int serial;

    // held stores, oldest first; the first n_drained are drained, the first n_committed committed
    stq_store held [$];
    int n_drained;
    int n_committed;
    stq_store by_idx [NUM_ENTRIES];

    // stores that left recently, still visible to uncertain searches
    stq_store gone [$];

    // stores killed, kept for late writes
    stq_store killed [$];

    // resets so far; a store belongs to the epoch of its allocation
    int epoch = 0;

    // tail restored by the last kill
    int kill_tail_idx;
    int kill_tail_seq;

    // registers
    int limit;
    int limit_pending;
    int limit_window_end;
    bit limit_writing;
    logic [PAR_GROUPS-1:0] inject;
    bit log_valid;
    bit log_overflow;
    int log_source;
    int log_idx;
    int log_group;
    int log_count;
    bit log_known;

    // searches in flight, by response cycle
    stq_search pending [2][16];

    // history
    int release_hist [16];
    int kill_hist [16];
    int last_drain_cycle;
    int last_drain_idx;
    stq_store last_drained;
    int limit_full_cycle;
    int drain_total;
    int credit_total;
    int credit_total_at [16];

    // statistics
    int n_alloc;
    int n_kill;
    int n_resolve;
    int n_sta_land;
    int n_std_land;
    int n_ut_land;
    int n_drop;
    int n_drain;
    int n_release;
    int n_search;
    int n_status [4];
    int retry_run [2];
    int drain_lost;
    int reset_cycle;
    int drain_checked;
    int drains_earliest;
    int retry_bank [2];
    int retry_last [2];
    int fwd_latency_max;

    function new();
      reset(0);
      serial = 0;
      n_alloc = 0;
      n_kill = 0;
      n_resolve = 0;
      n_sta_land = 0;
      n_std_land = 0;
      n_ut_land = 0;
      n_drop = 0;
      n_drain = 0;
      n_release = 0;
      n_search = 0;
      for (int k = 0; k < 4; k++) n_status[k] = 0;
      fwd_latency_max = 0;
      drain_checked = 0;
      drains_earliest = 0;
    endfunction

    function void reset(int cycle);
      epoch++;
      kill_tail_idx = 0;
      kill_tail_seq = 0;
      tail_idx = 0;
      tail_seq = 0;
      tail_seq_prev = 0;
      gen = 0;
      kills = 0;
      held.delete();
      gone.delete();
      killed.delete();
      n_drained = 0;
      n_committed = 0;
      for (int k = 0; k < NUM_ENTRIES; k++) by_idx[k] = null;
      limit = CREDIT_LIMIT_RESET;
      limit_pending = 0;
      limit_window_end = -1;
      limit_writing = 0;
      inject = '0;
      log_clear();
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 16; k++) pending[l][k] = null;
        retry_run[l] = 0;
        retry_bank[l] = -1;
        retry_last[l] = -10;
      end
      for (int k = 0; k < 16; k++) begin
        release_hist[k] = 0;
        kill_hist[k] = 0;
      end
      last_drain_cycle = cycle;
      last_drain_idx = -1;
      drain_lost = 0;
      reset_cycle = cycle;
      last_drained = null;
      limit_full_cycle = cycle;
      drain_total = 0;
      credit_total = 0;
      for (int k = 0; k < 16; k++) credit_total_at[k] = 0;
    endfunction

    function void log_clear();
      log_valid = 0;
      log_overflow = 0;
      log_source = 0;
      log_idx = 0;
      log_group = 0;
      log_count = 0;
      log_known = 1;
    endfunction

    function int occupancy();
      return held.size();
    endfunction

    function int release_idx();
      return idx_add(tail_idx, NUM_ENTRIES - held.size());
    endfunction

    function int issue_idx();
      return idx_add(release_idx(), n_drained);
    endfunction

    function int commit_idx();
      return idx_add(release_idx(), n_committed);
    endfunction

    function logic [31:0] status_word();
      logic [31:0] word;
      word[7:0] = 8'(occupancy());
      word[15:8] = 8'(release_idx());
      word[23:16] = 8'(issue_idx());
      word[31:24] = 8'(commit_idx());
      return word;
    endfunction

    function logic [31:0] id_word();
      logic [31:0] word;
      word = '0;
      word[7:0] = DESIGN_VERSION;
      word[15:8] = 8'(ENTRIES_PER_BANK);
      word[23:16] = 8'(NUM_BANKS);
      return word;
    endfunction

    function logic [31:0] log_word();
      logic [31:0] word;
      word = '0;
      word[0] = log_valid;
      word[1] = log_overflow;
      word[3:2] = 2'(log_source);
      word[11:4] = 8'(log_idx);
      word[15:12] = 4'(log_group);
      word[23:16] = 8'(log_count);
      return word;
    endfunction

    // credit limit in force for a grant of cycle at_cycle
    function int limit_at(int at_cycle);
      if (limit_writing || limit_pending != 0 || at_cycle <= limit_window_end) begin
        int other;
        other = limit_pending != 0 ? limit_pending : limit;
        return limit > other ? limit : other;
      end
      return limit;
    endfunction

    // the lower of the limits that may be in force, for the drain stall check
    function int limit_low(int at_cycle);
      if (limit_writing || limit_pending != 0 || at_cycle <= limit_window_end) begin
        int other;
        other = limit_pending != 0 ? limit_pending : limit;
        return limit < other ? limit : other;
      end
      return limit;
    endfunction

    // register write seen by the bench at the raise of its request
    function void limit_write_start(logic [31:0] value);
      if (value[5:0] != 0) begin
        limit_pending = value[5:0];
        limit_writing = 1;
      end
    endfunction

    function void limit_write_done(logic [31:0] value, int ack_cycle);
      if (value[5:0] != 0) begin
        int previous;
        previous = limit;
        limit = value[5:0];
        limit_pending = previous;
        limit_window_end = ack_cycle;
        limit_writing = 0;
      end
    endfunction

    function void limit_settle(int cycle);
      if (limit_pending != 0 && !limit_writing && cycle > limit_window_end) limit_pending = 0;
    endfunction

    // stores held or recently gone, for searches and writes
    function stq_store find_store(int idx, int seq, int store_gen);
      stq_store s;
      s = by_idx[idx];
      if (s != null && s.seq == seq && s.gen == store_gen) return s;
      return null;
    endfunction

    function int held_position(stq_store s);
      foreach (held[k]) begin
        if (held[k] == s) return k;
      end
      return -1;
    endfunction

    // one cycle of transfers
    function void step(int cycle, cycle_t c);
      int old_tail_idx;
      int old_tail_seq;
      logic [SHADOW_W-1:0] kill_mask;
      stq_store made [$];

      now_cycle = cycle;
      tail_seq_prev = tail_seq;
      kill_hist[cycle % 16] = 0;
      release_hist[cycle % 16] = 0;
      old_tail_idx = tail_idx;
      old_tail_seq = tail_seq;
      kill_mask = '0;
      if (c.br && c.br_kill) kill_mask = c.br_res;

      if (c.br && $countones(c.br_res) != 1) fail("link", $sformatf("br_res %h is not one-hot", c.br_res));

      // allocation, with the same cycle's branch applied
      if (c.alloc == 2'b10) fail("link", "alloc_valid 2'b10");
      for (int lane = 0; lane < 2; lane++) begin
        if (c.alloc[lane] && (lane == 0 || c.alloc[0])) begin
          logic [SHADOW_W-1:0] sh;
          int idx;
          int seq;
          sh = lane == 0 ? c.shadow0 : c.shadow1;
          idx = idx_add(old_tail_idx, lane);
          seq = seq_add(old_tail_seq, lane);
          if ((sh & kill_mask) != '0) begin
            n_drop++;
            continue;
          end
          if (kill_mask != '0) fail("bench", "allocation beside a kill without the killed bit");
          if (by_idx[idx] != null) begin
            fail("alloc", $sformatf("allocation of idx %0d while it still holds seq %0d (queue overflow)", idx, by_idx[idx].seq));
          end
          begin
            stq_store s;
            s = new(serial, idx, seq, gen, sh, cycle);
            serial++;
            s.epoch = epoch;
            s.kills_at_alloc = kills;
            if (c.br && !c.br_kill) begin
              for (int b = 0; b < SHADOW_W; b++) begin
                if (c.br_res[b] && sh[b]) s.res_cycle[b] = cycle;
              end
            end
            by_idx[idx] = s;
            held.push_back(s);
            made.push_back(s);
            n_alloc++;
          end
        end
      end
      foreach (made[k]) made[k].allocs_at_alloc = n_alloc;
      if (c.alloc[0]) begin
        int count;
        count = c.alloc[1] ? 2 : 1;
        tail_idx = idx_add(old_tail_idx, count);
        tail_seq = seq_add(old_tail_seq, count);
      end
      occupancy_pre = held.size() + (c.alloc[0] ? (c.alloc[1] ? 2 : 1) : 0) - made.size();
      if (!(c.br && c.br_kill)) occupancy_pre = -1;

      // resolution and kill of stores already held
      if (c.br && !c.br_kill) begin
        n_resolve++;
        foreach (held[k]) begin
          for (int b = 0; b < SHADOW_W; b++) begin
            if (c.br_res[b] && held[k].shadow[b] && held[k].res_cycle[b] == NEVER) held[k].res_cycle[b] = cycle;
          end
        end
      end
      if (c.br && c.br_kill) begin
        int first;
        first = -1;
        n_kill++;
        kill_hist[cycle % 16] = 1;
        foreach (held[k]) begin
          if ((held[k].shadow_at(cycle - 1) & kill_mask) != '0) begin
            if (first < 0) first = k;
          end else if (first >= 0) begin
            fail("bench", $sformatf("kill leaves idx %0d valid behind killed stores", held[k].idx));
          end
        end
        if (first >= 0) begin
          if (held[first].idx != c.br_tail_idx || held[first].seq != c.br_tail_seq) begin
            fail("bench", $sformatf("kill tail %0d/%0d does not match first killed store %0d/%0d",
                                    c.br_tail_idx, c.br_tail_seq, held[first].idx, held[first].seq));
          end
          if (first < n_committed) fail("bench", "kill of a committed store");
          while (held.size() > first) begin
            stq_store s;
            s = held.pop_back();
            s.kill_cycle = cycle;
            by_idx[s.idx] = null;
            gone.push_back(s);
            killed.push_back(s);
          end
        end
        tail_idx = c.br_tail_idx;
        tail_seq = c.br_tail_seq;
        kill_tail_idx = c.br_tail_idx;
        kill_tail_seq = c.br_tail_seq;
        gen = (gen + 1) % (1 << GEN_W);
        kills++;
      end

      // the bench's own stimulus keeps clear of the write links' protocol errors
      if (c.sta[0] && c.sta[1] && c.sta_idx[0] == c.sta_idx[1]) fail("bench", "sta0 and sta1 name one idx");
      for (int p = 0; p < 2; p++) begin
        if (c.sta[p]) check_write_rule(c.sta_idx[p], c.sta_seq[p], c.sta_gen[p]);
        if (c.std[p]) check_write_rule(c.std_idx[p], c.std_seq[p], c.std_gen[p]);
      end
      if (c.ut) check_write_rule(c.ut_idx, c.ut_seq, c.ut_gen);

      // store-address writes
      for (int p = 0; p < 2; p++) begin
        if (c.sta[p]) begin
          stq_store s;
          s = find_store(c.sta_idx[p], c.sta_seq[p], c.sta_gen[p]);
          if (s != null && s.alloc_cycle > cycle - 2) fail("bench", "store-address write before cycle a+2");
          if (s != null && s.alive()) begin
            if (s.addr_cycle != NEVER) fail("bench", "second store-address write");
            s.addr_cycle = cycle;
            s.addr = c.sta_addr[p];
            s.mask = c.sta_mask[p];
            s.addr_taint = c.sta_taint[p];
            n_sta_land++;
          end else begin
            n_drop++;
          end
        end
      end

      // store-data writes
      for (int p = 0; p < 2; p++) begin
        if (c.std[p]) begin
          stq_store s;
          s = find_store(c.std_idx[p], c.std_seq[p], c.std_gen[p]);
          if (s != null && s.alloc_cycle > cycle - 2) fail("bench", "store-data write before cycle a+2");
          // the armed injection goes with the first write that transfers, port 0 first
          if (s != null && s.alive()) begin
            if (s.data_cycle != NEVER) fail("bench", "second store-data write");
            s.data_cycle = cycle;
            s.data_late = p == 1 && c.std[0] && (c.std_idx[0] % NUM_BANKS) == (c.std_idx[1] % NUM_BANKS);
            s.data = c.std_data[p];
            s.data_taint = c.std_taint[p];
            s.perr = inject;
            n_std_land++;
          end else begin
            n_drop++;
          end
          inject = '0;
        end
      end

      // untaint
      if (c.ut) begin
        stq_store s;
        s = find_store(c.ut_idx, c.ut_seq, c.ut_gen);
        if (s != null && s.alloc_cycle > cycle - 2) fail("bench", "untaint before cycle a+2");
        if (s != null && s.alive()) begin
          if (c.ut_addr && s.ua_cycle == NEVER) s.ua_cycle = cycle;
          if (c.ut_data && s.ud_cycle == NEVER) s.ud_cycle = cycle;
          n_ut_land++;
        end else begin
          n_drop++;
        end
      end

      // commit
      if (c.commit) begin
        if (n_committed + c.commit_cnt > held.size()) begin
          fail("bench", "commit passes the tail");
        end else begin
          for (int k = 0; k < c.commit_cnt; k++) begin
            stq_store s;
            s = held[n_committed + k];
            if (s.shadow_at(cycle - 1) != '0) fail("bench", "commit of a store under a branch");
            if (s.alloc_cycle >= cycle) fail("bench", "commit of a store allocated in the same cycle");
            s.commit_cycle = cycle;
          end
          n_committed += c.commit_cnt;
        end
      end

      // drain credit releases the oldest drained store
      if (c.credit) begin
        if (n_drained == 0) begin
          fail("bench", "credit with no drained store held");
        end else begin
          stq_store s;
          s = held.pop_front();
          s.release_cycle = cycle;
          by_idx[s.idx] = null;
          gone.push_back(s);
          n_drained--;
          n_committed--;
          n_release++;
          release_hist[cycle % 16] = 1;
          credit_total++;
        end
      end
      credit_total_at[cycle % 16] = credit_total;

      // drain output
      last_drained = null;
      if (c.drain) check_drain(cycle, c);
      limit_settle(cycle);
      if (n_drained + 1 > limit_low(cycle)) limit_full_cycle = cycle;

      // responses, then new searches
      check_responses(cycle, c);
      for (int lane = 0; lane < 2; lane++) begin
        if (c.ld[lane]) begin
          stq_search q;
          q = search(cycle, lane, c.ld_id[lane], c.ld_addr[lane], c.ld_mask[lane], c.ld_seq[lane]);
          pending[lane][(cycle + FWD_LATENCY) % 16] = q;
          n_search++;
        end
      end

      // forget what no search can see any more
      while (gone.size() > 0) begin
        stq_store s;
        int left;
        s = gone[0];
        left = s.kill_cycle != NEVER ? s.kill_cycle : s.release_cycle;
        if (left >= cycle - 4) break;
        void'(gone.pop_front());
      end
      while (killed.size() > 0 && kills - killed[0].kills_at_alloc >= 15) void'(killed.pop_front());
      while (killed.size() > 256) void'(killed.pop_front());
    endfunction

    // a write names an entry, and reaches its store within 15 kills and 1024 allocations
    function void check_write_rule(int idx, int seq, int store_gen);
      stq_store s;
      if (idx >= NUM_ENTRIES) begin
        fail("bench", $sformatf("write to idx %0d", idx));
        return;
      end
      s = find_store(idx, seq, store_gen);
      if (s == null) begin
        foreach (killed[k]) begin
          if (killed[k].idx == idx && killed[k].seq == seq && killed[k].gen == store_gen) s = killed[k];
        end
      end

      if (s != null && (kills - s.kills_at_alloc >= 15 || serial - s.serial >= 1024)) begin
        fail("bench", $sformatf("write of idx %0d seq %0d after 15 kills or 1024 allocations", idx, seq));
      end
    endfunction

    // the entry at the issue pointer, as the queue must drain it
    function void check_drain(int cycle, cycle_t c);
      stq_store s;
      int grant;
      grant = cycle - DRAIN_GRANT_TO_VALID;
      if (n_drained >= held.size()) begin
        fail("drain", $sformatf("drain of addr %h with no store left to drain", c.drain_addr));
        return;
      end
      s = held[n_drained];
      if (n_drained >= n_committed || s.commit_cycle > cycle - DRAIN_AFTER_COMMIT) begin
        fail("drain", $sformatf("drain of idx %0d seq %0d committed in cycle %0d", s.idx, s.seq, s.commit_cycle));
      end
      if (s.addr_cycle > cycle - DRAIN_AFTER_WRITE || s.data_cycle > cycle - (s.data_late ? DRAIN_AFTER_PAIR : DRAIN_AFTER_WRITE)) begin
        fail("drain", $sformatf("drain of idx %0d seq %0d too soon after its writes (address %0d, data %0d%s)", s.idx, s.seq,
                                s.addr_cycle, s.data_cycle, s.data_late ? " on port 1 of a pair" : ""));
      end
      if ((s.addr_taint && s.ua_cycle > cycle - DRAIN_AFTER_WRITE) || (s.data_taint && s.ud_cycle > cycle - DRAIN_AFTER_WRITE)) begin
        fail("drain", $sformatf("drain of idx %0d seq %0d too soon after its untaint (address %0d, data %0d)", s.idx, s.seq,
                                s.ua_cycle, s.ud_cycle));
      end
      if (c.drain_addr !== s.addr || c.drain_mask !== s.mask || c.drain_data !== s.data) begin
        fail("drain", $sformatf("idx %0d seq %0d: addr %h mask %h data %h, expected addr %h mask %h data %h",
                                s.idx, s.seq, c.drain_addr, c.drain_mask, c.drain_data, s.addr, s.mask, s.data));
      end
      if (c.drain_perr !== (s.perr != '0)) begin
        fail("drain", $sformatf("idx %0d drain_perr %b, expected %b", s.idx, c.drain_perr, s.perr != '0));
      end
      begin
        int earliest;
        earliest = s.commit_cycle + DRAIN_AFTER_COMMIT;
        if (s.addr_cycle + DRAIN_AFTER_WRITE > earliest) earliest = s.addr_cycle + DRAIN_AFTER_WRITE;
        if (s.data_cycle + (s.data_late ? DRAIN_AFTER_PAIR : DRAIN_AFTER_WRITE) > earliest) begin
          earliest = s.data_cycle + (s.data_late ? DRAIN_AFTER_PAIR : DRAIN_AFTER_WRITE);
        end
        if (s.addr_taint && s.ua_cycle + DRAIN_AFTER_WRITE > earliest) earliest = s.ua_cycle + DRAIN_AFTER_WRITE;
        if (s.data_taint && s.ud_cycle + DRAIN_AFTER_WRITE > earliest) earliest = s.ud_cycle + DRAIN_AFTER_WRITE;
        if (cycle == earliest) drains_earliest++;
      end

      if (drain_total - credit_total_at[(grant - CREDIT_TO_DECISION) % 16] >= limit_at(grant)) begin
        fail("credit", $sformatf("idx %0d issued with %0d drains outstanding against a limit of %0d", s.idx,
                                 drain_total - credit_total_at[(grant - CREDIT_TO_DECISION) % 16], limit_at(grant)));
      end
      s.drain_cycle = cycle;
      n_drained++;
      n_drain++;
      drain_total++;
      last_drain_cycle = cycle;
      last_drain_idx = s.idx;
      last_drained = s;
      if (s.perr != '0) log_event(cycle, 2, s.idx, lowest_bit(s.perr));
    endfunction

    // one parity error seen by the bench at cycle; events of one cycle arrive lowest source first
    int log_cycle = -1;

    function void log_event(int cycle, int source, int idx, int group);
      if (!log_valid) begin
        log_valid = 1;
        log_source = source;
        log_idx = idx;
        log_group = group;
        log_cycle = cycle;
      end else if (log_cycle == cycle) begin
        // several failures in the cycle that set the log: the lowest source fills it
        if (source < log_source) begin
          log_source = source;
          log_idx = idx;
          log_group = group;
        end
        log_overflow = 1;
      end else begin
        log_overflow = 1;
      end
      if (log_count < 255) log_count++;
    endfunction

    // legal outcomes of a search of cycle cycle
    function stq_search search(int cycle, int lane, logic [LD_ID_W-1:0] id, logic [ADDR_W-1:0] addr,
                               logic [MASK_W-1:0] mask, int seq);
      stq_search q;
      stq_store cand [$];
      int dists [$];
      int role [$];
      logic [LINE_W-1:0] line;
      bit open;

      q = new(cycle, lane, id, addr, mask, seq);
      line = addr[ADDR_W-1:LINE_LSB];

      // collect entries that may play a part, youngest first
      for (int pass = 0; pass < 2; pass++) begin
        int count;
        count = pass == 0 ? held.size() : gone.size();
        for (int k = 0; k < count; k++) begin
          stq_store s;
          int r;
          int d;
          s = pass == 0 ? held[k] : gone[k];
          if (s.alloc_cycle > cycle) continue;
          if (!seq_older(s.seq, seq)) continue;
          if (seen(s.addr_cycle, cycle) == 2 &&
              (s.addr[ADDR_W-1:LINE_LSB] != line || (s.mask & mask) == '0) &&
              !(s.addr_taint && seen(s.ua_cycle, cycle) != 2) &&
              seen(s.alloc_cycle, cycle) == 2) continue;
          r = s.roles(line, mask, cycle);
          if (r == (1 << ROLE_NONE)) continue;
          d = seq_dist(seq, s.seq);
          begin
            int at;
            at = dists.size();
            for (int j = 0; j < dists.size(); j++) begin
              if (d < dists[j]) begin
                at = j;
                break;
              end
            end
            cand.insert(at, s);
            dists.insert(at, d);
            role.insert(at, r);
          end
        end
      end

      open = 1;
      foreach (cand[k]) begin
        if (role[k] & (1 << ROLE_BLOCK)) q.wait_ok = 1;
        if (role[k] & (1 << ROLE_HIT)) q.hits.push_back(cand[k]);
        if (!(role[k] & (1 << ROLE_NONE))) begin
          open = 0;
          break;
        end
      end
      q.miss_ok = open;
      return q;
    endfunction

    // banks a lane's response may have taken at its grant
    function logic [NUM_BANKS-1:0] granted_banks(stq_search q, logic [1:0] status, logic [DATA_W-1:0] data);
      logic [NUM_BANKS-1:0] banks;
      banks = '0;
      if (q == null) return banks;
      foreach (q.hits[k]) begin
        stq_store s;
        s = q.hits[k];
        if (status == STATUS_HIT && s.perr == '0 && bytes_equal(data, s.data, q.mask)) banks[s.bank()] = 1'b1;
        if (status == STATUS_WAIT && s.perr != '0) banks[s.bank()] = 1'b1;
      end
      return banks;
    endfunction

    function void check_responses(int cycle, cycle_t c);
      stq_search q [2];
      logic [NUM_BANKS-1:0] banks [2];
      int definite [2];
      int drain_bank;

      drain_bank = c.drain ? last_drain_idx % NUM_BANKS : -1;
      for (int lane = 0; lane < 2; lane++) begin
        q[lane] = pending[lane][cycle % 16];
        pending[lane][cycle % 16] = null;
        if (q[lane] != null && q[lane].cycle != cycle - FWD_LATENCY) q[lane] = null;
        if (c.fwd[lane] && q[lane] == null) begin
          fail("fwd", $sformatf("fwd%0d_valid with no search %0d cycles before (id %0d)", lane, FWD_LATENCY, c.fwd_id[lane]));
        end
        if (!c.fwd[lane] && q[lane] != null) begin
          fail("fwd", $sformatf("no response %0d cycles after %s", FWD_LATENCY, q[lane].show()));
          q[lane] = null;
        end
        if (!c.fwd[lane]) q[lane] = null;
        banks[lane] = granted_banks(q[lane], c.fwd_status[lane], c.fwd_data[lane]);
        definite[lane] = -1;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (banks[lane][b]) definite[lane] = definite[lane] == -1 ? b : -2;
        end
      end

      // one read per bank and cycle
      if (definite[0] >= 0 && definite[0] == definite[1]) fail("grant", $sformatf("both search lanes read bank %0d", definite[0]));
      for (int lane = 0; lane < 2; lane++) begin
        if (definite[lane] >= 0 && definite[lane] == drain_bank) begin
          fail("grant", $sformatf("search lane %0d and the drain read bank %0d", lane, drain_bank));
        end
      end

      check_drain_grant(cycle, c, banks);

      for (int lane = 0; lane < 2; lane++) begin
        stq_search s;
        logic [1:0] status;
        bit ok;
        s = q[lane];
        if (s == null) continue;
        status = c.fwd_status[lane];
        if (^status === 1'bx) begin
          fail("fwd", $sformatf("unknown status for %s", s.show()));
          continue;
        end
        n_status[status]++;
        s.answered = 1;
        s.status = status;
        s.data = c.fwd_data[lane];
        if (c.fwd_id[lane] !== s.id) fail("fwd", $sformatf("id %0d, expected %s", c.fwd_id[lane], s.show()));
        if (FWD_LATENCY > fwd_latency_max) fwd_latency_max = FWD_LATENCY;
        ok = 0;
        case (status)
          STATUS_MISS: ok = s.miss_ok;
          STATUS_WAIT: begin
            ok = s.wait_ok;
            foreach (s.hits[k]) if (s.hits[k].perr != '0) ok = 1;
          end
          STATUS_HIT: begin
            foreach (s.hits[k]) begin
              if (s.hits[k].perr == '0 && bytes_equal(c.fwd_data[lane], s.hits[k].data, s.mask)) ok = 1;
            end
          end
          STATUS_RETRY: begin
            foreach (s.hits[k]) begin
              int b;
              b = s.hits[k].bank();
              if (b == drain_bank || banks[1 - lane][b]) ok = 1;
            end
          end
        endcase
        if (!ok) begin
          string names [4];
          names[0] = "MISS";
          names[1] = "HIT";
          names[2] = "WAIT";
          names[3] = "RETRY";
          fail("fwd", $sformatf("status %s data %h for %s", names[status], c.fwd_data[lane], s.show()));
        end

        // a parity error on a forward is logged
        if (status == STATUS_WAIT) begin
          int perr_count;
          stq_store bad;
          perr_count = 0;
          foreach (s.hits[k]) begin
            if (s.hits[k].perr != '0) begin
              perr_count++;
              bad = s.hits[k];
            end
          end
          if (perr_count == 1 && !s.wait_ok) log_event(cycle, lane, bad.idx, lowest_bit(bad.perr));
          else if (perr_count > 0) log_known = 0;
        end

        // a requester under contention is served within three cycles
        if (status == STATUS_RETRY) begin
          int b;
          b = -1;
          foreach (s.hits[k]) b = (b == -1 || b == s.hits[k].bank()) ? s.hits[k].bank() : -2;
          if (b >= 0 && b == retry_bank[lane] && retry_last[lane] == cycle - 1) retry_run[lane]++;
          else retry_run[lane] = 1;
          retry_bank[lane] = b;
          retry_last[lane] = cycle;
          if (retry_run[lane] >= 3) fail("grant", $sformatf("search lane %0d lost bank %0d three cycles in a row", lane, b));
        end else begin
          retry_run[lane] = 0;
        end
      end
    endfunction

    // A drain that surely wants its bank at grant cycle g: the last of its store's conditions came in time for the
    // decision of g, a credit is surely free, and no register write of the limit is near. Then the bank is granted to
    // the drain or to a lane in g, and the drain does not lose three cycles in a row.
    function void check_drain_grant(int cycle, cycle_t c, logic [NUM_BANKS-1:0] banks [2]);
      stq_store s;
      int grant;
      int b;
      grant = cycle - DRAIN_GRANT_TO_VALID;
      if (c.drain || grant - reset_cycle < 16) begin
        drain_lost = 0;
        return;
      end
      if (n_drained >= n_committed) begin
        drain_lost = 0;
        return;
      end
      s = held[n_drained];
      if (!drain_asks(s, grant) || drain_total - credit_total_at[(grant - CREDIT_TO_DECISION) % 16] >= limit_low(grant) || limit_writing ||
          grant <= limit_window_end + 2) begin
        drain_lost = 0;
        return;
      end
      b = s.bank();
      drain_checked++;
      if (!banks[0][b] && !banks[1][b]) begin
        fail("grant", $sformatf("drain of idx %0d wanted bank %0d in cycle %0d and nobody read it", s.idx, b, grant));
        drain_lost = 0;
        return;
      end
      drain_lost++;
      if (drain_lost >= 3) begin
        fail("grant", $sformatf("drain of idx %0d lost bank %0d three cycles in a row", s.idx, b));
        drain_lost = 0;
      end
    endfunction

    // the issue decision of cycle g asks for store s: its last condition came early enough
    function bit drain_asks(stq_store s, int g);
      int first;
      first = g + DRAIN_GRANT_TO_VALID;
      if (s.commit_cycle > first - DRAIN_AFTER_COMMIT) return 0;
      if (s.addr_cycle > first - DRAIN_AFTER_WRITE) return 0;
      if (s.data_cycle > first - (s.data_late ? DRAIN_AFTER_PAIR : DRAIN_AFTER_WRITE)) return 0;
      if (s.addr_taint && s.ua_cycle > first - DRAIN_AFTER_WRITE) return 0;
      if (s.data_taint && s.ud_cycle > first - DRAIN_AFTER_WRITE) return 0;
      return 1;
    endfunction

    // the next store to drain, if it has been drain-ready for a while
    function bit drain_waiting(int cycle, int settle);
      stq_store s;
      if (n_drained >= n_committed) return 0;
      s = held[n_drained];
      if (s.commit_cycle > cycle - settle) return 0;
      if (s.addr_cycle > cycle - settle || s.data_cycle > cycle - settle) return 0;
      if (s.addr_taint && s.ua_cycle > cycle - settle) return 0;
      if (s.data_taint && s.ud_cycle > cycle - settle) return 0;
      if (n_drained + 1 > limit) return 0;
      if (limit_pending != 0) return 0;
      if (limit_full_cycle > cycle - settle) return 0;
      return 1;
    endfunction

    // free entries, counting releases of the last lag cycles as not yet done
    function int free_lagged(int cycle, int lag);
      int count;
      count = NUM_ENTRIES - held.size();
      for (int k = 0; k < lag; k++) count -= release_hist[(cycle - k + 16) % 16];
      return count;
    endfunction

    function bit kill_within(int cycle, int span);
      for (int k = 0; k < span; k++) begin
        if (kill_hist[(cycle - k + 16) % 16]) return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
