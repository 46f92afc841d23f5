// Drain sequencer. The entry at the issue pointer asks its bank's read port when it is committed,
// its bank shows it drain-ready and a credit is left; the grant advances the pointer and takes a
// credit. Each returned credit releases the oldest held entry and gives its credit back. The banks'
// drain-ready bits are registered at the hub's inputs, and the request is formed from registers for
// both the entry at the pointer and the one after it, so that the registered grant only chooses.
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

  // request in the hub select cycle, and the grant as registered at its end (two copies)
  output logic [NUM_BANKS-1:0] drain_req,
  output logic [SLOT_W-1:0]    issue_slot,
  input  logic                 drain_granted,
  input  logic                 drain_pick,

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

  // Hub input register of the drain-ready bits; the far banks' bits need the whole cycle on the
  // wire. It needs no reset: it holds the banks' cleared bits from the second edge of a reset on,
  // and nothing is requested before a commit.
  logic [NUM_BANKS-1:0][ENTRIES_PER_BANK-1:0] hub_rdy;

  always_ff @(posedge clk) begin
    hub_rdy <= drain_rdy;
  end

  // The grant comes late in the cycle, so the issue pointer and the counts take it one cycle later
  // from its register. The entry at the pointer (current) and the one after it (next) are kept
  // with their bank and slot one-hot, and the registered grant picks next when it is set. The
  // committed count keeps a whole committed ring from reading as empty.
  logic [IDX_W-1:0] current_idx;
  logic [NUM_BANKS-1:0] current_bank_hot;
  logic [ENTRIES_PER_BANK-1:0] current_slot_hot;
  logic [IDX_W-1:0] next_idx;
  logic [NUM_BANKS-1:0] next_bank_hot;
  logic [ENTRIES_PER_BANK-1:0] next_slot_hot;
  logic [COMMITTED_W-1:0] committed;
  logic [CREDIT_W-1:0] outstanding;
  logic current_ready;
  logic next_ready;
  logic [NUM_BANKS-1:0] current_req;
  logic [NUM_BANKS-1:0] next_req;

  assign issue_idx = drain_granted ? next_idx : current_idx;
  assign issue_slot = drain_granted ? next_idx[IDX_W-1:BANK_W] : current_idx[IDX_W-1:BANK_W];

  // With a grant in the last cycle, current is already issued and not yet counted.
  assign current_ready = (committed != '0) && (outstanding < credit_limit);
  assign next_ready = (committed > COMMITTED_W'(1))
                      && ({1'b0, outstanding} + 1'b1 < {1'b0, credit_limit});

  // hub_rdy still shows a granted entry ready in the two cycles after its grant, but the pointer
  // has left it at the grant: the request takes next in the first of them, and current has moved on
  // by the second. It comes back to the entry only after a whole ring of grants.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      current_req[bank] = current_ready && current_bank_hot[bank]
                          && ((hub_rdy[bank] & current_slot_hot) != '0);
      next_req[bank] = next_ready && next_bank_hot[bank]
                       && ((hub_rdy[bank] & next_slot_hot) != '0);
    end
  end

  assign drain_req = drain_pick ? next_req : current_req;

  // issue side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_idx <= '0;
      current_bank_hot <= NUM_BANKS'(1);
      current_slot_hot <= ENTRIES_PER_BANK'(1);
      next_idx <= IDX_W'(1);
      next_bank_hot <= NUM_BANKS'(2);
      next_slot_hot <= ENTRIES_PER_BANK'(1);
    end else if (drain_granted) begin
      current_idx <= next_idx;
      current_bank_hot <= next_bank_hot;
      current_slot_hot <= next_slot_hot;
      next_idx <= idx_next(next_idx);
      next_bank_hot <= {next_bank_hot[NUM_BANKS-2:0], next_bank_hot[NUM_BANKS-1]};
      if (next_bank_hot[NUM_BANKS-1]) begin
        next_slot_hot <= {next_slot_hot[ENTRIES_PER_BANK-2:0], next_slot_hot[ENTRIES_PER_BANK-1]};
      end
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
