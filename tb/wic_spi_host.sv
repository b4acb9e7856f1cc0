// SPI host for the chip testbench: mode 0, 10 MHz, one register a transfer

`timescale 1ns/1ps

module wic_spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import wic_tb_pkg::*;

  localparam realtime HALF = 50.0;
  localparam realtime WRITE_NS = 24 * 2 * HALF + HALF;
  localparam realtime READ_NS = 32 * 2 * HALF + HALF;

  realtime gap = 2 * HALF;
  realtime last_end = -1.0e6;
  bit busy = 1'b0;
  bit judge = 1'b0;
  int transfers = 0;

  // spi_cs_n starts low and is raised by release_select once sys_rst_n has
  // fallen, so that the SPI domain's reset, which spi_cs_n also drives, sees
  // a falling edge from any start state
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
  end

  task automatic release_select();
    spi_cs_n = 1'b1;
  endtask

  // One transfer. spi_mosi changes on the falling edge; spi_miso is sampled
  // in the same time step as the rising edge, just before spi_sclk rises, so
  // that the value launched at the previous rising edge is read without a
  // race in a zero-delay simulation.
  task automatic transfer(input bit read, input logic [6:0] address,
                          input logic [15:0] data_in, output logic [15:0] data_out);
    logic [31:0] frame;
    int edges;
    while (busy)
      @(busy);
    busy = 1'b1;
    if ($realtime < last_end + gap)
      #(last_end + gap - $realtime);
    frame = read ? {1'b1, address, 24'h0} : {1'b0, address, data_in, 8'h0};
    edges = read ? 32 : 24;
    data_out = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    for (int e = 1; e <= edges; e++) begin
      #(HALF);
      if (read && e >= 17)
        data_out = {data_out[14:0], spi_miso};
      else if (judge && spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b at rising edge %0d of a %s of 0x%02h, expected 0",
                       spi_miso, e, read ? "read" : "write", address));
      spi_sclk = 1'b1;
      #(HALF);
      spi_sclk = 1'b0;
      spi_mosi = (e < 32) ? frame[31-e] : 1'b0;
    end
    #(HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_end = $realtime;
    transfers++;
    busy = 1'b0;
    if (judge) begin
      #(HALF / 2);
      if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b with spi_cs_n high, expected 0", spi_miso));
    end
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    transfer(1'b0, address, data, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    transfer(1'b1, address, 16'h0, data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] value,
                            input logic [15:0] mask, input string what);
    logic [15:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, address, data, value, mask));
  endtask

  // A write whose spi_cs_n rises exactly at end_time
  task automatic write_ending_at(input logic [6:0] address, input logic [15:0] data,
                                 input realtime end_time);
    realtime start = end_time - WRITE_NS;
    while (busy)
      @(busy);
    if ($realtime > start || start < last_end + gap) begin
      fail($sformatf("SPI write of 0x%02h cannot end at %0.3f ns (bench schedule)",
                     address, end_time));
      return;
    end
    #(start - $realtime);
    write(address, data);
  endtask

endmodule
