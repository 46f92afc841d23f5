// Response lanes and the forward and drain output registers. Each bank's registered response is
// ANDed with its owner and ORed into the fwd0, fwd1 or drain lane by chains of links along the
// trunks (top_lane_link) and at the hub (top_lane_hub), and the lanes are registered at edge 8 with
// the id and status carried from the hub. A parity error turns a forward into WAIT; the errors of
// the cycle go to the log a cycle later, lowest source first.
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
  logic [1:0] lane_perr_q;
  logic [1:0][IDX_W-1:0] lane_idx_q;
  logic [1:0][3:0] lane_group_q;
  logic [IDX_W-1:0] drain_idx_q;
  logic [3:0] drain_group_q;

  // Merge in two parts. The four banks along T1 north of the hub (rows r1 and r2) feed chains of
  // links that stand beside their banks ("Floorplan and clocking"), so that the cut above the hub
  // carries the two forward lanes once on their way south and the drain lane once on its way north,
  // not every bank's response. The four banks of the south row send their responses to the hub, where
  // a flat AND-OR takes them (top_lane_hub): a chain past two banks would carry more wires than the
  // two responses.
  // Forward lanes: chain 6, 7, 4, 5 down T1, ORed with the south row's lanes ahead of the forward
  // registers at S1's west end. Drain lane: the south row's drain lane at the hub, then chain 5, 4
  // up T1, and chain 6, 7 down from row r2, which meet at the drain registers in T1 between rows r1
  // and r2; the way from T2's banks to T1's north end is too long for one cycle.
  localparam int CHAIN = 4;
  localparam int FWD_ORDER [CHAIN] = '{6, 7, 4, 5};
  localparam int DRAIN_ORDER [CHAIN] = '{5, 4, 6, 7};
  localparam int DRAIN_NORTH = 2;

  logic [2:0][DATA_W-1:0] hub_data;
  logic [2:0]             hub_perr;
  logic [2:0][3:0]        hub_group;
  logic [2:0][IDX_W-1:0]  hub_idx;
  logic [ADDR_W-1:0]      hub_addr;
  logic [MASK_W-1:0]      hub_mask;

  logic [CHAIN-1:0][1:0][DATA_W-1:0] fwd_in_data, fwd_out_data;
  logic [CHAIN-1:0][1:0]             fwd_in_perr, fwd_out_perr;
  logic [CHAIN-1:0][1:0][3:0]        fwd_in_group, fwd_out_group;
  logic [CHAIN-1:0][1:0][IDX_W-1:0]  fwd_in_idx, fwd_out_idx;
  logic [CHAIN-1:0][0:0][DATA_W-1:0] drn_in_data, drn_out_data;
  logic [CHAIN-1:0][0:0]             drn_in_perr, drn_out_perr;
  logic [CHAIN-1:0][0:0][3:0]        drn_in_group, drn_out_group;
  logic [CHAIN-1:0][0:0][IDX_W-1:0]  drn_in_idx, drn_out_idx;
  logic [CHAIN-1:0][ADDR_W-1:0]      drn_in_addr, drn_out_addr;
  logic [CHAIN-1:0][MASK_W-1:0]      drn_in_mask, drn_out_mask;

  // south row at the hub
  top_lane_hub #(.BANKS(4), .BANK_IDS('{0, 1, 2, 3})) lane_hub (
    .resp_valid     (resp_valid[3:0]),
    .resp_owner     (resp_owner[3:0]),
    .resp_data      (resp_data[3:0]),
    .resp_perr      (resp_perr[3:0]),
    .resp_perr_group(resp_perr_group[3:0]),
    .resp_slot      (resp_slot[3:0]),
    .resp_addr      (resp_addr[3:0]),
    .resp_mask      (resp_mask[3:0]),
    .lane_data      (hub_data),
    .lane_perr      (hub_perr),
    .lane_group     (hub_group),
    .lane_idx       (hub_idx),
    .lane_addr      (hub_addr),
    .lane_mask      (hub_mask)
  );

  // chains along T1 north of the hub
  for (genvar pos = 0; pos < CHAIN; pos++) begin : g_chain
    localparam int FB = FWD_ORDER[pos];
    localparam int DB = DRAIN_ORDER[pos];

    if (pos == 0) begin : g_first
      assign fwd_in_data[pos] = '0;
      assign fwd_in_perr[pos] = '0;
      assign fwd_in_group[pos] = '0;
      assign fwd_in_idx[pos] = '0;
      assign drn_in_data[pos] = hub_data[2];
      assign drn_in_perr[pos] = hub_perr[2];
      assign drn_in_group[pos] = hub_group[2];
      assign drn_in_idx[pos] = hub_idx[2];
      assign drn_in_addr[pos] = hub_addr;
      assign drn_in_mask[pos] = hub_mask;
    end else if (pos == DRAIN_NORTH) begin : g_north
      assign fwd_in_data[pos] = fwd_out_data[pos-1];
      assign fwd_in_perr[pos] = fwd_out_perr[pos-1];
      assign fwd_in_group[pos] = fwd_out_group[pos-1];
      assign fwd_in_idx[pos] = fwd_out_idx[pos-1];
      assign drn_in_data[pos] = '0;
      assign drn_in_perr[pos] = '0;
      assign drn_in_group[pos] = '0;
      assign drn_in_idx[pos] = '0;
      assign drn_in_addr[pos] = '0;
      assign drn_in_mask[pos] = '0;
    end else begin : g_next
      assign fwd_in_data[pos] = fwd_out_data[pos-1];
      assign fwd_in_perr[pos] = fwd_out_perr[pos-1];
      assign fwd_in_group[pos] = fwd_out_group[pos-1];
      assign fwd_in_idx[pos] = fwd_out_idx[pos-1];
      assign drn_in_data[pos] = drn_out_data[pos-1];
      assign drn_in_perr[pos] = drn_out_perr[pos-1];
      assign drn_in_group[pos] = drn_out_group[pos-1];
      assign drn_in_idx[pos] = drn_out_idx[pos-1];
      assign drn_in_addr[pos] = drn_out_addr[pos-1];
      assign drn_in_mask[pos] = drn_out_mask[pos-1];
    end

    top_lane_link #(.BANK(FB), .LANES(2), .FIRST_LANE(0), .WITH_STORE(1'b0)) link_fwd (
      .resp_valid     (resp_valid[FB]),
      .resp_owner     (resp_owner[FB]),
      .resp_data      (resp_data[FB]),
      .resp_perr      (resp_perr[FB]),
      .resp_perr_group(resp_perr_group[FB]),
      .resp_slot      (resp_slot[FB]),
      .resp_addr      ('0),
      .resp_mask      ('0),
      .in_data        (fwd_in_data[pos]),
      .in_perr        (fwd_in_perr[pos]),
      .in_group       (fwd_in_group[pos]),
      .in_idx         (fwd_in_idx[pos]),
      .in_addr        ('0),
      .in_mask        ('0),
      .out_data       (fwd_out_data[pos]),
      .out_perr       (fwd_out_perr[pos]),
      .out_group      (fwd_out_group[pos]),
      .out_idx        (fwd_out_idx[pos]),
      .out_addr       (),
      .out_mask       ()
    );

    top_lane_link #(.BANK(DB), .LANES(1), .FIRST_LANE(2), .WITH_STORE(1'b1)) link_drn (
      .resp_valid     (resp_valid[DB]),
      .resp_owner     (resp_owner[DB]),
      .resp_data      (resp_data[DB]),
      .resp_perr      (resp_perr[DB]),
      .resp_perr_group(resp_perr_group[DB]),
      .resp_slot      (resp_slot[DB]),
      .resp_addr      (resp_addr[DB]),
      .resp_mask      (resp_mask[DB]),
      .in_data        (drn_in_data[pos]),
      .in_perr        (drn_in_perr[pos]),
      .in_group       (drn_in_group[pos]),
      .in_idx         (drn_in_idx[pos]),
      .in_addr        (drn_in_addr[pos]),
      .in_mask        (drn_in_mask[pos]),
      .out_data       (drn_out_data[pos]),
      .out_perr       (drn_out_perr[pos]),
      .out_group      (drn_out_group[pos]),
      .out_idx        (drn_out_idx[pos]),
      .out_addr       (drn_out_addr[pos]),
      .out_mask       (drn_out_mask[pos])
    );
  end

  // lanes at the output registers
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_data[lane] = fwd_out_data[CHAIN-1][lane] | hub_data[lane];
      lane_perr[lane] = fwd_out_perr[CHAIN-1][lane] | hub_perr[lane];
      lane_group[lane] = fwd_out_group[CHAIN-1][lane] | hub_group[lane];
      lane_idx[lane] = fwd_out_idx[CHAIN-1][lane] | hub_idx[lane];
    end
    lane_data[2] = drn_out_data[DRAIN_NORTH-1][0] | drn_out_data[CHAIN-1][0];
    lane_perr[2] = drn_out_perr[DRAIN_NORTH-1][0] | drn_out_perr[CHAIN-1][0];
    lane_group[2] = drn_out_group[DRAIN_NORTH-1][0] | drn_out_group[CHAIN-1][0];
    lane_idx[2] = drn_out_idx[DRAIN_NORTH-1][0] | drn_out_idx[CHAIN-1][0];
    lane_addr = drn_out_addr[DRAIN_NORTH-1] | drn_out_addr[CHAIN-1];
    lane_mask = drn_out_mask[DRAIN_NORTH-1] | drn_out_mask[CHAIN-1];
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

  // Parity errors, lowest source first. Each lane's error is registered at the lane's end first,
  // beside the lane's output registers (the drain lane's by drain_perr), and goes to the log a cycle
  // later: the drain lane ends in T1 north of the hub, the forward lanes at S1's west end, and no wire
  // joins the two ends and the hub within one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_perr_q <= '0;
    end else begin
      lane_perr_q <= lane_perr[1:0];
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_perr
    always_ff @(posedge clk) begin
      if (lane_perr[lane]) begin
        lane_idx_q[lane] <= lane_idx[lane];
        lane_group_q[lane] <= lane_group[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_perr[2]) begin
      drain_idx_q <= lane_idx[2];
      drain_group_q <= lane_group[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_count <= '0;
    end else begin
      perr_count <= 2'(lane_perr_q[0]) + 2'(lane_perr_q[1]) + 2'(drain_perr);
    end
  end

  always_ff @(posedge clk) begin
    if ({drain_perr, lane_perr_q} != '0) begin
      if (lane_perr_q[0]) begin
        perr_source <= OWNER_FWD0;
        perr_idx <= lane_idx_q[0];
        perr_group <= lane_group_q[0];
      end else if (lane_perr_q[1]) begin
        perr_source <= OWNER_FWD1;
        perr_idx <= lane_idx_q[1];
        perr_group <= lane_group_q[1];
      end else begin
        perr_source <= OWNER_DRAIN;
        perr_idx <= drain_idx_q;
        perr_group <= drain_group_q;
      end
    end
  end

endmodule
