// Tail pointer and allocation. The tail (idx, seq, gen) is the registered alloc_ idx/seq/gen output;
// each allocation is registered here with per-bank enables and moves to the bank's own stage next.
// A branch transfer of the same cycle reaches the allocation one stage later, from the hub's branch
// register, which the bank applies as the allocation leaves this register. A kill from that register
// restores the tail, steps gen and takes alloc_ready low for a cycle.
module top_alloc
  import stq_pkg::*;
#(
  localparam int OCCUPANCY_W = $clog2(NUM_ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,

  // allocation port
  input  logic [1:0]               alloc_valid,
  input  logic [1:0][SHADOW_W-1:0] alloc_shadow,
  output logic                     alloc_ready,
  output logic [IDX_W-1:0]         alloc_idx,
  output logic [SEQ_W-1:0]         alloc_seq,
  output logic [GEN_W-1:0]         alloc_gen,

  // branch transfer of this cycle
  input  logic                br_transfer,
  input  logic                br_kill_in,

  // branch register
  input  logic                br_kill_q,
  input  logic [IDX_W-1:0]    br_tail_idx_q,
  input  logic [SEQ_W-1:0]    br_tail_seq_q,

  // one entry released at this edge
  input  logic release_entry,

  // allocation register to the banks
  output logic [1:0][NUM_BANKS-1:0] lane_we,
  output logic [1:0][SLOT_W-1:0]    lane_slot,
  output logic [1:0][SEQ_W-1:0]     lane_seq,
  output logic [1:0][SHADOW_W-1:0]  lane_shadow,

  output logic [OCCUPANCY_W-1:0] occupancy
);

  // ring step of 0..3 entries
  function automatic logic [IDX_W-1:0] idx_add(input logic [IDX_W-1:0] idx, input logic [1:0] count);
    logic [BANK_W:0] bank_sum;
    logic [SLOT_W-1:0] slot;
    bank_sum = {1'b0, idx[BANK_W-1:0]} + {{(BANK_W - 1){1'b0}}, count};
    slot = idx[IDX_W-1:BANK_W];
    if (bank_sum[BANK_W]) begin
      slot = (slot == SLOT_W'(ENTRIES_PER_BANK - 1)) ? '0 : slot + 1'b1;
    end
    return {slot, bank_sum[BANK_W-1:0]};
  endfunction

  logic [1:0] take;
  logic [1:0] count;
  logic [1:0][IDX_W-1:0] lane_idx;
  logic [IDX_W-1:0] tail_idx_two;
  logic [SEQ_W-1:0] tail_seq_one;
  logic [SEQ_W-1:0] tail_seq_two;
  logic [OCCUPANCY_W-1:0] killed;
  logic [OCCUPANCY_W-1:0] occupancy_kept;
  logic [OCCUPANCY_W-1:0] occupancy_next;
  logic [2:0] room;
  logic room_after;
  logic ready_next;

  // lanes of this transfer
  assign take = alloc_valid & {2{alloc_ready}};
  assign count = {1'b0, take[0]} + {1'b0, take[1]};
  assign lane_idx[0] = alloc_idx;
  assign lane_idx[1] = idx_add(alloc_idx, 2'd1);

  // Allocation register, taken without the branch transfer of this cycle: the transfer's register
  // resolves or kills it in the next cycle, so the branch inputs end at their first register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_we <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          lane_we[lane][bank] <= take[lane] && (lane_idx[lane][BANK_W-1:0] == BANK_W'(bank));
        end
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (take[lane]) begin
        lane_slot[lane] <= lane_idx[lane][IDX_W-1:BANK_W];
        lane_seq[lane] <= (lane == 0) ? alloc_seq : tail_seq_one;
        lane_shadow[lane] <= alloc_shadow[lane];
      end
    end
  end

  // tail; a kill's restore wins over an increment. Both steps are made ahead of the late lane valids.
  assign tail_idx_two = idx_add(alloc_idx, 2'd2);
  assign tail_seq_one = alloc_seq + 1'b1;
  assign tail_seq_two = alloc_seq + SEQ_W'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_idx <= '0;
      alloc_seq <= '0;
      alloc_gen <= '0;
    end else if (br_kill_q) begin
      alloc_idx <= br_tail_idx_q;
      alloc_seq <= br_tail_seq_q;
      alloc_gen <= alloc_gen + 1'b1;
    end else if (take[1]) begin
      alloc_idx <= tail_idx_two;
      alloc_seq <= tail_seq_two;
    end else if (take[0]) begin
      alloc_idx <= lane_idx[1];
      alloc_seq <= tail_seq_one;
    end
  end

  // occupancy; the killed stores are counted by seq, which stays unambiguous in a full ring
  assign killed = br_kill_q ? (alloc_seq[OCCUPANCY_W-1:0] - br_tail_seq_q[OCCUPANCY_W-1:0]) : '0;
  assign occupancy_kept = occupancy - killed;

  assign occupancy_next = occupancy_kept + OCCUPANCY_W'(count) - OCCUPANCY_W'(release_entry);

  // The lane valids arrive late, so the room for each count is compared ahead.
  always_comb begin
    for (int lanes = 0; lanes < 3; lanes++) begin
      room[lanes] = (occupancy_kept - OCCUPANCY_W'(release_entry)) <= OCCUPANCY_W'(NUM_ENTRIES - 2 - lanes);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // ready: two entries free after this cycle, no kill transfer this cycle
  always_comb begin
    if (take[1]) begin
      room_after = room[2];
    end else if (take[0]) begin
      room_after = room[1];
    end else begin
      room_after = room[0];
    end
  end

  assign ready_next = !(br_transfer && br_kill_in) && room_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
    end else begin
      alloc_ready <= ready_next;
    end
  end

endmodule
