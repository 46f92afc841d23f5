// Drain-ready vector of the bank
module bank_rdy import stq_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  // entry state
  input  logic [ENTRIES_PER_BANK-1:0] entry_valid,
  input  logic [ENTRIES_PER_BANK-1:0] entry_addr_valid,
  input  logic [ENTRIES_PER_BANK-1:0] entry_data_valid,
  input  logic [ENTRIES_PER_BANK-1:0] entry_addr_taint,
  input  logic [ENTRIES_PER_BANK-1:0] entry_data_taint,
  input  logic [ENTRIES_PER_BANK-1:0] entry_issued,

  // read grant
  input  logic              rd_valid,
  input  logic [1:0]        rd_owner,
  input  logic [SLOT_W-1:0] rd_slot,

  output logic [ENTRIES_PER_BANK-1:0] drain_rdy
);

  localparam int ENTRIES = ENTRIES_PER_BANK;

  // slot issued in this cycle
  // The issued flag is set at the end of the grant's cycle, so the grant is
  // masked here as well to keep the slot out of the next cycle's vector.
  logic [ENTRIES-1:0] issuing;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_issuing
    assign issuing[k] = rd_valid & (rd_owner == OWNER_DRAIN) & (rd_slot == SLOT_W'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_rdy <= '0;
    end else begin
      drain_rdy <= entry_valid & entry_addr_valid & entry_data_valid & ~entry_addr_taint & ~entry_data_taint & ~entry_issued & ~issuing;
    end
  end

endmodule
