// The response lanes of the banks whose responses come to the hub. Each response is ANDed with its
// owner and ORed into the forward lane 0, forward lane 1 or drain lane. It is kept as a module of its
// own in synthesis, so that its gates can be placed at the hub, on the way of the responses from both
// trunks.
module top_lane_hub
  import stq_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK_IDS [BANKS] = '{0, 1, 2, 3}
)(
  input  logic [BANKS-1:0]                 resp_valid,
  input  logic [BANKS-1:0][1:0]            resp_owner,
  input  logic [BANKS-1:0][DATA_W-1:0]     resp_data,
  input  logic [BANKS-1:0]                 resp_perr,
  input  logic [BANKS-1:0][3:0]            resp_perr_group,
  input  logic [BANKS-1:0][SLOT_W-1:0]     resp_slot,
  input  logic [BANKS-1:0][ADDR_W-1:0]     resp_addr,
  input  logic [BANKS-1:0][MASK_W-1:0]     resp_mask,

  // lanes 0 and 1 forward, lane 2 drains, as the owner codes
  output logic [2:0][DATA_W-1:0] lane_data,
  output logic [2:0]             lane_perr,
  output logic [2:0][3:0]        lane_group,
  output logic [2:0][IDX_W-1:0]  lane_idx,
  output logic [ADDR_W-1:0]      lane_addr,
  output logic [MASK_W-1:0]      lane_mask
);

  logic [2:0][BANKS-1:0] take;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_data[lane] = '0;
      lane_perr[lane] = 1'b0;
      lane_group[lane] = '0;
      lane_idx[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        take[lane][bank] = resp_valid[bank] && (resp_owner[bank] == 2'(lane));
        lane_data[lane] |= {DATA_W{take[lane][bank]}} & resp_data[bank];
        lane_perr[lane] |= take[lane][bank] && resp_perr[bank];
        lane_group[lane] |= {4{take[lane][bank]}} & resp_perr_group[bank];
        lane_idx[lane] |= {IDX_W{take[lane][bank]}} & {resp_slot[bank], BANK_W'(BANK_IDS[bank])};
      end
    end
    lane_addr = '0;
    lane_mask = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_addr |= {ADDR_W{take[2][bank]}} & resp_addr[bank];
      lane_mask |= {MASK_W{take[2][bank]}} & resp_mask[bank];
    end
  end

endmodule
