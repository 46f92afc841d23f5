// One bank of the store queue.
//
// The bank holds the entries whose index has this bank number: their address
// side in flops, their data in six register-file macros. It answers the two
// load searches at edge 3, serves one granted read a cycle at edge 6 and keeps
// the registered drain-ready vector for the top's drain sequencer.
module stq_bank import stq_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  // Scan inputs are read only once the layout stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // allocation
  input  logic                alloc_we0,
  input  logic                alloc_we1,
  input  logic [SLOT_W-1:0]   alloc0_slot,
  input  logic [SLOT_W-1:0]   alloc1_slot,
  input  logic [SEQ_W-1:0]    alloc0_seq,
  input  logic [SEQ_W-1:0]    alloc1_seq,
  input  logic [GEN_W-1:0]    alloc_gen,
  input  logic [SHADOW_W-1:0] alloc0_shadow,
  input  logic [SHADOW_W-1:0] alloc1_shadow,

  // branch broadcast
  input  logic                br_valid,
  input  logic                br_kill,
  input  logic [SHADOW_W-1:0] br_res,

  // store address
  input  logic              sta_we0,
  input  logic              sta_we1,
  input  logic [SLOT_W-1:0] sta0_slot,
  input  logic [SLOT_W-1:0] sta1_slot,
  input  logic [SEQ_W-1:0]  sta0_seq,
  input  logic [SEQ_W-1:0]  sta1_seq,
  input  logic [GEN_W-1:0]  sta0_gen,
  input  logic [GEN_W-1:0]  sta1_gen,
  input  logic [ADDR_W-1:0] sta0_addr,
  input  logic [ADDR_W-1:0] sta1_addr,
  input  logic [MASK_W-1:0] sta0_mask,
  input  logic [MASK_W-1:0] sta1_mask,
  input  logic              sta0_taint,
  input  logic              sta1_taint,

  // store data
  input  logic                  std_sel0,
  input  logic                  std_sel1,
  input  logic [SLOT_W-1:0]     std0_slot,
  input  logic [SLOT_W-1:0]     std1_slot,
  input  logic [SEQ_W-1:0]      std0_seq,
  input  logic [SEQ_W-1:0]      std1_seq,
  input  logic [GEN_W-1:0]      std0_gen,
  input  logic [GEN_W-1:0]      std1_gen,
  input  logic [DATA_W-1:0]     std0_data,
  input  logic [DATA_W-1:0]     std1_data,
  input  logic                  std0_taint,
  input  logic                  std1_taint,
  input  logic [PAR_GROUPS-1:0] std_perr_inject,

  // untaint
  input  logic              untaint_we,
  input  logic [SLOT_W-1:0] untaint_slot,
  input  logic [SEQ_W-1:0]  untaint_seq,
  input  logic [GEN_W-1:0]  untaint_gen,
  input  logic              untaint_addr,
  input  logic              untaint_data,

  // search keys
  input  logic              ld0_valid,
  input  logic              ld1_valid,
  input  logic [LINE_W-1:0] ld0_line,
  input  logic [LINE_W-1:0] ld1_line,
  input  logic [MASK_W-1:0] ld0_mask,
  input  logic [MASK_W-1:0] ld1_mask,
  input  logic [SEQ_W-1:0]  ld0_seq,
  input  logic [SEQ_W-1:0]  ld1_seq,

  // search results
  output logic              srch0_hit,
  output logic              srch1_hit,
  output logic [SLOT_W-1:0] srch0_slot,
  output logic [SLOT_W-1:0] srch1_slot,
  output logic [SEQ_W-1:0]  srch0_seq,
  output logic [SEQ_W-1:0]  srch1_seq,
  output logic              srch0_block,
  output logic              srch1_block,

  // read grant
  input  logic              rd_valid,
  input  logic [1:0]        rd_owner,
  input  logic [SLOT_W-1:0] rd_slot,

  // read response
  output logic              resp_valid,
  output logic [1:0]        resp_owner,
  output logic [DATA_W-1:0] resp_data,
  output logic              resp_perr,
  output logic [3:0]        resp_perr_group,
  output logic [SLOT_W-1:0] resp_slot,
  output logic [ADDR_W-1:0] resp_addr,
  output logic [MASK_W-1:0] resp_mask,

  // drain-ready vector
  output logic [ENTRIES_PER_BANK-1:0] drain_rdy,

  // release
  input  logic              rel_we,
  input  logic [SLOT_W-1:0] rel_slot
);

  // scan outputs, driven after stitching
  assign scan_out = '0;

  // entry state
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

  // store data that matched its entry
  logic                        data_write;
  logic [ENTRIES_PER_BANK-1:0] data_write_hot;
  logic                        data_write_taint;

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
    .sta_we           ({sta_we1, sta_we0}),
    .sta_slot         ({sta1_slot, sta0_slot}),
    .sta_seq          ({sta1_seq, sta0_seq}),
    .sta_gen          ({sta1_gen, sta0_gen}),
    .sta_addr         ({sta1_addr, sta0_addr}),
    .sta_mask         ({sta1_mask, sta0_mask}),
    .sta_taint        ({sta1_taint, sta0_taint}),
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
    .ld_valid         ({ld1_valid, ld0_valid}),
    .ld_line          ({ld1_line, ld0_line}),
    .ld_mask          ({ld1_mask, ld0_mask}),
    .ld_seq           ({ld1_seq, ld0_seq}),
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
    .srch_hit         ({srch1_hit, srch0_hit}),
    .srch_slot        ({srch1_slot, srch0_slot}),
    .srch_seq         ({srch1_seq, srch0_seq}),
    .srch_block       ({srch1_block, srch0_block})
  );

  bank_data u_data (
    .clk              (clk),
    .rst_n            (rst_n),
    .std_sel          ({std_sel1, std_sel0}),
    .std_slot         ({std1_slot, std0_slot}),
    .std_seq          ({std1_seq, std0_seq}),
    .std_gen          ({std1_gen, std0_gen}),
    .std_data         ({std1_data, std0_data}),
    .std_taint        ({std1_taint, std0_taint}),
    .std_perr_inject  (std_perr_inject),
    .entry_valid      (entry_valid),
    .entry_seq        (entry_seq),
    .entry_gen        (entry_gen),
    .entry_addr       (entry_addr),
    .entry_mask       (entry_mask),
    .data_write       (data_write),
    .data_write_hot   (data_write_hot),
    .data_write_taint (data_write_taint),
    .rd_valid         (rd_valid),
    .rd_owner         (rd_owner),
    .rd_slot          (rd_slot),
    .resp_valid       (resp_valid),
    .resp_owner       (resp_owner),
    .resp_data        (resp_data),
    .resp_perr        (resp_perr),
    .resp_perr_group  (resp_perr_group),
    .resp_slot        (resp_slot),
    .resp_addr        (resp_addr),
    .resp_mask        (resp_mask)
  );

  bank_rdy u_rdy (
    .clk              (clk),
    .rst_n            (rst_n),
    .entry_valid      (entry_valid),
    .entry_addr_valid (entry_addr_valid),
    .entry_data_valid (entry_data_valid),
    .entry_addr_taint (entry_addr_taint),
    .entry_data_taint (entry_data_taint),
    .entry_issued     (entry_issued),
    .rd_valid         (rd_valid),
    .rd_owner         (rd_owner),
    .rd_slot          (rd_slot),
    .drain_rdy        (drain_rdy)
  );

endmodule
