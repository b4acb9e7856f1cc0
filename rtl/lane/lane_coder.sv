// Set-partitioning coder: LIP, LIS and refinement passes over flag tables

// The issue stage picks the next table entry in use and reads its word, and in the LIS
// pass it applies the node's change at once from the per-plane significance vectors, so
// the next search already sees new children. The SRAM read follows from a register, and
// two cycles after it the word's magnitudes give the visit's bits, up to ten, packed most
// significant first. LIP and LSP are not stored:
// a word's four coefficients join the lists together, and from then on a coefficient's
// list at plane n follows from its magnitude, so one flag per word stands for both.

module lane_coder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [3:0]       top_plane,
  input  logic [15:1][3:0] d_code,
  input  logic [15:1][3:0] l_code,
  output logic             mem_read,
  output logic [5:0]       mem_address,
  input  logic [63:0]      read_data,
  input  logic             room,
  input  logic             full,
  output logic             chunk_valid,
  output logic [9:0]       chunk,
  output logic [3:0]       chunk_count,
  output logic             done
);

  localparam logic [1:0] PASS_LIP = 2'd0;
  localparam logic [1:0] PASS_LIS = 2'd1;
  localparam logic [1:0] PASS_REF = 2'd2;

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] INIT   = 3'd1;
  localparam logic [2:0] PLANE  = 3'd2;
  localparam logic [2:0] RUN    = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic [2:0] state;
  logic [1:0] pass;
  logic [3:0] plane;

  // Coding clock. The visit pipeline stops with it, so its fields keep old values while
  // idle, which nothing reads without their valid bits.
  logic code_clk;

  wic_clkgate u_code_gate (
    .clk         (clk),
    .enable      (start || (state != IDLE) || done),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // Tables: words in the lists, LIS type A and B
  logic [63:0] listed;
  logic [63:1] lis_a;
  logic [15:1] lis_b;

  // Per-plane significance of the node sets and magnitude masks
  logic [15:1] d_significant;
  logic [15:1] l_significant;
  logic [14:0] mask_n;
  logic [14:0] mask_above;
  logic [14:0] bit_n;

  // Find next: the lowest entry in use above the places already passed in this pass.
  // The one-hot choice drives the table updates directly, and the binary index only the
  // SRAM and the pipeline.
  logic [63:0] passed;
  logic [63:0] candidates;
  logic [63:0] search;
  logic [63:0] spread;
  logic [63:0] below;
  logic [63:0] chosen;
  logic        found;
  logic [5:0]  index;

  assign candidates = (pass == PASS_LIS) ? {lis_a[63:16], lis_a[15:1] | lis_b, 1'b0} : listed;
  assign search = candidates & ~passed;

  always_comb begin
    spread = search;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      spread = spread | (spread << shift);
    end
  end

  assign below = {spread[62:0], 1'b0};
  assign chosen = search & ~below;
  assign found = spread[63];

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      index[b] = 1'b0;
      for (int w = 0; w < 64; w++) begin
        if (((w >> b) & 1) == 1) begin
          index[b] = index[b] | chosen[w];
        end
      end
    end
  end

  logic issue;
  logic pass_over;

  assign issue = (state == RUN) && found && room && !full;
  assign pass_over = (state == RUN) && !found && !full;

  // LIS type change and split at issue, decided for every node ahead of the choice
  logic [15:1] split;
  logic [15:1] to_b;
  logic [15:1] hit;

  logic        lis_turn;
  logic [15:1] low_search;
  logic [15:1] low_chosen;

  assign split = (lis_a[15:1] & d_significant & l_significant) | (lis_b & l_significant);
  assign to_b = lis_a[15:1] & d_significant & ~l_significant;

  // Nodes 1 to 15 need only the low sixteen entries, which keeps the split path short
  assign lis_turn = (state == RUN) && (pass == PASS_LIS) && room && !full;
  assign low_search = (lis_a[15:1] | lis_b) & ~passed[15:1];

  always_comb begin
    for (int i = 1; i < 16; i++) begin
      low_chosen[i] = low_search[i] && !(|({low_search, 1'b0} & ((16'd1 << i) - 16'd1)));
    end
  end

  assign hit = lis_turn ? low_chosen : 15'd0;

  logic node_low;
  logic node_a;
  logic node_d;
  logic node_l;

  assign node_low = |chosen[15:0];
  assign node_a = !(|(chosen[15:1] & lis_b));
  assign node_d = |(chosen[15:1] & d_significant);
  assign node_l = |(chosen[15:1] & l_significant);

  // Visit pipeline: stage 1 reads the SRAM, stage 2 waits for the word, stage 3 codes it
  logic       valid_1;
  logic [1:0] pass_1;
  logic [5:0] index_1;
  logic       a_1;
  logic       low_1;
  logic       d_1;
  logic       l_1;
  logic       valid_2;
  logic [1:0] pass_2;
  logic [5:0] index_2;
  logic       a_2;
  logic       low_2;
  logic       d_2;
  logic       l_2;
  logic       valid_3;
  logic [1:0] pass_3;
  logic [5:0] index_3;
  logic       a_3;
  logic       low_3;
  logic       d_3;
  logic       l_3;

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      pass_1  <= '0;
      index_1 <= '0;
      a_1     <= 1'b0;
      low_1   <= 1'b0;
      d_1     <= 1'b0;
      l_1     <= 1'b0;
      valid_2 <= 1'b0;
      pass_2  <= '0;
      index_2 <= '0;
      a_2     <= 1'b0;
      low_2   <= 1'b0;
      d_2     <= 1'b0;
      l_2     <= 1'b0;
      valid_3 <= 1'b0;
      pass_3  <= '0;
      index_3 <= '0;
      a_3     <= 1'b0;
      low_3   <= 1'b0;
      d_3     <= 1'b0;
      l_3     <= 1'b0;
    end else begin
      valid_1 <= issue;
      pass_1  <= pass;
      index_1 <= index;
      a_1     <= node_a;
      low_1   <= node_low;
      d_1     <= node_d;
      l_1     <= node_l;
      valid_2 <= valid_1;
      pass_2  <= pass_1;
      index_2 <= index_1;
      a_2     <= a_1;
      low_2   <= low_1;
      d_2     <= d_1;
      l_2     <= l_1;
      valid_3 <= valid_2;
      pass_3  <= pass_2;
      index_3 <= index_2;
      a_3     <= a_2;
      low_3   <= low_2;
      d_3     <= d_2;
      l_3     <= l_2;
    end
  end

  // A node of the low sixteen that is of type B, or whose S(D) is 0, codes from the tables
  // alone, so its word is not read
  assign mem_read = valid_1 && !((pass_1 == PASS_LIS) && low_1 && (!a_1 || !d_1));
  assign mem_address = index_1;

  // Stage 3: coefficient facts from the sign-magnitude word
  logic [3:0] sign;
  logic [3:0] significant;
  logic [3:0] above;
  logic [3:0] plane_bit;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sign[k] = read_data[16*k + 15];
      significant[k] = |(read_data[16*k +: 15] & mask_n);
      above[k] = |(read_data[16*k +: 15] & mask_above);
      plane_bit[k] = |(read_data[16*k +: 15] & bit_n);
    end
  end

  logic       lis_pass_3;
  logic       ref_pass_3;
  logic       set_d;
  logic       coded_children;
  logic [3:0] enable;
  logic [9:0] slot_bit;
  logic [9:0] slot_valid;

  assign lis_pass_3 = (pass_3 == PASS_LIS);
  assign ref_pass_3 = (pass_3 == PASS_REF);
  // Nodes 16 to 63 take S(D) from their own word
  assign set_d = low_3 ? d_3 : |significant;
  assign coded_children = lis_pass_3 && a_3 && set_d;
  assign enable = (pass_3 == PASS_LIP) ? ~above : {4{coded_children}};

  // Slots: S(D), four of (S(j), sign), S(L)
  always_comb begin
    slot_bit[9] = set_d;
    slot_valid[9] = lis_pass_3 && a_3;
    for (int k = 0; k < 4; k++) begin
      slot_bit[8 - 2*k] = ref_pass_3 ? plane_bit[k] : significant[k];
      slot_valid[8 - 2*k] = ref_pass_3 ? above[k] : enable[k];
      slot_bit[7 - 2*k] = sign[k];
      slot_valid[7 - 2*k] = !ref_pass_3 && enable[k] && significant[k];
    end
    slot_bit[0] = l_3;
    slot_valid[0] = lis_pass_3 && low_3 && (!a_3 || d_3);
  end

  // Pack the valid slots to the top of the chunk
  logic [9:0] packed_bits;
  logic [3:0] packed_count;

  always_comb begin
    packed_bits = '0;
    packed_count = '0;
    for (int t = 9; t >= 0; t--) begin
      if (slot_valid[t]) begin
        packed_bits[4'd9 - packed_count] = slot_bit[t];
        packed_count = packed_count + 4'd1;
      end
    end
  end

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      chunk       <= '0;
      chunk_count <= '0;
    end else begin
      chunk_valid <= valid_3;
      chunk       <= packed_bits;
      chunk_count <= packed_count;
    end
  end

  // A split node's children join the lists
  logic list_clk;

  wic_clkgate u_list_gate (
    .clk         (clk),
    .enable      ((state == INIT) || (valid_3 && coded_children)),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      listed <= '0;
    end else if (state == INIT) begin
      listed <= 64'd1;
    end else if (valid_3 && coded_children) begin
      listed[index_3] <= 1'b1;
    end
  end

  // LIS table: splits at issue, nodes 16 to 63 leave at stage 2
  logic hi_clear;
  logic set_hit;
  logic set_clk;

  assign hi_clear = valid_3 && coded_children && !low_3;
  assign set_hit = |(hit & (split | to_b));

  wic_clkgate u_set_gate (
    .clk         (clk),
    .enable      ((state == INIT) || set_hit || hi_clear),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      lis_a <= '0;
      lis_b <= '0;
    end else if (state == INIT) begin
      lis_a <= 63'h0000_0000_0000_0007;
      lis_b <= '0;
    end else begin
      for (int i = 1; i < 16; i++) begin
        if (hit[i] && (split[i] || to_b[i])) begin
          lis_a[i] <= 1'b0;
        end
        if (hit[i] && to_b[i]) begin
          lis_b[i] <= 1'b1;
        end
        if (hit[i] && split[i]) begin
          lis_b[i] <= 1'b0;
        end
      end
      for (int i = 16; i < 64; i++) begin
        if (hi_clear && (index_3 == 6'(i))) begin
          lis_a[i] <= 1'b0;
        end
      end
      for (int i = 4; i < 64; i++) begin
        if (hit[i / 4] && split[i / 4]) begin
          lis_a[i] <= 1'b1;
        end
      end
    end
  end

  // A plane starts once the visits before stage 3 are gone, so that the last one codes
  // with the old plane's masks and every table update lands before the first search
  logic plane_ready;

  assign plane_ready = (state == PLANE) && !valid_1 && !valid_2;

  // Plane masks and node significance, set as a plane starts
  logic plane_clk;

  wic_clkgate u_plane_gate (
    .clk         (clk),
    .enable      (plane_ready),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_significant <= '0;
      l_significant <= '0;
      mask_n        <= '0;
      mask_above    <= '0;
      bit_n         <= '0;
    end else if (plane_ready) begin
      for (int i = 1; i < 16; i++) begin
        d_significant[i] <= (d_code[i] > plane);
        l_significant[i] <= (l_code[i] > plane);
      end
      for (int b = 0; b < 15; b++) begin
        mask_n[b]     <= (4'(b) >= plane);
        mask_above[b] <= (4'(b) > plane);
        bit_n[b]      <= (4'(b) == plane);
      end
    end
  end

  // Pass and plane sequence
  logic pipe_empty;

  assign pipe_empty = !valid_1 && !valid_2 && !valid_3 && !chunk_valid;

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      pass   <= PASS_LIP;
      plane  <= '0;
      passed <= '0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= INIT;
          end
        end
        INIT: begin
          plane <= top_plane;
          state <= PLANE;
        end
        PLANE: begin
          if (plane_ready) begin
            pass   <= PASS_LIP;
            passed <= '0;
            state  <= RUN;
          end
        end
        RUN: begin
          if (full) begin
            state <= FINISH;
          end else if (issue) begin
            passed <= ~below;
          end else if (pass_over) begin
            passed <= '0;
            if (pass == PASS_LIP) begin
              pass <= PASS_LIS;
            end else if (pass == PASS_LIS) begin
              pass <= PASS_REF;
            end else if (plane == 4'd0) begin
              state <= FINISH;
            end else begin
              plane <= plane - 4'd1;
              state <= PLANE;
            end
          end
        end
        FINISH: begin
          if (pipe_empty) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
