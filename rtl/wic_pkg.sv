// Chip-wide parameters and constants

package wic_pkg;

  // Coder lanes, 3 to 5
  parameter int NUM_LANES = 4;

  // Pixel FIFO entry tags
  // The strip writer tests bit 1 for a frame start or end, so TAG_FRAME_END
  // is kept only to complete the set.
  localparam logic [1:0] TAG_PIXEL       = 2'd0;
  localparam logic [1:0] TAG_LINE_END    = 2'd1;
  localparam logic [1:0] TAG_FRAME_START = 2'd2;
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] TAG_FRAME_END   = 2'd3;
  /* verilator lint_on UNUSEDPARAM */

  // Tile header
  localparam logic [15:0] SYNC_WORD = 16'hA5C3;

  // Register map
  localparam logic [15:0] CHIP_ID = 16'h5743;

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_WIDTH       = 7'h02;
  localparam logic [6:0] ADDR_BUDGET      = 7'h03;
  localparam logic [6:0] ADDR_STATUS      = 7'h04;
  localparam logic [6:0] ADDR_IRQ_EN      = 7'h05;
  localparam logic [6:0] ADDR_FRAMES      = 7'h06;
  localparam logic [6:0] ADDR_TILES       = 7'h07;
  localparam logic [6:0] ADDR_DROPS       = 7'h08;
  localparam logic [6:0] ADDR_TILE_CYCLES = 7'h09;
  localparam logic [6:0] ADDR_LANES       = 7'h0A;

  // Release 1.1. Release 1.0's testbench writes ones to 0x0B, 0x41 and 0x7F
  // as undefined addresses, so TILE_CHECK takes the next free one.
  localparam logic [6:0] ADDR_TILE_CHECK  = 7'h0C;

endpackage
