`timescale 1ns/1ps

// Self-checking testbench of stq_top against the reference model in stq_model_pkg
module stq_top_tb;

  import stq_pkg::*;
  import stq_model_pkg::*;

  // engine load modes
  localparam int LD_OFF = 0;
  localparam int LD_RANDOM = 1;
  localparam int LD_TARGET = 2;
  localparam int LD_WORKLOAD = 3;
  localparam int LD_BANK = 4;

  // links for the first access after reset
  localparam int LINK_LD0 = 0;
  localparam int LINK_LD1 = 1;
  localparam int LINK_ALLOC = 2;
  localparam int LINK_STA0 = 3;
  localparam int LINK_STA1 = 4;
  localparam int LINK_STD0 = 5;
  localparam int LINK_STD1 = 6;
  localparam int LINK_BR = 7;
  localparam int LINK_UT = 8;
  localparam int LINK_COMMIT = 9;
  localparam int LINKS = 10;

  // clocks and reset
  real period_ns = 1.111;
  real rp_period_ns = 10.0;
  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // search links
  logic ld0_valid = 1'b0;
  wire ld0_ready;
  logic [ADDR_W-1:0] ld0_addr = '0;
  logic [MASK_W-1:0] ld0_mask = '0;
  logic [SEQ_W-1:0] ld0_seq = '0;
  logic [LD_ID_W-1:0] ld0_id = '0;
  logic ld1_valid = 1'b0;
  wire ld1_ready;
  logic [ADDR_W-1:0] ld1_addr = '0;
  logic [MASK_W-1:0] ld1_mask = '0;
  logic [SEQ_W-1:0] ld1_seq = '0;
  logic [LD_ID_W-1:0] ld1_id = '0;
  wire fwd0_valid;
  wire [LD_ID_W-1:0] fwd0_id;
  wire [1:0] fwd0_status;
  wire [DATA_W-1:0] fwd0_data;
  wire fwd1_valid;
  wire [LD_ID_W-1:0] fwd1_id;
  wire [1:0] fwd1_status;
  wire [DATA_W-1:0] fwd1_data;

  // allocation
  logic [1:0] alloc_valid = 2'b00;
  logic [SHADOW_W-1:0] alloc_shadow0 = '0;
  logic [SHADOW_W-1:0] alloc_shadow1 = '0;
  wire alloc_ready;
  wire [IDX_W-1:0] alloc_idx;
  wire [SEQ_W-1:0] alloc_seq;
  wire [GEN_W-1:0] alloc_gen;

  // store address and data
  logic sta0_valid = 1'b0;
  wire sta0_ready;
  logic [IDX_W-1:0] sta0_idx = '0;
  logic [SEQ_W-1:0] sta0_seq = '0;
  logic [GEN_W-1:0] sta0_gen = '0;
  logic [ADDR_W-1:0] sta0_addr = '0;
  logic [MASK_W-1:0] sta0_mask = '0;
  logic sta0_taint = 1'b0;
  logic sta1_valid = 1'b0;
  wire sta1_ready;
  logic [IDX_W-1:0] sta1_idx = '0;
  logic [SEQ_W-1:0] sta1_seq = '0;
  logic [GEN_W-1:0] sta1_gen = '0;
  logic [ADDR_W-1:0] sta1_addr = '0;
  logic [MASK_W-1:0] sta1_mask = '0;
  logic sta1_taint = 1'b0;
  logic std0_valid = 1'b0;
  wire std0_ready;
  logic [IDX_W-1:0] std0_idx = '0;
  logic [SEQ_W-1:0] std0_seq = '0;
  logic [GEN_W-1:0] std0_gen = '0;
  logic [DATA_W-1:0] std0_data = '0;
  logic std0_taint = 1'b0;
  logic std1_valid = 1'b0;
  wire std1_ready;
  logic [IDX_W-1:0] std1_idx = '0;
  logic [SEQ_W-1:0] std1_seq = '0;
  logic [GEN_W-1:0] std1_gen = '0;
  logic [DATA_W-1:0] std1_data = '0;
  logic std1_taint = 1'b0;

  // drain
  wire drain_valid;
  wire [ADDR_W-1:0] drain_addr;
  wire [MASK_W-1:0] drain_mask;
  wire [DATA_W-1:0] drain_data;
  wire drain_perr;
  logic drain_credit = 1'b0;

  // branch, untaint, commit
  logic br_valid = 1'b0;
  wire br_ready;
  logic [SHADOW_W-1:0] br_res = '0;
  logic br_kill = 1'b0;
  logic [IDX_W-1:0] br_tail_idx = '0;
  logic [SEQ_W-1:0] br_tail_seq = '0;
  logic untaint_valid = 1'b0;
  wire untaint_ready;
  logic [IDX_W-1:0] untaint_idx = '0;
  logic [SEQ_W-1:0] untaint_seq = '0;
  logic [GEN_W-1:0] untaint_gen = '0;
  logic untaint_addr = 1'b0;
  logic untaint_data = 1'b0;
  logic commit_valid = 1'b0;
  wire commit_ready;
  logic [1:0] commit_cnt = 2'd0;

  // register port
  logic rp_req = 1'b0;
  logic rp_we = 1'b0;
  logic [3:0] rp_addr = 4'd0;
  logic [31:0] rp_wdata = '0;
  wire rp_ack;
  wire [31:0] rp_rdata;

  stq_top dut (.*);

  // reference model and run state
  stq_model model;
  string test_name = "random";
  bit trace_on = 0;
  int seed = 1;
  int cycle = 0;
  bit checks_on = 0;
  bit engine_on = 0;
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit rst_release_soon = 0;
  int resets_done = 0;

  // ready tracking
  bit up [LINKS];
  bit std_bubble = 0;

  // handles of what the engine drives this cycle
  stq_store drv_sta [2];
  stq_store drv_std [2];
  stq_store drv_ut;
  bit drv_ut_addr;
  bit drv_ut_data;

  // +break_rule=NAME breaks one stimulus rule on purpose, so that its checker is seen to fail the run:
  // reset_write and reset_credit in the reset run, branch_tail in the kill run, untaint_limit in the writes run
  string break_rule = "";

  // stores held at a reset whose writes a broken sending unit keeps (break_rule reset_write only)
  stq_store kept [$];

  // offers while ready is low, which take nothing; the allocation outputs of the cycle of such an offer
  bit offer_alloc_low = 0;
  bit offer_std_low = 0;
  int offers_low_alloc = 0;
  int offers_low_std = 0;
  int p_offer_low = 0;
  bit low_offer_seen = 0;
  logic [IDX_W-1:0] low_offer_idx;
  logic [SEQ_W-1:0] low_offer_seq;
  logic [GEN_W-1:0] low_offer_gen;
  int low_offers_checked = 0;

  // load latency and figures
  int ld_fifo [2][$];
  int ld_id_next [2];
  int win_start = -1;
  int win_end = -1;
  int win_drains = 0;
  int win_searches = 0;
  int lat_max = 0;
  int hit_count = 0;

  // first access after reset
  bit first_pending [LINKS];
  bit first_mode = 0;
  int first_done = 0;
  bit first_lane [2];
  bit first_resolve = 0;

  // model STATUS of every cycle, for reads under traffic
  // the queue's occupancy is tail - release of one cycle, and its release lags the credit by a cycle
  logic [31:0] status_hist [65536];
  int occupancy_alt [65536];
  int release_at [65536];
  int rp_req_cycle = 0;
  int rp_ack_cycle = 0;
  int last_credit_cycle = -100;
  bit check_credit_gap = 0;
  int credit_gaps = 0;

  // output snapshot for the flop-output check
  logic [1023:0] snap;
  int snap_cycle = -1;

  // engine knobs
  int p_alloc = 0;
  int p_two = 50;
  int p_dispatch = 0;
  int p_resolve = 0;
  int p_kill = 0;
  int p_commit = 0;
  bit commit_needs_writes = 1;
  int p_late = 0;
  int p_bogus = 0;
  int p_pool = 50;
  int p_taint = 50;
  int p_full_mask = 30;
  int sta_min = 2;
  int sta_max = 7;
  int std_min = 2;
  int std_max = 7;
  int ut_min = -2;
  int ut_max = 4;
  int p_split_untaint = 30;
  int ld_mode = LD_OFF;
  int p_load = 0;

  // write ports the engine may use
  logic [1:0] sta_ports = 2'b11;
  logic [1:0] std_ports = 2'b11;

  bit auto_plan = 1;
  stq_store ld_target [2];
  int ld_bank = 0;

  // engine requests for the next cycle
  logic [1:0] rq_alloc = 2'b00;
  int rq_dispatch = -1;
  int rq_br = 0;
  int rq_br_tag = -1;
  int rq_commit = -1;
  bit rq_ld [2];
  logic [ADDR_W-1:0] rq_ld_addr [2];
  logic [MASK_W-1:0] rq_ld_mask [2];
  int rq_ld_seq [2];
  bit rq_sta_raw [2];
  int rq_sta_idx [2];
  int rq_sta_seq [2];
  int rq_sta_gen [2];
  logic [ADDR_W-1:0] rq_sta_addr [2];
  bit rq_std_raw [2];
  int rq_std_idx [2];
  int rq_std_seq [2];
  int rq_std_gen [2];
  bit rq_ut_raw = 0;
  int rq_ut_idx;
  int rq_ut_seq;
  int rq_ut_gen;
  stq_store rq_ut_store = null;

  // branches in flight, oldest first
  typedef struct {
    int tag;
    int tail_idx;
    int tail_seq;
    int dispatch_cycle;
  } branch_t;
  branch_t branches [$];
  int last_dispatch_tag = -1;
  int want_tag = -1;

  // L1 cache model; each credit owed keeps its store
  int cache_q [$];
  stq_store cache_s [$];
  stq_store credit_store = null;
  stq_store stale_credit = null;
  int cache_last = 0;
  bit cache_fixed = 0;
  int cache_lat = 4;
  int cache_lat_min = 1;
  int cache_lat_max = 12;
  bit cache_hold = 0;

  // register port state
  int rp_state = 0;
  int rp_accesses = 0;
  logic [LINE_W-1:0] pool [8];
  int line_serial = 1;

  // ------------------------------------------------------------------
  // random values and addresses

  function automatic int rnd(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [DATA_W-1:0] rnd_data();
    logic [DATA_W-1:0] value;
    for (int k = 0; k < DATA_W / 32; k++) value[32*k +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [MASK_W-1:0] rnd_mask(int full_percent);
    logic [MASK_W-1:0] value;
    int kind;
    kind = rnd(0, 99);
    if (kind < full_percent) return '1;
    if (kind < full_percent + (100 - full_percent) / 2) begin
      int size;
      int start;
      size = 1 << rnd(0, 4);
      start = rnd(0, MASK_W / size - 1) * size;
      value = '0;
      for (int k = 0; k < size; k++) value[start + k] = 1'b1;
      return value;
    end
    value = $urandom;
    if (value == '0) value[rnd(0, MASK_W - 1)] = 1'b1;
    return value;
  endfunction

  // a nonzero part of a mask
  function automatic logic [MASK_W-1:0] sub_mask(logic [MASK_W-1:0] mask);
    logic [MASK_W-1:0] value;
    value = mask & $urandom;
    if (value == '0) value = mask;
    return value;
  endfunction

  function automatic logic [ADDR_W-1:0] line_addr(logic [LINE_W-1:0] line);
    logic [ADDR_W-1:0] value;
    value = {line, 5'(rnd(0, 31))};
    return value;
  endfunction

  function automatic logic [LINE_W-1:0] unique_line();
    line_serial++;
    return LINE_W'(line_serial) * LINE_W'(64'h9e3779b1) ^ LINE_W'(64'h5a5a_0000_0000);
  endfunction

  function automatic string onoff(bit value);
    return value ? "1" : "0";
  endfunction

  // ------------------------------------------------------------------
  // clocks

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(real'(rnd(100, 9900)) / 1000.0);
        forever begin
          #(rp_period_ns / 2.0);
          rp_clk = ~rp_clk;
        end
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // monitor: every transfer of the cycle, sampled at the rising edge

  always @(posedge clk) monitor();

  task automatic monitor();
    cycle_t c;
    cycle++;
    now_cycle = cycle;

    if (rst_n !== 1'b1) begin
      if (rst_low_edges == 0) reset_begins();
      rst_low_edges++;
      rst_high_edges = 0;
      // the domain resets at the 3rd or 4th edge after the fall
      if (rst_low_edges >= 5) begin
        checks_on = 1;
        check_quiet();
      end
      return;
    end
    rst_low_edges = 0;
    rst_high_edges++;
    if (!checks_on) return;

    check_readies();
    check_flop_outputs();

    // allocation outputs show the tail and gen, except in the cycle after a kill
    if (up[LINK_ALLOC] && !model.kill_within(cycle - 1, 1)) begin
      if (alloc_idx !== IDX_W'(model.tail_idx) || alloc_seq !== SEQ_W'(model.tail_seq) || alloc_gen !== GEN_W'(model.gen)) begin
        fail("alloc", $sformatf("alloc idx/seq/gen %0d/%0d/%0d, expected %0d/%0d/%0d", alloc_idx, alloc_seq, alloc_gen,
                                model.tail_idx, model.tail_seq, model.gen));
      end
    end

    // A store's seq and idx agree in their low six bits (192 and 1024 are both multiples of 64), so every
    // search result that a bank gives the hub has the bank's number in the low bits of its seq.
    if (up[LINK_ALLOC] && !model.kill_within(cycle - 1, 1) && alloc_seq[5:0] !== alloc_idx[5:0]) begin
      fail("alloc", $sformatf("alloc_seq %0d and alloc_idx %0d differ in their low six bits", alloc_seq, alloc_idx));
    end
    if (br_valid && br_ready === 1'b1 && br_kill && br_tail_seq[5:0] != br_tail_idx[5:0]) begin
      fail("stimulus", $sformatf("kill with br_tail_seq %0d and br_tail_idx %0d apart in their low six bits", br_tail_seq, br_tail_idx));
    end

    c.br = br_valid && br_ready === 1'b1;
    c.br_kill = br_kill;
    c.br_res = br_res;
    c.br_tail_idx = br_tail_idx;
    c.br_tail_seq = br_tail_seq;
    c.alloc = alloc_ready === 1'b1 ? alloc_valid : 2'b00;
    c.shadow0 = alloc_shadow0;
    c.shadow1 = alloc_shadow1;

    // An offer while alloc_ready is low takes nothing: the tail and gen hold into the next cycle, unless a kill of
    // the cycle before the offer restores the tail at its end.
    if (low_offer_seen && !model.kill_within(cycle - 2, 1)) begin
      low_offers_checked++;
      if (alloc_idx !== low_offer_idx || alloc_seq !== low_offer_seq || alloc_gen !== low_offer_gen) begin
        fail("alloc", $sformatf("offer while alloc_ready was low moved alloc idx/seq/gen from %0d/%0d/%0d to %0d/%0d/%0d",
                                low_offer_idx, low_offer_seq, low_offer_gen, alloc_idx, alloc_seq, alloc_gen));
      end
    end
    low_offer_seen = alloc_valid != 2'b00 && alloc_ready === 1'b0;
    low_offer_idx = alloc_idx;
    low_offer_seq = alloc_seq;
    low_offer_gen = alloc_gen;
    if (low_offer_seen) offers_low_alloc++;
    offers_low_std += int'(std0_valid && std0_ready !== 1'b1) + int'(std1_valid && std1_ready !== 1'b1);
    c.sta[0] = sta0_valid && sta0_ready === 1'b1;
    c.sta_idx[0] = sta0_idx;
    c.sta_seq[0] = sta0_seq;
    c.sta_gen[0] = sta0_gen;
    c.sta_addr[0] = sta0_addr;
    c.sta_mask[0] = sta0_mask;
    c.sta_taint[0] = sta0_taint;
    c.sta[1] = sta1_valid && sta1_ready === 1'b1;
    c.sta_idx[1] = sta1_idx;
    c.sta_seq[1] = sta1_seq;
    c.sta_gen[1] = sta1_gen;
    c.sta_addr[1] = sta1_addr;
    c.sta_mask[1] = sta1_mask;
    c.sta_taint[1] = sta1_taint;
    c.std[0] = std0_valid && std0_ready === 1'b1;
    c.std_idx[0] = std0_idx;
    c.std_seq[0] = std0_seq;
    c.std_gen[0] = std0_gen;
    c.std_data[0] = std0_data;
    c.std_taint[0] = std0_taint;
    c.std[1] = std1_valid && std1_ready === 1'b1;
    c.std_idx[1] = std1_idx;
    c.std_seq[1] = std1_seq;
    c.std_gen[1] = std1_gen;
    c.std_data[1] = std1_data;
    c.std_taint[1] = std1_taint;
    c.ut = untaint_valid && untaint_ready === 1'b1;
    c.ut_idx = untaint_idx;
    c.ut_seq = untaint_seq;
    c.ut_gen = untaint_gen;
    c.ut_addr = untaint_addr;
    c.ut_data = untaint_data;
    c.commit = commit_valid && commit_ready === 1'b1;
    c.commit_cnt = commit_cnt;
    c.credit = drain_credit;
    c.drain = drain_valid === 1'b1;
    c.drain_addr = drain_addr;
    c.drain_mask = drain_mask;
    c.drain_data = drain_data;
    c.drain_perr = drain_perr;
    c.ld[0] = ld0_valid && ld0_ready === 1'b1;
    c.ld_addr[0] = ld0_addr;
    c.ld_mask[0] = ld0_mask;
    c.ld_seq[0] = ld0_seq;
    c.ld_id[0] = ld0_id;
    c.ld[1] = ld1_valid && ld1_ready === 1'b1;
    c.ld_addr[1] = ld1_addr;
    c.ld_mask[1] = ld1_mask;
    c.ld_seq[1] = ld1_seq;
    c.ld_id[1] = ld1_id;
    c.fwd[0] = fwd0_valid === 1'b1;
    c.fwd_id[0] = fwd0_id;
    c.fwd_status[0] = fwd0_status;
    c.fwd_data[0] = fwd0_data;
    c.fwd[1] = fwd1_valid === 1'b1;
    c.fwd_id[1] = fwd1_id;
    c.fwd_status[1] = fwd1_status;
    c.fwd_data[1] = fwd1_data;
    if (fwd0_valid === 1'bx || fwd1_valid === 1'bx || drain_valid === 1'bx) fail("x", "unknown valid output");

    // stimulus rules, judged by the store that each write or credit was sent for
    for (int p = 0; p < 2; p++) begin
      if (c.sta[p] && drv_sta[p] != null) check_sender(drv_sta[p], $sformatf("sta%0d", p));
      if (c.std[p] && drv_std[p] != null) check_sender(drv_std[p], $sformatf("std%0d", p));
    end
    if (c.ut && drv_ut != null) check_sender(drv_ut, "untaint");
    if (c.credit && credit_store != null && credit_store.epoch != model.epoch) begin
      fail("stimulus", $sformatf("credit after a reset for idx %0d seq %0d, drained before it", credit_store.idx, credit_store.seq));
    end

    // sent flags of the bench's plans
    for (int p = 0; p < 2; p++) begin
      if (c.sta[p] && drv_sta[p] != null) drv_sta[p].sta_sent = 1;
      if (c.std[p] && drv_std[p] != null) drv_std[p].std_sent = 1;
    end
    if (c.ut && drv_ut != null) begin
      if (drv_ut_addr) drv_ut.ua_sent = 1;
      if (drv_ut_data) drv_ut.ud_sent = 1;
    end

    // one bubble after two same-bank data writes
    std_bubble = c.std[0] && c.std[1] && (c.std_idx[0] % NUM_BANKS) == (c.std_idx[1] % NUM_BANKS);

    // with a limit of 1, a credit frees the next ready store onto drain_valid DRAIN_AFTER_CREDIT cycles later
    if (check_credit_gap && c.drain && model.limit == 1 && model.limit_pending == 0 && model.n_drained == 0 &&
        model.held.size() > 0) begin
      stq_store next;
      int settled;
      next = model.held[0];
      settled = last_credit_cycle - DRAIN_AFTER_CREDIT;
      if (next.commit_cycle <= settled && next.addr_cycle <= settled && next.data_cycle <= settled &&
          (!next.addr_taint || next.ua_cycle <= settled) && (!next.data_taint || next.ud_cycle <= settled)) begin
        credit_gaps++;
        if (cycle != last_credit_cycle + DRAIN_AFTER_CREDIT) begin
          fail("credit", $sformatf("drain %0d cycles after the credit that freed it, expected %0d", cycle - last_credit_cycle,
                                   DRAIN_AFTER_CREDIT));
        end
      end
    end

    // +trace prints the transfers of every cycle
    if (trace_on) begin
      $display("trace %0d: alloc %b shadow %h %h ready %b idx %0d | br %b kill %b res %h tail %0d/%0d | model tail %0d/%0d held %0d",
               cycle, c.alloc, c.shadow0, c.shadow1, alloc_ready, alloc_idx, c.br, c.br_kill, c.br_res, c.br_tail_idx, c.br_tail_seq,
               model.tail_idx, model.tail_seq, model.held.size());
      $display("trace %0d: commit %b %0d | credit %b drain %b | fwd %b%b status %0d %0d | outstanding %0d limit %0d | rp req %b ack %b",
               cycle, c.commit, c.commit_cnt, c.credit, c.drain, c.fwd[0], c.fwd[1], c.fwd_status[0], c.fwd_status[1],
               model.n_drained, model.limit, rp_req, rp_ack);
    end
    model.step(cycle, c);
    status_hist[cycle % 65536] = model.status_word();
    occupancy_alt[cycle % 65536] = model.occupancy_pre;
    release_at[cycle % 65536] = c.credit ? 1 : 0;
    if (c.credit) last_credit_cycle = cycle;

    // L1 cache: credits in drain order
    if (c.drain && model.last_drained != null) begin
      int lat;
      int at;
      if (model.last_drained.credit_delay >= 0) lat = model.last_drained.credit_delay;
      else if (cache_fixed) lat = cache_lat;
      else lat = rnd(cache_lat_min, cache_lat_max);
      at = cycle + lat;
      if (at <= cache_last) at = cache_last + 1;
      cache_last = at;
      cache_q.push_back(at);
      cache_s.push_back(model.last_drained);
    end

    // latency and figures
    for (int lane = 0; lane < 2; lane++) begin
      if (c.ld[lane]) ld_fifo[lane].push_back(cycle);
      if (c.fwd[lane]) begin
        if (ld_fifo[lane].size() == 0) begin
          fail("fwd", $sformatf("fwd%0d_valid with no search outstanding", lane));
        end else begin
          int from;
          from = ld_fifo[lane].pop_front();
          if (from >= win_start && from < win_end && cycle - from > lat_max) lat_max = cycle - from;
          if (win_start < 0 && cycle - from > lat_max) lat_max = cycle - from;
          if (c.fwd_status[lane] == STATUS_HIT) hit_count++;
        end
      end
    end
    if (cycle >= win_start && cycle < win_end) begin
      if (c.drain) win_drains++;
      win_searches += int'(c.ld[0]) + int'(c.ld[1]);
    end
    if (error_count >= MAX_ERRORS) finish_run();
  endtask

  // everything that a reset clears, on the bench's side. The sending units drop every write they hold: the
  // held and killed stores leave the model here, and the driver takes writes from nowhere else.
  task automatic reset_begins();
    if (break_rule == "reset_write") begin
      foreach (model.held[k]) kept.push_back(model.held[k]);
    end
    model.reset(cycle);
    branches.delete();
    cache_cancel();
    for (int lane = 0; lane < 2; lane++) begin
      ld_fifo[lane].delete();
      drv_sta[lane] = null;
      drv_std[lane] = null;
      ld_target[lane] = null;
      rq_ld[lane] = 0;
      rq_sta_raw[lane] = 0;
      rq_std_raw[lane] = 0;
    end
    drv_ut = null;
    low_offer_seen = 0;
    rq_alloc = 2'b00;
    rq_dispatch = -1;
    rq_br = 0;
    rq_commit = -1;
    rq_ut_raw = 0;
    std_bubble = 0;
    for (int k = 0; k < LINKS; k++) begin
      up[k] = 0;
      first_pending[k] = first_mode;
    end
  endtask

  // while in reset, every ready and valid output is low
  task automatic check_quiet();
    if (ld0_ready !== 1'b0 || ld1_ready !== 1'b0 || alloc_ready !== 1'b0 || sta0_ready !== 1'b0 || sta1_ready !== 1'b0 ||
        std0_ready !== 1'b0 || std1_ready !== 1'b0 || br_ready !== 1'b0 || untaint_ready !== 1'b0 || commit_ready !== 1'b0) begin
      fail("reset", $sformatf("ready high in reset: ld %b%b alloc %b sta %b%b std %b%b br %b untaint %b commit %b",
                              ld0_ready, ld1_ready, alloc_ready, sta0_ready, sta1_ready, std0_ready, std1_ready,
                              br_ready, untaint_ready, commit_ready));
    end
    if (fwd0_valid !== 1'b0 || fwd1_valid !== 1'b0 || drain_valid !== 1'b0) begin
      fail("reset", $sformatf("valid high in reset: fwd %b%b drain %b", fwd0_valid, fwd1_valid, drain_valid));
    end
  endtask

  function automatic logic link_ready(int link);
    case (link)
      LINK_LD0: return ld0_ready;
      LINK_LD1: return ld1_ready;
      LINK_ALLOC: return alloc_ready;
      LINK_STA0: return sta0_ready;
      LINK_STA1: return sta1_ready;
      LINK_STD0: return std0_ready;
      LINK_STD1: return std1_ready;
      LINK_BR: return br_ready;
      LINK_UT: return untaint_ready;
      default: return commit_ready;
    endcase
  endfunction

  function automatic string link_name(int link);
    case (link)
      LINK_LD0: return "ld0_ready";
      LINK_LD1: return "ld1_ready";
      LINK_ALLOC: return "alloc_ready";
      LINK_STA0: return "sta0_ready";
      LINK_STA1: return "sta1_ready";
      LINK_STD0: return "std0_ready";
      LINK_STD1: return "std1_ready";
      LINK_BR: return "br_ready";
      LINK_UT: return "untaint_ready";
      default: return "commit_ready";
    endcase
  endfunction

  // ready rules out of reset
  task automatic check_readies();
    if (!up[0]) begin
      int count;
      count = 0;
      for (int k = 0; k < LINKS; k++) count += int'(link_ready(k) === 1'b1);
      if (count > 0 && count < LINKS) fail("reset", "readies did not rise together after reset");
      if (count > 0 && (rst_high_edges < 4 || rst_high_edges > 5)) begin
        fail("reset", $sformatf("readies rose at edge %0d after the reset ended, not the 3rd or 4th", rst_high_edges - 1));
      end
      if (count == 0 && rst_high_edges > 5) fail("reset", "readies still low 5 edges after the reset ended");
    end
    for (int k = 0; k < LINKS; k++) begin
      logic r;
      r = link_ready(k);
      if (!up[k]) begin
        if (r === 1'b1) up[k] = 1;
        else if (r !== 1'b0) fail("x", $sformatf("%s unknown after reset", link_name(k)));
        continue;
      end
      if (r !== 1'b0 && r !== 1'b1) begin
        fail("x", $sformatf("%s unknown", link_name(k)));
        continue;
      end
      case (k)
        LINK_STD0, LINK_STD1: begin
          if (r !== !std_bubble) begin
            fail("std", $sformatf("%s %b, expected %b (bubble after a same-bank pair: %b)", link_name(k), r, !std_bubble, std_bubble));
          end
        end
        LINK_ALLOC: begin
          // a release counts as free one to three cycles after its credit
          int free_now;
          free_now = NUM_ENTRIES - model.occupancy();
          if (model.kill_within(cycle - 1, 1)) begin
            if (r === 1'b1) fail("alloc", "alloc_ready high in the cycle after a kill");
          end else begin
            if (r === 1'b1 && free_now < 2) fail("alloc", $sformatf("alloc_ready high with %0d entries free", free_now));
            if (r === 1'b0 && model.free_lagged(cycle - 1, 2) >= 2) begin
              fail("alloc", $sformatf("alloc_ready low with %0d entries free", free_now));
            end
          end
        end
        default: begin
          if (r !== 1'b1) fail("ready", $sformatf("%s fell out of reset", link_name(k)));
        end
      endcase
    end
  endtask

  // every output of the clk domain comes from a flop: it holds from just after an edge to the next edge
  function automatic logic [1023:0] clk_outputs();
    logic [1023:0] value;
    value = '0;
    value[0] = ld0_ready;
    value[1] = ld1_ready;
    value[2] = alloc_ready;
    value[3] = sta0_ready;
    value[4] = sta1_ready;
    value[5] = std0_ready;
    value[6] = std1_ready;
    value[7] = br_ready;
    value[8] = untaint_ready;
    value[9] = commit_ready;
    value[10] = fwd0_valid;
    value[11] = fwd1_valid;
    value[12] = drain_valid;
    value[13] = drain_perr;
    value[15:14] = fwd0_status;
    value[17:16] = fwd1_status;
    value[24:18] = fwd0_id;
    value[31:25] = fwd1_id;
    value[39:32] = alloc_idx;
    value[49:40] = alloc_seq;
    value[53:50] = alloc_gen;
    value[97:54] = drain_addr;
    value[129:98] = drain_mask;
    value[385:130] = drain_data;
    value[641:386] = fwd0_data;
    value[897:642] = fwd1_data;
    return value;
  endfunction

  always @(posedge clk) begin
    #(period_ns / 4.0);
    snap = clk_outputs();
    snap_cycle = cycle;
  end

  task automatic check_flop_outputs();
    logic [1023:0] now;
    if (snap_cycle != cycle - 1 || rst_high_edges < 3) return;
    now = clk_outputs();
    if (now !== snap) fail("flop", "an output changed between clock edges (combinational path from an input)");
  endtask

  // ------------------------------------------------------------------
  // L1 cache: one credit per drained store, in drain order

  // the cache cancels every credit it owes at a reset (break_rule reset_credit keeps the first)
  task automatic cache_cancel();
    if (break_rule == "reset_credit" && stale_credit == null && cache_s.size() > 0) stale_credit = cache_s[0];
    cache_q.delete();
    cache_s.delete();
    cache_last = 0;
  endtask

  always @(negedge clk) begin
    credit_store = null;
    if (rst_n !== 1'b1) begin
      cache_cancel();
      drain_credit <= !rst_release_soon && chance(30);
    end else begin
      drain_credit <= 1'b0;
      if (stale_credit != null && model.n_drained > 0) begin
        drain_credit <= 1'b1;
        credit_store = stale_credit;
        stale_credit = null;
      end else if (!cache_hold && cache_q.size() > 0 && cache_q[0] <= cycle + 1) begin
        void'(cache_q.pop_front());
        credit_store = cache_s.pop_front();
        drain_credit <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // register port

  logic rp_prev_ack = 1'b0;
  logic rp_prev_req = 1'b0;
  logic [31:0] rp_prev_rdata = '0;
  int rp_low_edges = 0;
  int rp_high_edges = 0;

  always @(negedge rst_n) rp_req <= 1'b0;

  always @(posedge rp_clk) begin
    if (rst_n !== 1'b1) begin
      rp_low_edges++;
      rp_high_edges = 0;
      if (rp_low_edges >= 5 && rp_ack !== 1'b0) fail("reset", "rp_ack high in reset");
    end else begin
      rp_high_edges++;
      if (rp_low_edges >= 4 && rp_high_edges <= 3 && rp_ack !== 1'b0) fail("reset", "rp_ack high while the rp_clk domain leaves reset");
      if (rp_high_edges > 3) rp_low_edges = 0;
      if (checks_on && rp_high_edges > 3) begin
        if (rp_ack !== 1'b0 && rp_ack !== 1'b1) fail("x", "rp_ack unknown");
        if (rp_ack === 1'b1 && rp_prev_ack === 1'b0 && rp_prev_req !== 1'b1) fail("rp", "rp_ack rose without rp_req");
        if (rp_ack === 1'b0 && rp_prev_ack === 1'b1 && rp_prev_req !== 1'b0) fail("rp", "rp_ack fell while rp_req high");
        if (rp_ack === 1'b1 && rp_prev_ack === 1'b1 && rp_rdata !== rp_prev_rdata) fail("rp", "rp_rdata changed while rp_ack high");
      end
    end
    rp_prev_ack = rp_ack;
    rp_prev_req = rp_req;
    rp_prev_rdata = rp_rdata;
  end

  // one four-phase access; done = 0 when a reset cut it short
  task automatic rp_access(input bit we, input logic [3:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                           output bit done);
    int guard;
    done = 0;
    rdata = '0;
    @(posedge rp_clk);
    guard = 0;
    while (rp_ack !== 1'b0 && rst_n === 1'b1 && guard < 12) begin
      @(posedge rp_clk);
      guard++;
    end
    if (rst_n !== 1'b1) return;
    rp_we <= we;
    rp_addr <= addr;
    rp_wdata <= wdata;
    rp_state = 1;
    @(posedge rp_clk);
    if (rst_n !== 1'b1) begin
      rp_state = 0;
      return;
    end
    rp_req <= 1'b1;
    rp_state = 2;
    rp_req_cycle = cycle;
    if (we && addr == REG_DRAIN_CREDIT_LIMIT) model.limit_write_start(wdata);
    guard = 0;
    while (1) begin
      @(posedge rp_clk);
      if (rst_n !== 1'b1) begin
        rp_state = 0;
        return;
      end
      if (rp_ack === 1'b1) break;
      guard++;
      if (guard > 8) begin
        fail("rp", $sformatf("no rp_ack within 8 rp_clk edges for the %0s of address %0d", we ? "write" : "read", addr));
        rp_req <= 1'b0;
        rp_state = 0;
        return;
      end
    end
    rdata = rp_rdata;
    rp_state = 3;
    rp_ack_cycle = cycle;
    if (we) begin
      case (addr)
        REG_DRAIN_CREDIT_LIMIT: model.limit_write_done(wdata, cycle);
        REG_PERR_LOG: model.log_clear();
        REG_PERR_INJECT: model.inject = wdata[PAR_GROUPS-1:0];
        default: ;
      endcase
    end
    rp_req <= 1'b0;
    guard = 0;
    while (1) begin
      @(posedge rp_clk);
      if (rst_n !== 1'b1) begin
        rp_state = 0;
        return;
      end
      if (rp_ack === 1'b0) break;
      guard++;
      if (guard > 8) begin
        fail("rp", "rp_ack still high 8 rp_clk edges after rp_req fell");
        rp_state = 0;
        return;
      end
    end
    rp_state = 0;
    rp_accesses++;
    done = 1;
  endtask

  // these return at the usual point of a test, just after a clk edge
  task automatic rp_read(input logic [3:0] addr, output logic [31:0] rdata);
    bit done;
    rp_access(0, addr, '0, rdata, done);
    step();
  endtask

  task automatic rp_write(input logic [3:0] addr, input logic [31:0] wdata);
    bit done;
    logic [31:0] unused;
    rp_access(1, addr, wdata, unused, done);
    step();
  endtask

  task automatic rp_expect(input logic [3:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit done;
    rp_access(0, addr, '0, value, done);
    if (done && value !== expected) fail("reg", $sformatf("%s: read %h, expected %h", what, value, expected));
    step();
  endtask

  // ------------------------------------------------------------------
  // engine: what dispatch, the address units, commit and the load pipeline offer each cycle

  always @(negedge clk) engine();

  function automatic logic [SHADOW_W-1:0] branch_mask();
    logic [SHADOW_W-1:0] mask;
    mask = '0;
    foreach (branches[k]) mask[branches[k].tag] = 1'b1;
    return mask;
  endfunction

  function automatic int free_tag();
    logic [SHADOW_W-1:0] busy;
    int start;
    busy = branch_mask();
    if (busy == '1) return -1;
    if (want_tag >= 0 && !busy[want_tag]) return want_tag;
    start = rnd(0, SHADOW_W - 1);
    for (int k = 0; k < SHADOW_W; k++) begin
      int tag;
      tag = (start + k) % SHADOW_W;
      if (!busy[tag]) return tag;
    end
    return -1;
  endfunction

  // plan a store's writes when it has been allocated
  function automatic void plan_store(stq_store s);
    logic [LINE_W-1:0] line;
    int written;
    s.planned = 1;
    line = chance(p_pool) ? pool[rnd(0, 7)] : unique_line();
    s.plan_addr = line_addr(line);
    s.plan_mask = rnd_mask(p_full_mask);
    s.plan_data = rnd_data();
    s.plan_addr_taint = chance(p_taint);
    s.plan_data_taint = chance(p_taint);
    s.sta_due = s.alloc_cycle + rnd(sta_min, sta_max);
    s.std_due = s.alloc_cycle + rnd(std_min, std_max);
    if (chance(p_split_untaint)) begin
      s.ua_due = s.plan_addr_taint ? s.sta_due + rnd(ut_min, ut_max) : NEVER;
      s.ud_due = s.plan_data_taint ? s.std_due + rnd(ut_min, ut_max) : NEVER;
    end else if (s.plan_addr_taint || s.plan_data_taint) begin
      written = s.sta_due > s.std_due ? s.sta_due : s.std_due;
      s.ua_due = written + rnd(ut_min, ut_max);
      s.ud_due = s.ua_due;
    end
    if (s.sta_due < s.alloc_cycle + 2) s.sta_due = s.alloc_cycle + 2;
    if (s.std_due < s.alloc_cycle + 2) s.std_due = s.alloc_cycle + 2;
    if (s.ua_due < s.alloc_cycle + 2) s.ua_due = s.alloc_cycle + 2;
    if (s.ud_due < s.alloc_cycle + 2) s.ud_due = s.alloc_cycle + 2;
  endfunction

  // writes of a store allocated in cycle a transfer from cycle a+2 on, within 15 kills and 1024 allocations
  function automatic bit write_allowed(stq_store s, int n);
    if (s.alloc_cycle > n - 2) return 0;
    if (s.alive()) return 1;
    if (s.kill_cycle == NEVER) return 0;
    return model.kills - s.kills_at_alloc < 15 && model.n_alloc - s.allocs_at_alloc < 1024;
  endfunction

  // A write or untaint of a store transfers within its epoch (no reset since its allocation), before 15 kills and
  // before 1024 allocations after it. Released stores count too, which the model no longer holds.
  function automatic void check_sender(stq_store s, string link);
    int kills_since;
    int allocs_since;
    if (s.epoch != model.epoch) begin
      fail("stimulus", $sformatf("%s write after a reset for idx %0d seq %0d gen %0d, allocated before it", link, s.idx, s.seq, s.gen));
      return;
    end
    kills_since = model.kills - s.kills_at_alloc;
    allocs_since = model.n_alloc - s.allocs_at_alloc;
    if (kills_since >= 15 || allocs_since >= 1024) begin
      fail("stimulus", $sformatf("%s write for idx %0d seq %0d after %0d kills and %0d allocations", link, s.idx, s.seq,
                                 kills_since, allocs_since));
    end
  endfunction

  // The tail that dispatch gives a branch in cycle cycle+1 (lane 1 for a branch between the lanes). It reads
  // alloc_idx and alloc_seq, except in the cycle after a kill, where they are not defined and the kill's own
  // br_tail_idx and br_tail_seq stand. The result is checked against the model's tail.
  task automatic dispatch_tail(int lane, output int idx, output int seq);
    if (model.kill_within(cycle, 1) && break_rule != "branch_tail") begin
      idx = model.kill_tail_idx;
      seq = model.kill_tail_seq;
    end else begin
      idx = int'(alloc_idx);
      seq = int'(alloc_seq);
    end
    idx = idx_add(idx, lane);
    seq = seq_add(seq, lane);
    if (idx != idx_add(model.tail_idx, lane) || seq != seq_add(model.tail_seq, lane)) begin
      fail("stimulus", $sformatf("branch dispatched with tail %0d/%0d, the tail is %0d/%0d", idx, seq,
                                 idx_add(model.tail_idx, lane), seq_add(model.tail_seq, lane)));
    end
  endtask

  task automatic engine();
    int n;
    n = cycle + 1;
    ld0_valid <= 1'b0;
    ld1_valid <= 1'b0;
    alloc_valid <= 2'b00;
    sta0_valid <= 1'b0;
    sta1_valid <= 1'b0;
    std0_valid <= 1'b0;
    std1_valid <= 1'b0;
    br_valid <= 1'b0;
    untaint_valid <= 1'b0;
    commit_valid <= 1'b0;
    for (int p = 0; p < 2; p++) begin
      drv_sta[p] = null;
      drv_std[p] = null;
    end
    drv_ut = null;
    first_lane[0] = 0;
    first_lane[1] = 0;
    if (rst_n !== 1'b1 || !checks_on || model == null) return;

    if (auto_plan) begin
      foreach (model.held[k]) begin
        if (!model.held[k].planned) plan_store(model.held[k]);
      end
    end
    if (first_mode) drive_first(n);
    if (engine_on) begin
      drive_branch_alloc(n);
      drive_writes(n);
      drive_commit(n);
      drive_loads(n);
    end
  endtask

  // branches and allocation
  task automatic drive_branch_alloc(int n);
    int action;
    int pos;
    int lanes;
    int dispatch;
    int tag;
    logic [SHADOW_W-1:0] base;

    // branch resolution or kill, of branches dispatched in earlier cycles
    action = 0;
    pos = -1;
    if (rq_br != 0) begin
      action = rq_br;
      foreach (branches[k]) begin
        if (branches[k].tag == rq_br_tag && branches[k].dispatch_cycle < n) pos = k;
      end
      if (rq_br_tag == -1) begin
        foreach (branches[k]) begin
          if (branches[k].dispatch_cycle < n) pos = k;
        end
      end
      if (pos < 0) begin
        string text;
        text = "";
        foreach (branches[k]) text = {text, $sformatf(" %0d@%0d", branches[k].tag, branches[k].dispatch_cycle)};
        fail("bench", $sformatf("requested branch %0d is not in flight; in flight:%s", rq_br_tag, text));
        action = 0;
      end
      rq_br = 0;
    end else if (branches.size() > 0 && branches[0].dispatch_cycle < n) begin
      int older;
      older = 0;
      foreach (branches[k]) begin
        if (branches[k].dispatch_cycle < n) older = k + 1;
      end
      if (chance(p_kill)) action = 2;
      else if (chance(p_resolve)) action = 1;
      if (action != 0) pos = rnd(0, older - 1);
    end
    if (br_ready !== 1'b1) action = 0;

    // Allocation with an optional branch dispatched before lane 0 or between the lanes. While alloc_ready is low,
    // dispatch may still offer the stores it would send, which are not taken and dispatch no branch.
    lanes = 0;
    if (alloc_ready === 1'b1) begin
      if (rq_alloc != 2'b00) lanes = rq_alloc == 2'b11 ? 2 : 1;
      else if (chance(p_alloc)) lanes = chance(p_two) ? 2 : 1;
    end else if (offer_alloc_low && rq_alloc != 2'b00) begin
      lanes = rq_alloc == 2'b11 ? 2 : 1;
    end else if (p_offer_low > 0 && chance(p_offer_low)) begin
      lanes = chance(p_two) ? 2 : 1;
    end
    rq_alloc = 2'b00;
    dispatch = -1;
    if (rq_dispatch >= 0) begin
      dispatch = rq_dispatch;
      rq_dispatch = -1;
    end else if (lanes > 0 && alloc_ready === 1'b1 && chance(p_dispatch)) begin
      dispatch = lanes == 2 ? rnd(0, 1) : 0;
    end
    if (dispatch >= 0 && alloc_ready !== 1'b1) begin
      fail("bench", "branch dispatched with stores that alloc_ready does not take");
      dispatch = -1;
    end
    base = branch_mask();
    tag = -1;
    if (dispatch >= 0) tag = free_tag();
    if (tag < 0) dispatch = -1;
    if (dispatch == 1 && lanes < 2) dispatch = 0;
    if (lanes > 0) begin
      logic [SHADOW_W-1:0] sh0;
      logic [SHADOW_W-1:0] sh1;
      sh0 = base;
      if (dispatch == 0) sh0[tag] = 1'b1;
      sh1 = sh0;
      if (dispatch == 1) sh1[tag] = 1'b1;
      alloc_valid <= lanes == 2 ? 2'b11 : 2'b01;
      alloc_shadow0 <= sh0;
      alloc_shadow1 <= sh1;
    end
    if (dispatch >= 0) begin
      branch_t b;
      b.tag = tag;
      dispatch_tail(dispatch == 1 ? 1 : 0, b.tail_idx, b.tail_seq);
      b.dispatch_cycle = n;
      branches.push_back(b);
      last_dispatch_tag = tag;
    end

    // a resolution in the cycle of the dispatch, of the stores offered with it
    if (first_resolve) begin
      first_resolve = 0;
      if (dispatch >= 0 && lanes > 0) begin
        action = 1;
        pos = branches.size() - 1;
      end
    end

    if (action != 0) begin
      branch_t b;
      b = branches[pos];
      br_valid <= 1'b1;
      br_res <= SHADOW_W'(1) << b.tag;
      br_kill <= action == 2;
      br_tail_idx <= IDX_W'(b.tail_idx);
      br_tail_seq <= SEQ_W'(b.tail_seq);
      if (action == 2) begin
        while (branches.size() > pos) void'(branches.pop_back());
      end else begin
        branches.delete(pos);
      end
    end
  endtask

  // store-address, store-data and untaint writes that are due
  task automatic drive_writes(int n);
    stq_store sta_pick [$];
    stq_store std_pick [$];
    stq_store ut_pick;
    int pass_count;

    ut_pick = null;
    for (int pass = 0; pass < 3; pass++) begin
      int count;
      count = pass == 0 ? model.held.size() : (pass == 1 ? model.killed.size() : kept.size());
      for (int k = 0; k < count; k++) begin
        stq_store s;
        s = pass == 0 ? model.held[k] : (pass == 1 ? model.killed[k] : kept[k]);
        if (!s.planned || !write_allowed(s, n)) continue;
        if (pass == 1 && !chance(p_late)) continue;
        if (!s.sta_sent && s.sta_due <= n && sta_pick.size() < 2) begin
          if (sta_pick.size() == 0 || sta_pick[0].idx != s.idx) sta_pick.push_back(s);
        end
        if (!s.std_sent && s.std_due <= n && std_pick.size() < 2) begin
          if (std_pick.size() == 0 || std_pick[0].idx != s.idx) std_pick.push_back(s);
        end
        if (ut_pick == null && ((!s.ua_sent && s.ua_due <= n) || (!s.ud_sent && s.ud_due <= n))) ut_pick = s;
      end
    end

    // store address: requested raw writes first, then due writes, then stale ones
    if (sta_pick.size() == 2 && chance(50)) begin
      stq_store t;
      t = sta_pick[0];
      sta_pick[0] = sta_pick[1];
      sta_pick[1] = t;
    end
    begin
      bit used [2];
      int taken_idx;
      taken_idx = -1;
      for (int p = 0; p < 2; p++) begin
        logic ready;
        ready = p == 0 ? sta0_ready : sta1_ready;
        used[p] = ready !== 1'b1 || !sta_ports[p];
        if (ready === 1'b1 && rq_sta_raw[p]) begin
          drive_sta(p, rq_sta_idx[p], rq_sta_seq[p], rq_sta_gen[p], rq_sta_addr[p], '1, 1'b0);
          rq_sta_raw[p] = 0;
          used[p] = 1;
          taken_idx = rq_sta_idx[p];
        end
      end
      foreach (sta_pick[k]) begin
        for (int p = 0; p < 2; p++) begin
          if (!used[p] && sta_pick[k].idx != taken_idx) begin
            drive_sta(p, sta_pick[k].idx, sta_pick[k].seq, sta_pick[k].gen, sta_pick[k].plan_addr, sta_pick[k].plan_mask,
                      sta_pick[k].plan_addr_taint);
            drv_sta[p] = sta_pick[k];
            used[p] = 1;
            if (taken_idx < 0) taken_idx = sta_pick[k].idx;
            break;
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (!used[p] && chance(p_bogus) && model.held.size() > 0) begin
          stq_store victim;
          victim = model.held[rnd(0, model.held.size() - 1)];
          if (victim.idx != taken_idx && victim.alloc_cycle < n - 2) begin
            // a stale write: another seq or another gen than the store's
            bit other_seq;
            other_seq = chance(50);
            drive_sta(p, victim.idx, other_seq ? seq_add(victim.seq, 1 << (SEQ_W - 1)) : victim.seq,
                      other_seq ? victim.gen : (victim.gen + 1) % (1 << GEN_W), line_addr(unique_line()), '1, 1'b0);
            used[p] = 1;
            taken_idx = victim.idx;
          end
        end
      end
    end

    // store data, offered only while ready (both readies are low in the bubble cycle)
    if (std_pick.size() == 2 && chance(50)) begin
      stq_store t;
      t = std_pick[0];
      std_pick[0] = std_pick[1];
      std_pick[1] = t;
    end
    begin
      bit used [2];
      for (int p = 0; p < 2; p++) begin
        logic ready;
        ready = p == 0 ? std0_ready : std1_ready;
        used[p] = (ready !== 1'b1 && !offer_std_low) || !std_ports[p];
        if (ready === 1'b1 && rq_std_raw[p]) begin
          drive_std(p, rq_std_idx[p], rq_std_seq[p], rq_std_gen[p], rnd_data(), 1'b0);
          rq_std_raw[p] = 0;
          used[p] = 1;
        end
      end
      foreach (std_pick[k]) begin
        for (int p = 0; p < 2; p++) begin
          if (!used[p]) begin
            drive_std(p, std_pick[k].idx, std_pick[k].seq, std_pick[k].gen, std_pick[k].plan_data, std_pick[k].plan_data_taint);
            drv_std[p] = std_pick[k];
            used[p] = 1;
            break;
          end
        end
      end
    end

    // untaint
    if (untaint_ready === 1'b1) begin
      if (rq_ut_raw) begin
        untaint_valid <= 1'b1;
        untaint_idx <= IDX_W'(rq_ut_idx);
        untaint_seq <= SEQ_W'(rq_ut_seq);
        untaint_gen <= GEN_W'(rq_ut_gen);
        untaint_addr <= 1'b1;
        untaint_data <= 1'b1;
        drv_ut = rq_ut_store;
        drv_ut_addr = 1;
        drv_ut_data = 1;
        rq_ut_raw = 0;
        rq_ut_store = null;
      end else if (ut_pick != null) begin
        drv_ut = ut_pick;
        drv_ut_addr = !ut_pick.ua_sent && ut_pick.ua_due <= n;
        drv_ut_data = !ut_pick.ud_sent && ut_pick.ud_due <= n;
        untaint_valid <= 1'b1;
        untaint_idx <= IDX_W'(ut_pick.idx);
        untaint_seq <= SEQ_W'(ut_pick.seq);
        untaint_gen <= GEN_W'(ut_pick.gen);
        untaint_addr <= drv_ut_addr;
        untaint_data <= drv_ut_data;
      end else if (chance(p_bogus) && model.held.size() > 0) begin
        stq_store victim;
        victim = model.held[rnd(0, model.held.size() - 1)];
        untaint_valid <= 1'b1;
        untaint_idx <= IDX_W'(victim.idx);
        untaint_seq <= SEQ_W'(seq_add(victim.seq, 3));
        untaint_gen <= GEN_W'(victim.gen);
        untaint_addr <= 1'b1;
        untaint_data <= 1'b1;
      end
    end
  endtask

  task automatic drive_sta(int p, int idx, int seq, int gen, logic [ADDR_W-1:0] addr, logic [MASK_W-1:0] mask, logic taint);
    if (p == 0) begin
      sta0_valid <= 1'b1;
      sta0_idx <= IDX_W'(idx);
      sta0_seq <= SEQ_W'(seq);
      sta0_gen <= GEN_W'(gen);
      sta0_addr <= addr;
      sta0_mask <= mask;
      sta0_taint <= taint;
    end else begin
      sta1_valid <= 1'b1;
      sta1_idx <= IDX_W'(idx);
      sta1_seq <= SEQ_W'(seq);
      sta1_gen <= GEN_W'(gen);
      sta1_addr <= addr;
      sta1_mask <= mask;
      sta1_taint <= taint;
    end
  endtask

  task automatic drive_std(int p, int idx, int seq, int gen, logic [DATA_W-1:0] data, logic taint);
    if (p == 0) begin
      std0_valid <= 1'b1;
      std0_idx <= IDX_W'(idx);
      std0_seq <= SEQ_W'(seq);
      std0_gen <= GEN_W'(gen);
      std0_data <= data;
      std0_taint <= taint;
    end else begin
      std1_valid <= 1'b1;
      std1_idx <= IDX_W'(idx);
      std1_seq <= SEQ_W'(seq);
      std1_gen <= GEN_W'(gen);
      std1_data <= data;
      std1_taint <= taint;
    end
  endtask

  // commit in order, never past a store under a branch
  function automatic bit committable(stq_store s, int n);
    if (s.shadow_at(n - 1) != '0) return 0;
    if (s.alloc_cycle > n - 2) return 0;
    if (commit_needs_writes && !(s.sta_sent && s.std_sent)) return 0;
    return 1;
  endfunction

  task automatic drive_commit(int n);
    int ready_count;
    int cnt;
    if (commit_ready !== 1'b1) return;
    ready_count = 0;
    for (int k = model.n_committed; k < model.held.size() && ready_count < 3; k++) begin
      if (!committable(model.held[k], n)) break;
      ready_count++;
    end
    cnt = -1;
    if (rq_commit >= 0) begin
      cnt = rq_commit;
      if (cnt > ready_count) fail("bench", $sformatf("commit of %0d requested with %0d committable", cnt, ready_count));
      rq_commit = -1;
    end else if (chance(p_commit)) begin
      cnt = chance(70) ? ready_count : rnd(0, ready_count);
      if (cnt == 0 && !chance(10)) cnt = -1;
    end
    if (cnt < 0) return;
    commit_valid <= 1'b1;
    commit_cnt <= 2'(cnt);
  endtask

  // loads
  task automatic drive_load(int lane, logic [ADDR_W-1:0] addr, logic [MASK_W-1:0] mask, int seq);
    logic [LD_ID_W-1:0] id;
    id = LD_ID_W'(ld_id_next[lane]);
    ld_id_next[lane]++;
    if (lane == 0) begin
      ld0_valid <= 1'b1;
      ld0_addr <= addr;
      ld0_mask <= mask;
      ld0_seq <= SEQ_W'(seq);
      ld0_id <= id;
    end else begin
      ld1_valid <= 1'b1;
      ld1_addr <= addr;
      ld1_mask <= mask;
      ld1_seq <= SEQ_W'(seq);
      ld1_id <= id;
    end
  endtask

  function automatic bit forwardable(stq_store s, int n, int margin);
    if (!s.alive() || !s.planned) return 0;
    if (s.addr_cycle > n - margin || s.data_cycle > n - margin) return 0;
    if (s.addr_taint && s.ua_cycle > n - margin) return 0;
    if (s.data_taint && s.ud_cycle > n - margin) return 0;
    if (s.shadow_at(n - margin) != '0) return 0;
    if (s.perr != '0) return 0;
    return 1;
  endfunction

  task automatic drive_loads(int n);
    int used_bank;
    used_bank = -1;
    for (int lane = 0; lane < 2; lane++) begin
      logic ready;
      ready = lane == 0 ? ld0_ready : ld1_ready;
      if (ready !== 1'b1 || first_lane[lane]) continue;
      if (rq_ld[lane]) begin
        drive_load(lane, rq_ld_addr[lane], rq_ld_mask[lane], rq_ld_seq[lane]);
        rq_ld[lane] = 0;
        continue;
      end
      case (ld_mode)
        LD_RANDOM: if (chance(p_load)) drive_random_load(lane);
        LD_TARGET: begin
          stq_store s;
          s = ld_target[lane];
          if (s != null && s.planned) drive_load(lane, s.plan_addr, s.plan_mask, seq_add(s.seq, 1));
        end
        LD_WORKLOAD: drive_workload_load(lane, n, used_bank);
        LD_BANK: begin
          stq_store pick [$];
          foreach (model.held[k]) begin
            if (model.held[k].bank() == ld_bank && forwardable(model.held[k], n, 3)) pick.push_back(model.held[k]);
          end
          if (pick.size() > 0) begin
            stq_store s;
            s = pick[rnd(0, pick.size() - 1)];
            drive_load(lane, s.plan_addr, s.plan_mask, seq_add(s.seq, 1));
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic drive_random_load(int lane);
    logic [ADDR_W-1:0] addr;
    logic [MASK_W-1:0] mask;
    int seq;
    int span;
    int oldest;
    int kind;
    stq_store s;
    s = null;
    if (model.held.size() > 0) s = model.held[rnd(0, model.held.size() - 1)];
    kind = rnd(0, 99);
    if (s != null && s.planned && kind < 60) addr = {s.plan_addr[ADDR_W-1:LINE_LSB], 5'(rnd(0, 31))};
    else if (kind < 90) addr = line_addr(pool[rnd(0, 7)]);
    else addr = line_addr(unique_line());
    kind = rnd(0, 99);
    if (s != null && s.planned && kind < 40) mask = s.plan_mask;
    else if (s != null && s.planned && kind < 60) mask = sub_mask(s.plan_mask);
    else mask = rnd_mask(25);
    // no load younger than a store allocated in the last cycle
    oldest = model.held.size() > 0 ? model.held[0].seq : model.tail_seq_prev;
    span = seq_dist(model.tail_seq_prev, oldest);
    if (span > NUM_ENTRIES) span = 0;
    if (s != null && chance(50)) seq = seq_add(s.seq, rnd(1, 3));
    else seq = seq_add(oldest, rnd(0, span));
    if (seq_older(model.tail_seq_prev, seq)) seq = model.tail_seq_prev;
    drive_load(lane, addr, mask, seq);
  endtask

  // two conflict-free forwarding searches: their banks differ from each other and from the drain's
  function automatic int drain_bank_at(int grant);
    int last_grant;
    if (model.last_drain_idx >= 0 && model.last_drain_cycle >= cycle - 3) begin
      last_grant = model.last_drain_cycle - DRAIN_GRANT_TO_VALID;
      return (model.last_drain_idx + grant - last_grant) % NUM_BANKS;
    end
    if (model.n_drained < model.held.size()) return model.held[model.n_drained].bank();
    return -1;
  endfunction

  task automatic drive_workload_load(int lane, int n, inout int used_bank);
    stq_store pick [$];
    int avoid;
    bit addressed;
    // a search comes out together with the drain granted in its grant cycle
    avoid = drain_bank_at(n + FWD_LATENCY - DRAIN_GRANT_TO_VALID);
    addressed = 1;
    foreach (model.held[k]) begin
      stq_store s;
      s = model.held[k];
      if (s.addr_cycle > n - 3) addressed = 0;
      if (!addressed) break;
      if (!forwardable(s, n, 3)) continue;
      if (s.drain_cycle != NEVER && s.drain_cycle + cache_lat <= n + 2) continue;
      if (s.bank() == avoid || s.bank() == (avoid + NUM_BANKS - 1) % NUM_BANKS || s.bank() == used_bank) continue;
      pick.push_back(s);
    end
    if (pick.size() == 0) begin
      drive_load(lane, line_addr(unique_line()), '1, model.held.size() > 0 ? model.held[0].seq : model.tail_seq_prev);
      return;
    end
    begin
      stq_store s;
      s = pick[rnd(0, pick.size() - 1)];
      drive_load(lane, s.plan_addr, sub_mask(s.plan_mask), seq_add(s.seq, 1));
      used_bank = s.bank();
    end
  endtask

  // accesses in the first cycle that each ready is high after reset
  task automatic drive_first(int n);
    if (first_pending[LINK_LD0] && ld0_ready === 1'b1) begin
      drive_load(0, line_addr(pool[0]), '1, model.tail_seq);
      first_lane[0] = 1;
      first_pending[LINK_LD0] = 0;
      first_done++;
    end
    if (first_pending[LINK_LD1] && ld1_ready === 1'b1) begin
      drive_load(1, line_addr(pool[1]), '1, model.tail_seq);
      first_lane[1] = 1;
      first_pending[LINK_LD1] = 0;
      first_done++;
    end
    if (first_pending[LINK_ALLOC] && alloc_ready === 1'b1) begin
      rq_alloc = 2'b11;
      first_pending[LINK_ALLOC] = 0;
      first_done++;
    end
    if (first_pending[LINK_STA0] && sta0_ready === 1'b1) begin
      rq_sta_raw[0] = 1;
      rq_sta_idx[0] = 0;
      rq_sta_seq[0] = 0;
      rq_sta_gen[0] = 7;
      rq_sta_addr[0] = line_addr(pool[0]);
      first_pending[LINK_STA0] = 0;
      first_done++;
    end
    if (first_pending[LINK_STA1] && sta1_ready === 1'b1) begin
      rq_sta_raw[1] = 1;
      rq_sta_idx[1] = 1;
      rq_sta_seq[1] = 1;
      rq_sta_gen[1] = 7;
      rq_sta_addr[1] = line_addr(pool[1]);
      first_pending[LINK_STA1] = 0;
      first_done++;
    end
    if (first_pending[LINK_STD0] && std0_ready === 1'b1) begin
      rq_std_raw[0] = 1;
      rq_std_idx[0] = 0;
      rq_std_seq[0] = 0;
      rq_std_gen[0] = 7;
      first_pending[LINK_STD0] = 0;
      first_done++;
    end
    if (first_pending[LINK_STD1] && std1_ready === 1'b1) begin
      rq_std_raw[1] = 1;
      rq_std_idx[1] = 1;
      rq_std_seq[1] = 1;
      rq_std_gen[1] = 7;
      first_pending[LINK_STD1] = 0;
      first_done++;
    end
    if (first_pending[LINK_UT] && untaint_ready === 1'b1) begin
      rq_ut_raw = 1;
      rq_ut_idx = 0;
      rq_ut_seq = 0;
      rq_ut_gen = 7;
      first_pending[LINK_UT] = 0;
      first_done++;
    end
    // the only branch that can be named in the first cycle is one dispatched with its first stores
    if (first_pending[LINK_BR] && br_ready === 1'b1 && alloc_ready === 1'b1) begin
      rq_dispatch = 0;
      first_resolve = 1;
      first_pending[LINK_BR] = 0;
      first_done++;
    end
    if (first_pending[LINK_COMMIT] && commit_ready === 1'b1) begin
      rq_commit = 0;
      first_pending[LINK_COMMIT] = 0;
      first_done++;
    end
  endtask

  // ------------------------------------------------------------------
  // test sequencing

  // a point just after a rising edge, once the monitor and the flops have settled
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 8.0);
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("run %s seed %0d: %0d cycles, %0d allocations, %0d kills, %0d resolutions, %0d drains, %0d searches (miss %0d hit %0d wait %0d retry %0d), %0d writes dropped, %0d register accesses, %0d drain grant checks, %0d drains at the earliest cycle, %0d allocations offered while alloc_ready was low (%0d with the tail held after them)",
               test_name, seed, cycle, model.n_alloc, model.n_kill, model.n_resolve, model.n_drain, model.n_search,
               model.n_status[0], model.n_status[1], model.n_status[2], model.n_status[3], model.n_drop, rp_accesses, model.drain_checked,
               model.drains_earliest, offers_low_alloc, low_offers_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // a commit of 0 stores changes nothing and does not count as traffic
  task automatic wait_until_quiet(int cycles);
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < cycles) begin
      step();
      if (ld0_valid || ld1_valid || alloc_valid != 0 || sta0_valid || sta1_valid || std0_valid || std1_valid || br_valid ||
          untaint_valid || (commit_valid && commit_cnt != 0) || drain_valid === 1'b1 || drain_credit) quiet = 0;
      else quiet++;
      guard++;
      if (guard > 3000) begin
        fail("bench", "traffic never stopped");
        return;
      end
    end
  endtask

  // STATUS read under traffic: each field holds a value its pointer had around the access
  task automatic check_status_window(string what);
    logic [31:0] value;
    bit done;
    int from;
    int upto;
    rp_access(0, REG_STATUS, '0, value, done);
    step(8);
    if (!done) return;
    from = rp_req_cycle - 3;
    upto = rp_ack_cycle + 6;
    for (int f = 0; f < 4; f++) begin
      bit found;
      found = 0;
      for (int k = from; k <= upto && !found; k++) begin
        if (status_hist[k % 65536][8*f +: 8] === value[8*f +: 8]) found = 1;
        if (f == 0) begin
          int occupancy;
          int pre;
          occupancy = status_hist[k % 65536][7:0];
          pre = occupancy_alt[k % 65536];
          if (occupancy + release_at[k % 65536] == int'(value[7:0])) found = 1;
          if (pre >= 0 && (pre == int'(value[7:0]) || pre + release_at[k % 65536] == int'(value[7:0]))) found = 1;
        end
      end
      if (!found) begin
        fail("reg", $sformatf("%s: STATUS field %0d reads %0d, not a value of cycles %0d..%0d (%0d at the request, %0d at the ack)",
                              what, f, value[8*f +: 8], from, upto, status_hist[rp_req_cycle % 65536][8*f +: 8],
                              status_hist[rp_ack_cycle % 65536][8*f +: 8]));
        if (trace_on) begin
          for (int k = from; k <= upto; k++) $display("  cycle %0d STATUS %h", k, status_hist[k % 65536]);
        end
      end
    end
  endtask

  task automatic check_status(string what);
    logic [31:0] expected;
    expected = model.status_word();
    rp_expect(REG_STATUS, expected, {"STATUS ", what});
  endtask

  // the apply-reset sequence: asynchronous assertion for the minimum length
  task automatic apply_reset();
    real length;
    length = 4.0 * rp_period_ns;
    if (16.0 * period_ns > length) length = 16.0 * period_ns;
    rst_n = 1'b0;
    #(length - period_ns);
    rst_release_soon = 1;
    #(period_ns);
    rst_n = 1'b1;
    rst_release_soon = 0;
    resets_done++;
  endtask

  task automatic wait_up(int limit);
    int guard;
    guard = 0;
    while (!(up[LINK_LD0] && up[LINK_ALLOC] && up[LINK_COMMIT])) begin
      step();
      guard++;
      if (guard > limit) begin
        fail("reset", "queue did not leave reset");
        return;
      end
    end
  endtask

  // hold the engine's new work and let everything in the queue drain out
  task automatic finish_all(int limit);
    int guard;
    p_alloc = 0;
    p_offer_low = 0;
    p_dispatch = 0;
    p_kill = 0;
    p_resolve = 100;
    p_commit = 100;
    p_bogus = 0;
    p_late = 0;
    commit_needs_writes = 1;
    ld_mode = LD_OFF;
    cache_hold = 0;
    engine_on = 1;
    guard = 0;
    while (model.held.size() > 0 || branches.size() > 0) begin
      foreach (model.held[k]) begin
        stq_store s;
        s = model.held[k];
        if (!s.planned) continue;
        if (s.sta_due > cycle + 1) s.sta_due = cycle + 1;
        if (s.std_due > cycle + 1) s.std_due = cycle + 1;
        if (s.plan_addr_taint && s.ua_due > cycle + 1) s.ua_due = cycle + 1;
        if (s.plan_data_taint && s.ud_due > cycle + 1) s.ud_due = cycle + 1;
      end
      step();
      guard++;
      if (guard > limit) begin
        fail("drain", $sformatf("queue not empty %0d cycles into the final drain: %0d held, %0d drained, %0d committed, next %s",
                                limit, model.held.size(), model.n_drained, model.n_committed, next_drain_text()));
        return;
      end
    end
    step(4);
  endtask

  function automatic string next_drain_text();
    stq_store s;
    if (model.n_drained >= model.held.size()) return "none";
    s = model.held[model.n_drained];
    return $sformatf("idx %0d seq %0d committed %0b addr@%0d data@%0d ua@%0d ud@%0d taint %0b%0b shadow %h",
                     s.idx, s.seq, model.n_drained < model.n_committed, s.addr_cycle, s.data_cycle, s.ua_cycle, s.ud_cycle,
                     s.addr_taint, s.data_taint, s.shadow_at(cycle));
  endfunction

  task automatic end_checks();
    finish_all(3000);
    wait_until_quiet(12);
    check_status("after the final drain");
    if (cache_q.size() != 0) fail("drain", "credits still owed after the final drain");
  endtask

  // drain stall: the next store is drain-ready and a credit is free, yet nothing drains
  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1 && model != null) begin
      if (model.drain_waiting(cycle, DRAIN_SETTLE) && cycle - model.last_drain_cycle > 16 && !cache_hold) begin
        fail("drain", $sformatf("drain stalled: %s; %0d outstanding, limit %0d, last drain at %0d", next_drain_text(),
                                model.n_drained, model.limit, model.last_drain_cycle));
        model.last_drain_cycle = cycle;
      end
    end
  end

  // ------------------------------------------------------------------
  // tests

  // store allocation requested by a test; returns the stores made
  task automatic alloc_now(int lanes, int dispatch, output stq_store made [$]);
    int guard;
    int count_before;
    made.delete();
    guard = 0;
    while (alloc_ready !== 1'b1) begin
      step();
      guard++;
      if (guard > 400) begin
        fail("alloc", "alloc_ready stays low");
        return;
      end
    end
    count_before = model.serial;
    rq_alloc = lanes == 2 ? 2'b11 : 2'b01;
    rq_dispatch = dispatch;
    step();
    foreach (model.held[k]) begin
      if (model.held[k].serial >= count_before) begin
        made.push_back(model.held[k]);
        if (auto_plan && !model.held[k].planned) plan_store(model.held[k]);
      end
    end
    if (made.size() == 0 && !(branches.size() > 0 && br_valid && br_kill)) fail("alloc", "allocation offered with alloc_ready high was not taken");
  endtask

  function automatic void plan_plain(stq_store s, int sta_at, int std_at, bit taint);
    s.planned = 1;
    s.plan_addr = line_addr(unique_line());
    s.plan_mask = '1;
    s.plan_data = rnd_data();
    s.plan_addr_taint = taint;
    s.plan_data_taint = taint;
    s.sta_due = sta_at;
    s.std_due = std_at;
    s.ua_due = taint ? (sta_at > std_at ? sta_at : std_at) + 1 : NEVER;
    s.ud_due = s.ua_due;
  endfunction

  task automatic test_workload();
    int start;
    stq_store made [$];
    cache_fixed = 1;
    cache_lat = 10;
    auto_plan = 0;
    p_commit = 0;
    engine_on = 1;
    ld_mode = LD_OFF;
    start = cycle;

    // two stores every other cycle, tainted until their untaint, committed after a backlog has formed
    for (int k = 0; k < 2600; k++) begin
      if (k % 2 == 0 && k < 2500) begin
        alloc_now(2, -1, made);
        foreach (made[j]) begin
          plan_plain(made[j], made[j].alloc_cycle + 2, made[j].alloc_cycle + 3, 1);
          made[j].plan_mask = '1;
          made[j].ua_due = made[j].alloc_cycle + 4 + j;
          made[j].ud_due = made[j].ua_due;
        end
      end else begin
        step();
      end
      if (k == 24) p_commit = 100;
      if (k == 40) ld_mode = LD_WORKLOAD;
      if (k == 300) begin
        win_start = cycle + 1;
        win_end = win_start + 2000;
        lat_max = 0;
      end
    end
    $display("FIGURE drains_per_kcycle %0d", win_drains * 1000 / (win_end - win_start));
    $display("FIGURE searches_per_kcycle %0d", win_searches * 1000 / (win_end - win_start));
    $display("FIGURE fwd_latency_max %0d", lat_max);
    $display("workload window %0d..%0d: %0d drains, %0d searches, %0d forwarding hits in the run", win_start, win_end,
             win_drains, win_searches, hit_count);
    win_start = -1;
    win_end = -1;
    ld_mode = LD_OFF;
    auto_plan = 1;
    end_checks();
  endtask

  task automatic random_knobs();
    p_alloc = 60;
    p_two = 40;
    p_dispatch = 15;
    p_resolve = 10;
    p_kill = 4;
    p_commit = 60;
    commit_needs_writes = 0;
    p_late = 20;
    p_bogus = 5;
    p_pool = 50;
    p_taint = 40;
    ld_mode = LD_RANDOM;
    p_load = 70;
    cache_fixed = 0;
    cache_lat_min = 1;
    cache_lat_max = 14;

    // optional overrides for exploring the random run
    void'($value$plusargs("kill=%d", p_kill));
    void'($value$plusargs("pool=%d", p_pool));
    void'($value$plusargs("taint=%d", p_taint));
    void'($value$plusargs("lat_max=%d", cache_lat_max));
    void'($value$plusargs("load=%d", p_load));
  endtask

  task automatic test_random();
    random_knobs();
    p_offer_low = 50;
    engine_on = 1;
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          logic [31:0] value;
          rp_expect(REG_ID, model.id_word(), "ID during traffic");
          check_status_window("STATUS during traffic");
          rp_write(REG_DRAIN_CREDIT_LIMIT, rnd(2, 40));
          rp_expect(REG_DRAIN_CREDIT_LIMIT, model.limit, "DRAIN_CREDIT_LIMIT during traffic");
          step(rnd(50, 300));
        end
      end
      begin
        for (int k = 0; k < 12; k++) begin
          step(1000);
          if ($test$plusargs("kill=")) continue;
          p_kill = rnd(0, 10);
          p_commit = rnd(20, 100);
          p_alloc = rnd(30, 90);
          commit_needs_writes = chance(50);
        end
      end
    join
    end_checks();
  endtask

  // resolution and kill at offsets -1..+2 around allocations
  task automatic kill_offsets();
    stq_store made [$];
    for (int kind = 1; kind <= 2; kind++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        int tag;
        // a store ahead of the branch, which the kill must leave alone
        alloc_now(1, -1, made);
        step(3);
        if (offset == -1) begin
          // branch dispatched with an earlier allocation, acted on just before the next one
          alloc_now(2, 0, made);
          tag = last_dispatch_tag;
          step(2);
          rq_br = kind;
          rq_br_tag = tag;
          step();
          if (kind == 2 && alloc_ready === 1'b1) fail("alloc", "alloc_ready high in the cycle after a kill");
          alloc_now(2, -1, made);
        end else begin
          alloc_now(2, 0, made);
          tag = last_dispatch_tag;
          if (offset == 0) begin
            // allocation and branch in one cycle
            while (alloc_ready !== 1'b1) step();
            rq_alloc = 2'b11;
            rq_br = kind;
            rq_br_tag = tag;
            step();
          end else begin
            alloc_now(2, -1, made);
            if (offset == 2) step();
            rq_br = kind;
            rq_br_tag = tag;
            step();
          end
          // first allocation after the kill bubble
          alloc_now(1, -1, made);
        end
        step(8);
      end
    end
  endtask

  // kills in consecutive cycles, and a kill followed by a resolution
  task automatic kill_back_to_back();
    stq_store made [$];
    for (int round = 0; round < 4; round++) begin
      int older;
      int younger;
      alloc_now(2, -1, made);
      alloc_now(2, 0, made);
      older = last_dispatch_tag;
      alloc_now(2, 1, made);
      younger = last_dispatch_tag;
      step(round);
      if (round < 3) begin
        rq_br = 2;
        rq_br_tag = younger;
        step();
        rq_br = round == 2 ? 1 : 2;
        rq_br_tag = older;
        step();
      end else begin
        // both kills with an allocation of the restored tail right after the bubbles
        rq_br = 2;
        rq_br_tag = younger;
        step();
        rq_br = 2;
        rq_br_tag = older;
        step();
        if (alloc_ready === 1'b1) fail("alloc", "alloc_ready high in the cycle after the second kill");
      end
      alloc_now(2, -1, made);
      step(6);
    end
  endtask

  // a resolved tag reused by a younger branch that is then killed leaves the older stores alone
  task automatic kill_tag_reuse();
    stq_store made [$];
    stq_store older [$];
    int tag;
    for (int offset = 0; offset <= 2; offset++) begin
      alloc_now(2, 0, made);
      tag = last_dispatch_tag;
      older = made;
      if (offset > 0) step(offset - 1);
      while (alloc_ready !== 1'b1) step();
      rq_alloc = 2'b01;
      rq_br = 1;
      rq_br_tag = tag;
      step();
      // the same tag for the next branch
      want_tag = tag;
      alloc_now(2, 0, made);
      want_tag = -1;
      if (last_dispatch_tag != tag) fail("bench", "tag not reused");
      step(2);
      rq_br = 2;
      rq_br_tag = tag;
      step();
      ld_mode = LD_TARGET;
      ld_target[0] = older[0];
      ld_target[1] = older[1];
      step(12);
      ld_target[0] = null;
      ld_target[1] = null;
      ld_mode = LD_RANDOM;
    end
  endtask

  // late writes of killed stores after 1..14 further kills
  task automatic kill_late_writes();
    stq_store victims [$];
    stq_store made [$];
    stq_store alive [$];
    int tag;
    int saved_late;
    for (int round = 0; round < 4; round++) begin
      int extra;
      extra = round == 0 ? 0 : (round == 1 ? 5 : (round == 2 ? 10 : 13));
      // an unkilled store whose writes also wait behind the kills
      alloc_now(1, -1, alive);
      foreach (alive[k]) begin
        alive[k].sta_due = NEVER;
        alive[k].std_due = NEVER;
        alive[k].ua_due = NEVER;
        alive[k].ud_due = NEVER;
      end
      alloc_now(2, 0, victims);
      tag = last_dispatch_tag;
      foreach (victims[k]) begin
        victims[k].sta_due = NEVER;
        victims[k].std_due = NEVER;
        victims[k].ua_due = NEVER;
        victims[k].ud_due = NEVER;
      end
      step(2);
      rq_br = 2;
      rq_br_tag = tag;
      step();
      // new stores on the same idx and seq, one gen later
      alloc_now(2, -1, made);
      foreach (made[k]) begin
        made[k].sta_due = NEVER;
        made[k].std_due = NEVER;
        made[k].ua_due = NEVER;
        made[k].ud_due = NEVER;
      end
      // further kills of empty branches
      for (int k = 0; k < extra; k++) begin
        while (alloc_ready !== 1'b1) step();
        dispatch_empty_branch();
        step();
        rq_br = 2;
        rq_br_tag = last_dispatch_tag;
        step();
      end
      // the killed stores' writes now arrive and must be dropped
      ld_mode = LD_TARGET;
      ld_target[0] = made[0];
      ld_target[1] = made[1];
      foreach (victims[k]) begin
        victims[k].sta_due = cycle + 1;
        victims[k].std_due = cycle + 1;
        victims[k].ua_due = cycle + 2;
        victims[k].ud_due = cycle + 2;
      end
      saved_late = p_late;
      p_late = 100;
      step(12);
      p_late = saved_late;
      foreach (alive[k]) begin
        alive[k].sta_due = cycle + 1;
        alive[k].std_due = cycle + 1;
        alive[k].ua_due = cycle + 3;
        alive[k].ud_due = cycle + 3;
      end
      foreach (made[k]) begin
        made[k].sta_due = cycle + 2;
        made[k].std_due = cycle + 3;
        made[k].ua_due = cycle + 4;
        made[k].ud_due = cycle + 4;
      end
      ld_target[0] = alive[0];
      step(12);
      ld_target[0] = null;
      ld_target[1] = null;
      ld_mode = LD_RANDOM;
    end
  endtask

  // a branch with no stores of its own, at the current tail
  task automatic dispatch_empty_branch();
    branch_t b;
    b.tag = free_tag();
    dispatch_tail(0, b.tail_idx, b.tail_seq);
    b.dispatch_cycle = cycle;
    branches.push_back(b);
    last_dispatch_tag = b.tag;
  endtask

  // kill while the queue is full, then the first allocation after the bubble
  task automatic kill_when_full();
    stq_store made [$];
    int tag;
    p_commit = 0;
    cache_hold = 1;
    alloc_now(1, -1, made);
    tag = -1;
    while (alloc_ready === 1'b1 || tag < 0) begin
      if (alloc_ready === 1'b1) begin
        bit dispatch_now;
        dispatch_now = model.occupancy() > 150 && tag < 0;
        alloc_now(2, dispatch_now ? 0 : -1, made);
        if (dispatch_now) tag = last_dispatch_tag;
      end else begin
        step();
      end
      if (model.occupancy() > NUM_ENTRIES) break;
    end
    step(4);
    if (alloc_ready === 1'b1) fail("alloc", "alloc_ready high with the queue full");
    if (model.occupancy() < NUM_ENTRIES - 1) fail("alloc", $sformatf("queue closed at %0d entries", model.occupancy()));
    check_status("queue full");
    rq_br = 2;
    rq_br_tag = tag;
    step();
    alloc_now(2, -1, made);
    step(4);
    cache_hold = 0;
    p_commit = 100;
  endtask

  // ------------------------------------------------------------------
  // Directed tests from the model checker's counterexamples, named as in the document "Greisen-STQ: protocol
  // models", section Counterexamples and tests. Each is a phase of the run it fits.

  // allocation whose stores write a line of their own in cycle a+2, untainted
  task automatic alloc_plain(int lanes, int dispatch, output stq_store made [$]);
    alloc_now(lanes, dispatch, made);
    foreach (made[k]) plan_plain(made[k], made[k].alloc_cycle + 2, made[k].alloc_cycle + 2, 0);
  endtask

  // a search on a lane in the next cycle
  task automatic ask(int lane, logic [ADDR_W-1:0] addr, logic [MASK_W-1:0] mask, int seq);
    rq_ld[lane] = 1;
    rq_ld_addr[lane] = addr;
    rq_ld_mask[lane] = mask;
    rq_ld_seq[lane] = seq;
  endtask

  // the searches asked for in the cycle just ended
  task automatic asked_now(inout stq_search list [$]);
    for (int lane = 0; lane < 2; lane++) begin
      stq_search q;
      q = search_of(lane, cycle);
      if (q != null && !q.answered) list.push_back(q);
    end
  endtask

  // every search of the list answered with the status that alone was right
  task automatic expect_answers(stq_search list [$], logic [1:0] status, int at_least, string what);
    int right;
    step(FWD_LATENCY + 1);
    right = 0;
    foreach (list[k]) begin
      stq_search q;
      q = list[k];
      if (!q.answered) begin
        fail("fwd", $sformatf("%s: no answer for %s", what, q.show()));
      end else if (q.status != status) begin
        fail("fwd", $sformatf("%s: status %0d for %s, expected %0d", what, q.status, q.show(), status));
      end else if ((status == STATUS_WAIT && q.must_wait()) || (status == STATUS_MISS && !q.wait_ok && q.hits.size() == 0)) begin
        right++;
      end
    end
    if (right < at_least) fail("bench", $sformatf("%s: %0d of %0d searches had only the expected answer", what, right, at_least));
  endtask

  // late_write_after_14_kills: store X heads branch B with its writes held; 13 younger branches are dispatched and
  // killed, then B (14 kills since X). Y takes X's idx and seq with a gen 14 apart, X's writes come then and are
  // dropped: Y blocks a load of X's line until its own address write, and then forwards its own data.
  task automatic kill_fourteen();
    stq_store xs [$];
    stq_store ys [$];
    stq_store made [$];
    stq_store found [$];
    stq_search loads [$];
    stq_store x;
    stq_store y;
    int tag_b;
    int saved_commit;
    saved_commit = p_commit;
    p_commit = 0;
    alloc_now(1, 0, xs);
    tag_b = last_dispatch_tag;
    x = xs[0];
    plan_plain(x, NEVER, NEVER, 0);
    for (int k = 0; k < 13; k++) begin
      int tag;
      alloc_now(1, 0, made);
      tag = last_dispatch_tag;
      foreach (made[j]) plan_plain(made[j], NEVER, NEVER, 0);
      step(2);
      rq_br = 2;
      rq_br_tag = tag;
      step();
    end
    step(2);
    rq_br = 2;
    rq_br_tag = tag_b;
    step();
    alloc_now(1, -1, ys);
    y = ys[0];
    plan_plain(y, NEVER, NEVER, 0);
    if (y.idx != x.idx || y.seq != x.seq || y.gen != (x.gen + 14) % (1 << GEN_W) || model.kills - x.kills_at_alloc != 14) begin
      fail("bench", $sformatf("Y at %0d/%0d/%0d after %0d kills, X at %0d/%0d/%0d", y.idx, y.seq, y.gen,
                              model.kills - x.kills_at_alloc, x.idx, x.seq, x.gen));
    end

    // X's late writes, after 14 kills
    p_late = 100;
    x.sta_due = cycle + 2;
    x.std_due = cycle + 2;
    while (!(x.sta_sent && x.std_sent) && cycle < y.alloc_cycle + 12) step();
    p_late = 0;
    if (!(x.sta_sent && x.std_sent)) fail("bench", "X's late writes were not sent");
    step(2);
    for (int k = 0; k < 8; k++) begin
      ask(0, x.plan_addr, x.plan_mask, seq_add(y.seq, 1));
      ask(1, x.plan_addr, sub_mask(x.plan_mask), seq_add(y.seq, 1));
      step();
      asked_now(loads);
    end
    expect_answers(loads, STATUS_WAIT, 16, "Y after X's late writes");

    // Y's own writes
    y.sta_due = cycle + 1;
    y.std_due = cycle + 1;
    search_each(ys, STATUS_HIT, found);
    if (found.size() != 1) fail("fwd", "Y did not forward its own data after its own writes");
    $display("kill: X idx %0d seq %0d gen %0d written after 14 kills, dropped; Y gen %0d forwards its own data", x.idx, x.seq,
             x.gen, y.gen);
    p_commit = saved_commit;
  endtask

  // alloc_after_kill: a kill in cycle t moves the tail back by four; dispatch offers two stores in t+1, while
  // alloc_ready is 0, and in t+2. Nothing is taken in t+1, and the stores of t+2 get the restored tail.
  task automatic kill_then_offer();
    for (int round = 0; round < 2; round++) begin
      stq_store made [$];
      stq_store taken [$];
      stq_store found [$];
      int tag;
      int restored_idx;
      int restored_seq;
      int serial_from;
      int offers;
      alloc_now(2, -1, made);
      alloc_now(2, 0, made);
      tag = last_dispatch_tag;
      restored_idx = made[0].idx;
      restored_seq = made[0].seq;
      alloc_now(2, -1, made);
      step(1 + round);
      rq_br = 2;
      rq_br_tag = tag;
      step();
      serial_from = model.serial;
      offers = offers_low_alloc;
      offer_alloc_low = 1;
      rq_alloc = 2'b11;
      step();
      if (model.serial != serial_from) fail("alloc", "a store was taken in the cycle after a kill");
      if (offers_low_alloc != offers + 1) fail("bench", "no allocation offered in the cycle after the kill");
      rq_alloc = 2'b11;
      step();
      offer_alloc_low = 0;
      foreach (model.held[k]) begin
        if (model.held[k].serial >= serial_from) begin
          taken.push_back(model.held[k]);
          plan_plain(model.held[k], cycle + 2, cycle + 2, 0);
        end
      end
      if (taken.size() != 2 || taken[0].idx != restored_idx || taken[0].seq != restored_seq || taken[0].alloc_cycle != cycle) begin
        fail("alloc", $sformatf("the stores offered two cycles after a kill did not get the restored tail %0d/%0d", restored_idx,
                                restored_seq));
      end else begin
        search_each(taken, STATUS_HIT, found);
        if (found.size() != 2) fail("fwd", "a store taken two cycles after a kill did not forward");
        $display("kill: two stores offered in the cycle after the kill of cycle %0d were not taken; offered again, they took idx %0d seq %0d",
                 taken[0].alloc_cycle - 2, taken[0].idx, taken[0].seq);
      end
    end
  endtask

  // resolve_during_allocation: two stores with a branch between the lanes in cycle t, so that only the second
  // carries its bit; one store a cycle after them carries it too, and the resolution comes in cycle t+offset. The
  // tag is then reused by a new branch, which is killed. The stores of the resolved branch survive and forward.
  task automatic kill_resolve_between_lanes();
    int saved_commit;
    saved_commit = p_commit;
    p_commit = 0;
    for (int offset = 0; offset <= 3; offset++) begin
      stq_store pair [$];
      stq_store made [$];
      stq_store kept_stores [$];
      stq_store found [$];
      int tag;
      while (alloc_ready !== 1'b1) step();
      if (offset == 0) first_resolve = 1;
      alloc_plain(2, 1, pair);
      tag = last_dispatch_tag;
      if (pair.size() != 2 || pair[0].shadow[tag] || !pair[1].shadow[tag]) fail("bench", "no branch between the lanes");
      kept_stores = pair;
      for (int k = 1; k <= offset; k++) begin
        if (k == offset) begin
          rq_br = 1;
          rq_br_tag = tag;
        end
        alloc_plain(1, -1, made);
        foreach (made[j]) kept_stores.push_back(made[j]);
      end

      // the same tag for a new branch, killed
      step(2);
      want_tag = tag;
      alloc_now(2, 0, made);
      want_tag = -1;
      if (last_dispatch_tag != tag) fail("bench", "tag not reused");
      step(2);
      rq_br = 2;
      rq_br_tag = tag;
      step(2);
      search_each(kept_stores, STATUS_HIT, found);
      if (found.size() != kept_stores.size()) begin
        fail("fwd", $sformatf("resolution %0d cycles after a branch between the lanes: %0d of %0d stores forward after a kill of the reused tag",
                              offset, found.size(), kept_stores.size()));
      end
      $display("kill: branch %0d between the lanes at cycle %0d, resolved at +%0d; %0d of its stores forward after the kill of its reused tag",
               tag, pair[0].alloc_cycle, offset, found.size());
    end
    p_commit = saved_commit;
  endtask

  // branch_dispatched_after_kill: a kill in cycle t moves the tail back; branch C is dispatched in t+1 with the kill's
  // restored tail, stores are allocated under it and it is killed. The tail returns to the same place, and the
  // stores before the first branch remain.
  task automatic kill_branch_after_kill();
    int saved_commit;
    saved_commit = p_commit;
    p_commit = 0;
    for (int round = 0; round < 2; round++) begin
      stq_store first_stores [$];
      stq_store made [$];
      stq_store after [$];
      stq_store found [$];
      int tag_a;
      int tag_c;
      int restored_idx;
      int restored_seq;
      alloc_plain(2, -1, first_stores);
      alloc_plain(2, round, made);
      tag_a = last_dispatch_tag;
      restored_idx = made[round].idx;
      restored_seq = made[round].seq;
      if (round == 1) first_stores.push_back(made[0]);
      alloc_now(2, -1, made);
      step(2);
      rq_br = 2;
      rq_br_tag = tag_a;
      step();
      dispatch_empty_branch();
      tag_c = last_dispatch_tag;
      alloc_now(2, -1, made);
      if (made.size() != 2 || made[0].idx != restored_idx || made[0].seq != restored_seq || !made[0].shadow[tag_c]) begin
        fail("alloc", "the first stores after the kill are not at the restored tail under the new branch");
      end
      alloc_now(1, -1, made);
      step(2);
      rq_br = 2;
      rq_br_tag = tag_c;
      step();
      alloc_plain(2, -1, after);
      if (after.size() != 2 || after[0].idx != restored_idx || after[0].seq != restored_seq) begin
        fail("alloc", $sformatf("the kill of a branch dispatched after a kill did not restore the tail to %0d/%0d", restored_idx,
                                restored_seq));
      end
      foreach (after[k]) first_stores.push_back(after[k]);
      search_each(first_stores, STATUS_HIT, found);
      if (found.size() != first_stores.size()) fail("fwd", $sformatf("%0d of %0d stores around the two kills forward", found.size(), first_stores.size()));
      $display("kill: branch %0d dispatched the cycle after a kill took tail %0d/%0d; its kill restored the tail there, %0d stores forward",
               tag_c, restored_idx, restored_seq, found.size());
    end
    p_commit = saved_commit;
  endtask

  // branch_with_allocation: a resolution or kill in the cycle of an allocation, which the top's allocation register takes
  // unresolved and the branch register meets on its way into the bank, and in the cycle after it, which the bank's
  // allocation stage meets. The branch's bit is on lane 0 alone (one store), on lane 1 alone, or on both lanes, and the
  // first store starts in every bank. In the cycle of a kill every offered store must carry the killed bit, so there the
  // lane-1 case has lane 1 carry a younger branch as well, dispatched between the lanes and killed with the first. The
  // killed stores then get address and data writes with their own idx, seq and gen, and searches of those lines, younger
  // than any store that could have been taken, must miss: a killed store that became valid would make them wait or hit,
  // and so would a store that dispatch offers in the kill's bubble, while alloc_ready is low, if it were taken at the old
  // tail. Resolved and surviving stores must forward, which they cannot with the bit still set. The stores that next take
  // the killed entries are committed before their writes, so a trace of a killed store would drain early.
  task automatic branch_with_allocation();
    int rounds;
    int killed_total;
    int kept_total;
    int misses;
    rounds = 0;
    killed_total = 0;
    kept_total = 0;
    misses = 0;
    finish_all(3000);
    p_resolve = 0;
    p_commit = 100;
    commit_needs_writes = 0;
    ld_mode = LD_OFF;
    p_offer_low = 100;
    for (int kind = 1; kind <= 2; kind++) begin
      for (int after = 0; after <= 1; after++) begin
        for (int lanes = 0; lanes <= 2; lanes++) begin
          for (int bank = 0; bank < NUM_BANKS; bank++) begin
            branch_with_allocation_round(kind, after, lanes, bank, killed_total, kept_total, misses);
            rounds++;
          end
        end
      end
    end
    $display("kill: %0d rounds of a branch transfer with or after an allocation: %0d stores killed, %0d searches of their lines missed, %0d resolved or kept stores forwarded",
             rounds, killed_total, misses, kept_total);
    commit_needs_writes = 1;
    p_taint = 30;
    ld_mode = LD_RANDOM;
    p_load = 60;
    p_offer_low = 50;
  endtask

  // one round: kind 1 resolves and 2 kills, after 0 in the allocation's cycle and 1 in the next, lanes 0 (lane 0
  // alone), 1 (lane 1) or 2 (both), the allocation's first store in bank
  task automatic branch_with_allocation_round(int kind, int after, int lanes, int bank, inout int killed_total,
                                              inout int kept_total, inout int misses);
    stq_store made [$];
    stq_store taken [$];
    stq_store kept_stores [$];
    stq_store found [$];
    stq_search loads [$];
    int victim_idx [$];
    int victim_seq [$];
    int victim_gen [$];
    logic [LINE_W-1:0] victim_line [$];
    bit between;
    int count;
    int tag;
    int serial_from;
    int drops_from;
    int tail_idx;
    int tail_seq;
    int tail_gen;
    int alloc_at;
    int guard;
    string what;
    string kind_text;
    string when_text;
    string lane_text;
    kind_text = "kill";
    if (kind == 1) kind_text = "resolution";
    when_text = "in the cycle after";
    if (after == 0) when_text = "in the cycle of";
    lane_text = "both lanes";
    if (lanes == 0) lane_text = "lane 0";
    if (lanes == 1) lane_text = "lane 1";
    what = $sformatf("%s %s an allocation, bit on %s, first store in bank %0d", kind_text, when_text, lane_text, bank);
    count = lanes == 0 ? 1 : 2;

    // stores up to the chosen bank, committed before their late writes
    while (model.tail_idx % NUM_BANKS != bank) begin
      alloc_now(1, -1, made);
      foreach (made[k]) plan_plain(made[k], made[k].alloc_cycle + 5, made[k].alloc_cycle + 5, 0);
    end

    // The branch goes between the lanes, dispatched with them, unless it is killed in their own cycle; otherwise it
    // is dispatched just before with no stores of its own.
    between = lanes == 1 && !(kind == 2 && after == 0);
    tag = -1;
    while (alloc_ready !== 1'b1) step();
    if (!between) begin
      dispatch_empty_branch();
      tag = last_dispatch_tag;
    end
    tail_idx = int'(alloc_idx);
    tail_seq = int'(alloc_seq);
    tail_gen = int'(alloc_gen);
    serial_from = model.serial;
    drops_from = model.n_drop;
    rq_alloc = lanes == 0 ? 2'b01 : 2'b11;
    if (lanes == 1) rq_dispatch = 1;
    if (after == 0 && between) begin
      first_resolve = 1;
    end else if (after == 0) begin
      rq_br = kind;
      rq_br_tag = tag;
    end
    step();
    alloc_at = cycle;
    if (between) tag = last_dispatch_tag;
    foreach (model.held[k]) begin
      if (model.held[k].serial >= serial_from) begin
        taken.push_back(model.held[k]);
        plan_plain(model.held[k], NEVER, NEVER, 0);
      end
    end
    if (after == 1) begin
      rq_br = kind;
      rq_br_tag = tag;
      step();
    end

    // which stores were taken, dropped, killed or kept
    if (kind == 2 && after == 0) begin
      if (taken.size() != 0 || model.n_drop != drops_from + count) fail("alloc", $sformatf("%s: stores taken", what));
      for (int k = 0; k < count; k++) begin
        victim_idx.push_back(idx_add(tail_idx, k));
        victim_seq.push_back(seq_add(tail_seq, k));
        victim_gen.push_back(tail_gen);
      end
    end else begin
      if (taken.size() != count) fail("alloc", $sformatf("%s: %0d stores taken", what, taken.size()));
      foreach (taken[k]) begin
        stq_store s;
        bit has_bit;
        s = taken[k];
        has_bit = !(lanes == 1 && k == 0);
        if (s.shadow[tag] != has_bit) fail("bench", $sformatf("%s: store %0d shadow %h", what, k, s.shadow));
        if (kind == 2 && has_bit) begin
          if (s.alive()) fail("bench", $sformatf("%s: the model keeps store %0d", what, k));
          victim_idx.push_back(s.idx);
          victim_seq.push_back(s.seq);
          victim_gen.push_back(s.gen);
        end else begin
          plan_plain(s, alloc_at + 2, alloc_at + 2, 0);
          kept_stores.push_back(s);
        end
      end
    end

    // the killed stores' writes, from cycle a+2, each on its own line
    if (cycle < alloc_at + 1) step();
    foreach (victim_idx[k]) begin
      victim_line.push_back(unique_line());
      rq_sta_raw[k] = 1;
      rq_sta_idx[k] = victim_idx[k];
      rq_sta_seq[k] = victim_seq[k];
      rq_sta_gen[k] = victim_gen[k];
      rq_sta_addr[k] = line_addr(victim_line[k]);
      rq_std_raw[k] = 1;
      rq_std_idx[k] = victim_idx[k];
      rq_std_seq[k] = victim_seq[k];
      rq_std_gen[k] = victim_gen[k];
    end
    guard = 0;
    while ((rq_sta_raw[0] || rq_sta_raw[1] || rq_std_raw[0] || rq_std_raw[1]) && guard < 20) begin
      step();
      guard++;
    end
    if (guard >= 20) fail("bench", $sformatf("%s: the killed stores' writes were not sent", what));

    // resolved and surviving stores forward their own data, searched before they can drain
    if (kept_stores.size() > 0) begin
      search_each(kept_stores, STATUS_HIT, found);
      if (found.size() != kept_stores.size()) begin
        fail("fwd", $sformatf("%s: %0d of %0d stores forward", what, found.size(), kept_stores.size()));
      end
      kept_total += found.size();
    end

    // every held store's address known, then the killed lines searched younger than anything offered
    guard = 0;
    while (guard < 40) begin
      bit settled;
      settled = 1;
      foreach (model.held[k]) begin
        if (model.held[k].addr_cycle > cycle - VIS_SURE) settled = 0;
      end
      if (settled) break;
      step();
      guard++;
    end
    if (guard >= 40) fail("bench", $sformatf("%s: addresses of held stores not written", what));
    step(2);
    if (victim_idx.size() > 0) begin
      loads.delete();
      for (int round = 0; round < 2; round++) begin
        foreach (victim_line[k]) begin
          ask(0, line_addr(victim_line[k]), '1, seq_add(tail_seq, 4));
          ask(1, line_addr(victim_line[k]), sub_mask('1), seq_add(tail_seq, 4));
          step();
          asked_now(loads);
        end
      end
      expect_answers(loads, STATUS_MISS, loads.size(), what);
      misses += loads.size();
      killed_total += victim_idx.size();
    end
  endtask

  task automatic test_kill();
    engine_on = 1;
    p_offer_low = 50;
    p_commit = 100;
    commit_needs_writes = 1;
    p_taint = 30;
    ld_mode = LD_RANDOM;
    p_load = 60;
    cache_fixed = 0;
    kill_offsets();
    kill_back_to_back();
    kill_tag_reuse();
    kill_late_writes();
    kill_when_full();
    kill_fourteen();
    kill_then_offer();
    kill_resolve_between_lanes();
    kill_branch_after_kill();
    branch_with_allocation();
    // random kills against allocations in flight, with offers while alloc_ready is low
    random_knobs();
    p_offer_low = 50;
    p_kill = 15;
    p_dispatch = 30;
    step(1500);
    end_checks();
  endtask

  // untaint at every offset around the writes, slot reuse, same-bank data writes
  task automatic test_writes();
    stq_store made [$];
    stq_store group [$];
    engine_on = 1;
    p_commit = 100;
    commit_needs_writes = 1;
    ld_mode = LD_TARGET;
    cache_fixed = 0;

    // untaint at offsets -2..+3 around the writes: both bits at once, then each bit alone
    for (int split = 0; split < 3; split++) begin
      group.delete();
      for (int k = 0; k < 3; k++) begin
        alloc_now(2, -1, made);
        foreach (made[j]) begin
          made[j].sta_due = NEVER;
          made[j].std_due = NEVER;
          made[j].ua_due = NEVER;
          made[j].ud_due = NEVER;
          group.push_back(made[j]);
        end
      end
      step(3);
      foreach (group[k]) begin
        int w;
        int offset;
        offset = k - 2;
        w = cycle + 4 + 8 * k;
        group[k].plan_addr_taint = 1;
        group[k].plan_data_taint = 1;
        group[k].sta_due = w;
        group[k].std_due = split == 2 ? w + 1 : w;
        case (split)
          0: begin
            group[k].ua_due = w + offset;
            group[k].ud_due = w + offset;
          end
          1: begin
            group[k].ua_due = w + offset;
            group[k].ud_due = w + 4;
          end
          default: begin
            group[k].ud_due = w + 1 + offset;
            group[k].ua_due = w + 4;
          end
        endcase
      end
      foreach (group[k]) begin
        ld_target[0] = group[k];
        ld_target[1] = group[k];
        while (cycle < group[k].sta_due + 7) step();
      end
      ld_target[0] = null;
      ld_target[1] = null;
      step(10);
    end

    // slot reuse after a kill: sticky untaint and old contents are gone
    for (int round = 0; round < 3; round++) begin
      int tag;
      stq_store old [$];
      alloc_now(2, 0, old);
      tag = last_dispatch_tag;
      foreach (old[j]) begin
        old[j].plan_addr_taint = 1;
        old[j].plan_data_taint = 1;
        old[j].ua_due = old[j].alloc_cycle + 2;
        old[j].ud_due = old[j].alloc_cycle + 2;
        old[j].sta_due = old[j].alloc_cycle + 4;
        old[j].std_due = old[j].alloc_cycle + 4;
      end
      step(6);
      rq_br = 2;
      rq_br_tag = tag;
      step();
      alloc_now(2, -1, made);
      foreach (made[j]) begin
        made[j].plan_addr = old[j].plan_addr;
        made[j].plan_addr_taint = 1;
        made[j].plan_data_taint = 1;
        made[j].sta_due = made[j].alloc_cycle + 4;
        made[j].std_due = made[j].alloc_cycle + 4;
        made[j].ua_due = made[j].alloc_cycle + 10;
        made[j].ud_due = made[j].alloc_cycle + 10;
      end
      ld_target[0] = made[0];
      ld_target[1] = made[1];
      step(16);
      ld_target[0] = null;
      ld_target[1] = null;
    end

    // slot reuse after a full turn of the ring
    begin
      stq_store first [$];
      alloc_now(1, -1, first);
      first[0].plan_addr_taint = 1;
      first[0].ua_due = first[0].alloc_cycle + 2;
      first[0].sta_due = first[0].alloc_cycle + 4;
      cache_fixed = 1;
      cache_lat = 2;
      p_alloc = 100;
      p_two = 100;
      p_taint = 0;
      while (seq_dist(model.tail_seq, first[0].seq) < NUM_ENTRIES - 8) step();
      p_alloc = 0;
      step(2);
      while (model.tail_idx != first[0].idx) alloc_now(1, -1, made);
      alloc_now(1, -1, made);
      if (made[0].idx != first[0].idx) fail("bench", "slot not reused");
      made[0].plan_addr = first[0].plan_addr;
      made[0].plan_addr_taint = 1;
      made[0].ua_due = made[0].alloc_cycle + 12;
      ld_target[0] = made[0];
      step(18);
      ld_target[0] = null;
      cache_fixed = 0;
      p_taint = 50;
    end

    // data writes to one bank on both ports in one cycle
    for (int round = 0; round < 6; round++) begin
      stq_store a [$];
      stq_store b [$];
      int w;
      alloc_now(1, -1, a);
      a[0].std_due = NEVER;
      for (int k = 0; k < NUM_BANKS - 1; k++) alloc_now(1, -1, made);
      alloc_now(1, -1, b);
      b[0].std_due = NEVER;
      if (b[0].bank() != a[0].bank()) fail("bench", $sformatf("ring stride is not the bank count: idx %0d and %0d", a[0].idx, b[0].idx));
      step(2);
      w = cycle + 1;
      b[0].std_due = w;
      if (round < 3) begin
        a[0].std_due = w;
      end else begin
        // a stale write on port 0 beside it still takes port 0's turn
        rq_std_raw[0] = 1;
        rq_std_idx[0] = a[0].idx;
        rq_std_seq[0] = a[0].seq;
        rq_std_gen[0] = (a[0].gen + 5) % (1 << GEN_W);
        a[0].std_due = w + 3;
      end
      ld_target[0] = a[0];
      ld_target[1] = b[0];
      step(12);
      ld_target[0] = null;
      ld_target[1] = null;
    end
    ld_mode = LD_OFF;
    writes_at_two_cycles();
    writes_pairs_back_to_back();
    writes_untaint_after_release();
    random_knobs();
    p_kill = 2;
    sta_min = 2;
    sta_max = 4;
    std_min = 2;
    std_max = 4;
    step(1500);
    end_checks();
  endtask

  // untaint_after_release: store X writes without taint and its untaint is held. X drains and is released, and
  // 1023 further allocations run through the ring with no kill; among them Y, at X's idx five turns later, is
  // tainted with its own untaint held. X's untaint then comes (the last cycle the rule allows) and is dropped: Y
  // stays undrained, and a search just younger than Y waits, until Y's own untaint.
  task automatic writes_untaint_after_release();
    stq_store xs [$];
    stq_store ys [$];
    stq_store made [$];
    stq_store found [$];
    stq_store x;
    stq_store y;
    int guard;
    int count;
    int limit;
    p_alloc = 0;
    p_commit = 100;
    p_taint = 0;
    cache_fixed = 1;
    cache_lat = 2;
    alloc_plain(1, -1, xs);
    x = xs[0];
    guard = 0;
    while (x.release_cycle == NEVER && guard < 200) begin
      step();
      guard++;
    end
    if (x.release_cycle == NEVER) fail("drain", "X was not released");

    // the ring, up to the place of X five turns on
    p_alloc = 100;
    p_two = 100;
    while (model.n_alloc - x.allocs_at_alloc < 5 * NUM_ENTRIES - 24) step();
    p_alloc = 0;
    step(2);
    while (model.tail_idx != x.idx) alloc_now(1, -1, made);
    alloc_plain(1, -1, ys);
    y = ys[0];
    y.plan_addr_taint = 1;
    y.plan_data_taint = 1;
    y.ua_due = NEVER;
    y.ud_due = NEVER;
    if (y.idx != x.idx || y.gen != x.gen || y.seq == x.seq) fail("bench", "Y is not at X's idx and gen");

    // up to 1023 allocations after X
    limit = break_rule == "untaint_limit" ? 1024 : 1023;
    while (model.n_alloc - x.allocs_at_alloc < limit) alloc_now(model.n_alloc - x.allocs_at_alloc < limit - 1 ? 2 : 1, -1, made);
    count = model.n_alloc - x.allocs_at_alloc;
    step(8);
    rq_ut_raw = 1;
    rq_ut_idx = x.idx;
    rq_ut_seq = x.seq;
    rq_ut_gen = x.gen;
    rq_ut_store = x;
    step(4);
    if (!x.ua_sent) fail("bench", "X's untaint was not sent");
    step(20);
    if (y.drain_cycle != NEVER) fail("drain", "Y drained on X's untaint");
    search_each(ys, STATUS_WAIT, found);
    if (found.size() != 1) fail("fwd", "a search younger than Y did not wait on Y's taint");
    if (y.drain_cycle != NEVER) fail("drain", "Y drained on X's untaint");
    y.ua_due = cycle + 1;
    y.ud_due = cycle + 1;
    guard = 0;
    while (y.drain_cycle == NEVER && guard < 100) begin
      step();
      guard++;
    end
    if (y.drain_cycle == NEVER) fail("drain", "Y did not drain after its own untaint");
    $display("writes: the untaint of idx %0d seq %0d came %0d allocations after it and was dropped; idx %0d seq %0d drained after its own",
             x.idx, x.seq, count, y.idx, y.seq);
    cache_fixed = 0;
    p_taint = 50;
  endtask

  // std_pairs_back_to_back: three pairs of data writes to one bank, all offered from cycle t on. The pairs transfer
  // in t, t+2 and t+4, both readies are 0 in t+1, t+3 and t+5, and every write lands: each store forwards and drains
  // with its own data.
  task automatic writes_pairs_back_to_back();
    stq_store made [$];
    stq_store group [$];
    stq_store found [$];
    int bank;
    int w;
    int guard;
    int offers;
    p_commit = 0;
    alloc_plain(2, -1, made);
    bank = made[0].bank();
    while (group.size() < 6) begin
      foreach (made[k]) begin
        if (made[k].bank() == bank && group.size() < 6) begin
          made[k].std_due = NEVER;
          group.push_back(made[k]);
        end
      end
      if (group.size() < 6) alloc_plain(2, -1, made);
    end
    step(4);
    guard = 0;
    while (guard < 40) begin
      bit busy;
      busy = 0;
      foreach (model.held[k]) begin
        if (model.held[k].planned && !model.held[k].std_sent && model.held[k].std_due != NEVER) busy = 1;
      end
      if (!busy) break;
      step();
      guard++;
    end
    w = cycle + 1;
    offers = offers_low_std;
    offer_std_low = 1;
    foreach (group[k]) group[k].std_due = w;
    step(8);
    offer_std_low = 0;
    if (offers_low_std != offers + 4) fail("bench", $sformatf("%0d data writes offered while the readies were low, not 4", offers_low_std - offers));
    for (int k = 0; k < 6; k++) begin
      if (group[k].data_cycle != w + 2 * (k / 2)) begin
        fail("std", $sformatf("data write of idx %0d in cycle %0d, expected %0d (pairs from %0d)", group[k].idx, group[k].data_cycle,
                              w + 2 * (k / 2), w));
      end
    end
    search_each(group, STATUS_HIT, found);
    if (found.size() != 6) fail("fwd", $sformatf("%0d of 6 stores of back-to-back data pairs forward", found.size()));
    p_commit = 100;
    guard = 0;
    while (group[5].drain_cycle == NEVER && guard < 200) begin
      step();
      guard++;
    end
    if (group[5].drain_cycle == NEVER) fail("drain", "the stores of the data pairs did not drain");
    $display("writes: three data pairs to bank %0d offered from cycle %0d transferred in %0d, %0d and %0d; all six forward and drain",
             bank, w, group[0].data_cycle, group[2].data_cycle, group[4].data_cycle);
  endtask

  // write_two_cycles_after_allocation: two stores allocated in cycle a write address and data in a+2, and loads
  // search them in a+4, once in every bank. Each load gets HIT with the store's data, and the stores drain.
  task automatic writes_at_two_cycles();
    int hits;
    hits = 0;
    p_commit = 0;
    while (model.n_drained < model.n_committed) step();
    step(4);
    for (int round = 0; round < NUM_BANKS / 2; round++) begin
      stq_store made [$];
      stq_search loads [$];
      alloc_plain(2, -1, made);
      step(3);
      ask(0, made[0].plan_addr, sub_mask(made[0].plan_mask), seq_add(made[0].seq, 1));
      ask(1, made[1].plan_addr, sub_mask(made[1].plan_mask), seq_add(made[1].seq, 1));
      step();
      asked_now(loads);
      step(FWD_LATENCY + 1);
      foreach (made[k]) begin
        if (made[k].addr_cycle != made[k].alloc_cycle + 2 || made[k].data_cycle != made[k].alloc_cycle + 2) begin
          fail("bench", $sformatf("writes of idx %0d not in cycle a+2", made[k].idx));
        end
      end
      foreach (loads[k]) begin
        if (loads[k].cycle != made[k].alloc_cycle + 4) fail("bench", "search not in cycle a+4");
        if (!loads[k].answered || loads[k].status != STATUS_HIT || !loads[k].must_hit(made[k])) begin
          fail("fwd", $sformatf("search in a+4 of a store written in a+2: status %0d for %s", loads[k].status, loads[k].show()));
        end else begin
          hits++;
        end
      end
    end
    if (hits != NUM_BANKS) fail("bench", $sformatf("%0d of %0d searches in a+4 hit", hits, NUM_BANKS));
    $display("writes: %0d stores written in cycle a+2 and searched in a+4, each HIT", hits);
    p_commit = 100;
  endtask

  // ld0, ld1 and the drain on one bank
  task automatic test_conflict();
    stq_store made [$];
    int base_latency;
    int commit_at;
    int drains;
    int hits [2];
    engine_on = 1;
    p_commit = 0;
    commit_needs_writes = 1;
    cache_fixed = 1;
    cache_lat = 3;
    p_taint = 0;
    ld_mode = LD_OFF;
    for (int k = 0; k < 24; k++) alloc_now(2, -1, made);
    step(12);

    // commit-to-drain latency without contention
    base_latency = 1000;
    for (int k = 0; k < 2; k++) begin
      int count_before;
      count_before = model.n_drain;
      rq_commit = 1;
      step();
      commit_at = cycle;
      while (model.n_drain == count_before) step();
      if (cycle - commit_at < base_latency) base_latency = cycle - commit_at;
      step(4);
    end

    // both lanes load the bank of the next store to drain, one store at a time
    ld_mode = LD_BANK;
    drains = 0;
    hits[0] = 0;
    hits[1] = 0;
    begin
      int start;
      int hit_before;
      start = cycle;
      ld_bank = model.held[model.n_drained].bank();
      step(6);
      while (cycle - start < 130) begin
        int count_before;
        count_before = model.n_drain;
        ld_bank = model.held[model.n_drained].bank();
        step(5);
        rq_commit = 1;
        step();
        commit_at = cycle;
        while (model.n_drain == count_before && cycle - commit_at < base_latency + 20) step();
        if (cycle - commit_at > base_latency + 2) begin
          fail("grant", $sformatf("drain under contention took %0d cycles from commit, %0d without", cycle - commit_at, base_latency));
        end
        drains++;
      end
    end
    $display("conflict: %0d drains under contention, commit-to-drain %0d cycles uncontended, %0d searches hit %0d retry %0d",
             drains, base_latency, model.n_search, model.n_status[STATUS_HIT], model.n_status[STATUS_RETRY]);
    if (model.n_status[STATUS_RETRY] == 0) fail("grant", "no search lost its bank: the test made no contention");
    ld_mode = LD_OFF;
    end_checks();
  endtask

  // loads to a drained store in every cycle from its grant to its credit
  task automatic test_drain_hold();
    stq_store made [$];
    stq_store group [$];
    int searched_behind;
    searched_behind = 0;
    engine_on = 1;
    p_commit = 0;
    commit_needs_writes = 1;
    cache_fixed = 0;
    p_taint = 0;
    for (int round = 0; round < 8; round++) begin
      int start;
      stq_search behind [$];
      group.delete();
      for (int k = 0; k < 4; k++) begin
        alloc_now(2, -1, made);
        foreach (made[j]) group.push_back(made[j]);
      end
      group[0].credit_delay = rnd(20, 40);
      for (int k = 1; k < group.size(); k++) group[k].credit_delay = rnd(1, 6);
      step(8);
      ld_mode = LD_TARGET;
      ld_target[0] = group[0];
      ld_target[1] = group[1];
      step(2);
      rq_commit = 3;
      step();
      rq_commit = 3;
      step();
      rq_commit = 2;
      step();
      start = cycle;
      while (group[group.size() - 1].release_cycle == NEVER && cycle - start < 200) begin
        // The second lane walks the stores held behind the first one's credit. Every other cycle it searches the
        // first store's line instead, younger than the whole group: from the drain of the second store to the first
        // one's credit that gets HIT or WAIT, never MISS.
        ld_target[1] = group[1 + (cycle % (group.size() - 1))];
        if (cycle % 2 == 0) ask(1, group[0].plan_addr, sub_mask(group[0].plan_mask), seq_add(group[group.size() - 1].seq, 1));
        step();
        asked_now(behind);
      end
      step(FWD_LATENCY + 1);
      foreach (behind[k]) begin
        if (behind[k].lane == 1 && behind[k].addr == group[0].plan_addr && group[1].drain_cycle != NEVER &&
            behind[k].cycle >= group[1].drain_cycle && behind[k].cycle < group[0].release_cycle) begin
          if (!behind[k].answered || behind[k].status == STATUS_MISS) fail("fwd", $sformatf("MISS while the credit is held: %s", behind[k].show()));
          else searched_behind++;
        end
      end
      step(4);
      ld_target[0] = null;
      ld_target[1] = null;
      for (int k = 1; k < group.size(); k++) begin
        if (group[k].release_cycle < group[k - 1].release_cycle) fail("credit", "stores released out of drain order");
      end
      if (group[0].drain_cycle == NEVER || group[0].release_cycle == NEVER) fail("drain", "store not drained and released");
      else $display("drain_hold round %0d: idx %0d drained at %0d, released at %0d", round, group[0].idx,
                    group[0].drain_cycle, group[0].release_cycle);
      ld_mode = LD_OFF;
      step(4);
    end
    $display("drain_hold: %0d searches of the first store's line between the second store's drain and the first one's credit",
             searched_behind);
    if (searched_behind < 40) fail("bench", $sformatf("only %0d searches while a credit was held behind a later drain", searched_behind));
    drain_back_to_back();
    end_checks();
  endtask

  // all writes of the stores sent, and settled for the drain
  task automatic wait_written(stq_store list [$]);
    int guard;
    bit done;
    guard = 0;
    done = 0;
    while (!done && guard < 40) begin
      done = 1;
      foreach (list[k]) begin
        if (list[k].addr_cycle == NEVER || list[k].data_cycle == NEVER) done = 0;
      end
      step();
      guard++;
    end
    if (!done) fail("bench", "writes not sent");
    step(4);
  endtask

  // drain_back_to_back_grants: with credits free and no searches, three consecutive stores written and committed
  // together are on drain_valid in three consecutive cycles, each once and in order; 16 rounds start the three in
  // every bank. The model checker's trace, two stores written and the older committed alone, is driven with the
  // younger one's commit 1 to 4 cycles later or not at all: the granted store is not granted again in the next
  // cycle (no second drain, nor one of the uncommitted store), and the younger drains once, one cycle after the
  // older at the soonest and 6 cycles after its own commit. A third store after each pair moves the next triple's
  // first bank on.
  task automatic drain_back_to_back();
    int triples;
    int pairs;
    bit start_bank [NUM_BANKS];
    int banks;
    quiet_knobs();
    cache_fixed = 0;
    finish_all(3000);
    p_commit = 0;
    triples = 0;
    pairs = 0;
    banks = 0;
    for (int b = 0; b < NUM_BANKS; b++) start_bank[b] = 0;
    for (int round = 0; round < 24; round++) begin
      stq_store group [$];
      stq_store made [$];
      int drains_before;
      int commit_at;
      int guard;
      guard = 0;
      while (model.held.size() > 0 && guard < 100) begin
        step();
        guard++;
      end
      step(2);
      drains_before = model.n_drain;
      if (round % 3 != 2) begin
        // three stores, committed together
        if (round % 2 == 0) begin
          alloc_plain(2, -1, made);
          foreach (made[k]) group.push_back(made[k]);
          alloc_plain(1, -1, made);
        end else begin
          alloc_plain(1, -1, made);
          foreach (made[k]) group.push_back(made[k]);
          alloc_plain(2, -1, made);
        end
        foreach (made[k]) group.push_back(made[k]);
        wait_written(group);
        rq_commit = 3;
        step();
        commit_at = cycle;
        wait_drained(group[2], 40);
        step(8);
        if (group[1].drain_cycle != group[0].drain_cycle + 1 || group[2].drain_cycle != group[0].drain_cycle + 2 ||
            model.n_drain != drains_before + 3) begin
          fail("drain", $sformatf("three stores committed together in cycle %0d drained in cycles %0d %0d %0d, %0d drains in all",
                                  commit_at, group[0].drain_cycle, group[1].drain_cycle, group[2].drain_cycle,
                                  model.n_drain - drains_before));
        end else begin
          triples++;
          if (!start_bank[group[0].bank()]) begin
            start_bank[group[0].bank()] = 1;
            banks++;
          end
        end
      end else begin
        // two stores, the older committed alone; the younger a few cycles later or not at all
        int offset;
        offset = (round / 3) % 5;
        alloc_plain(2, -1, group);
        wait_written(group);
        rq_commit = 1;
        step();
        commit_at = cycle;
        for (int k = 1; k <= offset; k++) begin
          if (k == offset) rq_commit = 1;
          step();
        end
        wait_drained(group[0], 40);
        step(10);
        if (offset == 0) begin
          if (group[1].drain_cycle != NEVER || model.n_drain != drains_before + 1) begin
            fail("drain", $sformatf("older store committed alone in cycle %0d: %0d drains, the uncommitted younger at %0d",
                                    commit_at, model.n_drain - drains_before, group[1].drain_cycle));
          end
          rq_commit = 1;
          step();
          wait_drained(group[1], 40);
          step(8);
        end
        begin
          int expected;
          expected = group[0].drain_cycle + 1;
          if (group[1].commit_cycle + DRAIN_AFTER_COMMIT > expected) expected = group[1].commit_cycle + DRAIN_AFTER_COMMIT;
          if (group[0].drain_cycle != commit_at + DRAIN_AFTER_COMMIT || group[1].drain_cycle != expected ||
              model.n_drain != drains_before + 2) begin
            fail("drain", $sformatf("pair committed in cycles %0d and %0d drained in cycles %0d and %0d (expected %0d and %0d), %0d drains in all",
                                    commit_at, group[1].commit_cycle, group[0].drain_cycle, group[1].drain_cycle,
                                    commit_at + DRAIN_AFTER_COMMIT, expected, model.n_drain - drains_before));
          end else begin
            pairs++;
          end
        end

        // one more store, so that the triples of later rounds start in every bank
        alloc_plain(1, -1, made);
        wait_written(made);
        rq_commit = 1;
        step();
        wait_drained(made[0], 40);
      end
    end
    $display("drain back to back: %0d of 16 triples committed together drained in consecutive cycles from %0d start banks, %0d of 8 pairs with the older committed first drained once each",
             triples, banks, pairs);
    if (triples != 16 || banks != NUM_BANKS || pairs != 8) fail("bench", "drain_back_to_back_grants: rounds missing");
    cache_fixed = 0;
  endtask

  // taint, sticky untaint, shadow and older unknown addresses
  task automatic test_taint();
    stq_store made [$];
    stq_store s;
    engine_on = 1;
    p_commit = 0;
    commit_needs_writes = 1;
    cache_fixed = 0;
    ld_mode = LD_TARGET;

    // address taint holds a committed store back until its own untaint
    for (int kind = 0; kind < 2; kind++) begin
      int count_before;
      alloc_now(1, -1, made);
      s = made[0];
      plan_plain(s, s.alloc_cycle + 2, s.alloc_cycle + 2, 0);
      s.plan_addr_taint = kind == 0;
      s.plan_data_taint = kind == 1;
      s.ua_due = NEVER;
      s.ud_due = NEVER;
      ld_target[0] = s;
      step(6);
      count_before = model.n_drain;
      while (model.n_committed < model.held.size()) begin
        rq_commit = 1;
        step();
      end
      step(30);
      // the other kind of untaint leaves it tainted
      rq_ut_raw = 0;
      if (kind == 0) s.ud_due = cycle + 1;
      else s.ua_due = cycle + 1;
      step(10);
      // a stale untaint is dropped
      rq_ut_raw = 1;
      rq_ut_idx = s.idx;
      rq_ut_seq = s.seq;
      rq_ut_gen = (s.gen + 1) % (1 << GEN_W);
      step(10);
      if (kind == 0) s.ua_due = cycle + 1;
      else s.ud_due = cycle + 1;
      step(20);
      ld_target[0] = null;
    end

    // sticky untaint count_before the write masks the write's taint
    for (int offset = 1; offset <= 3; offset++) begin
      alloc_now(1, -1, made);
      s = made[0];
      plan_plain(s, s.alloc_cycle + 2 + offset, s.alloc_cycle + 2 + offset, 1);
      s.ua_due = s.alloc_cycle + 2;
      s.ud_due = s.alloc_cycle + 2;
      ld_target[0] = s;
      step(10);
    end

    // shadow: a store under a branch waits until the resolution
    begin
      int tag;
      alloc_now(2, 0, made);
      tag = last_dispatch_tag;
      ld_target[0] = made[0];
      ld_target[1] = made[1];
      step(10);
      rq_br = 1;
      rq_br_tag = tag;
      step(10);
    end

    // partial cover, older unknown address, youngest of several candidates
    begin
      stq_store a;
      stq_store b;
      stq_store c;
      logic [LINE_W-1:0] line;
      line = unique_line();
      alloc_now(2, -1, made);
      a = made[0];
      b = made[1];
      alloc_now(1, -1, made);
      c = made[0];
      plan_plain(a, a.alloc_cycle + 2, a.alloc_cycle + 2, 0);
      plan_plain(b, b.alloc_cycle + 2, b.alloc_cycle + 2, 0);
      plan_plain(c, NEVER, c.alloc_cycle + 2, 0);
      a.plan_addr = {line, 5'd0};
      b.plan_addr = {line, 5'd4};
      c.plan_addr = {line, 5'd8};
      a.plan_mask = 32'h0000_ffff;
      b.plan_mask = 32'h0000_00f0;
      c.plan_mask = 32'hffff_0000;
      ld_target[0] = null;
      ld_target[1] = null;
      step(6);
      ld_mode = LD_OFF;
      for (int k = 0; k < 12; k++) begin
        // covered by b; after b but partly outside it; after a only; after c, whose address is unknown
        rq_ld[0] = 1;
        rq_ld_addr[0] = {line, 5'd0};
        rq_ld_mask[0] = k % 2 == 0 ? 32'h0000_0030 : 32'h0000_0300;
        rq_ld_seq[0] = seq_add(b.seq, 1);
        rq_ld[1] = 1;
        rq_ld_addr[1] = {line, 5'd0};
        rq_ld_mask[1] = k % 3 == 0 ? 32'h0000_00ff : 32'h0000_000f;
        rq_ld_seq[1] = k % 2 == 0 ? seq_add(a.seq, 1) : seq_add(c.seq, 1);
        step();
      end
      c.sta_due = cycle + 1;
      step(4);
      ld_mode = LD_TARGET;
      ld_target[0] = c;
      step(8);
      ld_target[0] = null;
    end
    ld_mode = LD_OFF;
    taint_unknown_address();
    taint_address_hidden();
    taint_search_at_two_cycles();
    p_commit = 100;
    random_knobs();
    p_taint = 80;
    p_kill = 2;
    step(1000);
    end_checks();
  endtask

  // search_past_unknown_address: S has its data but not its address; a younger load to a line that no store writes
  // waits. Once S's address (another line) lands, the same load misses.
  task automatic taint_unknown_address();
    for (int round = 0; round < 4; round++) begin
      stq_store made [$];
      stq_search waits [$];
      stq_search misses [$];
      logic [ADDR_W-1:0] addr;
      stq_store s;
      alloc_plain(1, -1, made);
      s = made[0];
      s.sta_due = NEVER;
      addr = line_addr(unique_line());
      step(4);
      for (int k = 0; k < 4; k++) begin
        ask(0, addr, rnd_mask(30), seq_add(s.seq, 1 + round));
        ask(1, addr, rnd_mask(30), seq_add(s.seq, 1));
        step();
        asked_now(waits);
      end
      expect_answers(waits, STATUS_WAIT, 8, "load past a store with no address");
      s.sta_due = cycle + 1;
      step(3);
      for (int k = 0; k < 2; k++) begin
        ask(0, addr, rnd_mask(30), seq_add(s.seq, 1));
        step();
        asked_now(misses);
      end
      expect_answers(misses, STATUS_MISS, 2, "load once the unknown address lands elsewhere");
    end
    $display("taint: 4 stores without an address made 32 loads to an unwritten line wait, and 8 miss once the address landed");
  endtask

  // S has its data and a tainted address. While the taint stands, a younger load to S's line and one to a line that no
  // store writes both wait, so the response does not show whether the tainted address equals the load's. Once the
  // untaint has landed, the load to the other line misses.
  task automatic taint_address_hidden();
    for (int round = 0; round < 4; round++) begin
      stq_store made [$];
      stq_search waits [$];
      stq_search misses [$];
      logic [ADDR_W-1:0] other;
      stq_store s;
      alloc_plain(1, -1, made);
      s = made[0];
      s.plan_addr_taint = 1;
      s.ua_due = NEVER;
      s.ud_due = NEVER;
      other = line_addr(unique_line());
      step(6);
      for (int k = 0; k < 4; k++) begin
        ask(0, s.plan_addr, rnd_mask(30), seq_add(s.seq, 1));
        ask(1, other, rnd_mask(30), seq_add(s.seq, 1));
        step();
        asked_now(waits);
      end
      expect_answers(waits, STATUS_WAIT, 8, "load past a store with a tainted address");
      s.ua_due = cycle + 1;
      step(3);
      for (int k = 0; k < 2; k++) begin
        ask(1, other, rnd_mask(30), seq_add(s.seq, 1));
        step();
        asked_now(misses);
      end
      expect_answers(misses, STATUS_MISS, 2, "load to another line once the address is untainted");
    end
    $display("taint: 4 stores with a tainted address made 32 loads wait, on their own line and on another, and 8 miss once untainted");
  endtask

  // search_two_cycles_after_allocation: S is allocated in cycle a with its writes held, and a younger load searches
  // in cycle a+2, on each lane and in every bank: it waits, never misses.
  task automatic taint_search_at_two_cycles();
    stq_store held_stores [$];
    stq_search waits [$];
    for (int round = 0; round < NUM_BANKS; round++) begin
      stq_store made [$];
      alloc_plain(1, -1, made);
      made[0].sta_due = NEVER;
      made[0].std_due = NEVER;
      held_stores.push_back(made[0]);
      step();
      ask(round % 2, line_addr(unique_line()), '1, seq_add(made[0].seq, 1));
      step();
      asked_now(waits);
      if (waits.size() != round + 1 || waits[round].cycle != made[0].alloc_cycle + 2) fail("bench", "search not in cycle a+2");
    end
    expect_answers(waits, STATUS_WAIT, NUM_BANKS, "load two cycles after the allocation of an older store");
    $display("taint: %0d loads in cycle a+2 of an older store with no writes, each WAIT", waits.size());
    foreach (held_stores[k]) begin
      held_stores[k].sta_due = cycle + 1;
      held_stores[k].std_due = cycle + 1;
    end
    step(4);
  endtask

  // queue full, wrap of idx and seq
  task automatic test_full();
    engine_on = 1;
    ld_mode = LD_RANDOM;
    p_load = 40;
    p_taint = 20;
    cache_fixed = 0;
    cache_lat_min = 1;
    cache_lat_max = 4;
    for (int round = 0; round < 6; round++) begin
      int guard;
      p_alloc = 100;
      p_two = 80;
      p_commit = 0;
      guard = 0;
      // stores committed before keep draining and releasing: fill once they are gone
      while (alloc_ready === 1'b1 || model.occupancy() < NUM_ENTRIES - 1 || model.n_committed > 0) begin
        step();
        guard++;
        if (guard > 400) begin
          fail("alloc", $sformatf("queue never filled: %0d entries", model.occupancy()));
          break;
        end
      end
      p_alloc = 0;
      step(6);
      if (model.occupancy() < NUM_ENTRIES - 1) fail("alloc", $sformatf("alloc_ready fell at %0d entries", model.occupancy()));
      ld_mode = LD_OFF;
      wait_until_quiet(10);
      check_status($sformatf("full, round %0d", round));
      ld_mode = LD_RANDOM;
      // drain while allocation refills behind the release pointer
      p_commit = 100;
      commit_needs_writes = 1;
      p_alloc = 40;
      while (model.n_release < (round + 1) * 200 && model.n_release < 1250) step();
    end
    if (model.n_alloc < 1100) fail("bench", "seq did not wrap");
    full_hit_meets_new_write();
    full_kill_all();
    end_checks();
  endtask

  // one held credit, sent in the next cycle once it is due
  task automatic credit_one();
    int guard;
    guard = 0;
    while ((cache_q.size() == 0 || cache_q[0] > cycle + 1) && guard < 40) begin
      step();
      guard++;
    end
    if (cache_q.size() == 0) fail("bench", "no credit owed");
    cache_hold = 0;
    step();
    cache_hold = 1;
  endtask

  // hit_read_meets_new_data_write: the queue holds 191 stores, and the head X is drained with its credit held. In
  // cycle c the credit for X comes with a search of X's line just younger than X, on one lane (searches in c-1 and
  // c+1 too). The released X and the entry before it are the only free ones, so a pair in the first cycle that
  // alloc_ready allows (c+2) puts Y, lane 1, into X's entry; Y's data write, other data in every byte, transfers in
  // the second cycle after (c+4). The search of cycle c reads X's word at its edge 6 (end of c+5) and must get HIT
  // with X's data. The model's exact case writes Y's data in c+3, which the write rule (a+2) does not allow with the
  // design's alloc_ready, so Y's word reaches the SRAM one edge after that read, at the edge 6 of the search of
  // c+1; that search no longer finds X (the credit's edge 3 comes before its compare), and the model checks any
  // answer it gives. Y then forwards its own data. Two series of four rounds put X in every bank.
  task automatic full_hit_meets_new_write();
    bit bank_done [NUM_BANKS];
    int banks;
    int hits;
    int late_miss;
    for (int b = 0; b < NUM_BANKS; b++) bank_done[b] = 0;
    banks = 0;
    hits = 0;
    late_miss = 0;
    for (int series = 0; series < 2; series++) begin
      stq_store made [$];
      ld_mode = LD_OFF;
      p_alloc = 0;
      p_commit = 100;
      finish_all(3000);
      p_commit = 0;
      p_resolve = 0;
      cache_hold = 1;

      // fill: pairs close the queue at 192 stores, a single first at 191
      if (series == 1) alloc_plain(1, -1, made);
      while (alloc_ready === 1'b1) alloc_plain(2, -1, made);
      step(6);
      if (model.occupancy() != NUM_ENTRIES - series) fail("alloc", $sformatf("queue closed at %0d entries", model.occupancy()));

      for (int round = 0; round < 4; round++) begin
        stq_store x;
        stq_store ys [$];
        stq_store found [$];
        stq_search ahead [$];
        stq_search credited [$];
        stq_search later [$];
        int need;
        int lane;
        int c;

        // the head drained and its credit held, 191 stores held, the free entry just before X's
        need = model.occupancy() == NUM_ENTRIES ? 2 : 1;
        rq_commit = need;
        step();
        wait_drained(model.held[need - 1], 100);
        if (need == 2) credit_one();
        step(6);
        x = model.held[0];
        lane = (series + round) % 2;
        if (model.occupancy() != NUM_ENTRIES - 1 || x.drain_cycle == NEVER || x.release_cycle != NEVER ||
            model.tail_idx != idx_add(x.idx, NUM_ENTRIES - 1) || alloc_ready !== 1'b0 || cache_q.size() != 1) begin
          fail("bench", $sformatf("no full queue with X drained at its head: %0d held, tail %0d, X idx %0d, alloc_ready %b",
                                  model.occupancy(), model.tail_idx, x.idx, alloc_ready));
          break;
        end

        // searches in c-1, c and c+1; X's credit in c
        ask(lane, x.plan_addr, '1, seq_add(x.seq, 1));
        step();
        asked_now(ahead);
        ask(lane, x.plan_addr, '1, seq_add(x.seq, 1));
        cache_hold = 0;
        step();
        cache_hold = 1;
        c = cycle;
        asked_now(credited);
        ask(lane, x.plan_addr, '1, seq_add(x.seq, 1));
        step();
        asked_now(later);
        if (x.release_cycle != c) fail("bench", $sformatf("X's credit came in cycle %0d, not %0d", x.release_cycle, c));

        // Y into X's entry in the first cycle alloc_ready allows, its data write two cycles later
        alloc_now(2, -1, ys);
        if (ys.size() != 2 || ys[1].idx != x.idx || ys[1].alloc_cycle != c + 2) begin
          fail("alloc", $sformatf("Y not allocated into X's entry %0d in cycle %0d", x.idx, c + 2));
          break;
        end
        foreach (ys[k]) plan_plain(ys[k], ys[k].alloc_cycle + 2, ys[k].alloc_cycle + 2, 0);
        ys[1].plan_data = ~x.data;
        step(FWD_LATENCY + 2);
        if (ys[1].data_cycle != c + 4) fail("bench", $sformatf("Y's data write in cycle %0d, not %0d", ys[1].data_cycle, c + 4));

        // the answers
        if (ahead.size() != 1 || credited.size() != 1 || later.size() != 1) begin
          fail("bench", "searches around the credit did not transfer");
          break;
        end
        if (!ahead[0].answered || ahead[0].status != STATUS_HIT || !ahead[0].must_hit(x) || ahead[0].data !== x.data) begin
          fail("fwd", $sformatf("search a cycle before X's credit: status %0d for %s", ahead[0].status, ahead[0].show()));
        end
        if (!credited[0].answered || credited[0].status != STATUS_HIT || credited[0].data !== x.data) begin
          fail("fwd", $sformatf("search in the cycle of X's credit: status %0d, data %s, for %s", credited[0].status,
                                credited[0].data === x.data ? "X's" : (credited[0].data === ys[1].plan_data ? "Y's" : "other"), credited[0].show()));
        end else begin
          hits++;
        end
        if (later[0].answered && later[0].status == STATUS_MISS) late_miss++;
        if (!bank_done[x.bank()]) begin
          bank_done[x.bank()] = 1;
          banks++;
        end

        // Y forwards its own data
        search_each(ys, STATUS_HIT, found);
        if (found.size() != 2) fail("fwd", "Y does not forward its own data from X's entry");
        if (trace_on) begin
          $display("full: X idx %0d credit %0d, Y allocated %0d data %0d; searches %0d %0d %0d answered %0d %0d %0d", x.idx, c,
                   ys[1].alloc_cycle, ys[1].data_cycle, ahead[0].cycle, credited[0].cycle, later[0].cycle, ahead[0].status,
                   credited[0].status, later[0].status);
        end
      end
      cache_hold = 0;
    end
    $display("full: %0d searches in the cycle of the credit got HIT with the old store's data while a new store took its entry, %0d banks; a cycle later %0d of %0d missed",
             hits, banks, late_miss, hits);
    if (hits != 8 || banks != NUM_BANKS) fail("bench", $sformatf("hit_read_meets_new_data_write: %0d of 8 rounds, %0d banks", hits, banks));
  endtask

  // 192 stores under one branch fill the queue, tail equal to release, and one kill empties it
  task automatic full_kill_all();
    stq_store made [$];
    int tag;
    ld_mode = LD_OFF;
    p_alloc = 0;
    p_commit = 100;
    finish_all(3000);
    p_commit = 0;
    p_resolve = 0;
    cache_hold = 1;
    alloc_now(2, 0, made);
    tag = last_dispatch_tag;
    while (alloc_ready === 1'b1 || alloc_valid != 2'b00) begin
      if (alloc_ready === 1'b1) alloc_now(2, -1, made);
      else step();
    end
    step(4);
    if (model.occupancy() != NUM_ENTRIES) fail("alloc", $sformatf("queue closed at %0d entries, not %0d", model.occupancy(), NUM_ENTRIES));
    wait_until_quiet(10);
    check_status("completely full");
    rq_br = 2;
    rq_br_tag = tag;
    step();
    if (alloc_ready === 1'b1) fail("alloc", "alloc_ready high in the cycle after a kill");
    step(2);
    if (alloc_ready !== 1'b1) fail("alloc", "alloc_ready low after a kill emptied the queue");
    wait_until_quiet(10);
    check_status("after the kill of every store");
    if (model.occupancy() != 0) fail("bench", "kill left stores");
    cache_hold = 0;
    ld_mode = LD_RANDOM;
    p_alloc = 60;
    p_commit = 100;
    step(200);
  endtask

  // parity injection, log, WAIT on forward and drain_perr
  task automatic test_parity();
    stq_store made [$];
    stq_store a;
    stq_store b;
    logic [31:0] value;
    engine_on = 1;
    p_commit = 0;
    p_taint = 0;
    ld_mode = LD_OFF;
    cache_fixed = 1;
    cache_lat = 3;
    wait_until_quiet(4);
    rp_expect(REG_PERR_LOG, 32'h0, "PERR_LOG after reset");
    rp_expect(REG_PERR_INJECT, 32'h0, "PERR_INJECT after reset");

    // one store with groups 5 and 9 inverted
    alloc_now(2, -1, made);
    a = made[0];
    b = made[1];
    a.sta_due = NEVER;
    a.std_due = NEVER;
    b.sta_due = NEVER;
    b.std_due = NEVER;
    wait_until_quiet(4);
    rp_write(REG_PERR_INJECT, 32'h0000_0220);
    rp_expect(REG_PERR_INJECT, 32'h0000_0220, "PERR_INJECT armed");
    // a write that is dropped still uses the mask up
    rq_std_raw[0] = 1;
    rq_std_idx[0] = a.idx;
    rq_std_seq[0] = a.seq;
    rq_std_gen[0] = (a.gen + 3) % (1 << GEN_W);
    step(4);
    rp_expect(REG_PERR_INJECT, 32'h0, "PERR_INJECT after a dropped write");
    rp_write(REG_PERR_INJECT, 32'h0000_0220);
    a.sta_due = cycle + 1;
    a.std_due = cycle + 1;
    b.sta_due = cycle + 1;
    b.std_due = cycle + 1;
    step(6);
    rp_expect(REG_PERR_INJECT, 32'h0, "PERR_INJECT after the write");
    if (a.perr == 0) begin
      stq_store t;
      t = a;
      a = b;
      b = t;
    end
    if (a.perr != 16'h0220 || b.perr != 0) fail("bench", "injection not on exactly one write");

    // forwards from the bad store wait and are logged
    ld_mode = LD_TARGET;
    ld_target[0] = a;
    step();
    ld_target[0] = null;
    step(12);
    ld_target[1] = a;
    step();
    ld_target[1] = null;
    ld_target[0] = b;
    step();
    ld_target[0] = null;
    wait_until_quiet(12);
    rp_expect(REG_PERR_LOG, model.log_word(), "PERR_LOG after two forwards");
    rp_write(REG_PERR_LOG, 32'h0);
    rp_expect(REG_PERR_LOG, 32'h0, "PERR_LOG cleared");

    // two errors in one cycle, then the count saturates
    begin
      stq_store c [$];
      stq_store d [$];
      alloc_now(1, -1, c);
      c[0].sta_due = NEVER;
      c[0].std_due = NEVER;
      alloc_now(1, -1, d);
      d[0].sta_due = NEVER;
      d[0].std_due = NEVER;
      wait_until_quiet(4);
      rp_write(REG_PERR_INJECT, 32'h0000_8000);
      c[0].sta_due = cycle + 1;
      c[0].std_due = cycle + 1;
      step(6);
      rp_write(REG_PERR_INJECT, 32'h0000_0003);
      d[0].sta_due = cycle + 1;
      d[0].std_due = cycle + 1;
      step(6);
      ld_target[0] = d[0];
      ld_target[1] = c[0];
      step();
      ld_target[0] = null;
      ld_target[1] = null;
      wait_until_quiet(12);
      rp_expect(REG_PERR_LOG, model.log_word(), "PERR_LOG after two errors in one cycle");
      ld_target[0] = d[0];
      ld_target[1] = c[0];
      step(140);
      ld_target[0] = null;
      ld_target[1] = null;
      wait_until_quiet(12);
      rp_read(REG_PERR_LOG, value);
      if (value[23:16] !== 8'd255 || value[0] !== 1'b1 || value[1] !== 1'b1) fail("reg", $sformatf("PERR_LOG count not saturated: %h", value));
      if (model.log_known && value !== model.log_word()) fail("reg", $sformatf("PERR_LOG %h, expected %h", value, model.log_word()));
      rp_write(REG_PERR_LOG, 32'h0);
    end

    // drain with a parity error
    ld_mode = LD_OFF;
    p_commit = 100;
    while (model.n_drained < model.held.size()) step();
    wait_until_quiet(12);
    rp_expect(REG_PERR_LOG, model.log_word(), "PERR_LOG after drains");

    // a lane and the drain fail in the same cycle
    begin
      stq_store w [$];
      stq_store x [$];
      stq_store y [$];
      int latency;
      int count_before;
      int at;
      int commit_at;
      int load_at;
      p_commit = 0;
      ld_mode = LD_TARGET;
      ld_target[0] = null;
      ld_target[1] = null;
      alloc_now(1, -1, w);
      alloc_now(1, -1, x);
      x[0].std_due = NEVER;
      alloc_now(1, -1, y);
      y[0].std_due = NEVER;
      step(10);
      // commit to drain_valid, uncontended
      count_before = model.n_drain;
      rq_commit = 1;
      step();
      at = cycle;
      while (model.n_drain == count_before && cycle - at < 100) step();
      latency = cycle - at;
      wait_until_quiet(4);
      rp_write(REG_PERR_INJECT, 32'h0000_0010);
      x[0].std_due = cycle + 1;
      step(6);
      rp_write(REG_PERR_INJECT, 32'h0000_0004);
      y[0].std_due = cycle + 1;
      step(8);
      rp_write(REG_PERR_LOG, 32'h0);
      commit_at = cycle + 9;
      load_at = commit_at + latency - FWD_LATENCY;
      while (cycle < commit_at + latency + 2) begin
        if (cycle + 1 == commit_at) rq_commit = 1;
        ld_target[0] = cycle + 1 == load_at ? y[0] : null;
        step();
      end
      ld_target[0] = null;
      wait_until_quiet(12);
      $display("parity: the drain of idx %0d at cycle %0d, the failing search of idx %0d answered at cycle %0d", x[0].idx,
               x[0].drain_cycle, y[0].idx, load_at + FWD_LATENCY);
      if (x[0].drain_cycle != load_at + FWD_LATENCY) fail("bench", "the drain and the search did not fail in the same cycle");
      rp_expect(REG_PERR_LOG, model.log_word(), "PERR_LOG after a lane and the drain failed in one cycle");
      p_commit = 100;
      while (model.n_drained < model.held.size()) step();
      wait_until_quiet(12);
    end

    // same-bank data writes with injection: port 0's write lands first
    begin
      stq_store e [$];
      stq_store f [$];
      p_commit = 0;
      alloc_now(1, -1, e);
      e[0].std_due = NEVER;
      for (int k = 0; k < 3; k++) begin
        alloc_now(2, -1, made);
        foreach (made[j]) made[j].std_due = NEVER;
      end
      alloc_now(1, -1, f);
      f[0].std_due = NEVER;
      wait_until_quiet(4);
      rp_write(REG_PERR_LOG, 32'h0);
      rp_write(REG_PERR_INJECT, 32'h0000_0100);
      e[0].std_due = cycle + 1;
      f[0].std_due = cycle + 1;
      step(6);
      if (e[0].perr == 0 && f[0].perr == 0) fail("bench", "injection not consumed");
      foreach (model.held[k]) if (model.held[k].std_due == NEVER) model.held[k].std_due = cycle + 1;
      p_commit = 100;
      while (model.n_drained < model.held.size()) step();
      wait_until_quiet(12);
      rp_expect(REG_PERR_LOG, model.log_word(), "PERR_LOG after a same-bank pair");
    end
    parity_groups();
    end_checks();
  endtask

  // every parity group as the only failing one, in a store of every bank, with the log's fields read back exactly
  task automatic parity_groups();
    stq_store made [$];
    int checked;
    checked = 0;
    ld_mode = LD_OFF;
    for (int round = 0; round < PAR_GROUPS; round++) begin
      stq_store batch [$];
      p_commit = 0;
      while (batch.size() < NUM_BANKS) begin
        alloc_now(batch.size() <= NUM_BANKS - 2 ? 2 : 1, -1, made);
        foreach (made[j]) begin
          made[j].plan_addr_taint = 0;
          made[j].plan_data_taint = 0;
          made[j].std_due = NEVER;
          batch.push_back(made[j]);
        end
      end
      wait_until_quiet(4);

      // one armed group for each store's data write
      foreach (batch[k]) begin
        int group;
        group = (round + batch[k].bank()) % PAR_GROUPS;
        rp_write(REG_PERR_INJECT, 32'(1) << group);
        batch[k].std_due = cycle + 1;
        step(4);
        if (batch[k].perr != PAR_GROUPS'(1) << group) fail("bench", $sformatf("idx %0d took injection %h", batch[k].idx, batch[k].perr));
      end

      // a lone failing search on lane 0 fills a cleared log
      foreach (batch[k]) begin
        logic [31:0] expected;
        expected = '0;
        expected[0] = 1'b1;
        expected[3:2] = 2'd0;
        expected[11:4] = 8'(batch[k].idx);
        expected[15:12] = 4'((round + batch[k].bank()) % PAR_GROUPS);
        expected[23:16] = 8'd1;
        rp_write(REG_PERR_LOG, 32'h0);
        rq_ld[0] = 1;
        rq_ld_addr[0] = batch[k].plan_addr;
        rq_ld_mask[0] = sub_mask(batch[k].plan_mask);
        rq_ld_seq[0] = seq_add(batch[k].seq, 1);
        step(FWD_LATENCY + 4);
        if (model.log_word() !== expected) fail("bench", $sformatf("search of idx %0d not logged alone: model %h", batch[k].idx, model.log_word()));
        rp_expect(REG_PERR_LOG, expected, $sformatf("PERR_LOG of group %0d alone in bank %0d", expected[15:12], batch[k].bank()));
        checked++;
      end

      // the batch drains with drain_perr
      p_commit = 100;
      while (model.n_drained < model.held.size()) step();
      wait_until_quiet(12);
    end
    $display("parity: %0d stores, each with one failing group, logged exactly", checked);
  endtask

  // register map, credit limit during drain, STATUS
  task automatic test_regs();
    stq_store made [$];
    logic [31:0] value;
    engine_on = 1;
    p_commit = 0;
    p_taint = 0;
    ld_mode = LD_OFF;
    rp_expect(REG_ID, model.id_word(), "ID");
    rp_expect(REG_DRAIN_CREDIT_LIMIT, 32'd16, "DRAIN_CREDIT_LIMIT after reset");
    check_status("after reset");
    for (int a = 5; a < 16; a++) rp_expect(4'(a), 32'h0, $sformatf("unused address %0d", a));
    rp_write(REG_ID, 32'hffff_ffff);
    rp_write(REG_STATUS, 32'hffff_ffff);
    rp_write(4'd9, 32'hffff_ffff);
    rp_expect(REG_ID, model.id_word(), "ID after a write");
    rp_expect(4'd9, 32'h0, "unused address after a write");
    rp_write(REG_DRAIN_CREDIT_LIMIT, 32'd1);
    rp_expect(REG_DRAIN_CREDIT_LIMIT, 32'd1, "DRAIN_CREDIT_LIMIT 1");
    rp_write(REG_DRAIN_CREDIT_LIMIT, 32'd0);
    rp_expect(REG_DRAIN_CREDIT_LIMIT, 32'd1, "DRAIN_CREDIT_LIMIT after a write of 0");
    rp_write(REG_DRAIN_CREDIT_LIMIT, 32'd63);
    rp_expect(REG_DRAIN_CREDIT_LIMIT, 32'd63, "DRAIN_CREDIT_LIMIT 63");
    rp_write(REG_PERR_INJECT, 32'h0000_a5a5);
    rp_expect(REG_PERR_INJECT, 32'h0000_a5a5, "PERR_INJECT");
    rp_write(REG_PERR_INJECT, 32'h0);
    rp_expect(REG_PERR_INJECT, 32'h0, "PERR_INJECT cleared");

    // STATUS with release, issue, commit and tail apart; the 13th store stays tainted, so issue stops there
    for (int k = 0; k < 20; k++) begin
      alloc_now(2, -1, made);
      if (k == 6) begin
        made[0].plan_addr_taint = 1;
        made[0].ua_due = NEVER;
      end
    end
    step(10);
    cache_hold = 1;
    for (int k = 0; k < 6; k++) begin
      rq_commit = 3;
      step();
    end
    step(30);
    wait_until_quiet(10);
    check_status("with stores drained and held");
    cache_hold = 0;
    step(30);
    wait_until_quiet(10);
    check_status("with credits returned");
    p_commit = 100;
    finish_all(2000);

    // limit changes while a long stream drains against a slow cache
    cache_fixed = 1;
    cache_lat = 20;
    p_alloc = 50;
    p_two = 100;
    p_commit = 100;

    // at a limit of 1 each credit lets the next ready store out 6 cycles later
    rp_write(REG_DRAIN_CREDIT_LIMIT, 32'd1);
    check_credit_gap = 1;
    step(300);
    check_credit_gap = 0;
    if (credit_gaps < 5) fail("bench", $sformatf("only %0d drains checked against their credit", credit_gaps));
    $display("regs: %0d drains at a limit of 1 checked 6 cycles after their credit", credit_gaps);
    fork
      begin
        int values [6];
        values[0] = 2;
        values[1] = 5;
        values[2] = 0;
        values[3] = 1;
        values[4] = 40;
        values[5] = 16;
        foreach (values[k]) begin
          step(rnd(60, 160));
          rp_write(REG_DRAIN_CREDIT_LIMIT, values[k]);
          rp_read(REG_DRAIN_CREDIT_LIMIT, value);
          if (value !== model.limit) fail("reg", $sformatf("DRAIN_CREDIT_LIMIT %0d, expected %0d", value, model.limit));
        end
      end
    join
    end_checks();
  endtask

  // no new work from the engine, a fixed short cache latency
  task automatic quiet_knobs();
    p_alloc = 0;
    p_offer_low = 0;
    p_dispatch = 0;
    p_kill = 0;
    p_resolve = 0;
    p_bogus = 0;
    p_late = 0;
    p_commit = 100;
    commit_needs_writes = 1;
    ld_mode = LD_OFF;
    cache_fixed = 1;
    cache_lat = 3;
  endtask

  task automatic wait_drained(stq_store s, int limit);
    int guard;
    guard = 0;
    while (s.drain_cycle == NEVER && guard < limit) begin
      step();
      guard++;
    end
    if (s.drain_cycle == NEVER) fail("drain", $sformatf("idx %0d seq %0d not drained within %0d cycles", s.idx, s.seq, limit));
  endtask

  // no_write_across_reset: X (idx 0, seq 0, gen 0) holds its data write over a reset at full length; Y then takes
  // idx 0, seq 0 and gen 0 again. The data unit would send X's write in Y's cycle a+2, but it dropped it at the reset
  // (with +break_rule=reset_write it keeps it, and the stimulus check fails). Y drains with its own data.
  task automatic reset_no_write_across();
    stq_store xs [$];
    stq_store ys [$];
    stq_store x;
    stq_store y;
    quiet_knobs();
    finish_all(3000);
    apply_reset();
    wait_up(60);
    step(2);
    alloc_plain(1, -1, xs);
    x = xs[0];
    x.std_due = NEVER;
    step(8);
    apply_reset();
    wait_up(60);
    step(2);
    alloc_plain(1, -1, ys);
    y = ys[0];
    y.std_due = y.alloc_cycle + 4;
    x.std_due = y.alloc_cycle + 2;
    if (x.idx != 0 || x.seq != 0 || x.gen != 0 || y.idx != 0 || y.seq != 0 || y.gen != 0) begin
      fail("bench", "X and Y are not both at idx 0, seq 0, gen 0");
    end
    wait_drained(y, 100);
    if (x.std_sent) fail("bench", "a data write held at the reset was sent after it");
    $display("reset: idx 0 seq 0 gen 0 before and after a reset; the write held at the reset was %0s, and the new store drained at %0d",
             x.std_sent ? "sent" : "dropped", y.drain_cycle);
  endtask

  // credit_across_reset: D drains and the reset comes before its credit. After the reset Z0 and Z1 drain, and one
  // credit comes: it releases Z0 only (STATUS, a search of Z1), and with +break_rule=reset_credit the cache sends
  // D's credit instead, which the stimulus check fails.
  task automatic reset_credit_across();
    stq_store ds [$];
    stq_store zs [$];
    stq_store found [$];
    int guard;
    quiet_knobs();
    finish_all(3000);
    wait_until_quiet(4);
    cache_hold = 1;
    alloc_plain(1, -1, ds);
    wait_drained(ds[0], 100);
    step(2);
    if (cache_q.size() != 1) fail("bench", "no credit owed at the reset");
    apply_reset();
    wait_up(60);
    step(2);
    alloc_plain(2, -1, zs);
    wait_drained(zs[1], 100);
    step(4);
    cache_hold = 0;
    step();
    cache_hold = 1;
    step(6);
    if (zs[0].release_cycle == NEVER || zs[1].release_cycle != NEVER) fail("credit", "one credit after the reset did not release Z0 alone");
    wait_until_quiet(4);
    check_status("one credit after a reset");
    p_commit = 0;
    search_each(zs, STATUS_HIT, found);
    if (found.size() != 1 || found[0] != zs[1]) fail("fwd", "Z1 does not forward while its credit is held");
    cache_hold = 0;
    p_commit = 100;
    $display("reset: a credit owed at the reset was cancelled; the first credit after it released idx %0d alone", zs[0].idx);
  endtask

  // resets at the minimum length, mid-traffic, in each phase of a register access
  task automatic test_reset();
    random_knobs();
    engine_on = 1;
    first_mode = 1;
    for (int round = 0; round < 10; round++) begin
      int phase;
      bit stop;
      phase = round % 4;
      cache_lat_min = 10;
      cache_lat_max = 30;
      step(rnd(150, 400));
      // a register access in flight, caught in the chosen phase
      stop = 0;
      fork
        begin
          logic [31:0] value;
          bit done;
          rp_access(round % 2, round % 2 ? REG_DRAIN_CREDIT_LIMIT : REG_STATUS, 32'd9, value, done);
        end
        begin
          int guard;
          guard = 0;
          while (rp_state != phase && guard < 2000) begin
            #(real'(rnd(1, 1000)) / 1000.0);
            guard++;
          end
          #(real'(rnd(0, 9000)) / 1000.0);
          $display("reset round %0d at cycle %0d: register access phase %0d, %0d drains outstanding, %0d held",
                   round, cycle, rp_state, model.n_drained, model.held.size());
          first_done = 0;
          apply_reset();
          // the register port from the first rp_clk edge after reset
          rp_expect(REG_ID, model.id_word(), "ID right after reset");
        end
      join
      wait_up(60);
      step(2);
      if (first_done < LINKS) fail("reset", $sformatf("only %0d links took an access in their first ready cycle", first_done));
      rp_expect(REG_DRAIN_CREDIT_LIMIT, 32'd16, "DRAIN_CREDIT_LIMIT right after reset");
      rp_expect(REG_PERR_LOG, 32'h0, "PERR_LOG right after reset");
      rp_expect(REG_PERR_INJECT, 32'h0, "PERR_INJECT right after reset");
      check_status_window("STATUS after reset");
    end
    first_mode = 0;
    reset_no_write_across();
    reset_credit_across();
    end_checks();
  endtask

  // ------------------------------------------------------------------
  // bank-level sequences: youngest of a full bank, taint on port 1, gen across a kill, a reused branch tag

  // the model's outcomes of the search that transferred on a lane in cycle at
  function automatic stq_search search_of(int lane, int at);
    stq_search q;
    q = model.pending[lane][(at + FWD_LATENCY) % 16];
    if (q != null && q.cycle == at) return q;
    return null;
  endfunction

  // held stores of one bank older than s
  function automatic int older_in_bank(stq_store s);
    int count;
    count = 0;
    foreach (model.held[k]) begin
      stq_store t;
      t = model.held[k];
      if (t != s && t.bank() == s.bank() && seq_older(t.seq, s.seq)) count++;
    end
    return count;
  endfunction

  // One search for each store once its writes are surely seen, two banks a cycle at most. A search that loses its
  // read port is asked again. Returns the stores whose only right answer was the expected one, and got it.
  task automatic search_each(stq_store list [$], logic [1:0] expected, output stq_store confirmed [$]);
    stq_store todo [$];
    stq_search asked [$];
    stq_store asked_for [$];
    int guard;
    confirmed.delete();
    todo = list;
    guard = 0;
    while ((todo.size() > 0 || asked.size() > 0) && guard < 300) begin
      int n;
      int used_bank;
      stq_store pick [2];
      n = cycle + 1;
      used_bank = -1;
      for (int lane = 0; lane < 2; lane++) begin
        pick[lane] = null;
        for (int k = 0; k < todo.size(); k++) begin
          stq_store s;
          s = todo[k];
          if (s.addr_cycle > n - VIS_SURE || s.data_cycle > n - VIS_SURE || s.bank() == used_bank) continue;
          rq_ld[lane] = 1;
          rq_ld_addr[lane] = s.plan_addr;
          rq_ld_mask[lane] = sub_mask(s.plan_mask);
          rq_ld_seq[lane] = seq_add(s.seq, 1);
          pick[lane] = s;
          used_bank = s.bank();
          todo.delete(k);
          break;
        end
      end
      step();
      guard++;
      for (int lane = 0; lane < 2; lane++) begin
        if (pick[lane] != null) begin
          stq_search q;
          q = search_of(lane, cycle);
          if (q == null) begin
            fail("bench", $sformatf("search for idx %0d on lane %0d did not transfer", pick[lane].idx, lane));
          end else begin
            asked.push_back(q);
            asked_for.push_back(pick[lane]);
          end
        end
      end
      for (int k = asked.size() - 1; k >= 0; k--) begin
        if (asked[k].answered) begin
          stq_search q;
          stq_store s;
          q = asked[k];
          s = asked_for[k];
          if (q.status == STATUS_RETRY && s.alive()) begin
            todo.push_back(s);
          end else if (q.status == expected) begin
            if ((expected == STATUS_WAIT && q.must_wait()) || (expected == STATUS_HIT && q.must_hit(s))) confirmed.push_back(s);
          end
          asked.delete(k);
          asked_for.delete(k);
        end
      end
    end
    if (guard >= 300) fail("bench", $sformatf("%0d searches never made", todo.size()));
  endtask

  // The queue is kept full while one store a third cycle leaves and a new one comes, so each new store has the
  // other 23 slots of its bank held, older than itself, on both sides of the wrap of the slot index. All stores of
  // a bank write one line, and a search just younger than each new store must take that store's data. With
  // port >= 0 the writes go through that port alone, the address tainted, and a search before the untaint must wait.
  task automatic bank_ages(int port);
    logic [LINE_W-1:0] bank_line [NUM_BANKS];
    stq_store todo [$];
    int stage [int];
    stq_search asked [$];
    stq_store asked_for [$];
    int asked_kind [$];
    bit row_done [NUM_ENTRIES];
    bit wait_done [NUM_ENTRIES];
    int rows;
    int waits;
    int allocated;
    int guard;
    for (int b = 0; b < NUM_BANKS; b++) bank_line[b] = unique_line();
    for (int k = 0; k < NUM_ENTRIES; k++) begin
      row_done[k] = 0;
      wait_done[k] = 0;
    end
    p_alloc = 0;
    p_commit = 0;
    p_dispatch = 0;
    p_kill = 0;
    p_resolve = 0;
    p_bogus = 0;
    p_late = 0;
    commit_needs_writes = 1;
    ld_mode = LD_OFF;
    auto_plan = 0;
    cache_fixed = 1;
    cache_lat = 2;
    sta_ports = port == 0 ? 2'b01 : (port == 1 ? 2'b10 : 2'b11);
    std_ports = sta_ports;
    rows = 0;
    waits = 0;
    allocated = 0;
    guard = 0;
    while ((rows < NUM_ENTRIES || (port >= 0 && waits < NUM_ENTRIES)) && guard < 3000) begin
      int n;
      int serial_from;
      int used_bank;
      stq_store pick [2];
      int kind [2];
      n = cycle + 1;
      serial_from = model.serial;
      if (alloc_ready === 1'b1) rq_alloc = chance(70) ? 2'b11 : 2'b01;
      // the oldest store leaves only once the searches have caught up, so that the queue stays full
      if (cycle % 3 == 0 && todo.size() <= 3 && model.n_committed < model.held.size() &&
          committable(model.held[model.n_committed], n)) rq_commit = 1;

      // searches: a waiting one before the untaint, then one for the data
      used_bank = -1;
      for (int lane = 0; lane < 2; lane++) begin
        pick[lane] = null;
        for (int k = 0; k < todo.size(); k++) begin
          stq_store s;
          int st;
          s = todo[k];
          st = stage[s.serial];
          if (s.bank() == used_bank) continue;
          if (s.addr_cycle > n - VIS_SURE || s.data_cycle > n - VIS_SURE) continue;
          if (st == 1 && s.ua_cycle > n - VIS_SURE) continue;
          if (st == 0 && port >= 0) begin
            s.ua_due = n + 1;
            kind[lane] = 0;
          end else begin
            kind[lane] = 1;
          end
          rq_ld[lane] = 1;
          rq_ld_addr[lane] = {bank_line[s.bank()], 5'(rnd(0, 31))};
          rq_ld_mask[lane] = rnd_mask(30);
          rq_ld_seq[lane] = seq_add(s.seq, 1);
          pick[lane] = s;
          used_bank = s.bank();
          todo.delete(k);
          break;
        end
      end
      step();
      guard++;

      // plan the new stores
      foreach (model.held[k]) begin
        stq_store s;
        s = model.held[k];
        if (s.serial < serial_from) continue;
        s.planned = 1;
        s.plan_addr = {bank_line[s.bank()], 5'(rnd(0, 31))};
        s.plan_mask = '1;
        s.plan_data = rnd_data();
        s.plan_addr_taint = port >= 0;
        s.plan_data_taint = 0;
        s.sta_due = s.alloc_cycle + 2;
        s.std_due = s.alloc_cycle + 2;
        s.ua_due = NEVER;
        s.ud_due = NEVER;
        stage[s.serial] = 0;
        todo.push_back(s);
        allocated++;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (pick[lane] != null) begin
          stq_search q;
          q = search_of(lane, cycle);
          stage[pick[lane].serial] = kind[lane] == 0 ? 1 : 2;
          if (q == null) begin
            fail("bench", "search did not transfer");
          end else begin
            asked.push_back(q);
            asked_for.push_back(pick[lane]);
            // a data search counts as a row of the bank only while the whole bank is held
            asked_kind.push_back(kind[lane] == 0 ? 0 : (older_in_bank(pick[lane]) == ENTRIES_PER_BANK - 1 ? 2 : 1));
            if (trace_on && kind[lane] != 0) begin
              $display("ages: cycle %0d idx %0d allocated %0d, %0d older in its bank, occupancy %0d", cycle, pick[lane].idx,
                       pick[lane].alloc_cycle, older_in_bank(pick[lane]), model.held.size());
            end
          end
          if (kind[lane] == 0) todo.push_back(pick[lane]);
        end
      end
      for (int k = asked.size() - 1; k >= 0; k--) begin
        if (asked[k].answered) begin
          stq_search q;
          stq_store s;
          q = asked[k];
          s = asked_for[k];
          if (asked_kind[k] == 0) begin
            if (q.status == STATUS_WAIT && q.must_wait() && !wait_done[s.idx]) begin
              wait_done[s.idx] = 1;
              waits++;
            end
          end else if (q.status == STATUS_RETRY && s.alive()) begin
            todo.push_back(s);
          end else if (asked_kind[k] == 2 && q.status == STATUS_HIT && q.must_hit(s) && !row_done[s.idx]) begin
            row_done[s.idx] = 1;
            rows++;
          end
          asked.delete(k);
          asked_for.delete(k);
          asked_kind.delete(k);
        end
      end
    end
    step(FWD_LATENCY + 2);
    $display("bank ages, address port %0d: %0d stores, %0d of %0d entries searched as the youngest of a full bank, %0d waited on a tainted address",
             port, allocated, rows, NUM_ENTRIES, waits);
    if (rows < NUM_ENTRIES) fail("bench", $sformatf("only %0d entries searched as the youngest of a full bank", rows));
    if (port >= 0 && waits < NUM_ENTRIES) fail("bench", $sformatf("only %0d entries waited on a tainted address", waits));
    foreach (model.held[k]) begin
      if (model.held[k].plan_addr_taint && model.held[k].ua_due == NEVER) model.held[k].ua_due = cycle + 1;
    end
    sta_ports = 2'b11;
    std_ports = 2'b11;
    auto_plan = 1;
  endtask

  // Stores whose address and data writes come after an unrelated kill, with the gen of their allocation, land and
  // forward, also when every bank has taken a store of the new gen in between. Batches of sixteen stores walk every
  // idx; the kill takes an empty branch or one with stores of its own.
  task automatic gen_across_kill();
    bit covered [NUM_ENTRIES];
    int count;
    int round;
    p_alloc = 0;
    p_commit = 100;
    p_dispatch = 0;
    p_kill = 0;
    p_resolve = 0;
    p_bogus = 0;
    p_late = 0;
    p_taint = 0;
    commit_needs_writes = 1;
    ld_mode = LD_OFF;
    cache_fixed = 0;
    for (int k = 0; k < NUM_ENTRIES; k++) covered[k] = 0;
    count = 0;
    round = 0;
    while (count < NUM_ENTRIES && round < 40) begin
      stq_store batch [$];
      stq_store made [$];
      stq_store found [$];
      int tag;
      int kill_at;
      int gen_before;
      for (int k = 0; k < 8; k++) begin
        alloc_now(2, -1, made);
        foreach (made[j]) begin
          made[j].sta_due = NEVER;
          made[j].std_due = NEVER;
          made[j].ua_due = NEVER;
          made[j].ud_due = NEVER;
          batch.push_back(made[j]);
        end
      end
      if (round % 2 == 0) begin
        while (alloc_ready !== 1'b1) step();
        dispatch_empty_branch();
        tag = last_dispatch_tag;
        step();
      end else begin
        alloc_now(2, 0, made);
        tag = last_dispatch_tag;
        step();
      end
      gen_before = model.gen;
      rq_br = 2;
      rq_br_tag = tag;
      step();
      kill_at = cycle;
      if (model.gen == gen_before) fail("bench", "kill did not transfer");
      // a store of the new gen in every bank before the old gen's writes come
      step();
      for (int k = 0; k < NUM_BANKS / 2 + round % 3; k++) alloc_now(2, -1, made);
      step(3);
      foreach (batch[k]) begin
        batch[k].sta_due = cycle + 1;
        batch[k].std_due = cycle + 1;
      end
      search_each(batch, STATUS_HIT, found);
      foreach (found[k]) begin
        if (found[k].addr_cycle > kill_at + 2 && found[k].data_cycle > kill_at + 2 && found[k].gen != model.gen &&
            !covered[found[k].idx]) begin
          covered[found[k].idx] = 1;
          count++;
        end
      end
      round++;
    end
    $display("gen across a kill: %0d of %0d entries written and searched after a kill, in %0d rounds", count, NUM_ENTRIES, round);
    if (count < NUM_ENTRIES) fail("bench", $sformatf("only %0d entries written after a kill", count));
  endtask

  // A resolution leaves its one-hot tag on the branch link. A new branch that takes the same tag right after must
  // still hold its stores: a search younger than them waits until that branch is resolved in turn.
  task automatic resolve_tag_reuse();
    bit covered [NUM_ENTRIES];
    int count;
    int round;
    int held_tag;
    p_alloc = 0;
    p_commit = 100;
    p_dispatch = 0;
    p_kill = 0;
    p_resolve = 0;
    p_bogus = 0;
    p_late = 0;
    p_taint = 0;
    commit_needs_writes = 1;
    ld_mode = LD_OFF;
    for (int k = 0; k < NUM_ENTRIES; k++) covered[k] = 0;
    count = 0;
    round = 0;
    held_tag = -1;
    while (count < NUM_ENTRIES && round < 60) begin
      stq_store batch [$];
      stq_store made [$];
      stq_store found [$];
      int tag;
      tag = round % SHADOW_W;
      // resolve the branch of the last batch, and then an empty branch of this round's tag
      if (held_tag >= 0) begin
        rq_br = 1;
        rq_br_tag = held_tag;
        step();
      end
      want_tag = tag;
      dispatch_empty_branch();
      if (last_dispatch_tag != tag) fail("bench", "tag not free");
      step();
      rq_br = 1;
      rq_br_tag = tag;
      step();
      // a new branch with the same tag, and eight stores under it
      step();
      alloc_now(2, 0, made);
      if (last_dispatch_tag != tag) fail("bench", "tag not reused");
      want_tag = -1;
      foreach (made[j]) batch.push_back(made[j]);
      for (int k = 0; k < 3; k++) begin
        alloc_now(2, -1, made);
        foreach (made[j]) batch.push_back(made[j]);
      end
      foreach (batch[k]) begin
        batch[k].plan_addr_taint = 0;
        batch[k].plan_data_taint = 0;
        batch[k].sta_due = batch[k].alloc_cycle + 2;
        batch[k].std_due = batch[k].alloc_cycle + 2;
        batch[k].ua_due = NEVER;
        batch[k].ud_due = NEVER;
      end
      held_tag = tag;
      search_each(batch, STATUS_WAIT, found);
      foreach (found[k]) begin
        if (found[k].shadow == SHADOW_W'(1) << tag && !covered[found[k].idx]) begin
          covered[found[k].idx] = 1;
          count++;
        end
      end
      round++;
    end
    if (held_tag >= 0) begin
      rq_br = 1;
      rq_br_tag = held_tag;
      step();
    end
    $display("reused branch tag: %0d of %0d entries held under a tag just resolved, in %0d rounds", count, NUM_ENTRIES, round);
    if (count < NUM_ENTRIES) fail("bench", $sformatf("only %0d entries held under a reused tag", count));
  endtask

  // The youngest candidate across the banks, for every pair of banks i < j and on both lanes: two stores of one line,
  // either in one block of eight entries (j's store the younger) or with i's store in the block after j's (i's the
  // younger), and every other store on a line of its own. A load just younger than the pair takes the younger
  // store's data. Since seq and idx agree in their low six bits, the low bits of the compared seqs are the banks', and
  // only these two arrangements put a pair within eight stores. The 28 pairs are met as 7 rounds of 4 disjoint pairs.
  task automatic bank_pairs_youngest();
    int checked;
    p_alloc = 0;
    p_commit = 0;
    p_dispatch = 0;
    p_kill = 0;
    p_resolve = 0;
    p_bogus = 0;
    p_late = 0;
    commit_needs_writes = 1;
    ld_mode = LD_OFF;
    cache_fixed = 1;
    cache_lat = 3;
    checked = 0;
    for (int order = 0; order < 2; order++) begin
      for (int round = 0; round < NUM_BANKS - 1; round++) begin
        stq_store made [$];
        stq_store window [$];
        stq_store younger [$];
        logic [LINE_W-1:0] line_of [2 * NUM_BANKS];
        int first [NUM_BANKS / 2];
        int second [NUM_BANKS / 2];
        int guard;

        // pairs of the round (circle method), and the line of each place in a block-aligned window of 16
        for (int k = 0; k < 2 * NUM_BANKS; k++) line_of[k] = unique_line();
        for (int p = 0; p < NUM_BANKS / 2; p++) begin
          int u;
          int v;
          u = p == 0 ? NUM_BANKS - 1 : (round + p) % (NUM_BANKS - 1);
          v = p == 0 ? round : (round + NUM_BANKS - 1 - p) % (NUM_BANKS - 1);
          first[p] = u < v ? u : v;
          second[p] = u < v ? v : u;
          if (order == 0) line_of[NUM_BANKS + second[p]] = line_of[NUM_BANKS + first[p]];
          else line_of[NUM_BANKS + first[p]] = line_of[second[p]];
        end
        while (model.tail_idx % NUM_BANKS != 0) alloc_plain(1, -1, made);
        for (int k = 0; k < NUM_BANKS; k++) begin
          alloc_plain(2, -1, made);
          foreach (made[j]) begin
            made[j].plan_addr = {line_of[window.size()], 5'(rnd(0, 31))};
            window.push_back(made[j]);
          end
        end
        for (int p = 0; p < NUM_BANKS / 2; p++) begin
          younger.push_back(order == 0 ? window[NUM_BANKS + second[p]] : window[NUM_BANKS + first[p]]);
        end
        while (model.n_drained < model.n_committed) step();
        step(4);

        // one load a cycle, so that no two requesters meet at a read port
        for (int lane = 0; lane < 2; lane++) begin
          stq_search loads [$];
          foreach (younger[p]) begin
            ask(lane, younger[p].plan_addr, sub_mask(younger[p].plan_mask), seq_add(younger[p].seq, 1));
            step();
            asked_now(loads);
          end
          step(FWD_LATENCY + 1);
          foreach (loads[p]) begin
            if (!loads[p].answered || loads[p].status != STATUS_HIT || !loads[p].must_hit(younger[p])) begin
              fail("fwd", $sformatf("pair of banks %0d and %0d on lane %0d: status %0d for %s", first[p], second[p], lane,
                                    loads[p].status, loads[p].show()));
            end else begin
              checked++;
            end
          end
        end
        p_commit = 100;
        guard = 0;
        while (model.n_drained < model.held.size() && guard < 200) begin
          step();
          guard++;
        end
        p_commit = 0;
      end
    end
    $display("bank pairs: %0d loads just younger than two stores of one line in two banks answered HIT, every pair on both lanes",
             checked);
    if (checked != 2 * 2 * NUM_BANKS * (NUM_BANKS - 1) / 2) fail("bench", $sformatf("only %0d of 112 pair searches made", checked));
  endtask

  task automatic test_bank();
    engine_on = 1;
    bank_ages(1);
    gen_across_kill();
    resolve_tag_reuse();
    bank_pairs_youngest();
    random_knobs();
    step(300);
    end_checks();
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("break_rule=%s", break_rule));
    trace_on = $test$plusargs("trace");
    void'($urandom(seed));
    model = new();
    for (int k = 0; k < 8; k++) pool[k] = unique_line();
    for (int lane = 0; lane < 2; lane++) begin
      ld_id_next[lane] = 0;
      rq_ld[lane] = 0;
      rq_sta_raw[lane] = 0;
      rq_std_raw[lane] = 0;
      ld_target[lane] = null;
    end
    for (int k = 0; k < LINKS; k++) begin
      up[k] = 0;
      first_pending[k] = 0;
    end
    run_clocks();

    // power-on reset at the minimum length
    #(real'(rnd(0, 1000)) / 1000.0);
    apply_reset();
    wait_up(60);
    step(2);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "kill": test_kill();
      "writes": test_writes();
      "conflict": test_conflict();
      "drain_hold": test_drain_hold();
      "taint": begin
        test_taint();
      end
      "full": test_full();
      "parity": test_parity();
      "regs": test_regs();
      "reset": test_reset();
      "bank": test_bank();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(200000.0);
    fail("watchdog", "run did not finish in 200 us");
    finish_run();
  end

endmodule
