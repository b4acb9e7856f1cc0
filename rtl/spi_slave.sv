// SPI slave: mode 0 register access with a handshake into sys_clk.
// The spi_sclk side shifts in the command and write data and shifts out the
// read data; its bit counter and shift registers are held in reset while
// spi_cs_n is high. A write is handed over with a toggle after edge 24, the
// address and data held until the next write. No register has a writable
// bit above 7, so only the low byte of the write data is kept. A read toggles after edge 8,
// the sys_clk side samples the register into a holding register and toggles
// back, and the slave takes the held value at edge 16.

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_rst_n,
  input  logic        handshake_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_write,
  output logic [6:0]  reg_write_addr,
  output logic [7:0]  reg_write_data,
  output logic [6:0]  reg_read_addr,
  input  logic [15:0] reg_read_data
);

  // Transfer state, reset while spi_cs_n is high
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [6:0]  write_shift;
  logic [15:0] read_shift;

  // Handshake, spi_sclk side
  logic        write_toggle;
  logic        read_toggle;
  logic        read_ack_sync;

  // Handshake, sys_clk side
  logic        write_toggle_sync;
  logic        write_toggle_seen;
  logic        read_toggle_sync;
  logic        read_toggle_seen;
  logic        read_ack;
  logic [15:0] read_hold;

  logic        edge_cmd;
  logic        edge_turn;
  logic        edge_write;
  logic        is_read;

  // The edge numbers count from 1, so edge k comes with bit_count = k - 1
  assign edge_cmd   = bit_count == 6'd7;
  assign edge_turn  = bit_count == 6'd15;
  assign edge_write = bit_count == 6'd23;
  assign is_read    = command[7];

  // Bit counter and shift registers

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count   <= '0;
      command     <= '0;
      write_shift <= '0;
    end else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < 6'd8) begin
        command <= {command[6:0], spi_mosi};
      end
      if (!is_read && bit_count >= 6'd8 && bit_count < 6'd23) begin
        write_shift <= {write_shift[5:0], spi_mosi};
      end
    end
  end

  // Read data out: bit 15 is launched at edge 16, zeros after bit 0

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      read_shift <= '0;
      spi_miso   <= 1'b0;
    end else if (edge_turn && is_read && read_ack_sync == read_toggle) begin
      read_shift <= {read_hold[14:0], 1'b0};
      spi_miso   <= read_hold[15];
    end else begin
      read_shift <= {read_shift[14:0], 1'b0};
      spi_miso   <= read_shift[15];
    end
  end

  // Requests, kept through spi_cs_n

  always_ff @(posedge spi_sclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      write_toggle   <= 1'b0;
      reg_write_addr <= '0;
      reg_write_data <= '0;
    end else if (edge_write && !is_read) begin
      write_toggle   <= ~write_toggle;
      reg_write_addr <= command[6:0];
      reg_write_data <= {write_shift, spi_mosi};
    end
  end

  // command[6] holds the read bit one edge before the command completes
  always_ff @(posedge spi_sclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      read_toggle <= 1'b0;
    end else if (edge_cmd && command[6]) begin
      read_toggle <= ~read_toggle;
    end
  end

  wic_sync u_read_ack_sync (
    .clk      (spi_sclk),
    .rst_n    (handshake_rst_n),
    .async_in (read_ack),
    .sync_out (read_ack_sync)
  );

  // The read address is stable from edge 8 to the end of the transfer
  assign reg_read_addr = command[6:0];

  // sys_clk side

  wic_sync u_write_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_toggle),
    .sync_out (write_toggle_sync)
  );

  wic_sync u_read_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_toggle),
    .sync_out (read_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      reg_write         <= 1'b0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      reg_write         <= write_toggle_sync != write_toggle_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_seen <= 1'b0;
      read_ack         <= 1'b0;
      read_hold        <= '0;
    end else begin
      read_toggle_seen <= read_toggle_sync;
      if (read_toggle_sync != read_toggle_seen) begin
        read_hold <= reg_read_data;
        read_ack  <= ~read_ack;
      end
    end
  end

endmodule
