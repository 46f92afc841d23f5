// Two copies of the hub select and the drain sequencer, with one reset synchroniser and every other
// input shared and free. The copies differ only in the drain-ready bits of a bank in the cycle after
// the bank took a drain grant: copy b takes any value there. From the end of the first reset, the
// drain request of the two copies is the same in every cycle, in the hub's reset or out of it, and so
// is every register but the hub's drain-ready register of the bank granted two cycles ago and a
// lane's status without its valid, which may still hold a value from before the reset.
module reset_after_grant
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0][NUM_BANKS-1:0]             srch_hit,
  input  logic [1:0][NUM_BANKS-1:0][SLOT_W-1:0] srch_slot,
  input  logic [1:0][NUM_BANKS-1:0][SEQ_W-1:0]  srch_seq,
  input  logic [1:0][NUM_BANKS-1:0]             srch_block,
  input  logic [1:0]                            lane_valid3,
  input  logic [1:0][LD_ID_W-1:0]               lane_id3,

  input  logic                                       drain_credit,
  input  logic [1:0]                                 commit_count,
  input  logic [5:0]                                 credit_limit,
  input  logic [NUM_BANKS-1:0][ENTRIES_PER_BANK-1:0] drain_rdy,
  input  logic [NUM_BANKS-1:0][ENTRIES_PER_BANK-1:0] drain_rdy_other
);

  logic                 core_rst_n;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic                 rp_rst_n;

  // The register-port clock runs on clk here; only the core chain and the bank copies matter.
  top_rst u_rst (
    .clk       (clk),
    .rp_clk    (clk),
    .rst_n     (rst_n),
    .core_rst_n(core_rst_n),
    .bank_rst_n(bank_rst_n),
    .rp_rst_n  (rp_rst_n)
  );

  // drain grants that a bank took out of its own reset, one and two cycles ago
  logic [NUM_BANKS-1:0] drain_bank;
  logic [NUM_BANKS-1:0] taken_1;
  logic [NUM_BANKS-1:0] taken_2;

  // the bank's drain-ready bits as copy b sees them
  logic [NUM_BANKS-1:0][ENTRIES_PER_BANK-1:0] drain_rdy_b;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_rdy
    assign drain_rdy_b[bank] = taken_1[bank] ? drain_rdy_other[bank] : drain_rdy[bank];
  end

  // copy a
  logic [NUM_BANKS-1:0]             drain_req_a;
  logic [SLOT_W-1:0]                issue_slot_a;
  logic [NUM_BANKS-1:0]             rd_valid_a;
  logic [NUM_BANKS-1:0][1:0]        rd_owner_a;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] rd_slot_a;
  logic [1:0]                       lane_valid5_a;
  logic [1:0][LD_ID_W-1:0]          lane_id5_a;
  logic [1:0][1:0]                  lane_status5_a;
  logic                             drain_valid5_a;
  logic                             drain_pick5_a;
  logic [NUM_BANKS-1:0]             rel_we_a;
  logic [SLOT_W-1:0]                rel_slot_a;
  logic                             credit_q_a;
  logic [IDX_W-1:0]                 issue_idx_a;
  logic [IDX_W-1:0]                 release_idx_a;

  top_sel u_sel_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srch_hit    (srch_hit),
    .srch_slot   (srch_slot),
    .srch_seq    (srch_seq),
    .srch_block  (srch_block),
    .lane_valid3 (lane_valid3),
    .lane_id3    (lane_id3),
    .drain_req   (drain_req_a),
    .issue_slot  (issue_slot_a),
    .rd_valid    (rd_valid_a),
    .rd_owner    (rd_owner_a),
    .rd_slot     (rd_slot_a),
    .lane_valid5 (lane_valid5_a),
    .lane_id5    (lane_id5_a),
    .lane_status5(lane_status5_a),
    .drain_valid5(drain_valid5_a),
    .drain_pick5 (drain_pick5_a)
  );

  top_drain u_drain_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .drain_credit (drain_credit),
    .commit_count (commit_count),
    .credit_limit (credit_limit),
    .drain_rdy    (drain_rdy),
    .drain_req    (drain_req_a),
    .issue_slot   (issue_slot_a),
    .drain_granted(drain_valid5_a),
    .drain_pick   (drain_pick5_a),
    .rel_we       (rel_we_a),
    .rel_slot     (rel_slot_a),
    .credit_q     (credit_q_a),
    .issue_idx    (issue_idx_a),
    .release_idx  (release_idx_a)
  );

  // copy b
  logic [NUM_BANKS-1:0]             drain_req_b;
  logic [SLOT_W-1:0]                issue_slot_b;
  logic [NUM_BANKS-1:0]             rd_valid_b;
  logic [NUM_BANKS-1:0][1:0]        rd_owner_b;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] rd_slot_b;
  logic [1:0]                       lane_valid5_b;
  logic [1:0][LD_ID_W-1:0]          lane_id5_b;
  logic [1:0][1:0]                  lane_status5_b;
  logic                             drain_valid5_b;
  logic                             drain_pick5_b;
  logic [NUM_BANKS-1:0]             rel_we_b;
  logic [SLOT_W-1:0]                rel_slot_b;
  logic                             credit_q_b;
  logic [IDX_W-1:0]                 issue_idx_b;
  logic [IDX_W-1:0]                 release_idx_b;

  top_sel u_sel_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .srch_hit    (srch_hit),
    .srch_slot   (srch_slot),
    .srch_seq    (srch_seq),
    .srch_block  (srch_block),
    .lane_valid3 (lane_valid3),
    .lane_id3    (lane_id3),
    .drain_req   (drain_req_b),
    .issue_slot  (issue_slot_b),
    .rd_valid    (rd_valid_b),
    .rd_owner    (rd_owner_b),
    .rd_slot     (rd_slot_b),
    .lane_valid5 (lane_valid5_b),
    .lane_id5    (lane_id5_b),
    .lane_status5(lane_status5_b),
    .drain_valid5(drain_valid5_b),
    .drain_pick5 (drain_pick5_b)
  );

  top_drain u_drain_b (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .drain_credit (drain_credit),
    .commit_count (commit_count),
    .credit_limit (credit_limit),
    .drain_rdy    (drain_rdy_b),
    .drain_req    (drain_req_b),
    .issue_slot   (issue_slot_b),
    .drain_granted(drain_valid5_b),
    .drain_pick   (drain_pick5_b),
    .rel_we       (rel_we_b),
    .rel_slot     (rel_slot_b),
    .credit_q     (credit_q_b),
    .issue_idx    (issue_idx_b),
    .release_idx  (release_idx_b)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign drain_bank[bank] = rd_valid_a[bank] && rd_owner_a[bank] == OWNER_DRAIN;
  end

  // The bank's drain-ready register loads in every cycle out of its own reset, so no reset here.
  always_ff @(posedge clk) begin
    taken_1 <= drain_bank & bank_rst_n;
    taken_2 <= taken_1;
  end

  // cycles since the start, up to 4; the claims hold from the end of the first reset
  logic [2:0] age = 3'd0;

  always_ff @(posedge clk) begin
    if (age != 3'd4) begin
      age <= age + 1'b1;
    end
  end

  // reset pin of the last three cycles, and the hub's reset of the last one
  logic rst_1;
  logic rst_2;
  logic rst_3;
  logic core_1;

  always_ff @(posedge clk) begin
    rst_1 <= rst_n;
    rst_2 <= rst_1;
    rst_3 <= rst_2;
    core_1 <= core_rst_n;
  end

  // The pin is low in the first two cycles, so the hub is in reset in cycles 2 and 3. Once low, the
  // pin stays low for a second cycle; the specification asks for 16.
  always_comb begin
    if (age < 3'd2) assume (!rst_n);
    if (age >= 3'd2 && rst_2 && !rst_1) assume (!rst_n);
  end

  // both copies start from the same state
  always_comb begin
    if (age == 3'd0) begin
      assume (u_sel_a.hub_hit == u_sel_b.hub_hit);
      assume (u_sel_a.lane_valid4 == u_sel_b.lane_valid4);
      assume (u_sel_a.hub_slot == u_sel_b.hub_slot);
      assume (u_sel_a.hub_block == u_sel_b.hub_block);
      assume (u_sel_a.lane_id4 == u_sel_b.lane_id4);
      assume (u_sel_a.hub_older == u_sel_b.hub_older);
      assume (u_sel_a.last == u_sel_b.last);
      assume (rd_valid_a == rd_valid_b);
      assume (rd_owner_a == rd_owner_b);
      assume (rd_slot_a == rd_slot_b);
      assume (lane_valid5_a == lane_valid5_b);
      assume (lane_id5_a == lane_id5_b);
      assume (lane_status5_a == lane_status5_b);
      assume (drain_valid5_a == drain_valid5_b);
      assume (drain_pick5_a == drain_pick5_b);
      assume (u_drain_a.hub_rdy == u_drain_b.hub_rdy);
      assume (u_drain_a.current_idx == u_drain_b.current_idx);
      assume (u_drain_a.current_bank_hot == u_drain_b.current_bank_hot);
      assume (u_drain_a.current_slot_hot == u_drain_b.current_slot_hot);
      assume (u_drain_a.next_idx == u_drain_b.next_idx);
      assume (u_drain_a.next_bank_hot == u_drain_b.next_bank_hot);
      assume (u_drain_a.next_slot_hot == u_drain_b.next_slot_hot);
      assume (u_drain_a.committed == u_drain_b.committed);
      assume (u_drain_a.outstanding == u_drain_b.outstanding);
      assume (credit_q_a == credit_q_b);
      assume (release_idx_a == release_idx_b);
      assume (rel_we_a == rel_we_b);
      assume (rel_slot_a == rel_slot_b);
    end
  end

  // the claim: the outputs agree, a lane's status wherever it is read
  always_comb begin
    if (age == 3'd4) begin
      assert (rd_valid_a == rd_valid_b);
      assert (rd_owner_a == rd_owner_b);
      assert (rd_slot_a == rd_slot_b);
      assert (lane_valid5_a == lane_valid5_b);
      assert (lane_id5_a == lane_id5_b);
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_valid5_a[lane]) assert (lane_status5_a[lane] == lane_status5_b[lane]);
      end
      assert (drain_valid5_a == drain_valid5_b);
      assert (rel_we_a == rel_we_b);
      assert (rel_slot_a == rel_slot_b);
      assert (credit_q_a == credit_q_b);
      assert (issue_idx_a == issue_idx_b);
      assert (release_idx_a == release_idx_b);
    end
  end

  // and so do the request and the rest of the state, but for the drain-ready bits that copy b saw
  // changed
  always_comb begin
    if (age == 3'd4) begin
      assert (u_sel_a.hub_hit == u_sel_b.hub_hit);
      assert (u_sel_a.lane_valid4 == u_sel_b.lane_valid4);
      assert (u_sel_a.hub_slot == u_sel_b.hub_slot);
      assert (u_sel_a.hub_block == u_sel_b.hub_block);
      assert (u_sel_a.lane_id4 == u_sel_b.lane_id4);
      assert (u_sel_a.hub_older == u_sel_b.hub_older);
      assert (u_sel_a.last == u_sel_b.last);
      assert (drain_pick5_a == drain_pick5_b);
      assert (u_drain_a.current_idx == u_drain_b.current_idx);
      assert (u_drain_a.current_bank_hot == u_drain_b.current_bank_hot);
      assert (u_drain_a.current_slot_hot == u_drain_b.current_slot_hot);
      assert (u_drain_a.next_idx == u_drain_b.next_idx);
      assert (u_drain_a.next_bank_hot == u_drain_b.next_bank_hot);
      assert (u_drain_a.next_slot_hot == u_drain_b.next_slot_hot);
      assert (u_drain_a.committed == u_drain_b.committed);
      assert (u_drain_a.outstanding == u_drain_b.outstanding);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (!taken_2[bank]) assert (u_drain_a.hub_rdy[bank] == u_drain_b.hub_rdy[bank]);
      end
      assert (drain_req_a == drain_req_b);
    end
  end

  // Invariants that the induction needs: the reset chain follows the pin, which keeps its rule; the
  // sequencer's entries agree with their one-hot bank and slot, and next follows current; a grant
  // names the bank at the pointer; a grant of the last cycle out of the hub's reset has moved the
  // pointer past its bank, and one in the hub's reset leaves no committed entry.
  always_comb begin
    if (age == 3'd4) begin
      assert (u_rst.u_core_sync.stage1 == rst_1);
      assert (core_rst_n == rst_2);
      assert (core_1 == rst_3);
      assert (!(rst_3 && !rst_2 && rst_1));
      assert (u_drain_a.current_idx[IDX_W-1:BANK_W] < SLOT_W'(ENTRIES_PER_BANK));
      assert (u_drain_a.current_bank_hot == NUM_BANKS'(1) << u_drain_a.current_idx[BANK_W-1:0]);
      assert (u_drain_a.current_slot_hot == ENTRIES_PER_BANK'(1) << u_drain_a.current_idx[IDX_W-1:BANK_W]);
      assert (u_drain_a.next_idx == u_drain_a.idx_next(u_drain_a.current_idx));
      assert (u_drain_a.next_bank_hot == NUM_BANKS'(1) << u_drain_a.next_idx[BANK_W-1:0]);
      assert (u_drain_a.next_slot_hot == ENTRIES_PER_BANK'(1) << u_drain_a.next_idx[IDX_W-1:BANK_W]);
      assert (drain_pick5_a == drain_valid5_a);
      assert (rd_valid_a == '0 || core_1);
      assert (!drain_valid5_a || core_1);
      assert ($countones(drain_bank) <= 1);
      assert (drain_bank == '0 || (drain_valid5_a && (drain_bank & u_drain_a.current_bank_hot) != '0));
      if (taken_1 != '0) begin
        if (core_1) begin
          assert ((taken_1 & {u_drain_a.current_bank_hot[0], u_drain_a.current_bank_hot[NUM_BANKS-1:1]}) != '0);
        end else begin
          assert (!core_rst_n && u_drain_a.committed == '0);
        end
      end
      if (taken_2 != '0) begin
        assert ((taken_2 & (u_drain_a.current_bank_hot | u_drain_a.next_bank_hot)) == '0
                || u_drain_a.committed == '0);
      end
    end
  end

endmodule
