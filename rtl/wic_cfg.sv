// Configuration and status registers

module wic_cfg
  import wic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access from the SPI slave
  input  logic        reg_write,
  input  logic [6:0]  reg_write_addr,
  input  logic [7:0]  reg_write_data,
  input  logic [6:0]  reg_read_addr,
  output logic [15:0] reg_read_data,

  // Configuration
  output logic [5:0]  width_m1,
  output logic [7:0]  budget,
  output logic        pix_clear,
  output logic        lnk_clear,
  output logic        tile_check,

  // Events and counts
  input  logic        evt_overrun,
  input  logic        evt_line_len,
  input  logic        overflow,
  input  logic        evt_slot_stall,
  input  logic        evt_frame_done,
  input  logic        frame_done,
  input  logic [15:0] sent_tiles,
  input  logic [15:0] tile_cycles_max,
  output logic        tile_cycles_clear,

  // Pins
  output logic        sys_error,
  output logic        spi_irq
);

  logic [4:0]  status;
  logic [4:0]  status_event;
  logic [4:0]  status_clear;
  logic [1:0]  irq_enable;
  logic [15:0] frames;
  logic [15:0] drops;

  // Write decode

  logic write_ctrl;
  logic write_width;
  logic write_budget;
  logic write_status;
  logic write_irq_enable;
  logic write_tile_cycles;
  logic write_tile_check;

  assign write_ctrl        = reg_write && reg_write_addr == ADDR_CTRL;
  assign write_width       = reg_write && reg_write_addr == ADDR_WIDTH;
  assign write_budget      = reg_write && reg_write_addr == ADDR_BUDGET;
  assign write_status      = reg_write && reg_write_addr == ADDR_STATUS;
  assign write_irq_enable  = reg_write && reg_write_addr == ADDR_IRQ_EN;
  assign write_tile_cycles = reg_write && reg_write_addr == ADDR_TILE_CYCLES;
  assign write_tile_check  = reg_write && reg_write_addr == ADDR_TILE_CHECK;

  // Clock gates
  logic control_clk;
  logic count_clk;

  wic_clkgate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || write_ctrl || write_width || write_budget || write_irq_enable || write_tile_check),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  wic_clkgate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || evt_frame_done || evt_overrun),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Control registers

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_clear  <= 1'b0;
      lnk_clear  <= 1'b0;
      width_m1   <= 6'd63;
      budget     <= 8'd248;
      irq_enable <= '0;
      tile_check <= 1'b0;
    end else begin
      if (write_ctrl) begin
        pix_clear <= reg_write_data[0];
        lnk_clear <= reg_write_data[1];
      end
      if (write_width) begin
        width_m1 <= reg_write_data[5:0];
      end
      if (write_budget) begin
        budget <= reg_write_data[7:0];
      end
      if (write_irq_enable) begin
        irq_enable <= reg_write_data[1:0];
      end
      if (write_tile_check) begin
        tile_check <= reg_write_data[0];
      end
    end
  end

  // Status: an event in the cycle of a clearing write keeps its bit set

  assign status_event = {evt_frame_done, evt_slot_stall, overflow, evt_line_len, evt_overrun};
  assign status_clear = write_status ? reg_write_data[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= status_event | (status & ~status_clear);
    end
  end

  // Counters

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      drops  <= '0;
    end else begin
      if (evt_frame_done) begin
        frames <= frames + 16'd1;
      end
      if (evt_overrun) begin
        drops <= drops + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_cycles_clear <= 1'b0;
    end else begin
      tile_cycles_clear <= write_tile_cycles;
    end
  end

  // Pins, from flops so that they never glitch. The error pin and the error
  // interrupt follow OVERRUN, LINE_LEN and FIFO_OVF; SLOT_STALL is a load
  // indication and only a status bit.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_error <= 1'b0;
      spi_irq   <= 1'b0;
    end else begin
      sys_error <= |status[2:0];
      spi_irq   <= (status[4] && irq_enable[0]) || (|status[2:0] && irq_enable[1]);
    end
  end

  // Read
  // The address comes from the SPI clock domain and is stable while the
  // SPI slave samples this mux.

  always_comb begin
    case (reg_read_addr)
      ADDR_ID:          reg_read_data = CHIP_ID;
      ADDR_CTRL:        reg_read_data = {14'd0, lnk_clear, pix_clear};
      ADDR_WIDTH:       reg_read_data = {10'd0, width_m1};
      ADDR_BUDGET:      reg_read_data = {8'd0, budget};
      ADDR_STATUS:      reg_read_data = {7'd0, frame_done, 3'd0, status};
      ADDR_IRQ_EN:      reg_read_data = {14'd0, irq_enable};
      ADDR_FRAMES:      reg_read_data = frames;
      ADDR_TILES:       reg_read_data = sent_tiles;
      ADDR_DROPS:       reg_read_data = drops;
      ADDR_TILE_CYCLES: reg_read_data = tile_cycles_max;
      ADDR_LANES:       reg_read_data = 16'(NUM_LANES);
      ADDR_TILE_CHECK:  reg_read_data = {15'd0, tile_check};
      default:          reg_read_data = '0;
    endcase
  end

endmodule
