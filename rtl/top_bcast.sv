// Hub registers of the south links: branch, untaint and commit, and the commit pointer
module top_bcast
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // branch port
  input  logic                br_valid,
  output logic                br_ready,
  input  logic [SHADOW_W-1:0] br_res,
  input  logic                br_kill,
  input  logic [IDX_W-1:0]    br_tail_idx,
  input  logic [SEQ_W-1:0]    br_tail_seq,

  // untaint port
  input  logic             untaint_valid,
  output logic             untaint_ready,
  input  logic [IDX_W-1:0] untaint_idx,
  input  logic [SEQ_W-1:0] untaint_seq,
  input  logic [GEN_W-1:0] untaint_gen,
  input  logic             untaint_addr,
  input  logic             untaint_data,

  // commit port
  input  logic       commit_valid,
  output logic       commit_ready,
  input  logic [1:0] commit_cnt,

  // branch transfer of this cycle, for the allocation register
  output logic br_transfer,

  // branch register, broadcast to every entry
  output logic                br_valid_q,
  output logic                br_kill_q,
  output logic [SHADOW_W-1:0] br_res_q,
  output logic [IDX_W-1:0]    br_tail_idx_q,
  output logic [SEQ_W-1:0]    br_tail_seq_q,

  // untaint register
  output logic [NUM_BANKS-1:0] untaint_we,
  output logic [SLOT_W-1:0]    untaint_slot_q,
  output logic [SEQ_W-1:0]     untaint_seq_q,
  output logic [GEN_W-1:0]     untaint_gen_q,
  output logic                 untaint_addr_q,
  output logic                 untaint_data_q,

  // commit register and pointer
  output logic [1:0]       commit_count,
  output logic [IDX_W-1:0] commit_idx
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

  logic untaint_transfer;
  logic commit_transfer;

  assign br_transfer = br_valid && br_ready;
  assign untaint_transfer = untaint_valid && untaint_ready;
  assign commit_transfer = commit_valid && commit_ready;

  // readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_ready <= 1'b0;
      untaint_ready <= 1'b0;
      commit_ready <= 1'b0;
    end else begin
      br_ready <= 1'b1;
      untaint_ready <= 1'b1;
      commit_ready <= 1'b1;
    end
  end

  // branch register; kill reads 0 between transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      br_valid_q <= 1'b0;
      br_kill_q <= 1'b0;
    end else begin
      br_valid_q <= br_transfer;
      br_kill_q <= br_transfer && br_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (br_transfer) begin
      br_res_q <= br_res;
      br_tail_idx_q <= br_tail_idx;
      br_tail_seq_q <= br_tail_seq;
    end
  end

  // untaint register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untaint_we <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        untaint_we[bank] <= untaint_transfer && (untaint_idx[BANK_W-1:0] == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (untaint_transfer) begin
      untaint_slot_q <= untaint_idx[IDX_W-1:BANK_W];
      untaint_seq_q <= untaint_seq;
      untaint_gen_q <= untaint_gen;
      untaint_addr_q <= untaint_addr;
      untaint_data_q <= untaint_data;
    end
  end

  // commit register and pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count <= '0;
      commit_idx <= '0;
    end else begin
      commit_count <= commit_transfer ? commit_cnt : 2'd0;
      commit_idx <= idx_add(commit_idx, commit_count);
    end
  end

endmodule
