// Store-address and store-data input registers with per-bank enables. Both data buses are
// broadcast and each bank gets a one-hot select. Two data writes to one bank in a cycle go
// out one after the other, port 0 first, and both readies drop for that one cycle. An armed
// parity injection rides on the next data write that is sent to a bank.
module top_wr
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // store-address ports
  input  logic [1:0]             sta_valid,
  output logic [1:0]             sta_ready,
  input  logic [1:0][IDX_W-1:0]  sta_idx,
  input  logic [1:0][SEQ_W-1:0]  sta_seq,
  input  logic [1:0][GEN_W-1:0]  sta_gen,
  input  logic [1:0][ADDR_W-1:0] sta_addr,
  input  logic [1:0][MASK_W-1:0] sta_mask,
  input  logic [1:0]             sta_taint,

  // store-data ports
  input  logic [1:0]             std_valid,
  output logic [1:0]             std_ready,
  input  logic [1:0][IDX_W-1:0]  std_idx,
  input  logic [1:0][SEQ_W-1:0]  std_seq,
  input  logic [1:0][GEN_W-1:0]  std_gen,
  input  logic [1:0][DATA_W-1:0] std_data,
  input  logic [1:0]             std_taint,

  // parity injection
  input  logic [PAR_GROUPS-1:0] inject_mask,
  output logic                  inject_used,

  // store-address register
  output logic [1:0][NUM_BANKS-1:0] sta_we,
  output logic [1:0][SLOT_W-1:0]    sta_slot_q,
  output logic [1:0][SEQ_W-1:0]     sta_seq_q,
  output logic [1:0][GEN_W-1:0]     sta_gen_q,
  output logic [1:0][ADDR_W-1:0]    sta_addr_q,
  output logic [1:0][MASK_W-1:0]    sta_mask_q,
  output logic [1:0]                sta_taint_q,

  // store-data register
  output logic [1:0][NUM_BANKS-1:0]           std_sel,
  output logic [1:0][SLOT_W-1:0]              std_slot_q,
  output logic [1:0][SEQ_W-1:0]               std_seq_q,
  output logic [1:0][GEN_W-1:0]               std_gen_q,
  output logic [1:0][DATA_W-1:0]              std_data_q,
  output logic [1:0]                          std_taint_q,
  output logic [NUM_BANKS-1:0][PAR_GROUPS-1:0] std_perr_inject
);

  logic [1:0] sta_transfer;
  logic [1:0] std_transfer;
  logic std_conflict;
  logic std1_deferred;
  logic [BANK_W-1:0] std1_bank;
  logic [1:0][NUM_BANKS-1:0] sel_next;
  logic [NUM_BANKS-1:0] inject_target;

  assign sta_transfer = sta_valid & sta_ready;
  assign std_transfer = std_valid & std_ready;

  // readies; a same-bank data pair costs one bubble
  assign std_conflict = (std_transfer == 2'b11)
                        && (std_idx[0][BANK_W-1:0] == std_idx[1][BANK_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sta_ready <= '0;
      std_ready <= '0;
      std1_deferred <= 1'b0;
    end else begin
      sta_ready <= '1;
      std_ready <= {2{!std_conflict}};
      std1_deferred <= std_conflict;
    end
  end

  // store-address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sta_we <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          sta_we[port][bank] <= sta_transfer[port] && (sta_idx[port][BANK_W-1:0] == BANK_W'(bank));
        end
      end
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_sta
    always_ff @(posedge clk) begin
      if (sta_transfer[port]) begin
        sta_slot_q[port] <= sta_idx[port][IDX_W-1:BANK_W];
        sta_seq_q[port] <= sta_seq[port];
        sta_gen_q[port] <= sta_gen[port];
        sta_addr_q[port] <= sta_addr[port];
        sta_mask_q[port] <= sta_mask[port];
        sta_taint_q[port] <= sta_taint[port];
      end
    end
  end

  // data selects; port 1 of a same-bank pair follows from its held fields
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      sel_next[0][bank] = std_transfer[0] && (std_idx[0][BANK_W-1:0] == BANK_W'(bank));
      sel_next[1][bank] = (std_transfer[1] && !std_conflict && (std_idx[1][BANK_W-1:0] == BANK_W'(bank)))
                          || (std1_deferred && (std1_bank == BANK_W'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      std_sel <= '0;
    end else begin
      std_sel <= sel_next;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_std
    always_ff @(posedge clk) begin
      if (std_transfer[port]) begin
        std_slot_q[port] <= std_idx[port][IDX_W-1:BANK_W];
        std_seq_q[port] <= std_seq[port];
        std_gen_q[port] <= std_gen[port];
        std_data_q[port] <= std_data[port];
        std_taint_q[port] <= std_taint[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (std_transfer[1]) begin
      std1_bank <= std_idx[1][BANK_W-1:0];
    end
  end

  // parity injection, taken at the transfer, port 0 first
  always_comb begin
    if (std_transfer[0]) begin
      inject_target = sel_next[0];
    end else if (std_transfer[1]) begin
      inject_target = sel_next[1];
    end else begin
      inject_target = '0;
    end
  end

  assign inject_used = (inject_mask != '0) && (std_transfer != '0);

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      std_perr_inject[bank] <= inject_target[bank] ? inject_mask : '0;
    end
  end

endmodule
