// Data side of the bank: six register-file macros with their writes and reads.
//
// The selected store-data write is registered with its slot, seq, gen, taint
// and parity injection mask. In the next cycle it is checked against its entry,
// gets its parity bits and is written to the macros. A read grant drives the
// macros' read pins directly; after the macros' edge the word is checked and
// registered as the response together with the entry's address and mask.
module bank_data import stq_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  // store data, one-hot select
  input  logic [1:0]                 std_sel,
  input  logic [1:0][SLOT_W-1:0]     std_slot,
  input  logic [1:0][SEQ_W-1:0]      std_seq,
  input  logic [1:0][GEN_W-1:0]      std_gen,
  input  logic [1:0][DATA_W-1:0]     std_data,
  input  logic [1:0]                 std_taint,
  input  logic [PAR_GROUPS-1:0]      std_perr_inject,

  // entry state
  input  logic [ENTRIES_PER_BANK-1:0]             entry_valid,
  input  logic [ENTRIES_PER_BANK-1:0][SEQ_W-1:0]  entry_seq,
  input  logic [ENTRIES_PER_BANK-1:0][GEN_W-1:0]  entry_gen,
  input  logic [ENTRIES_PER_BANK-1:0][ADDR_W-1:0] entry_addr,
  input  logic [ENTRIES_PER_BANK-1:0][MASK_W-1:0] entry_mask,

  // store data that matched its entry
  output logic                        data_write,
  output logic [ENTRIES_PER_BANK-1:0] data_write_hot,
  output logic                        data_write_taint,

  // read grant
  input  logic              rd_valid,
  input  logic [1:0]        rd_owner,
  input  logic [SLOT_W-1:0] rd_slot,

  // read response
  output logic                  resp_valid,
  output logic [1:0]            resp_owner,
  output logic [DATA_W-1:0]     resp_data,
  output logic                  resp_perr,
  output logic [3:0]            resp_perr_group,
  output logic [SLOT_W-1:0]     resp_slot,
  output logic [ADDR_W-1:0]     resp_addr,
  output logic [MASK_W-1:0]     resp_mask
);

  localparam int ENTRIES = ENTRIES_PER_BANK;
  localparam int TAG_W = 1 + GEN_W + SEQ_W;
  localparam int WORD_USED = DATA_W + PAR_GROUPS;
  localparam logic [WORD_W-1:0] WORD_MASK = {{(WORD_W - WORD_USED){1'b0}}, {WORD_USED{1'b1}}};

  // one-hot slot, empty past the last entry
  function automatic logic [ENTRIES-1:0] slot_decode(input logic [SLOT_W-1:0] slot);
    for (int k = 0; k < ENTRIES; k++) begin
      slot_decode[k] = slot == SLOT_W'(k);
    end
  endfunction

  // valid, gen and seq of the entry that a one-hot slot selects
  function automatic logic [TAG_W-1:0] slot_tag(
    input logic [ENTRIES-1:0][TAG_W-1:0] tags,
    input logic [ENTRIES-1:0]            hot
  );
    slot_tag = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      slot_tag = slot_tag | ({TAG_W{hot[k]}} & tags[k]);
    end
  endfunction

  logic [ENTRIES-1:0][TAG_W-1:0] entry_tag;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_tag
    assign entry_tag[k] = {entry_valid[k], entry_gen[k], entry_seq[k]};
  end

  // store-data stage
  logic                  std_take;
  logic                  std_port;
  logic                  std_pending;
  logic [SLOT_W-1:0]     std_slot_q;
  logic [ENTRIES-1:0]    std_hot_q;
  logic [SEQ_W-1:0]      std_seq_q;
  logic [GEN_W-1:0]      std_gen_q;
  logic [DATA_W-1:0]     std_data_q;
  logic                  std_taint_q;
  logic [PAR_GROUPS-1:0] std_inject_q;

  assign std_take = |std_sel;
  assign std_port = std_sel[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      std_pending <= 1'b0;
    end else begin
      std_pending <= std_take;
    end
  end

  always_ff @(posedge clk) begin
    if (std_take) begin
      std_slot_q <= std_slot[std_port];
      std_hot_q <= slot_decode(std_slot[std_port]);
      std_seq_q <= std_seq[std_port];
      std_gen_q <= std_gen[std_port];
      std_data_q <= std_data[std_port];
      std_taint_q <= std_taint[std_port];
      std_inject_q <= std_perr_inject;
    end
  end

  // entry check
  assign data_write = std_pending & (slot_tag(entry_tag, std_hot_q) == {1'b1, std_gen_q, std_seq_q});
  assign data_write_hot = std_hot_q;
  assign data_write_taint = std_taint_q;

  // parity generate, injected groups inverted
  logic [PAR_GROUPS-1:0] write_parity;
  logic [WORD_W-1:0]     write_word;

  for (genvar g = 0; g < PAR_GROUPS; g++) begin : g_write_parity
    assign write_parity[g] = (^std_data_q[g*PAR_GROUP_W +: PAR_GROUP_W]) ^ std_inject_q[g];
  end

  assign write_word = {{(WORD_W - WORD_USED){1'b0}}, write_parity, std_data_q};

  // macros
  // The spare bits at the top of the last macro are masked on write and
  // never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < SRAM_COUNT; s++) begin : g_sram
    stq_sram_32x46 u_sram (
      .clk           (clk),
      .read_enable   (rd_valid),
      .read_address  (rd_slot),
      .read_data     (read_word[s*SRAM_WIDTH +: SRAM_WIDTH]),
      .write_enable  (data_write),
      .write_address (std_slot_q),
      .write_data    (write_word[s*SRAM_WIDTH +: SRAM_WIDTH]),
      .write_mask    (WORD_MASK[s*SRAM_WIDTH +: SRAM_WIDTH])
    );
  end

  // read owner and slot, beside the macros' input register
  logic              read_pending;
  logic [1:0]        read_owner;
  logic [SLOT_W-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_owner <= rd_owner;
      read_slot <= rd_slot;
    end
  end

  // parity check
  logic [DATA_W-1:0]     read_data;
  logic [PAR_GROUPS-1:0] read_parity;
  logic [PAR_GROUPS-1:0] group_error;
  logic [3:0]            lowest_group;

  assign read_data = read_word[DATA_W-1:0];
  assign read_parity = read_word[WORD_USED-1:DATA_W];

  for (genvar g = 0; g < PAR_GROUPS; g++) begin : g_read_parity
    assign group_error[g] = (^read_data[g*PAR_GROUP_W +: PAR_GROUP_W]) ^ read_parity[g];
  end

  always_comb begin
    lowest_group = '0;
    for (int g = PAR_GROUPS - 1; g >= 0; g--) begin
      if (group_error[g]) begin
        lowest_group = 4'(g);
      end
    end
  end

  // address and mask of the read entry
  logic [ADDR_W-1:0] read_addr;
  logic [MASK_W-1:0] read_mask;

  always_comb begin
    read_addr = '0;
    read_mask = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      read_addr = read_addr | ({ADDR_W{read_slot == SLOT_W'(k)}} & entry_addr[k]);
      read_mask = read_mask | ({MASK_W{read_slot == SLOT_W'(k)}} & entry_mask[k]);
    end
  end

  // edge 6 response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= read_pending;
    end
  end

  // The response holds its last value while no read is returned; the lanes
  // in the top take it only with resp_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_owner <= '0;
      resp_slot <= '0;
      resp_perr <= 1'b0;
      resp_perr_group <= '0;
    end else if (read_pending) begin
      resp_owner <= read_owner;
      resp_slot <= read_slot;
      resp_perr <= |group_error;
      resp_perr_group <= lowest_group;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      resp_data <= read_data;
      resp_addr <= read_addr;
      resp_mask <= read_mask;
    end
  end

endmodule
