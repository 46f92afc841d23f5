// Load search input registers and the load id pipe to the hub
module top_ldin
  import stq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // load ports
  input  logic [1:0]              ld_valid,
  output logic [1:0]              ld_ready,
  input  logic [1:0][LINE_W-1:0]  ld_line,
  input  logic [1:0][MASK_W-1:0]  ld_mask,
  input  logic [1:0][SEQ_W-1:0]   ld_seq,
  input  logic [1:0][LD_ID_W-1:0] ld_id,

  // search keys to the banks (edge 1)
  output logic [1:0]              key_valid,
  output logic [1:0][LINE_W-1:0]  key_line,
  output logic [1:0][MASK_W-1:0]  key_mask,
  output logic [1:0][SEQ_W-1:0]   key_seq,

  // load id at edge 3
  output logic [1:0]              lane_valid3,
  output logic [1:0][LD_ID_W-1:0] lane_id3
);

  logic [1:0] transfer;
  logic [1:0][LD_ID_W-1:0] lane_id1;
  logic [1:0] lane_valid2;
  logic [1:0][LD_ID_W-1:0] lane_id2;

  assign transfer = ld_valid & ld_ready;

  // ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_ready <= '0;
    end else begin
      ld_ready <= '1;
    end
  end

  // valid pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= '0;
      lane_valid2 <= '0;
      lane_valid3 <= '0;
    end else begin
      key_valid <= transfer;
      lane_valid2 <= key_valid;
      lane_valid3 <= lane_valid2;
    end
  end

  // keys and ids
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (transfer[lane]) begin
        key_line[lane] <= ld_line[lane];
        key_mask[lane] <= ld_mask[lane];
        key_seq[lane] <= ld_seq[lane];
        lane_id1[lane] <= ld_id[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (key_valid[lane]) begin
        lane_id2[lane] <= lane_id1[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_valid2[lane]) begin
        lane_id3[lane] <= lane_id2[lane];
      end
    end
  end

endmodule
