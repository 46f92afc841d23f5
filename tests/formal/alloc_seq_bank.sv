// Tail and allocation register with every input free, under the rule that a kill restores a tail
// whose seq and idx agree in their low bits, as every tail does. Each store leaves the register with
// the low three bits of its seq equal to the bank that it goes to.
module alloc_seq_bank
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0]               alloc_valid,
  input  logic [1:0][SHADOW_W-1:0] alloc_shadow,
  input  logic                     br_transfer,
  input  logic                     br_kill_in,
  input  logic                     br_kill_q,
  input  logic [IDX_W-1:0]         br_tail_idx_q,
  input  logic [SEQ_W-1:0]         br_tail_seq_q,
  input  logic                     release_entry
);

  logic                            alloc_ready;
  logic [IDX_W-1:0]                alloc_idx;
  logic [SEQ_W-1:0]                alloc_seq;
  logic [GEN_W-1:0]                alloc_gen;
  logic [1:0][NUM_BANKS-1:0]       lane_we;
  logic [1:0][SLOT_W-1:0]          lane_slot;
  logic [1:0][SEQ_W-1:0]           lane_seq;
  logic [1:0][SHADOW_W-1:0]        lane_shadow;
  logic [$clog2(NUM_ENTRIES+1)-1:0] occupancy;

  top_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .alloc_valid  (alloc_valid),
    .alloc_shadow (alloc_shadow),
    .alloc_ready  (alloc_ready),
    .alloc_idx    (alloc_idx),
    .alloc_seq    (alloc_seq),
    .alloc_gen    (alloc_gen),
    .br_transfer  (br_transfer),
    .br_kill_in   (br_kill_in),
    .br_kill_q    (br_kill_q),
    .br_tail_idx_q(br_tail_idx_q),
    .br_tail_seq_q(br_tail_seq_q),
    .release_entry(release_entry),
    .lane_we      (lane_we),
    .lane_slot    (lane_slot),
    .lane_seq     (lane_seq),
    .lane_shadow  (lane_shadow),
    .occupancy    (occupancy)
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
    if (br_kill_q) assume (br_tail_seq_q[BANK_W-1:0] == br_tail_idx_q[BANK_W-1:0]);
  end

  always_comb begin
    if (!first && rst_n) begin
      assert (alloc_seq[BANK_W-1:0] == alloc_idx[BANK_W-1:0]);
      for (int lane = 0; lane < 2; lane++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (lane_we[lane][bank]) assert (lane_seq[lane][BANK_W-1:0] == BANK_W'(bank));
        end
      end
    end
  end

endmodule
