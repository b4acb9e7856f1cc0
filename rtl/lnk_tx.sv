// Link transmitter: sends the published tiles as nibbles on lnk_clk.
// A reader fetches the words of the tile at the sent count (or of the next
// one) from port B of the output memory into a one-word prefetch register,
// and a shift register sends each word as eight nibbles, most significant
// first, whenever lnk_ready was high at the previous edge. The tile length
// comes from header word 1. When its bit 17 is set, the eight nibbles of a
// running CRC follow the last payload word as the tile's trailer. A link
// reset clears the reader and the sender but keeps the sent count, so the
// tile in progress starts again at word 0. The sent count steps in the cycle
// after the tile's last nibble was launched, once the formatter has taken it.

module lnk_tx (
  input  logic        lnk_clk,
  input  logic        rst_n,
  input  logic        soft_rst_n,
  input  logic        scan_en,

  input  logic [3:0]  published_gray,
  output logic [3:0]  sent_gray,

  output logic        obuf_rd_en,
  output logic [8:0]  obuf_rd_addr,
  input  logic [31:0] obuf_rd_data,

  input  logic        lnk_ready,
  output logic [3:0]  lnk_d,
  output logic        lnk_valid
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;

  // Published count
  logic [3:0] published_sync_gray;
  logic [3:0] published;

  wic_sync #(.WIDTH(4)) u_published_sync (
    .clk      (lnk_clk),
    .rst_n    (rst_n),
    .async_in (published_gray),
    .sync_out (published_sync_gray)
  );

  assign published[3] = published_sync_gray[3];
  assign published[2] = ^published_sync_gray[3:2];
  assign published[1] = ^published_sync_gray[3:1];
  assign published[0] = ^published_sync_gray[3:0];

  // Sent count, binary view
  logic [3:0] sent;

  assign sent[3] = sent_gray[3];
  assign sent[2] = ^sent_gray[3:2];
  assign sent[1] = ^sent_gray[3:1];
  assign sent[0] = ^sent_gray[3:0];

  // Reader state: the tile read is the sent one, or the next one when the
  // sent one has been read to its end
  logic       read_ahead;
  logic [5:0] read_word;
  logic [5:0] read_last;
  logic       read_check;
  logic [3:0] read_tile;
  logic       read_issue;
  logic       read_issue_last;
  logic       data_valid;
  logic       data_last;
  logic       fetch_last;

  // Prefetch and shift registers
  logic [31:0] prefetch;
  logic        prefetch_valid;
  logic        prefetch_last;
  logic [31:0] shift;
  logic        shift_valid;
  logic        shift_last;
  logic [2:0]  nibble;
  logic        ready_q;

  logic        launch;
  logic        word_end;
  logic        tile_end;
  logic        shift_done;

  // Trailer
  logic        trailer;
  logic        trailer_start;
  logic [31:0] crc;

  // Tile end, a cycle late
  logic        sent_step;

  assign read_tile       = sent + {3'b000, read_ahead};
  assign read_issue      = read_tile != published && !obuf_rd_en && !data_valid && !prefetch_valid;
  assign read_issue_last = read_word >= 6'd2 && read_word >= read_last;

  assign launch   = ready_q && shift_valid;
  assign word_end = launch && nibble == 3'd7;

  assign trailer_start = word_end && shift_last && read_check && !trailer;
  assign tile_end      = word_end && shift_last && !trailer_start;
  assign shift_done    = word_end && !trailer_start;

  // Clock gates
  logic read_clk;
  logic prefetch_clk;
  logic shift_clk;
  logic shift_load;

  assign shift_load = prefetch_valid && (!shift_valid || shift_done);

  wic_clkgate u_read_gate (
    .clk         (lnk_clk),
    .enable      (!soft_rst_n || read_issue || sent_step),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  wic_clkgate u_prefetch_gate (
    .clk         (lnk_clk),
    .enable      (!soft_rst_n || data_valid),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  wic_clkgate u_shift_gate (
    .clk         (lnk_clk),
    .enable      (!soft_rst_n || launch || shift_load),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // Reader

  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      obuf_rd_en <= 1'b0;
    end else begin
      obuf_rd_en <= read_issue;
    end
  end

  always_ff @(posedge read_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      obuf_rd_addr <= '0;
      fetch_last   <= 1'b0;
      read_word    <= '0;
      read_ahead   <= 1'b0;
    end else begin
      if (read_issue) begin
        obuf_rd_addr <= {read_tile[2:0], read_word};
        fetch_last   <= read_issue_last;
        read_word    <= read_issue_last ? 6'd0 : read_word + 6'd1;
      end
      if (read_issue && read_issue_last && !sent_step) begin
        read_ahead <= 1'b1;
      end else if (sent_step && !(read_issue && read_issue_last)) begin
        read_ahead <= 1'b0;
      end
    end
  end

  // Read data, the cycle after the read; word 1 gives the length

  logic [5:0] payload_words;

  assign payload_words = obuf_rd_data[15:10] + {5'd0, |obuf_rd_data[9:8]};

  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      data_valid     <= 1'b0;
      data_last      <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      data_valid <= obuf_rd_en;
      data_last  <= fetch_last;
      if (data_valid) begin
        prefetch_valid <= 1'b1;
      end else if (shift_load) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge prefetch_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      read_last     <= '0;
      read_check    <= 1'b0;
      prefetch      <= '0;
      prefetch_last <= 1'b0;
    end else if (data_valid) begin
      prefetch      <= obuf_rd_data;
      prefetch_last <= data_last;
      if (read_word == 6'd2) begin
        read_last  <= 6'd1 + payload_words;
        read_check <= obuf_rd_data[17];
      end
    end
  end

  // Sender

  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= lnk_ready;
    end
  end

  always_ff @(posedge shift_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      shift       <= '0;
      shift_valid <= 1'b0;
      shift_last  <= 1'b0;
      nibble      <= '0;
    end else begin
      if (launch) begin
        shift  <= {shift[27:0], 4'b0000};
        nibble <= nibble + 3'd1;
      end
      if (shift_load) begin
        shift       <= prefetch;
        shift_valid <= 1'b1;
        shift_last  <= prefetch_last;
      end else if (shift_done) begin
        shift_valid <= 1'b0;
      end
    end
  end

  // Output
  // A link reset reaches the output flops through their D pins, at the edge
  // after the one that the reset follows. Cleared at once, lnk_valid would
  // reach the pin after the pad's setup time, because of the output hold
  // delays, and the formatter could take the nibble launched at that edge
  // while the sent count does not step for it.

  always_ff @(posedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_d     <= '0;
      lnk_valid <= 1'b0;
    end else begin
      lnk_valid <= launch;
      if (launch) begin
        lnk_d <= trailer ? crc[31:28] : shift[31:28];
      end
    end
  end

  // Trailer
  // The CRC is CRC-32/MPEG-2 over every nibble launched from word 0 on. The
  // shift register holds the last payload word through the trailer, so the
  // next word waits in the prefetch register. While the CRC goes out, each
  // update is a plain shift and the register ends at zero.

  function automatic logic [31:0] crc_nibble(logic [31:0] value, logic [3:0] data);
    for (int i = 3; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? CRC_POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  always_ff @(posedge shift_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      trailer <= 1'b0;
      crc     <= '1;
    end else begin
      if (trailer_start) begin
        trailer <= 1'b1;
      end else if (tile_end) begin
        trailer <= 1'b0;
      end
      if (tile_end) begin
        crc <= '1;
      end else if (launch) begin
        crc <= trailer ? {crc[27:0], 4'b0000} : crc_nibble(crc, shift[31:28]);
      end
    end
  end

  // Sent count
  // The tile's last nibble stands on lnk_d for the cycle after its launch,
  // and the formatter takes it at the end of that cycle. The count steps at
  // that same edge, from a flag that is set with the launch. Like the output
  // flops, the flag takes a link reset only through its D pin, so a tile
  // whose last nibble was launched before the reset is taken and counted,
  // and any other tile starts again at word 0. The reader follows the same
  // flag, so that the tile it reads stays the sent count's or the next one.

  logic [3:0] sent_next;

  assign sent_next = sent + 4'd1;

  always_ff @(posedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_step <= 1'b0;
    end else begin
      sent_step <= tile_end;
    end
  end

  always_ff @(posedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_gray <= '0;
    end else if (sent_step) begin
      sent_gray <= sent_next ^ (sent_next >> 1);
    end
  end

endmodule
