// Drain sequencer and hub select with every other input free. A bank's drain-ready bit of the cycle
// after its drain grant reaches the hub's register two cycles after the grant, and the request of that
// cycle must read neither that bank at the entry at the issue pointer nor at the one after it. So
// whatever the bank shows in that bit for its other slots, no output can change.
module drain_after_grant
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
  input  logic [NUM_BANKS-1:0][ENTRIES_PER_BANK-1:0] drain_rdy
);

  logic [NUM_BANKS-1:0]             drain_req;
  logic [SLOT_W-1:0]                issue_slot;
  logic [NUM_BANKS-1:0]             rd_valid;
  logic [NUM_BANKS-1:0][1:0]        rd_owner;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] rd_slot;
  logic [1:0]                       lane_valid5;
  logic [1:0][LD_ID_W-1:0]          lane_id5;
  logic [1:0][1:0]                  lane_status5;
  logic                             drain_valid5;
  logic                             drain_pick5;
  logic [NUM_BANKS-1:0]             rel_we;
  logic [SLOT_W-1:0]                rel_slot;
  logic                             credit_q;
  logic [IDX_W-1:0]                 issue_idx;
  logic [IDX_W-1:0]                 release_idx;

  top_sel u_sel (
    .clk         (clk),
    .rst_n       (rst_n),
    .srch_hit    (srch_hit),
    .srch_slot   (srch_slot),
    .srch_seq    (srch_seq),
    .srch_block  (srch_block),
    .lane_valid3 (lane_valid3),
    .lane_id3    (lane_id3),
    .drain_req   (drain_req),
    .issue_slot  (issue_slot),
    .rd_valid    (rd_valid),
    .rd_owner    (rd_owner),
    .rd_slot     (rd_slot),
    .lane_valid5 (lane_valid5),
    .lane_id5    (lane_id5),
    .lane_status5(lane_status5),
    .drain_valid5(drain_valid5),
    .drain_pick5 (drain_pick5)
  );

  top_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .drain_credit (drain_credit),
    .commit_count (commit_count),
    .credit_limit (credit_limit),
    .drain_rdy    (drain_rdy),
    .drain_req    (drain_req),
    .issue_slot   (issue_slot),
    .drain_granted(drain_valid5),
    .drain_pick   (drain_pick5),
    .rel_we       (rel_we),
    .rel_slot     (rel_slot),
    .credit_q     (credit_q),
    .issue_idx    (issue_idx),
    .release_idx  (release_idx)
  );

  // ring step of one entry, as the sequencer makes it
  function automatic logic [IDX_W-1:0] idx_next(input logic [IDX_W-1:0] idx);
    logic [SLOT_W-1:0] slot;
    slot = idx[IDX_W-1:BANK_W];
    if (idx[BANK_W-1:0] == '1) begin
      slot = (slot == SLOT_W'(ENTRIES_PER_BANK - 1)) ? '0 : slot + 1'b1;
    end
    return {slot, idx[BANK_W-1:0] + 1'b1};
  endfunction

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

  // banks with a drain grant on the read port, one and two cycles ago; a reset clears them
  logic [NUM_BANKS-1:0] drain_bank;
  logic [NUM_BANKS-1:0] granted_1;
  logic [NUM_BANKS-1:0] granted_2;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign drain_bank[bank] = rd_valid[bank] && rd_owner[bank] == OWNER_DRAIN;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_1 <= '0;
      granted_2 <= '0;
    end else begin
      granted_1 <= drain_bank;
      granted_2 <= granted_1;
    end
  end

  // the claim
  always_comb begin
    if (!first && rst_n) begin
      assert ((granted_2 & (u_drain.current_bank_hot | u_drain.next_bank_hot)) == '0);
    end
  end

  // Invariants that the induction needs: both entries of the sequencer agree with their one-hot
  // bank and slot, next follows current, and a drain grant on the read port names the bank of the
  // entry now at the pointer.
  always_comb begin
    if (!first && rst_n) begin
      assert (u_drain.current_idx[IDX_W-1:BANK_W] < SLOT_W'(ENTRIES_PER_BANK));
      assert (u_drain.current_bank_hot == NUM_BANKS'(1) << u_drain.current_idx[BANK_W-1:0]);
      assert (u_drain.current_slot_hot == ENTRIES_PER_BANK'(1) << u_drain.current_idx[IDX_W-1:BANK_W]);
      assert (u_drain.next_idx == idx_next(u_drain.current_idx));
      assert (u_drain.next_bank_hot == NUM_BANKS'(1) << u_drain.next_idx[BANK_W-1:0]);
      assert (u_drain.next_slot_hot == ENTRIES_PER_BANK'(1) << u_drain.next_idx[IDX_W-1:BANK_W]);
      assert (drain_pick5 == drain_valid5);
      assert ($countones(drain_bank) <= 1);
      assert (drain_bank == '0 || (drain_valid5 && (drain_bank & u_drain.current_bank_hot) != '0));
      assert (granted_1 == '0 || (granted_1 & {u_drain.current_bank_hot[0], u_drain.current_bank_hot[NUM_BANKS-1:1]}) != '0);
    end
  end

endmodule
