// Hub select with every input free, where each bank's search result has the bank's number in the low
// bits of its seq or is 0. The pairwise age bit of banks 1 and 4 is then the same with the equality of
// bit 2 inverted, and that of banks 0 and 4 the same with the borrow of bit 2 taken as 1 in the first
// level of the tree, unless bank 4's result is 0. The tree below is the function of the hub select
// as written, with either change on request.
module hub_age_pairs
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
  input  logic [NUM_BANKS-1:0]                  drain_req,
  input  logic [SLOT_W-1:0]                     issue_slot
);

  localparam int EQUAL_2_INVERTED = 1;
  localparam int BELOW_2_HIGH = 2;

  logic [NUM_BANKS-1:0]             rd_valid;
  logic [NUM_BANKS-1:0][1:0]        rd_owner;
  logic [NUM_BANKS-1:0][SLOT_W-1:0] rd_slot;
  logic [1:0]                       lane_valid5;
  logic [1:0][LD_ID_W-1:0]          lane_id5;
  logic [1:0][1:0]                  lane_status5;
  logic                             drain_valid5;
  logic                             drain_pick5;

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

  function automatic logic older_tree(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b, input int change);
    logic [15:0] below;
    logic [15:0] equal;
    below = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < SEQ_W - 1; bit_index++) begin
      below[bit_index] = !a[bit_index] && b[bit_index];
      equal[bit_index] = a[bit_index] == b[bit_index];
      if (change == EQUAL_2_INVERTED && bit_index == 2) equal[bit_index] = !equal[bit_index];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        if (change == BELOW_2_HIGH && width == 8 && pair == 1) begin
          below[pair] = below[2 * pair + 1] || equal[2 * pair + 1];
        end else begin
          below[pair] = below[2 * pair + 1] || (equal[2 * pair + 1] && below[2 * pair]);
        end
        equal[pair] = equal[2 * pair + 1] && equal[2 * pair];
      end
    end
    return (a[SEQ_W-1] ^ b[SEQ_W-1]) ^ below[0];
  endfunction

  function automatic int pair(input int bank, input int other);
    return bank * NUM_BANKS - bank * (bank + 1) / 2 + (other - bank - 1);
  endfunction

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        assume (srch_seq[lane][bank][BANK_W-1:0] == BANK_W'(bank) || srch_seq[lane][bank] == '0);
      end
    end
  end

  // the compared seqs, registered with the age bits
  logic [1:0][NUM_BANKS-1:0][SEQ_W-1:0] seq_q;
  logic [1:0] loaded;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_valid3[lane]) begin
        seq_q[lane] <= srch_seq[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      loaded <= '0;
    end else begin
      loaded <= loaded | lane_valid3;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!first && loaded[lane]) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          for (int other = bank + 1; other < NUM_BANKS; other++) begin
            assert (u_sel.hub_older[lane][pair(bank, other)] == older_tree(seq_q[lane][bank], seq_q[lane][other], 0));
          end
        end
        assert (u_sel.hub_older[lane][pair(1, 4)] == older_tree(seq_q[lane][1], seq_q[lane][4], EQUAL_2_INVERTED));
        assert (u_sel.hub_older[lane][pair(0, 4)] == older_tree(seq_q[lane][0], seq_q[lane][4], BELOW_2_HIGH)
                || seq_q[lane][4] == '0);
      end
    end
  end

endmodule
