// Greisen-STQ shared sizes and codes
package stq_pkg;

  // entries and indices
  localparam int ENTRIES_PER_BANK = 24;
  localparam int NUM_BANKS = 8;
  localparam int NUM_ENTRIES = NUM_BANKS * ENTRIES_PER_BANK;
  localparam int BANK_W = 3;
  localparam int SLOT_W = 5;
  localparam int IDX_W = BANK_W + SLOT_W;
  localparam int SEQ_W = 10;
  localparam int GEN_W = 4;

  // store and load fields
  localparam int ADDR_W = 44;
  localparam int LINE_LSB = 5;
  localparam int LINE_W = ADDR_W - LINE_LSB;
  localparam int MASK_W = 32;
  localparam int DATA_W = 256;
  localparam int PAR_GROUPS = 16;
  localparam int PAR_GROUP_W = DATA_W / PAR_GROUPS;
  localparam int SHADOW_W = 12;
  localparam int LD_ID_W = 7;

  // data-side SRAMs: six 32x46 macros hold {unused[3:0], parity[15:0], data[255:0]}
  localparam int SRAM_COUNT = 6;
  localparam int SRAM_WIDTH = 46;
  localparam int SRAM_DEPTH = 32;
  localparam int SRAM_ADDR_W = 5;
  localparam int WORD_W = SRAM_COUNT * SRAM_WIDTH;

  // scan chains, declared here and stitched in the layout
  localparam int BANK_SCAN_CHAINS = 3;
  localparam int TOP_OWN_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // forward status
  localparam logic [1:0] STATUS_MISS = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_WAIT = 2'd2;
  localparam logic [1:0] STATUS_RETRY = 2'd3;

  // owner of a bank read
  localparam logic [1:0] OWNER_FWD0 = 2'd0;
  localparam logic [1:0] OWNER_FWD1 = 2'd1;
  localparam logic [1:0] OWNER_DRAIN = 2'd2;

  // register map (word index on rp_addr)
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_DRAIN_CREDIT_LIMIT = 4'd1;
  localparam logic [3:0] REG_PERR_LOG = 4'd2;
  localparam logic [3:0] REG_PERR_INJECT = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [7:0] DESIGN_VERSION = 8'h01;
  localparam int CREDIT_LIMIT_RESET = 16;

endpackage
