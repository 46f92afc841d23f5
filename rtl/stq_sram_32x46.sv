// One 32x46 register-file macro, both ports on the core clock
module stq_sram_32x46 import stq_pkg::*; (
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [SRAM_ADDR_W-1:0] read_address,
  output logic [SRAM_WIDTH-1:0]  read_data,
  input  logic                   write_enable,
  input  logic [SRAM_ADDR_W-1:0] write_address,
  input  logic [SRAM_WIDTH-1:0]  write_data,
  input  logic [SRAM_WIDTH-1:0]  write_mask
);

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
