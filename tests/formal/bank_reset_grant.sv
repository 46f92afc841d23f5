// Reset synchronisers, hub select and drain sequencer with every other input free, from a state
// that is free as well. Each bank leaves and enters reset one edge after the hub, so from the second
// cycle on a bank never sees rd_valid while its own reset is low, and it never sees the drain as
// owner without rd_valid while out of reset. A drain grant that a bank takes out of its own reset
// is followed by no drain request two cycles later if the hub's reset is low in the cycle between.
module bank_reset_grant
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

  logic                             core_rst_n;
  logic [NUM_BANKS-1:0]             bank_rst_n;
  logic                             rp_rst_n;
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

  // The register-port clock runs on clk here; only the core chain and the bank copies matter.
  top_rst u_rst (
    .clk       (clk),
    .rp_clk    (clk),
    .rst_n     (rst_n),
    .core_rst_n(core_rst_n),
    .bank_rst_n(bank_rst_n),
    .rp_rst_n  (rp_rst_n)
  );

  top_sel u_sel (
    .clk         (clk),
    .rst_n       (core_rst_n),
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
    .rst_n        (core_rst_n),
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

  // cycles since the start, up to 2; no reset is assumed
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 1'b1;
    end
  end

  // drain grants taken by a bank out of its own reset, one cycle ago, and two cycles ago with the
  // hub's reset low in the cycle between
  logic [NUM_BANKS-1:0] drain_bank;
  logic [NUM_BANKS-1:0] taken_1;
  logic [NUM_BANKS-1:0] taken_2;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign drain_bank[bank] = rd_valid[bank] && rd_owner[bank] == OWNER_DRAIN;
  end

  always_ff @(posedge clk) begin
    taken_1 <= drain_bank & bank_rst_n;
    taken_2 <= taken_1 & {NUM_BANKS{!core_rst_n}};
  end

  // no grant in a bank's reset, no drain owner without a grant
  always_comb begin
    if (age != 2'd0) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (!bank_rst_n[bank]) assert (!rd_valid[bank]);
        if (bank_rst_n[bank] && rd_owner[bank] == OWNER_DRAIN) assert (rd_valid[bank]);
      end
    end
  end

  // no request after a grant cut off by the reset
  always_comb begin
    if (age == 2'd2 && taken_2 != '0) begin
      assert (drain_req == '0);
    end
  end

endmodule
