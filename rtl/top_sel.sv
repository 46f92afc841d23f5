// Hub select. The banks' search results are registered at the hub's inputs at edge 4, so that the
// wires from the far banks have a cycle of their own; the pairwise age compares of the banks'
// candidates are made in that cycle too and registered as one bit a pair. From there each search lane
// takes the youngest candidate over the eight banks, and asks that bank's read port only when the
// candidate does not block. Every bank grants its port in rotating order among fwd0, fwd1 and
// the drain; a lane that asked and lost answers RETRY. Grants, lane status and the drain issue are
// registered at edge 5.
module top_sel
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // bank search results (edge 3)
  input  logic [1:0][NUM_BANKS-1:0]             srch_hit,
  input  logic [1:0][NUM_BANKS-1:0][SLOT_W-1:0] srch_slot,
  input  logic [1:0][NUM_BANKS-1:0][SEQ_W-1:0]  srch_seq,
  input  logic [1:0][NUM_BANKS-1:0]             srch_block,

  // load id at edge 3
  input  logic [1:0]              lane_valid3,
  input  logic [1:0][LD_ID_W-1:0] lane_id3,

  // drain request of the entry at the issue pointer
  input  logic [NUM_BANKS-1:0] drain_req,
  input  logic [SLOT_W-1:0]    issue_slot,

  // read grants (edge 5)
  output logic [NUM_BANKS-1:0]             rd_valid,
  output logic [NUM_BANKS-1:0][1:0]        rd_owner,
  output logic [NUM_BANKS-1:0][SLOT_W-1:0] rd_slot,

  // lanes at edge 5
  output logic [1:0]              lane_valid5,
  output logic [1:0][LD_ID_W-1:0] lane_id5,
  output logic [1:0][1:0]         lane_status5,
  output logic                    drain_valid5,
  output logic                    drain_pick5
);

  // a is older than b: bit 9 of a - b, which is the top bits' difference and the borrow of the rest.
  // The borrow is written out as a tree of bit pairs: synthesis reads a plain compare back as an
  // adder and, under a loose estimate, ripples it.
  function automatic logic is_older(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [15:0] below;
    logic [15:0] equal;
    below = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < SEQ_W - 1; bit_index++) begin
      below[bit_index] = !a[bit_index] && b[bit_index];
      equal[bit_index] = a[bit_index] == b[bit_index];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        below[pair] = below[2 * pair + 1] || (equal[2 * pair + 1] && below[2 * pair]);
        equal[pair] = equal[2 * pair + 1] && equal[2 * pair];
      end
    end
    return (a[SEQ_W-1] ^ b[SEQ_W-1]) ^ below[0];
  endfunction

  // bank pairs, lower bank first
  localparam int PAIRS = NUM_BANKS * (NUM_BANKS - 1) / 2;

  function automatic int pair(input int bank, input int other);
    return bank * NUM_BANKS - bank * (bank + 1) / 2 + (other - bank - 1);
  endfunction

  // hub input register (edge 4)
  logic [1:0][NUM_BANKS-1:0]             hub_hit;
  logic [1:0][NUM_BANKS-1:0][SLOT_W-1:0] hub_slot;
  logic [1:0][PAIRS-1:0]                 hub_older;
  logic [1:0][NUM_BANKS-1:0]             hub_block;
  logic [1:0]                            lane_valid4;
  logic [1:0][LD_ID_W-1:0]               lane_id4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_hit <= '0;
      lane_valid4 <= '0;
    end else begin
      hub_hit <= srch_hit;
      lane_valid4 <= lane_valid3;
    end
  end

  // A bank's hit is 0 for a lane without a search, so the other fields are taken only with one.
  for (genvar lane = 0; lane < 2; lane++) begin : g_input
    always_ff @(posedge clk) begin
      if (lane_valid3[lane]) begin
        hub_slot[lane] <= srch_slot[lane];
        hub_block[lane] <= srch_block[lane];
        lane_id4[lane] <= lane_id3[lane];
      end
    end

    // one bit a pair: the lower bank's candidate is older
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      for (genvar other = bank + 1; other < NUM_BANKS; other++) begin : g_other
        always_ff @(posedge clk) begin
          if (lane_valid3[lane]) begin
            hub_older[lane][pair(bank, other)] <= is_older(srch_seq[lane][bank], srch_seq[lane][other]);
          end
        end
      end
    end
  end

  logic [1:0][NUM_BANKS-1:0] win;
  logic [1:0][NUM_BANKS-1:0] want;
  logic [1:0][NUM_BANKS-1:0] lane_grant;
  logic [NUM_BANKS-1:0] drain_bank_grant;
  logic [NUM_BANKS-1:0] any_grant;
  logic drain_grant;
  logic [NUM_BANKS-1:0][2:0] last;
  logic [1:0][1:0] status;

  // youngest candidate over the banks; each pair is compared once, lower bank first
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        win[lane][bank] = hub_hit[lane][bank];
        for (int other = 0; other < NUM_BANKS; other++) begin
          if (other < bank) begin
            win[lane][bank] &= !hub_hit[lane][other] || hub_older[lane][pair(other, bank)];
          end else if (other > bank) begin
            win[lane][bank] &= !hub_hit[lane][other] || !hub_older[lane][pair(bank, other)];
          end
        end
        want[lane][bank] = win[lane][bank] && !hub_block[lane][bank];
      end
    end
  end

  // rotating grant per bank; the requester granted last goes last
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      lane_grant[0][bank] = want[0][bank]
                            && (last[bank][2]
                                || (last[bank][1] && !drain_req[bank])
                                || (last[bank][0] && !want[1][bank] && !drain_req[bank]));
      lane_grant[1][bank] = want[1][bank]
                            && (last[bank][0]
                                || (last[bank][2] && !want[0][bank])
                                || (last[bank][1] && !drain_req[bank] && !want[0][bank]));
      drain_bank_grant[bank] = drain_req[bank]
                               && (last[bank][1]
                                   || (last[bank][0] && !want[1][bank])
                                   || (last[bank][2] && !want[0][bank] && !want[1][bank]));
      any_grant[bank] = lane_grant[0][bank] || lane_grant[1][bank] || drain_bank_grant[bank];
    end
  end

  assign drain_grant = drain_bank_grant != '0;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!rst_n) begin
        last[bank] <= 3'b100;
      end else if (any_grant[bank]) begin
        last[bank] <= {drain_bank_grant[bank], lane_grant[1][bank], lane_grant[0][bank]};
      end
    end
  end

  // read grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid <= any_grant;
    end
  end

  // Owner and slot load every cycle: the grant is too late to gate their clock, and the bank reads
  // them only with rd_valid.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      rd_owner[bank] <= {drain_bank_grant[bank], lane_grant[1][bank]};
      if (lane_grant[0][bank]) begin
        rd_slot[bank] <= hub_slot[0][bank];
      end else if (lane_grant[1][bank]) begin
        rd_slot[bank] <= hub_slot[1][bank];
      end else begin
        rd_slot[bank] <= issue_slot;
      end
    end
  end

  // lane status
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_grant[lane] != '0) begin
        status[lane] = STATUS_HIT;
      end else if (hub_hit[lane] == '0) begin
        status[lane] = STATUS_MISS;
      end else if ((win[lane] & hub_block[lane]) != '0) begin
        status[lane] = STATUS_WAIT;
      end else begin
        status[lane] = STATUS_RETRY;
      end
    end
  end

  // drain_pick5 is a copy of drain_valid5 that only selects the next drain request, so that the
  // grant loop does not carry the counters', pointers' and merge's load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid5 <= '0;
      drain_valid5 <= 1'b0;
      drain_pick5 <= 1'b0;
    end else begin
      lane_valid5 <= lane_valid4;
      drain_valid5 <= drain_grant;
      drain_pick5 <= drain_grant;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (lane_valid4[lane]) begin
        lane_id5[lane] <= lane_id4[lane];
        lane_status5[lane] <= status[lane];
      end
    end
  end

endmodule
