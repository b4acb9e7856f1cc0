// Strip buffer: the four strip SRAMs, their port select and the read muxes

module strip_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic        wr_buf,
  input  logic        wr_bank,
  input  logic [10:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic        rd_buf,
  input  logic        rd_bank,
  input  logic [10:0] rd_addr,
  output logic [63:0] rd_data
);

  logic        write_p0;
  logic        write_p1;
  logic [10:0] address_p0;
  logic [10:0] address_p1;
  logic        enable_p0b0;
  logic        enable_p0b1;
  logic        enable_p1b0;
  logic        enable_p1b1;
  logic [63:0] data_p0b0;
  logic [63:0] data_p0b1;
  logic [63:0] data_p1b0;
  logic [63:0] data_p1b1;
  logic        select_buf;
  logic        select_bank;
  logic [63:0] data_b0;
  logic [63:0] data_b1;

  // Port select
  // A buffer goes to the writer only while wr_en is high, because during an
  // overrun wr_buf names the buffer that read select is still reading.
  assign write_p0   = wr_en & ~wr_buf;
  assign write_p1   = wr_en & wr_buf;
  assign address_p0 = write_p0 ? wr_addr : rd_addr;
  assign address_p1 = write_p1 ? wr_addr : rd_addr;

  assign enable_p0b0 = write_p0 ? ~wr_bank : rd_en & ~rd_buf & ~rd_bank;
  assign enable_p0b1 = write_p0 ? wr_bank  : rd_en & ~rd_buf & rd_bank;
  assign enable_p1b0 = write_p1 ? ~wr_bank : rd_en & rd_buf & ~rd_bank;
  assign enable_p1b1 = write_p1 ? wr_bank  : rd_en & rd_buf & rd_bank;

  wic_sram_strip u_strip_p0b0 (
    .clk        (clk),
    .enable     (enable_p0b0),
    .write      (write_p0),
    .address    (address_p0),
    .write_data (wr_data),
    .read_data  (data_p0b0)
  );

  wic_sram_strip u_strip_p0b1 (
    .clk        (clk),
    .enable     (enable_p0b1),
    .write      (write_p0),
    .address    (address_p0),
    .write_data (wr_data),
    .read_data  (data_p0b1)
  );

  wic_sram_strip u_strip_p1b0 (
    .clk        (clk),
    .enable     (enable_p1b0),
    .write      (write_p1),
    .address    (address_p1),
    .write_data (wr_data),
    .read_data  (data_p1b0)
  );

  wic_sram_strip u_strip_p1b1 (
    .clk        (clk),
    .enable     (enable_p1b1),
    .write      (write_p1),
    .address    (address_p1),
    .write_data (wr_data),
    .read_data  (data_p1b1)
  );

  // Read selects, taken with the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_buf  <= 1'b0;
      select_bank <= 1'b0;
    end else if (rd_en) begin
      select_buf  <= rd_buf;
      select_bank <= rd_bank;
    end
  end

  // Buffer mux, then bank mux, and nothing else on the strip read
  assign data_b0 = select_buf ? data_p1b0 : data_p0b0;
  assign data_b1 = select_buf ? data_p1b1 : data_p0b1;
  assign rd_data = select_bank ? data_b1 : data_b0;

endmodule
