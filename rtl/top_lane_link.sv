// One link of a response lane chain. The lanes run past the banks along the trunks: each link takes
// the partial lanes from the links before it and ORs in the response of its own bank where the
// bank's owner code names the lane. A link is kept as a module of its own in synthesis, so that its
// gates stay beside their bank and each trunk carries the merged lanes once, not every bank's
// response. LANES gives the lanes of the chain: 2 for the forward lanes 0 and 1, 1 for the drain
// lane (owner OWNER_DRAIN), which also carries the store's address and mask.
module top_lane_link
  import stq_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANES = 2,
  parameter int FIRST_LANE = 0,
  parameter bit WITH_STORE = 1'b0
)(
  // the response of this link's bank (edge 7)
  input  logic                 resp_valid,
  input  logic [1:0]           resp_owner,
  input  logic [DATA_W-1:0]    resp_data,
  input  logic                 resp_perr,
  input  logic [3:0]           resp_perr_group,
  input  logic [SLOT_W-1:0]    resp_slot,
  input  logic [ADDR_W-1:0]    resp_addr,
  input  logic [MASK_W-1:0]    resp_mask,

  // partial lanes from the links before this one
  input  logic [LANES-1:0][DATA_W-1:0] in_data,
  input  logic [LANES-1:0]             in_perr,
  input  logic [LANES-1:0][3:0]        in_group,
  input  logic [LANES-1:0][IDX_W-1:0]  in_idx,
  input  logic [ADDR_W-1:0]            in_addr,
  input  logic [MASK_W-1:0]            in_mask,

  // partial lanes with this bank's response
  output logic [LANES-1:0][DATA_W-1:0] out_data,
  output logic [LANES-1:0]             out_perr,
  output logic [LANES-1:0][3:0]        out_group,
  output logic [LANES-1:0][IDX_W-1:0]  out_idx,
  output logic [ADDR_W-1:0]            out_addr,
  output logic [MASK_W-1:0]            out_mask
);

  logic [LANES-1:0] take;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      take[lane] = resp_valid && (resp_owner == 2'(FIRST_LANE + lane));
      out_data[lane] = in_data[lane] | ({DATA_W{take[lane]}} & resp_data);
      out_perr[lane] = in_perr[lane] | (take[lane] && resp_perr);
      out_group[lane] = in_group[lane] | ({4{take[lane]}} & resp_perr_group);
      out_idx[lane] = in_idx[lane] | ({IDX_W{take[lane]}} & {resp_slot, BANK_W'(BANK)});
    end
    if (WITH_STORE) begin
      out_addr = in_addr | ({ADDR_W{take[0]}} & resp_addr);
      out_mask = in_mask | ({MASK_W{take[0]}} & resp_mask);
    end else begin
      out_addr = in_addr;
      out_mask = in_mask;
    end
  end

endmodule
