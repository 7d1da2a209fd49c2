// Niobrara-RTE parameters

package rte_pkg;

  // descriptor and context sizes
  localparam int DESC_W = 96;
  localparam int PSN_W = 24;
  localparam int CTX_W = 10;
  localparam int LCTX_W = 8;
  localparam int SLICES = 4;

  // slice storage
  localparam int ENTRIES = 512;
  localparam int BANKS = ENTRIES / 256;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int ACK_QUEUE = 8;
  localparam int REC_QUEUE = 16;

  // top buffers
  localparam int EGRESS_DEPTH = 512;
  localparam int RPL_BUF = 5;
  localparam int RET_BUF = 5;

  // scan chains
  localparam int SLICE_CHAINS = 10;
  localparam int TOP_CLK_CHAINS = 10;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int SCAN_W = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // ACK/NACK codes
  localparam logic [1:0] CODE_ACK = 2'd0;
  localparam logic [1:0] CODE_NACK_CRC = 2'd1;
  localparam logic [1:0] CODE_NACK_RESOURCE = 2'd2;
  localparam logic [1:0] CODE_RESERVED = 2'd3;

endpackage
