// Store search of the bank for the two load lanes.
//
// Each lane registers its key at edge 2 and compares it with every entry in the
// next cycle. An entry is a candidate when it is valid, older than the load and
// has no address yet, has a tainted address, or shares the load's line and at
// least one byte. A tainted address is not compared, so the response does not
// depend on it.
// The age matrix picks the youngest candidate, whose slot, seq and block flag
// are registered at edge 3 together with a hit flag for any candidate.
module bank_cam import stq_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  // search keys
  input  logic [1:0]             ld_valid,
  input  logic [1:0][LINE_W-1:0] ld_line,
  input  logic [1:0][MASK_W-1:0] ld_mask,
  input  logic [1:0][SEQ_W-1:0]  ld_seq,

  // entry state
  input  logic [ENTRIES_PER_BANK-1:0]             entry_valid,
  input  logic [ENTRIES_PER_BANK-1:0]             entry_addr_valid,
  input  logic [ENTRIES_PER_BANK-1:0]             entry_data_valid,
  input  logic [ENTRIES_PER_BANK-1:0]             entry_shadowed,
  input  logic [ENTRIES_PER_BANK-1:0]             entry_addr_taint,
  input  logic [ENTRIES_PER_BANK-1:0]             entry_data_taint,
  input  logic [ENTRIES_PER_BANK-1:0][LINE_W-1:0] entry_line,
  input  logic [ENTRIES_PER_BANK-1:0][MASK_W-1:0] entry_mask,
  input  logic [ENTRIES_PER_BANK-1:0][SEQ_W-1:0]  entry_seq,

  // allocation, at most one slot a cycle
  input  logic [ENTRIES_PER_BANK-1:0] alloc_write,

  // search results
  output logic [1:0]             srch_hit,
  output logic [1:0][SLOT_W-1:0] srch_slot,
  output logic [1:0][SEQ_W-1:0]  srch_seq,
  output logic [1:0]             srch_block
);

  localparam int ENTRIES = ENTRIES_PER_BANK;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int KEY_GROUP = 8;
  localparam int KEY_COPIES = (ENTRIES + KEY_GROUP - 1) / KEY_GROUP;

  // position of pair (i, j), i < j, in the age vector
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // age matrix, upper triangle
  // age[pair_index(i, j)] is set when entry i was allocated after entry j.
  // Allocating slot k sets its row and clears its column, so the new entry
  // is younger than every other.
  logic [PAIRS-1:0] age;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (alloc_write[i] | alloc_write[j]) begin
          age[pair_index(i, j)] <= alloc_write[i];
        end
      end
    end
  end

  // full matrix, diagonal set
  logic [ENTRIES-1:0][ENTRIES-1:0] younger;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_younger_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_younger_col
      if (i < j) begin : g_upper
        assign younger[i][j] = age[pair_index(i, j)];
      end else if (i > j) begin : g_lower
        assign younger[i][j] = ~age[pair_index(j, i)];
      end else begin : g_diagonal
        assign younger[i][j] = 1'b1;
      end
    end
  end

  // block state that does not depend on the load
  logic [ENTRIES-1:0] state_block;

  assign state_block = ~entry_addr_valid | entry_shadowed | entry_addr_taint | entry_data_taint | ~entry_data_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // edge 2 key register
    // Each group of eight entries compares with its own copy of the key, so
    // that every key bit drives a few nearby comparators only.
    logic [KEY_COPIES-1:0]             key_valid;
    logic [KEY_COPIES-1:0][LINE_W-1:0] key_line;
    logic [KEY_COPIES-1:0][MASK_W-1:0] key_mask;
    logic [KEY_COPIES-1:0][SEQ_W-1:0]  key_seq;

    for (genvar copy = 0; copy < KEY_COPIES; copy++) begin : g_key
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          key_valid[copy] <= 1'b0;
        end else begin
          key_valid[copy] <= ld_valid[lane];
        end
      end

      always_ff @(posedge clk) begin
        if (ld_valid[lane]) begin
          key_line[copy] <= ld_line[lane];
          key_mask[copy] <= ld_mask[lane];
          key_seq[copy] <= ld_seq[lane];
        end
      end
    end

    // compare
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] block;

    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      localparam int COPY = k / KEY_GROUP;
      logic             line_equal;
      logic             overlap;
      logic             uncovered;
      logic             older;

      assign line_equal = entry_line[k] == key_line[COPY];
      assign overlap = |(entry_mask[k] & key_mask[COPY]);
      assign uncovered = |(key_mask[COPY] & ~entry_mask[k]);
      // bit 9 of entry_seq - key_seq, with the borrow as a compare of the low bits
      assign older = entry_seq[k][SEQ_W-1] ^ key_seq[COPY][SEQ_W-1] ^ (entry_seq[k][SEQ_W-2:0] < key_seq[COPY][SEQ_W-2:0]);
      // a tainted address is not compared: such an entry is a candidate, and blocks, like one with no address
      assign candidate[k] = key_valid[COPY] & entry_valid[k] & older
                          & (~entry_addr_valid[k] | entry_addr_taint[k] | (line_equal & overlap));
      assign block[k] = state_block[k] | uncovered;
    end

    // youngest candidate
    logic [ENTRIES-1:0] youngest;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_select
      assign youngest[i] = candidate[i] & (&(~candidate | younger[i]));
    end

    logic [SLOT_W-1:0] slot_next;
    logic [SEQ_W-1:0]  seq_next;

    always_comb begin
      slot_next = '0;
      seq_next = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        slot_next = slot_next | ({SLOT_W{youngest[k]}} & SLOT_W'(k));
        seq_next = seq_next | ({SEQ_W{youngest[k]}} & entry_seq[k]);
      end
    end

    // edge 3 result register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        srch_hit[lane] <= 1'b0;
        srch_slot[lane] <= '0;
        srch_seq[lane] <= '0;
        srch_block[lane] <= 1'b0;
      end else begin
        srch_hit[lane] <= |candidate;
        srch_slot[lane] <= slot_next;
        srch_seq[lane] <= seq_next;
        srch_block[lane] <= |(youngest & block);
      end
    end

  end

endmodule
