// Address side of the bank's entries.
//
// Each entry keeps its flags, address, byte mask, seq, gen, branch shadow and
// taint state in flops. Allocations, store-address writes and untaints pass
// one register stage here before they reach the entries, and a write lands only
// on a valid entry with equal seq and gen. The branch broadcast acts in its own
// cycle on the entries and on the allocation stage.
module bank_entries import stq_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  // allocation lanes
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

  // store address, two ports
  input  logic [1:0]             sta_we,
  input  logic [1:0][SLOT_W-1:0] sta_slot,
  input  logic [1:0][SEQ_W-1:0]  sta_seq,
  input  logic [1:0][GEN_W-1:0]  sta_gen,
  input  logic [1:0][ADDR_W-1:0] sta_addr,
  input  logic [1:0][MASK_W-1:0] sta_mask,
  input  logic [1:0]             sta_taint,

  // store data that matched its entry
  input  logic                        data_write,
  input  logic [ENTRIES_PER_BANK-1:0] data_write_hot,
  input  logic                        data_write_taint,

  // untaint
  input  logic              untaint_we,
  input  logic [SLOT_W-1:0] untaint_slot,
  input  logic [SEQ_W-1:0]  untaint_seq,
  input  logic [GEN_W-1:0]  untaint_gen,
  input  logic              untaint_addr,
  input  logic              untaint_data,

  // read grant and release
  input  logic              rd_valid,
  input  logic [1:0]        rd_owner,
  input  logic [SLOT_W-1:0] rd_slot,
  input  logic              rel_we,
  input  logic [SLOT_W-1:0] rel_slot,

  // entry state
  output logic [ENTRIES_PER_BANK-1:0]             entry_valid,
  output logic [ENTRIES_PER_BANK-1:0]             entry_addr_valid,
  output logic [ENTRIES_PER_BANK-1:0]             entry_data_valid,
  output logic [ENTRIES_PER_BANK-1:0]             entry_shadowed,
  output logic [ENTRIES_PER_BANK-1:0]             entry_addr_taint,
  output logic [ENTRIES_PER_BANK-1:0]             entry_data_taint,
  output logic [ENTRIES_PER_BANK-1:0]             entry_issued,
  output logic [ENTRIES_PER_BANK-1:0][ADDR_W-1:0] entry_addr,
  output logic [ENTRIES_PER_BANK-1:0][MASK_W-1:0] entry_mask,
  output logic [ENTRIES_PER_BANK-1:0][SEQ_W-1:0]  entry_seq,
  output logic [ENTRIES_PER_BANK-1:0][GEN_W-1:0]  entry_gen,

  // allocation written this cycle, one-hot by slot
  output logic [ENTRIES_PER_BANK-1:0] alloc_write
);

  localparam int ENTRIES = ENTRIES_PER_BANK;
  localparam int TAG_W = 1 + GEN_W + SEQ_W;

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

  // branch broadcast
  logic resolve;
  logic kill;

  assign resolve = br_valid & ~br_kill;
  assign kill = br_valid & br_kill;

  // allocation stage input, lane 0 first
  logic                alloc_take;
  logic [SLOT_W-1:0]   alloc_take_slot;
  logic [SEQ_W-1:0]    alloc_take_seq;
  logic [SHADOW_W-1:0] alloc_take_shadow;
  logic                alloc_take_killed;
  logic [SHADOW_W-1:0] alloc_take_shadow_resolved;

  assign alloc_take = alloc_we0 | alloc_we1;
  assign alloc_take_slot = alloc_we0 ? alloc0_slot : alloc1_slot;
  assign alloc_take_seq = alloc_we0 ? alloc0_seq : alloc1_seq;
  assign alloc_take_shadow = alloc_we0 ? alloc0_shadow : alloc1_shadow;

  // The broadcast of this cycle belongs to the allocation that the top holds
  // now, so it is applied on the way in as well as in the stage below.
  assign alloc_take_killed = kill & (|(alloc_take_shadow & br_res));
  assign alloc_take_shadow_resolved = resolve ? (alloc_take_shadow & ~br_res) : alloc_take_shadow;

  // allocation stage
  logic                alloc_pending;
  logic [SLOT_W-1:0]   alloc_slot_q;
  logic [SEQ_W-1:0]    alloc_seq_q;
  logic [GEN_W-1:0]    alloc_gen_q;
  logic [SHADOW_W-1:0] alloc_shadow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pending <= 1'b0;
    end else begin
      alloc_pending <= alloc_take & ~alloc_take_killed;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      alloc_slot_q <= alloc_take_slot;
      alloc_seq_q <= alloc_take_seq;
      alloc_gen_q <= alloc_gen;
      alloc_shadow_q <= alloc_take_shadow_resolved;
    end
  end

  // allocation write
  // An allocation that a kill meets in the stage still initialises its free
  // slot but leaves it invalid, which keeps the broadcast off every enable.
  logic                alloc_killed;
  logic [SHADOW_W-1:0] alloc_shadow_write;

  assign alloc_killed = kill & (|(alloc_shadow_q & br_res));
  assign alloc_shadow_write = resolve ? (alloc_shadow_q & ~br_res) : alloc_shadow_q;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_alloc_write
    assign alloc_write[k] = alloc_pending & (alloc_slot_q == SLOT_W'(k));
  end

  // store-address stage, slot kept one-hot
  logic [1:0]              sta_pending;
  logic [1:0][ENTRIES-1:0] sta_hot_q;
  logic [1:0][SEQ_W-1:0]   sta_seq_q;
  logic [1:0][GEN_W-1:0]   sta_gen_q;
  logic [1:0][ADDR_W-1:0]  sta_addr_q;
  logic [1:0][MASK_W-1:0]  sta_mask_q;
  logic [1:0]              sta_taint_q;
  logic [1:0]              sta_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sta_pending <= '0;
    end else begin
      sta_pending <= sta_we;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_sta
    always_ff @(posedge clk) begin
      if (sta_we[port]) begin
        sta_hot_q[port] <= slot_decode(sta_slot[port]);
        sta_seq_q[port] <= sta_seq[port];
        sta_gen_q[port] <= sta_gen[port];
        sta_addr_q[port] <= sta_addr[port];
        sta_mask_q[port] <= sta_mask[port];
        sta_taint_q[port] <= sta_taint[port];
      end
    end

    assign sta_match[port] = sta_pending[port] & (slot_tag(entry_tag, sta_hot_q[port]) == {1'b1, sta_gen_q[port], sta_seq_q[port]});
  end

  // untaint stage, slot kept one-hot
  logic               untaint_pending;
  logic [ENTRIES-1:0] untaint_hot_q;
  logic [SEQ_W-1:0]   untaint_seq_q;
  logic [GEN_W-1:0]   untaint_gen_q;
  logic               untaint_addr_q;
  logic               untaint_data_q;
  logic               untaint_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      untaint_pending <= 1'b0;
    end else begin
      untaint_pending <= untaint_we;
    end
  end

  always_ff @(posedge clk) begin
    if (untaint_we) begin
      untaint_hot_q <= slot_decode(untaint_slot);
      untaint_seq_q <= untaint_seq;
      untaint_gen_q <= untaint_gen;
      untaint_addr_q <= untaint_addr;
      untaint_data_q <= untaint_data;
    end
  end

  assign untaint_match = untaint_pending & (slot_tag(entry_tag, untaint_hot_q) == {1'b1, untaint_gen_q, untaint_seq_q});

  // drain issue seen on the read grant
  logic drain_grant;

  assign drain_grant = rd_valid & (rd_owner == OWNER_DRAIN);

  // entries
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [SHADOW_W-1:0] shadow;
    logic                addr_untainted;
    logic                data_untainted;
    logic                killed;
    logic                released;
    logic                issue;
    logic [1:0]          sta_land;
    logic                addr_land;
    logic                addr_port;
    logic                data_land;
    logic                untaint_land;
    logic                untaint_addr_land;
    logic                untaint_data_land;
    logic                sta_land_taint;

    assign killed = kill & (|(shadow & br_res));
    assign released = rel_we & (rel_slot == SLOT_W'(k));
    assign issue = drain_grant & (rd_slot == SLOT_W'(k));

    // A kill clears valid at the edge where a write may land on the entry;
    // what the write leaves behind is never read and allocation clears it.
    assign sta_land[0] = sta_match[0] & sta_hot_q[0][k];
    assign sta_land[1] = sta_match[1] & sta_hot_q[1][k];
    assign addr_land = |sta_land;
    assign data_land = data_write & data_write_hot[k];
    assign untaint_land = untaint_match & untaint_hot_q[k];
    assign untaint_addr_land = untaint_land & untaint_addr_q;
    assign untaint_data_land = untaint_land & untaint_data_q;

    // port 0 first
    assign addr_port = ~sta_land[0];
    assign sta_land_taint = (sta_land[0] & sta_taint_q[0]) | (sta_land[1] & sta_taint_q[1]);

    // valid, allocation wins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[k] <= 1'b0;
      end else if (alloc_write[k]) begin
        entry_valid[k] <= ~alloc_killed;
      end else if (killed | released) begin
        entry_valid[k] <= 1'b0;
      end
    end

    // age and generation
    always_ff @(posedge clk) begin
      if (alloc_write[k]) begin
        entry_seq[k] <= alloc_seq_q;
        entry_gen[k] <= alloc_gen_q;
      end
    end

    // branch shadow
    always_ff @(posedge clk) begin
      if (alloc_write[k]) begin
        shadow <= alloc_shadow_write;
      end else if (resolve) begin
        shadow <= shadow & ~br_res;
      end
    end

    assign entry_shadowed[k] = |shadow;

    // address and mask
    always_ff @(posedge clk) begin
      if (addr_land) begin
        entry_addr[k] <= sta_addr_q[addr_port];
        entry_mask[k] <= sta_mask_q[addr_port];
      end
    end

    // progress flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_addr_valid[k] <= 1'b0;
      end else if (alloc_write[k]) begin
        entry_addr_valid[k] <= 1'b0;
      end else if (addr_land) begin
        entry_addr_valid[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_data_valid[k] <= 1'b0;
      end else if (alloc_write[k]) begin
        entry_data_valid[k] <= 1'b0;
      end else if (data_land) begin
        entry_data_valid[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_issued[k] <= 1'b0;
      end else if (alloc_write[k]) begin
        entry_issued[k] <= 1'b0;
      end else if (issue) begin
        entry_issued[k] <= 1'b1;
      end
    end

    // sticky untaint
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        addr_untainted <= 1'b0;
        data_untainted <= 1'b0;
      end else if (alloc_write[k]) begin
        addr_untainted <= 1'b0;
        data_untainted <= 1'b0;
      end else begin
        if (untaint_addr_land) begin
          addr_untainted <= 1'b1;
        end
        if (untaint_data_land) begin
          data_untainted <= 1'b1;
        end
      end
    end

    // Taint is kept already masked by the sticky untaint, so it is the
    // effective taint that the search and the drain read.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_addr_taint[k] <= 1'b0;
      end else if (alloc_write[k]) begin
        entry_addr_taint[k] <= 1'b0;
      end else if (untaint_addr_land) begin
        entry_addr_taint[k] <= 1'b0;
      end else if (addr_land) begin
        entry_addr_taint[k] <= sta_land_taint & ~addr_untainted;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_data_taint[k] <= 1'b0;
      end else if (alloc_write[k]) begin
        entry_data_taint[k] <= 1'b0;
      end else if (untaint_data_land) begin
        entry_data_taint[k] <= 1'b0;
      end else if (data_land) begin
        entry_data_taint[k] <= data_write_taint & ~data_untainted;
      end
    end
  end

endmodule
