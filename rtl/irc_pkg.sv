// ============================================================================
// irc_pkg.sv : shared sizes and pipeline latencies
// ============================================================================
package irc_pkg;

  // Sizing
  localparam int SLICES        = 8;
  localparam int FMA_LANES     = SLICES / 4;
  localparam int TILES         = 4;

  // Arithmetic latencies in cycles
  localparam int FMA64_LATENCY = 8;
  localparam int DOT32_LATENCY = 5;
  localparam int ADD64_LATENCY = 5;
  localparam int CVT_LATENCY   = 1;

  // Result FIFO and credits
  localparam int RES_DEPTH       = 32;
  localparam int CREDITS_PANEL32 = RES_DEPTH;
  localparam int CREDITS_RESID   = RES_DEPTH / TILES;

  // Operation codes
  localparam logic [2:0] OP_PANEL32 = 3'd1;
  localparam logic [2:0] OP_RESID   = 3'd2;
  localparam logic [2:0] OP_LOAD    = 3'd3;
  localparam logic [2:0] OP_UPDATE  = 3'd4;

  // Register addresses
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_RING_STATUS = 7'h01;
  localparam logic [6:0] REG_OP          = 7'h10;
  localparam logic [6:0] REG_STATUS      = 7'h11;
  localparam logic [6:0] REG_PANEL_CFG   = 7'h12;
  localparam logic [6:0] REG_LOAD_CFG    = 7'h13;
  localparam logic [6:0] REG_THRESH_HI   = 7'h14;
  localparam logic [6:0] REG_THRESH_LO   = 7'h15;
  localparam logic [6:0] REG_NORM_HI     = 7'h16;
  localparam logic [6:0] REG_NORM_LO     = 7'h17;

  localparam logic [31:0] ID_VALUE = 32'h4952_4301;

endpackage
