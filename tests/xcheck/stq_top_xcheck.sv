// Top from an unknown state through its shortest reset: no control output may stay unknown
module stq_top_xcheck #(
  // the specification's minimum: 4 rp_clk periods and 16 clk periods, here 40 ns
  parameter int RESET_PS = 40000
);
  timeunit 1ps;
  timeprecision 1ps;
  import stq_pkg::*;

  localparam int CHECK_CYCLES = 100;

  logic clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rst_n = 1'b0;

  // Every valid, rp_req and drain_credit is held at 0. Payloads stay unknown,
  // since they mean nothing without a transfer.
  logic                         scan_en = '0;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic                         ld0_valid = '0;
  logic [ADDR_W-1:0]            ld0_addr;
  logic [MASK_W-1:0]            ld0_mask;
  logic [SEQ_W-1:0]             ld0_seq;
  logic [LD_ID_W-1:0]           ld0_id;
  logic                         ld1_valid = '0;
  logic [ADDR_W-1:0]            ld1_addr;
  logic [MASK_W-1:0]            ld1_mask;
  logic [SEQ_W-1:0]             ld1_seq;
  logic [LD_ID_W-1:0]           ld1_id;
  logic [1:0]                   alloc_valid = '0;
  logic [SHADOW_W-1:0]          alloc_shadow0;
  logic [SHADOW_W-1:0]          alloc_shadow1;
  logic                         sta0_valid = '0;
  logic [IDX_W-1:0]             sta0_idx;
  logic [SEQ_W-1:0]             sta0_seq;
  logic [GEN_W-1:0]             sta0_gen;
  logic [ADDR_W-1:0]            sta0_addr;
  logic [MASK_W-1:0]            sta0_mask;
  logic                         sta0_taint;
  logic                         sta1_valid = '0;
  logic [IDX_W-1:0]             sta1_idx;
  logic [SEQ_W-1:0]             sta1_seq;
  logic [GEN_W-1:0]             sta1_gen;
  logic [ADDR_W-1:0]            sta1_addr;
  logic [MASK_W-1:0]            sta1_mask;
  logic                         sta1_taint;
  logic                         std0_valid = '0;
  logic [IDX_W-1:0]             std0_idx;
  logic [SEQ_W-1:0]             std0_seq;
  logic [GEN_W-1:0]             std0_gen;
  logic [DATA_W-1:0]            std0_data;
  logic                         std0_taint;
  logic                         std1_valid = '0;
  logic [IDX_W-1:0]             std1_idx;
  logic [SEQ_W-1:0]             std1_seq;
  logic [GEN_W-1:0]             std1_gen;
  logic [DATA_W-1:0]            std1_data;
  logic                         std1_taint;
  logic                         drain_credit = '0;
  logic                         br_valid = '0;
  logic [SHADOW_W-1:0]          br_res;
  logic                         br_kill;
  logic [IDX_W-1:0]             br_tail_idx;
  logic [SEQ_W-1:0]             br_tail_seq;
  logic                         untaint_valid = '0;
  logic [IDX_W-1:0]             untaint_idx;
  logic [SEQ_W-1:0]             untaint_seq;
  logic [GEN_W-1:0]             untaint_gen;
  logic                         untaint_addr;
  logic                         untaint_data;
  logic                         commit_valid = '0;
  logic [1:0]                   commit_cnt;
  logic                         rp_req = '0;
  logic                         rp_we;
  logic [3:0]                   rp_addr;
  logic [31:0]                  rp_wdata;

  logic [SCAN_CHAINS-1:0]       scan_out;
  logic                         ld0_ready;
  logic                         ld1_ready;
  logic                         fwd0_valid;
  logic [LD_ID_W-1:0]           fwd0_id;
  logic [1:0]                   fwd0_status;
  logic [DATA_W-1:0]            fwd0_data;
  logic                         fwd1_valid;
  logic [LD_ID_W-1:0]           fwd1_id;
  logic [1:0]                   fwd1_status;
  logic [DATA_W-1:0]            fwd1_data;
  logic                         alloc_ready;
  logic [IDX_W-1:0]             alloc_idx;
  logic [SEQ_W-1:0]             alloc_seq;
  logic [GEN_W-1:0]             alloc_gen;
  logic                         sta0_ready;
  logic                         sta1_ready;
  logic                         std0_ready;
  logic                         std1_ready;
  logic                         drain_valid;
  logic [ADDR_W-1:0]            drain_addr;
  logic [MASK_W-1:0]            drain_mask;
  logic [DATA_W-1:0]            drain_data;
  logic                         drain_perr;
  logic                         br_ready;
  logic                         untaint_ready;
  logic                         commit_ready;
  logic                         rp_ack;
  logic [31:0]                  rp_rdata;

  stq_top dut (.*);

  // 900 MHz and 100 MHz, out of phase
  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  initial begin
    #1300;
    forever begin
      rp_clk = 1'b1;
      #5000 rp_clk = 1'b0;
      #5000;
    end
  end

  function automatic int unknown_controls();
    logic [19:0] controls;
    controls = {ld0_ready, ld1_ready, fwd0_valid, fwd1_valid, fwd0_status, fwd1_status, alloc_ready, sta0_ready,
                sta1_ready, std0_ready, std1_ready, drain_valid, br_ready, untaint_ready, commit_ready, rp_ack};
    return $countbits(controls, 1'bx, 1'bz);
  endfunction

  int failures = 0;

  // checked at every falling clk edge from the end of reset
  initial begin
    #(RESET_PS) rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if (unknown_controls() != 0) begin
        failures++;
        if (failures <= 4) begin
          $display("%0t: ready %b%b %b %b%b %b%b %b %b %b, valid %b %b %b, status %b %b, rp_ack %b", $time,
                   ld0_ready, ld1_ready, alloc_ready, sta0_ready, sta1_ready, std0_ready, std1_ready, br_ready,
                   untaint_ready, commit_ready, fwd0_valid, fwd1_valid, drain_valid, fwd0_status, fwd1_status,
                   rp_ack);
        end
      end
      @(negedge clk);
    end

    if (failures != 0) begin
      $error("XCHECK FAIL: control outputs unknown in %0d of %0d cycles after reset", failures, CHECK_CYCLES);
    end else begin
      $display("XCHECK PASS: control outputs known in all %0d cycles after a reset of %0d ps", CHECK_CYCLES,
               RESET_PS);
    end
    $finish;
  end

endmodule
