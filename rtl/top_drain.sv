// Drain sequencer. The entry at the issue pointer asks its bank's read port when it is committed,
// its bank shows it drain-ready and a credit is left; the grant advances the pointer and takes a
// credit. Each returned credit releases the oldest held entry and gives its credit back.
module top_drain
  import stq_pkg::*;
#(
  localparam int CREDIT_W = 6
) (
  input  logic clk,
  input  logic rst_n,

  // credit return from the cache
  input  logic drain_credit,

  // commits of the last cycle
  input  logic [1:0] commit_count,

  // credit limit register
  input  logic [CREDIT_W-1:0] credit_limit,

  // drain-ready bits of every bank
  input  logic [NUM_BANKS-1:0][ENTRIES_PER_BANK-1:0] drain_rdy,

  // request in the hub select cycle, and the grant as registered at its end
  output logic [NUM_BANKS-1:0] drain_req,
  output logic [SLOT_W-1:0]    issue_slot,
  input  logic                 drain_granted,

  // release register to the banks, and the registered credit
  output logic [NUM_BANKS-1:0] rel_we,
  output logic [SLOT_W-1:0]    rel_slot,
  output logic                 credit_q,

  // pointers
  output logic [IDX_W-1:0] issue_idx,
  output logic [IDX_W-1:0] release_idx
);

  localparam int COMMITTED_W = $clog2(NUM_ENTRIES + 1);

  // ring step of one entry
  function automatic logic [IDX_W-1:0] idx_next(input logic [IDX_W-1:0] idx);
    logic [SLOT_W-1:0] slot;
    slot = idx[IDX_W-1:BANK_W];
    if (idx[BANK_W-1:0] == '1) begin
      slot = (slot == SLOT_W'(ENTRIES_PER_BANK - 1)) ? '0 : slot + 1'b1;
    end
    return {slot, idx[BANK_W-1:0] + 1'b1};
  endfunction

  // The grant comes late in the cycle, so the issue pointer and the counts take it one cycle later
  // from its register, and the request adds it back. The committed count keeps a whole committed
  // ring from reading as empty.
  logic [IDX_W-1:0] issue_base;
  logic [IDX_W-1:0] issue_after;
  logic [COMMITTED_W-1:0] committed;
  logic [CREDIT_W-1:0] outstanding;
  logic has_committed;
  logic has_credit;
  logic issue_ready;
  logic [ENTRIES_PER_BANK-1:0] issue_slot_hot;

  assign issue_after = idx_next(issue_base);
  assign issue_idx = drain_granted ? issue_after : issue_base;
  assign issue_slot = issue_idx[IDX_W-1:BANK_W];
  assign has_committed = drain_granted ? (committed > COMMITTED_W'(1)) : (committed != '0);
  assign has_credit = ({1'b0, outstanding} + {{CREDIT_W{1'b0}}, drain_granted}) < {1'b0, credit_limit};
  assign issue_ready = has_committed && has_credit;

  always_comb begin
    for (int slot = 0; slot < ENTRIES_PER_BANK; slot++) begin
      issue_slot_hot[slot] = issue_slot == SLOT_W'(slot);
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      drain_req[bank] = issue_ready && (issue_idx[BANK_W-1:0] == BANK_W'(bank))
                        && ((drain_rdy[bank] & issue_slot_hot) != '0);
    end
  end

  // issue side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_base <= '0;
    end else if (drain_granted) begin
      issue_base <= issue_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + COMMITTED_W'(commit_count) - COMMITTED_W'(drain_granted);
    end
  end

  // credit input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= drain_credit;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_W'(drain_granted) - CREDIT_W'(credit_q);
    end
  end

  // release of the oldest held entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_idx <= '0;
    end else if (credit_q) begin
      release_idx <= idx_next(release_idx);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_we <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        rel_we[bank] <= credit_q && (release_idx[BANK_W-1:0] == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (credit_q) begin
      rel_slot <= release_idx[IDX_W-1:BANK_W];
    end
  end

endmodule
