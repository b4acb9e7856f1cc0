// Link transmitter: sends the published tiles as nibbles on lnk_clk.
// A reader fetches the words of the tile at the sent count (or of the next
// one) from port B of the output memory into a one-word prefetch register,
// and a shift register sends each word as eight nibbles, most significant
// first, whenever lnk_ready was high at the previous edge. The tile length
// comes from header word 1. A link reset clears the reader and the sender
// but keeps the sent count, so the tile in progress starts again at word 0.

module lnk_tx (
  input  logic        lnk_clk,
  input  logic        rst_n,
  input  logic        soft_rst_n,

  input  logic [3:0]  published_gray,
  output logic [3:0]  sent_gray,

  output logic        obuf_rd_en,
  output logic [8:0]  obuf_rd_addr,
  input  logic [31:0] obuf_rd_data,

  input  logic        lnk_ready,
  output logic [3:0]  lnk_d,
  output logic        lnk_valid
);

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

  assign read_tile       = sent + {3'b000, read_ahead};
  assign read_issue      = read_tile != published && !obuf_rd_en && !data_valid && !prefetch_valid;
  assign read_issue_last = read_word >= 6'd2 && read_word >= read_last;

  assign launch   = ready_q && shift_valid;
  assign word_end = launch && nibble == 3'd7;
  assign tile_end = word_end && shift_last;

  // Reader

  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      obuf_rd_en   <= 1'b0;
      obuf_rd_addr <= '0;
      fetch_last   <= 1'b0;
      read_word    <= '0;
      read_ahead   <= 1'b0;
    end else begin
      obuf_rd_en <= read_issue;
      if (read_issue) begin
        obuf_rd_addr <= {read_tile[2:0], read_word};
        fetch_last   <= read_issue_last;
        read_word    <= read_issue_last ? 6'd0 : read_word + 6'd1;
      end
      if (read_issue && read_issue_last && !tile_end) begin
        read_ahead <= 1'b1;
      end else if (tile_end && !(read_issue && read_issue_last)) begin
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
      read_last      <= '0;
      prefetch       <= '0;
      prefetch_valid <= 1'b0;
      prefetch_last  <= 1'b0;
    end else begin
      data_valid <= obuf_rd_en;
      data_last  <= fetch_last;
      if (data_valid) begin
        prefetch      <= obuf_rd_data;
        prefetch_last <= data_last;
        if (read_word == 6'd2) begin
          read_last <= 6'd1 + payload_words;
        end
      end
      if (data_valid) begin
        prefetch_valid <= 1'b1;
      end else if (prefetch_valid && (!shift_valid || word_end)) begin
        prefetch_valid <= 1'b0;
      end
    end
  end

  // Sender

  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
    if (!soft_rst_n) begin
      ready_q     <= 1'b0;
      shift       <= '0;
      shift_valid <= 1'b0;
      shift_last  <= 1'b0;
      nibble      <= '0;
      lnk_d       <= '0;
      lnk_valid   <= 1'b0;
    end else begin
      ready_q   <= lnk_ready;
      lnk_valid <= launch;
      if (launch) begin
        lnk_d  <= shift[31:28];
        shift  <= {shift[27:0], 4'b0000};
        nibble <= nibble + 3'd1;
      end
      if (prefetch_valid && (!shift_valid || word_end)) begin
        shift       <= prefetch;
        shift_valid <= 1'b1;
        shift_last  <= prefetch_last;
      end else if (word_end) begin
        shift_valid <= 1'b0;
      end
    end
  end

  // Sent count
  // It is kept in Gray code so that a link reset arriving in the cycle of a
  // step leaves it either stepped or not, never a mix of both.

  logic [3:0] sent_next;

  assign sent_next = sent + 4'd1;

  always_ff @(posedge lnk_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_gray <= '0;
    end else if (tile_end) begin
      sent_gray <= sent_next ^ (sent_next >> 1);
    end
  end

endmodule
