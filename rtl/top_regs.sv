// Register port. The four-phase request on rp_clk is synchronised into clk, where the access is done
// from address, direction and data captured at the request's rising level. The read word is held in
// a clk register and the acknowledge level returns through two rp_clk flops; rp_rdata is captured
// from the held word as the synchronised acknowledge rises. The parity-error log lives here too.
module top_regs
  import stq_pkg::*;
#(
  localparam int CREDIT_W = 6,
  localparam int OCCUPANCY_W = $clog2(NUM_ENTRIES + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rp_clk,
  input  logic rp_rst_n,

  // register port (rp_clk)
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [3:0]  rp_addr,
  // No register has a writable bit above 15.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rp_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // status
  input  logic [OCCUPANCY_W-1:0] occupancy,
  input  logic [IDX_W-1:0]       release_idx,
  input  logic [IDX_W-1:0]       issue_idx,
  input  logic [IDX_W-1:0]       commit_idx,

  // parity errors of one cycle
  input  logic [1:0]       perr_count,
  input  logic [1:0]       perr_source,
  input  logic [IDX_W-1:0] perr_idx,
  input  logic [3:0]       perr_group,

  // injection taken by a data write
  input  logic inject_used,

  // registers
  output logic [CREDIT_W-1:0]   credit_limit,
  output logic [PAR_GROUPS-1:0] inject_mask
);

  logic request;
  logic request_seen;
  logic capture;
  logic access;
  logic access_we;
  logic [3:0] access_addr;
  logic [PAR_GROUPS-1:0] access_wdata;
  logic ack_level;
  logic [31:0] read_word;
  logic [31:0] read_hold;
  logic ack;
  logic write_limit;
  logic write_log;
  logic write_inject;

  // parity-error log
  logic log_valid;
  logic log_overflow;
  logic [1:0] log_source;
  logic [IDX_W-1:0] log_idx;
  logic [3:0] log_group;
  logic [7:0] log_count;
  logic base_valid;
  logic [7:0] base_count;
  logic [8:0] count_sum;

  // request into clk
  stq_sync #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rp_req),
    .q    (request)
  );

  assign capture = request && !request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access <= 1'b0;
    end else begin
      request_seen <= request;
      access <= capture;
    end
  end

  // The port holds these stable while rp_req is high, so they are sampled once, qualified by the
  // synchronised request.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_we <= rp_we;
      access_addr <= rp_addr;
      access_wdata <= rp_wdata[PAR_GROUPS-1:0];
    end
  end

  // writes
  assign write_limit = access && access_we && (access_addr == REG_DRAIN_CREDIT_LIMIT)
                       && (access_wdata[CREDIT_W-1:0] != '0);
  assign write_log = access && access_we && (access_addr == REG_PERR_LOG);
  assign write_inject = access && access_we && (access_addr == REG_PERR_INJECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_limit <= CREDIT_W'(CREDIT_LIMIT_RESET);
    end else if (write_limit) begin
      credit_limit <= access_wdata[CREDIT_W-1:0];
    end
  end

  // a register write wins over the clear by a data write in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask <= '0;
    end else if (write_inject) begin
      inject_mask <= access_wdata;
    end else if (inject_used) begin
      inject_mask <= '0;
    end
  end

  // log: a clear takes effect before the errors of the same cycle
  assign base_valid = log_valid && !write_log;
  assign base_count = write_log ? 8'd0 : log_count;
  assign count_sum = {1'b0, base_count} + 9'(perr_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_overflow <= 1'b0;
      log_count <= '0;
    end else if (write_log || (perr_count != '0)) begin
      log_valid <= base_valid || (perr_count != '0);
      log_overflow <= (log_overflow && !write_log) || (base_valid && (perr_count != '0))
                      || (perr_count > 2'd1);
      log_count <= count_sum[8] ? 8'hff : count_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_source <= '0;
      log_idx <= '0;
      log_group <= '0;
    end else if (write_log || (!base_valid && (perr_count != '0))) begin
      log_source <= (perr_count != '0) ? perr_source : 2'd0;
      log_idx <= (perr_count != '0) ? perr_idx : '0;
      log_group <= (perr_count != '0) ? perr_group : '0;
    end
  end

  // A ring of 256 entries does not fit the 8-bit field, so its occupancy stops at 255.
  logic [7:0] occupancy_field;

  if (OCCUPANCY_W > 8) begin : g_occupancy_wide
    assign occupancy_field = (occupancy[OCCUPANCY_W-1:8] != '0) ? 8'hff : occupancy[7:0];
  end else begin : g_occupancy
    assign occupancy_field = occupancy;
  end

  // reads
  always_comb begin
    case (access_addr)
      REG_ID:
        read_word = {8'd0, 8'(NUM_BANKS), 8'(ENTRIES_PER_BANK), DESIGN_VERSION};
      REG_DRAIN_CREDIT_LIMIT:
        read_word = {{(32 - CREDIT_W){1'b0}}, credit_limit};
      REG_PERR_LOG:
        read_word = {8'd0, log_count, log_group, log_idx, log_source, log_overflow, log_valid};
      REG_PERR_INJECT:
        read_word = {{(32 - PAR_GROUPS){1'b0}}, inject_mask};
      REG_STATUS:
        read_word = {commit_idx, issue_idx, release_idx, occupancy_field};
      default:
        read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_word;
    end
  end

  // acknowledge level, up after the access, down after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (access) begin
      ack_level <= 1'b1;
    end else if (!request) begin
      ack_level <= 1'b0;
    end
  end

  // acknowledge into rp_clk
  stq_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk  (rp_clk),
    .rst_n(rp_rst_n),
    .d    (ack_level),
    .q    (ack)
  );

  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_ack <= 1'b0;
    end else begin
      rp_ack <= ack;
    end
  end

  // The held word is stable from before the acknowledge level rose until the next access.
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_rdata <= '0;
    end else if (ack && !rp_ack) begin
      rp_rdata <= read_hold;
    end
  end

endmodule
