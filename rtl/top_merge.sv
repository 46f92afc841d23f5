// Response lanes and the forward and drain output registers. Each bank's registered response is
// ANDed with its owner and ORed into the fwd0, fwd1 or drain lane, and the lanes are registered
// at edge 8 with the id and status carried from the hub. A parity error turns a forward into WAIT;
// the errors of the cycle go to the log, lowest source first.
module top_merge
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // bank responses (edge 7)
  input  logic [NUM_BANKS-1:0]                 resp_valid,
  input  logic [NUM_BANKS-1:0][1:0]            resp_owner,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]     resp_data,
  input  logic [NUM_BANKS-1:0]                 resp_perr,
  input  logic [NUM_BANKS-1:0][3:0]            resp_perr_group,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]     resp_slot,
  input  logic [NUM_BANKS-1:0][ADDR_W-1:0]     resp_addr,
  input  logic [NUM_BANKS-1:0][MASK_W-1:0]     resp_mask,

  // lanes at edge 5
  input  logic [1:0]              lane_valid5,
  input  logic [1:0][LD_ID_W-1:0] lane_id5,
  input  logic [1:0][1:0]         lane_status5,
  input  logic                    drain_valid5,

  // forward outputs (edge 8)
  output logic [1:0]              fwd_valid,
  output logic [1:0][LD_ID_W-1:0] fwd_id,
  output logic [1:0][1:0]         fwd_status,
  output logic [1:0][DATA_W-1:0]  fwd_data,

  // drain outputs
  output logic              drain_valid,
  output logic [ADDR_W-1:0] drain_addr,
  output logic [MASK_W-1:0] drain_mask,
  output logic [DATA_W-1:0] drain_data,
  output logic              drain_perr,

  // parity errors of one cycle
  output logic [1:0]       perr_count,
  output logic [1:0]       perr_source,
  output logic [IDX_W-1:0] perr_idx,
  output logic [3:0]       perr_group
);

  // lanes 0 and 1 forward, lane 2 drains, as the owner codes
  logic [2:0][NUM_BANKS-1:0] take;
  logic [2:0][DATA_W-1:0] lane_data;
  logic [2:0] lane_perr;
  logic [2:0][3:0] lane_group;
  logic [2:0][IDX_W-1:0] lane_idx;
  logic [ADDR_W-1:0] lane_addr;
  logic [MASK_W-1:0] lane_mask;
  logic [1:0] lane_valid6;
  logic [1:0] lane_valid7;
  logic [1:0][LD_ID_W-1:0] lane_id6;
  logic [1:0][LD_ID_W-1:0] lane_id7;
  logic [1:0][1:0] lane_status6;
  logic [1:0][1:0] lane_status7;
  logic [1:0] lane_load;
  logic drain_valid6;
  logic drain_valid7;

  // AND-OR merge
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_data[lane] = '0;
      lane_perr[lane] = 1'b0;
      lane_group[lane] = '0;
      lane_idx[lane] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        take[lane][bank] = resp_valid[bank] && (resp_owner[bank] == 2'(lane));
        lane_data[lane] |= {DATA_W{take[lane][bank]}} & resp_data[bank];
        lane_perr[lane] |= take[lane][bank] && resp_perr[bank];
        lane_group[lane] |= {4{take[lane][bank]}} & resp_perr_group[bank];
        lane_idx[lane] |= {IDX_W{take[lane][bank]}} & {resp_slot[bank], BANK_W'(bank)};
      end
    end
    lane_addr = '0;
    lane_mask = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      lane_addr |= {ADDR_W{take[2][bank]}} & resp_addr[bank];
      lane_mask |= {MASK_W{take[2][bank]}} & resp_mask[bank];
    end
  end

  // id and status, edges 6 and 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid6 <= '0;
      lane_valid7 <= '0;
      drain_valid6 <= 1'b0;
      drain_valid7 <= 1'b0;
    end else begin
      lane_valid6 <= lane_valid5;
      lane_valid7 <= lane_valid6;
      drain_valid6 <= drain_valid5;
      drain_valid7 <= drain_valid6;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_pipe
    always_ff @(posedge clk) begin
      if (lane_valid5[lane]) begin
        lane_id6[lane] <= lane_id5[lane];
        lane_status6[lane] <= lane_status5[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_valid6[lane]) begin
        lane_id7[lane] <= lane_id6[lane];
        lane_status7[lane] <= lane_status6[lane];
      end
    end
  end

  // forward outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= '0;
    end else begin
      fwd_valid <= lane_valid7;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_fwd
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fwd_id[lane] <= '0;
        fwd_status[lane] <= STATUS_MISS;
      end else if (lane_valid7[lane]) begin
        fwd_id[lane] <= lane_id7[lane];
        fwd_status[lane] <= lane_perr[lane] ? STATUS_WAIT : lane_status7[lane];
      end
    end

    assign lane_load[lane] = lane_valid7[lane] && (lane_status7[lane] == STATUS_HIT);

    always_ff @(posedge clk) begin
      if (lane_load[lane]) begin
        fwd_data[lane] <= lane_data[lane];
      end
    end
  end

  // drain outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_perr <= 1'b0;
    end else begin
      drain_valid <= drain_valid7;
      drain_perr <= lane_perr[2];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid7) begin
      drain_addr <= lane_addr;
      drain_mask <= lane_mask;
      drain_data <= lane_data[2];
    end
  end

  // parity errors, lowest source first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_count <= '0;
    end else begin
      perr_count <= 2'(lane_perr[0]) + 2'(lane_perr[1]) + 2'(lane_perr[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_perr != '0) begin
      if (lane_perr[0]) begin
        perr_source <= OWNER_FWD0;
        perr_idx <= lane_idx[0];
        perr_group <= lane_group[0];
      end else if (lane_perr[1]) begin
        perr_source <= OWNER_FWD1;
        perr_idx <= lane_idx[1];
        perr_group <= lane_group[1];
      end else begin
        perr_source <= OWNER_DRAIN;
        perr_idx <= lane_idx[2];
        perr_group <= lane_group[2];
      end
    end
  end

endmodule
