// A bank's entries and search with every input free. The age matrix orders the valid entries: for
// any three of them, when the first is younger than the second and the second younger than the
// third, the first is younger than the third.
module bank_age_order
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic                alloc_we0,
  input  logic                alloc_we1,
  input  logic [SLOT_W-1:0]   alloc0_slot,
  input  logic [SLOT_W-1:0]   alloc1_slot,
  input  logic [SEQ_W-1:0]    alloc0_seq,
  input  logic [SEQ_W-1:0]    alloc1_seq,
  input  logic [GEN_W-1:0]    alloc_gen,
  input  logic [SHADOW_W-1:0] alloc0_shadow,
  input  logic [SHADOW_W-1:0] alloc1_shadow,
  input  logic                br_valid,
  input  logic                br_kill,
  input  logic [SHADOW_W-1:0] br_res,
  input  logic [1:0]             sta_we,
  input  logic [1:0][SLOT_W-1:0] sta_slot,
  input  logic [1:0][SEQ_W-1:0]  sta_seq,
  input  logic [1:0][GEN_W-1:0]  sta_gen,
  input  logic [1:0][ADDR_W-1:0] sta_addr,
  input  logic [1:0][MASK_W-1:0] sta_mask,
  input  logic [1:0]             sta_taint,
  input  logic                        data_write,
  input  logic [ENTRIES_PER_BANK-1:0] data_write_hot,
  input  logic                        data_write_taint,
  input  logic              untaint_we,
  input  logic [SLOT_W-1:0] untaint_slot,
  input  logic [SEQ_W-1:0]  untaint_seq,
  input  logic [GEN_W-1:0]  untaint_gen,
  input  logic              untaint_addr,
  input  logic              untaint_data,
  input  logic              rd_valid,
  input  logic [1:0]        rd_owner,
  input  logic [SLOT_W-1:0] rd_slot,
  input  logic              rel_we,
  input  logic [SLOT_W-1:0] rel_slot,
  input  logic [1:0]             ld_valid,
  input  logic [1:0][LINE_W-1:0] ld_line,
  input  logic [1:0][MASK_W-1:0] ld_mask,
  input  logic [1:0][SEQ_W-1:0]  ld_seq
);

  logic [ENTRIES_PER_BANK-1:0]             entry_valid;
  logic [ENTRIES_PER_BANK-1:0]             entry_addr_valid;
  logic [ENTRIES_PER_BANK-1:0]             entry_data_valid;
  logic [ENTRIES_PER_BANK-1:0]             entry_shadowed;
  logic [ENTRIES_PER_BANK-1:0]             entry_addr_taint;
  logic [ENTRIES_PER_BANK-1:0]             entry_data_taint;
  logic [ENTRIES_PER_BANK-1:0]             entry_issued;
  logic [ENTRIES_PER_BANK-1:0][ADDR_W-1:0] entry_addr;
  logic [ENTRIES_PER_BANK-1:0][LINE_W-1:0] entry_line;
  logic [ENTRIES_PER_BANK-1:0][MASK_W-1:0] entry_mask;
  logic [ENTRIES_PER_BANK-1:0][SEQ_W-1:0]  entry_seq;
  logic [ENTRIES_PER_BANK-1:0][GEN_W-1:0]  entry_gen;
  logic [ENTRIES_PER_BANK-1:0]             alloc_write;
  logic [1:0]                              srch_hit;
  logic [1:0][SLOT_W-1:0]                  srch_slot;
  logic [1:0][SEQ_W-1:0]                   srch_seq;
  logic [1:0]                              srch_block;

  bank_entries u_entries (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_we0        (alloc_we0),
    .alloc_we1        (alloc_we1),
    .alloc0_slot      (alloc0_slot),
    .alloc1_slot      (alloc1_slot),
    .alloc0_seq       (alloc0_seq),
    .alloc1_seq       (alloc1_seq),
    .alloc_gen        (alloc_gen),
    .alloc0_shadow    (alloc0_shadow),
    .alloc1_shadow    (alloc1_shadow),
    .br_valid         (br_valid),
    .br_kill          (br_kill),
    .br_res           (br_res),
    .sta_we           (sta_we),
    .sta_slot         (sta_slot),
    .sta_seq          (sta_seq),
    .sta_gen          (sta_gen),
    .sta_addr         (sta_addr),
    .sta_mask         (sta_mask),
    .sta_taint        (sta_taint),
    .data_write       (data_write),
    .data_write_hot   (data_write_hot),
    .data_write_taint (data_write_taint),
    .untaint_we       (untaint_we),
    .untaint_slot     (untaint_slot),
    .untaint_seq      (untaint_seq),
    .untaint_gen      (untaint_gen),
    .untaint_addr     (untaint_addr),
    .untaint_data     (untaint_data),
    .rd_valid         (rd_valid),
    .rd_owner         (rd_owner),
    .rd_slot          (rd_slot),
    .rel_we           (rel_we),
    .rel_slot         (rel_slot),
    .entry_valid      (entry_valid),
    .entry_addr_valid (entry_addr_valid),
    .entry_data_valid (entry_data_valid),
    .entry_shadowed   (entry_shadowed),
    .entry_addr_taint (entry_addr_taint),
    .entry_data_taint (entry_data_taint),
    .entry_issued     (entry_issued),
    .entry_addr       (entry_addr),
    .entry_mask       (entry_mask),
    .entry_seq        (entry_seq),
    .entry_gen        (entry_gen),
    .alloc_write      (alloc_write)
  );

  for (genvar k = 0; k < ENTRIES_PER_BANK; k++) begin : g_line
    assign entry_line[k] = entry_addr[k][ADDR_W-1:LINE_LSB];
  end

  bank_cam u_cam (
    .clk              (clk),
    .rst_n            (rst_n),
    .ld_valid         (ld_valid),
    .ld_line          (ld_line),
    .ld_mask          (ld_mask),
    .ld_seq           (ld_seq),
    .entry_valid      (entry_valid),
    .entry_addr_valid (entry_addr_valid),
    .entry_data_valid (entry_data_valid),
    .entry_shadowed   (entry_shadowed),
    .entry_addr_taint (entry_addr_taint),
    .entry_data_taint (entry_data_taint),
    .entry_line       (entry_line),
    .entry_mask       (entry_mask),
    .entry_seq        (entry_seq),
    .alloc_write      (alloc_write),
    .srch_hit         (srch_hit),
    .srch_slot        (srch_slot),
    .srch_seq         (srch_seq),
    .srch_block       (srch_block)
  );

  // the bank's number, any value that holds
  logic [BANK_W-1:0] bank;

  always_ff @(posedge clk) begin
    bank <= bank;
  end

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The top gives a bank at most one lane a cycle, since the two lanes take consecutive banks.
  always_comb begin
    if (first) assume (!rst_n);
    assume (!(alloc_we0 && alloc_we1));
    if (alloc_we0) assume (alloc0_seq[BANK_W-1:0] == bank);
    if (alloc_we1) assume (alloc1_seq[BANK_W-1:0] == bank);
  end

  localparam int ENTRIES = ENTRIES_PER_BANK;

  // transitive over valid entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_i
    for (genvar j = 0; j < ENTRIES; j++) begin : g_j
      if (i != j) begin : g_pair
        always_comb begin
          if (!first && entry_valid[i] && entry_valid[j] && u_cam.younger[i][j]) begin
            for (int l = 0; l < ENTRIES; l++) begin
              if (l != i && l != j && entry_valid[l] && u_cam.younger[j][l]) assert (u_cam.younger[i][l]);
            end
          end
        end
      end
    end
  end

endmodule
