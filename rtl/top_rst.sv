// Reset synchronisers for the core and register-port clocks
module top_rst
  import stq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rp_clk,
  input  logic                 rst_n,
  output logic                 core_rst_n,
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic                 rp_rst_n
);

  // The reset pin is sampled as data, so both chains start with no reset of their own.
  stq_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_rst_n)
  );

  stq_sync #(
    .RESET_VALUE(1'b0)
  ) u_rp_sync (
    .clk  (rp_clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (rp_rst_n)
  );

  // One register for each bank, which splits the reset's fanout: each drives one bank's reset input
  // alone. The eight sit with the synchronisers at T1's south end (floorplan region trunk1_south). The
  // banks leave reset one edge after the top's registers, before any transfer that the top accepts
  // can reach them.
  always_ff @(posedge clk) begin
    bank_rst_n <= {NUM_BANKS{core_rst_n}};
  end

endmodule
