// Bank from an unknown state through its shortest reset: no control output may stay unknown
module stq_bank_xcheck #(
  // The bank's reset is the top's synchronised clk reset one register later.
  // At the specification's minimum of 16 clk periods it can be low for 15
  // cycles, when the synchroniser passes the fall one edge later than the rise.
  parameter int RESET_CYCLES = 15
);
  timeunit 1ps;
  timeprecision 1ps;
  import stq_pkg::*;

  localparam int CHECK_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Every valid and write enable is held at 0, as the top's reset leaves
  // them. Payloads stay unknown, since they mean nothing without a transfer.
  logic                        alloc_we0 = 1'b0;
  logic                        alloc_we1 = 1'b0;
  logic [SLOT_W-1:0]           alloc0_slot;
  logic [SLOT_W-1:0]           alloc1_slot;
  logic [SEQ_W-1:0]            alloc0_seq;
  logic [SEQ_W-1:0]            alloc1_seq;
  logic [GEN_W-1:0]            alloc_gen;
  logic [SHADOW_W-1:0]         alloc0_shadow;
  logic [SHADOW_W-1:0]         alloc1_shadow;
  logic                        br_valid = 1'b0;
  logic                        br_kill;
  logic [SHADOW_W-1:0]         br_res;
  logic                        sta_we0 = 1'b0;
  logic                        sta_we1 = 1'b0;
  logic [SLOT_W-1:0]           sta0_slot;
  logic [SLOT_W-1:0]           sta1_slot;
  logic [SEQ_W-1:0]            sta0_seq;
  logic [SEQ_W-1:0]            sta1_seq;
  logic [GEN_W-1:0]            sta0_gen;
  logic [GEN_W-1:0]            sta1_gen;
  logic [ADDR_W-1:0]           sta0_addr;
  logic [ADDR_W-1:0]           sta1_addr;
  logic [MASK_W-1:0]           sta0_mask;
  logic [MASK_W-1:0]           sta1_mask;
  logic                        sta0_taint;
  logic                        sta1_taint;
  logic                        std_sel0 = 1'b0;
  logic                        std_sel1 = 1'b0;
  logic [SLOT_W-1:0]           std0_slot;
  logic [SLOT_W-1:0]           std1_slot;
  logic [SEQ_W-1:0]            std0_seq;
  logic [SEQ_W-1:0]            std1_seq;
  logic [GEN_W-1:0]            std0_gen;
  logic [GEN_W-1:0]            std1_gen;
  logic [DATA_W-1:0]           std0_data;
  logic [DATA_W-1:0]           std1_data;
  logic                        std0_taint;
  logic                        std1_taint;
  logic [PAR_GROUPS-1:0]       std_perr_inject;
  logic                        untaint_we = 1'b0;
  logic [SLOT_W-1:0]           untaint_slot;
  logic [SEQ_W-1:0]            untaint_seq;
  logic [GEN_W-1:0]            untaint_gen;
  logic                        untaint_addr;
  logic                        untaint_data;
  logic                        ld0_valid = 1'b0;
  logic                        ld1_valid = 1'b0;
  logic [LINE_W-1:0]           ld0_line;
  logic [LINE_W-1:0]           ld1_line;
  logic [MASK_W-1:0]           ld0_mask;
  logic [MASK_W-1:0]           ld1_mask;
  logic [SEQ_W-1:0]            ld0_seq;
  logic [SEQ_W-1:0]            ld1_seq;
  logic                        rd_valid = 1'b0;
  logic [1:0]                  rd_owner;
  logic [SLOT_W-1:0]           rd_slot;
  logic                        rel_we = 1'b0;
  logic [SLOT_W-1:0]           rel_slot;
  logic                        scan_en = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_in;

  logic                        srch0_hit;
  logic                        srch1_hit;
  logic [SLOT_W-1:0]           srch0_slot;
  logic [SLOT_W-1:0]           srch1_slot;
  logic [SEQ_W-1:0]            srch0_seq;
  logic [SEQ_W-1:0]            srch1_seq;
  logic                        srch0_block;
  logic                        srch1_block;
  logic                        resp_valid;
  logic [1:0]                  resp_owner;
  logic [DATA_W-1:0]           resp_data;
  logic                        resp_perr;
  logic [3:0]                  resp_perr_group;
  logic [SLOT_W-1:0]           resp_slot;
  logic [ADDR_W-1:0]           resp_addr;
  logic [MASK_W-1:0]           resp_mask;
  logic [ENTRIES_PER_BANK-1:0] drain_rdy;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  stq_bank dut (.*);

  // 900 MHz
  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  function automatic int unknown_controls();
    int count = 0;
    count += $isunknown(srch0_hit);
    count += $isunknown(srch1_hit);
    count += $isunknown(srch0_block);
    count += $isunknown(srch1_block);
    count += $isunknown(resp_valid);
    for (int entry = 0; entry < ENTRIES_PER_BANK; entry++) begin
      count += $isunknown(drain_rdy[entry]);
    end
    return count;
  endfunction

  int failures = 0;

  // checked from the falling edge where reset ends, before the first edge out of it
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if (unknown_controls() != 0) begin
        failures++;
        if (failures <= 4) begin
          $display("cycle %0d after reset: hit %b %b, block %b %b, resp_valid %b, drain_rdy %b", cycle,
                   srch0_hit, srch1_hit, srch0_block, srch1_block, resp_valid, drain_rdy);
        end
      end
      @(negedge clk);
    end

    if (failures != 0) begin
      $error("XCHECK FAIL: control outputs unknown in %0d of %0d cycles after reset", failures, CHECK_CYCLES);
    end else begin
      $display("XCHECK PASS: control outputs known in all %0d cycles after a reset of %0d cycles", CHECK_CYCLES,
               RESET_CYCLES);
    end
    $finish;
  end

endmodule
