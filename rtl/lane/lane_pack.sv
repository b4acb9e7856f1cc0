// Bit packer and payload FIFO: chunks of up to ten bits into 32-bit words

// Each chunk is cut to the bits the budget has left, shifted behind the bits already in
// the word and merged. A full word goes into a three-word FIFO whose head drives cb_data.
// The coder may start a visit only while the FIFO holds at most one word, which covers
// the bits of the visits still in flight whatever the packer's pace.

module lane_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [10:0] limit,
  input  logic        chunk_valid,
  input  logic [9:0]  chunk,
  input  logic [3:0]  chunk_count,
  input  logic        flush,
  output logic        cb_valid,
  output logic [31:0] cb_data,
  input  logic        cb_ready,
  output logic        room,
  output logic        full,
  output logic        ending,
  output logic [10:0] total
);

  // Payload FIFO, head first
  logic [2:0][31:0] payload;
  logic [2:0]       payload_valid;

  // Word being filled, most significant bit first
  logic [41:0] pending;
  logic [4:0]  fill;
  logic [10:0] remaining;
  logic        flush_wait;

  // Cut to the budget
  logic [3:0]  take;
  logic [9:0]  kept;
  logic [41:0] shifted;
  logic [41:0] merged;
  logic [5:0]  sum;
  logic        accept;
  logic        flush_now;
  logic        push;

  assign accept = chunk_valid && !full;
  assign take = (remaining < {7'd0, chunk_count}) ? remaining[3:0] : chunk_count;
  assign kept = chunk & ~(10'h3ff >> take);
  assign shifted = {kept, 32'd0} >> fill;
  assign merged = pending | (accept ? shifted : 42'd0);
  assign sum = {1'b0, fill} + (accept ? {2'b00, take} : 6'd0);
  assign flush_now = flush_wait && !payload_valid[2];
  assign push = (accept && sum[5]) || (flush_now && (fill != 5'd0));

  // Word clock
  logic word_clk;

  wic_clkgate u_word_gate (
    .clk         (clk),
    .enable      (start || accept || flush || flush_now),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= '0;
      fill       <= '0;
      remaining  <= '0;
      total      <= '0;
      full       <= 1'b0;
      flush_wait <= 1'b0;
    end else if (start) begin
      pending    <= '0;
      fill       <= '0;
      remaining  <= limit;
      total      <= '0;
      full       <= 1'b0;
      flush_wait <= 1'b0;
    end else begin
      if (accept) begin
        remaining <= remaining - {7'd0, take};
        total <= total + {7'd0, take};
        full <= (remaining == {7'd0, take});
        if (sum[5]) begin
          pending <= {merged[9:0], 32'd0};
          fill    <= sum[4:0];
        end else begin
          pending <= merged;
          fill    <= sum[4:0];
        end
      end
      if (flush) begin
        flush_wait <= 1'b1;
      end else if (flush_now) begin
        flush_wait <= 1'b0;
        pending    <= '0;
        fill       <= '0;
      end
    end
  end

  // FIFO: pop, then push into the first free place
  logic             pop;
  logic [2:0][31:0] shift_data;
  logic [2:0]       shift_valid;

  assign pop = payload_valid[0] && cb_ready;

  // FIFO clock
  logic payload_clk;

  wic_clkgate u_payload_gate (
    .clk         (clk),
    .enable      (pop || push),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_comb begin
    shift_data[0] = pop ? payload[1] : payload[0];
    shift_data[1] = pop ? payload[2] : payload[1];
    shift_data[2] = payload[2];
    shift_valid[0] = pop ? payload_valid[1] : payload_valid[0];
    shift_valid[1] = pop ? payload_valid[2] : payload_valid[1];
    shift_valid[2] = pop ? 1'b0 : payload_valid[2];
  end

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload       <= '0;
      payload_valid <= '0;
    end else begin
      payload       <= shift_data;
      payload_valid <= shift_valid;
      if (push) begin
        if (!shift_valid[0]) begin
          payload[0]       <= merged[41:10];
          payload_valid[0] <= 1'b1;
        end else if (!shift_valid[1]) begin
          payload[1]       <= merged[41:10];
          payload_valid[1] <= 1'b1;
        end else begin
          payload[2]       <= merged[41:10];
          payload_valid[2] <= 1'b1;
        end
      end
    end
  end

  assign cb_valid = payload_valid[0];
  assign cb_data = payload[0];
  assign room = !payload_valid[1];
  assign ending = !flush_wait && !flush && !payload_valid[1] && (!payload_valid[0] || pop);

endmodule
