// Chip testbench: register map and error reporting

`timescale 1ns/1ps

package wic_tb_pkg;

  // Register addresses and reset values from the interface document
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_WIDTH       = 7'h02;
  localparam logic [6:0] REG_BUDGET      = 7'h03;
  localparam logic [6:0] REG_STATUS      = 7'h04;
  localparam logic [6:0] REG_IRQ_EN      = 7'h05;
  localparam logic [6:0] REG_FRAMES      = 7'h06;
  localparam logic [6:0] REG_TILES       = 7'h07;
  localparam logic [6:0] REG_DROPS       = 7'h08;
  localparam logic [6:0] REG_TILE_CYCLES = 7'h09;
  localparam logic [6:0] REG_LANES       = 7'h0A;
  localparam logic [6:0] REG_TILE_CHECK  = 7'h0C;

  localparam logic [15:0] CHIP_ID = 16'h5743;
  localparam int LANES = 4;

  localparam logic [15:0] CTRL_PIX_RST = 16'h0001;
  localparam logic [15:0] CTRL_LNK_RST = 16'h0002;

  localparam logic [15:0] ST_OVERRUN    = 16'h0001;
  localparam logic [15:0] ST_LINE_LEN   = 16'h0002;
  localparam logic [15:0] ST_FIFO_OVF   = 16'h0004;
  localparam logic [15:0] ST_SLOT_STALL = 16'h0008;
  localparam logic [15:0] ST_FRAME_DONE = 16'h0010;
  localparam logic [15:0] ST_DONE_PIN   = 16'h0100;

  localparam logic [15:0] SYNC_WORD = 16'hA5C3;

  // Tile trailer: CRC-32/MPEG-2, one nibble at a time, most significant first
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_nibble(input logic [31:0] crc, input logic [3:0] nibble);
    crc = crc ^ {nibble, 28'h0};
    for (int i = 0; i < 4; i++)
      crc = crc[31] ? {crc[30:0], 1'b0} ^ CRC_POLY : {crc[30:0], 1'b0};
    return crc;
  endfunction

  // Error count of the whole run; the run stops after a handful so that the
  // first failure stays near the end of the log
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    if (errors >= 12) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("note at %0.3f ns: %s", $realtime, what);
  endfunction

endpackage
