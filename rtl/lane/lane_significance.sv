// Significance tables: highest magnitude bit over D(i) and L(i) for nodes 1 to 15

// Every tile word is read once, bottom up: for node i = 4 to 15 its four child words and
// then its own word, then words 1, 2, 3 and 0. The OR of the magnitudes over each group
// gives a code per node (highest set bit plus one, 0 for none), which shifts into a table
// in that order, and the OR over all words gives the top plane. Nodes 16 to 63 need no
// entry, since the coder reads D(i), their own word, when it visits them.

module lane_significance (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             done,
  output logic             mem_read,
  output logic [5:0]       mem_address,
  input  logic [3:0][14:0] magnitude,
  output logic [15:1][3:0] d_code,
  output logic [15:1][3:0] l_code,
  output logic [3:0]       top_code
);

  localparam logic [1:0] CHILD = 2'd0;
  localparam logic [1:0] NODE  = 2'd1;
  localparam logic [1:0] UPPER = 2'd2;
  localparam logic [1:0] ROOT  = 2'd3;

  // Read order
  logic       running;
  logic       tail;
  logic [3:0] node;
  logic [2:0] position;
  logic [1:0] kind;

  // Unit clock, from the start to the last group sum
  logic       valid_1;
  logic       valid_2;
  logic       unit_clk;

  wic_clkgate u_unit_gate (
    .clk         (clk),
    .enable      (start || running || valid_1 || valid_2 || done),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      tail     <= 1'b0;
      node     <= '0;
      position <= '0;
    end else if (start) begin
      running  <= 1'b1;
      tail     <= 1'b0;
      node     <= 4'd4;
      position <= '0;
    end else if (running) begin
      if (tail) begin
        position <= position + 3'd1;
        if (position == 3'd3) begin
          running <= 1'b0;
        end
      end else if (position != 3'd4) begin
        position <= position + 3'd1;
      end else begin
        position <= '0;
        node     <= node + 4'd1;
        if (node == 4'd15) begin
          tail <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (tail) begin
      kind = (position == 3'd3) ? ROOT : UPPER;
      mem_address = (position == 3'd3) ? 6'd0 : {4'd0, position[1:0] + 2'd1};
    end else if (position == 3'd4) begin
      kind = NODE;
      mem_address = {2'b00, node};
    end else begin
      kind = CHILD;
      mem_address = {node, position[1:0]};
    end
  end

  assign mem_read = running;

  // Tags follow the read by two cycles
  logic [1:0] kind_1;
  logic [1:0] kind_2;
  logic [1:0] node_1;
  logic [1:0] node_2;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      kind_1  <= '0;
      kind_2  <= '0;
      node_1  <= '0;
      node_2  <= '0;
    end else begin
      valid_1 <= running;
      valid_2 <= valid_1;
      kind_1  <= kind;
      kind_2  <= kind_1;
      node_1  <= node[1:0];
      node_2  <= node_1;
    end
  end

  function automatic logic [3:0] encode(input logic [14:0] bits);
    logic [3:0] code;
    code = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (bits[b]) begin
        code = 4'(b + 1);
      end
    end
    return code;
  endfunction

  function automatic logic [14:0] smear(input logic [3:0] code);
    return 15'((16'd1 << code) - 16'd1);
  endfunction

  // Group sums
  logic [14:0] word_or;
  logic [14:0] child_or;
  logic [14:0] parent_or;
  logic [14:0] all_or;
  logic [14:0] d_or;
  logic [14:0] parent_next;
  logic [14:0] upper_or;
  logic        node_event;
  logic        upper_event;
  logic        parent_event;

  assign word_or = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];
  assign d_or = child_or | word_or;
  assign parent_next = parent_or | d_or;
  assign node_event = valid_2 && (kind_2 == NODE);
  assign upper_event = valid_2 && (kind_2 == UPPER);
  assign parent_event = node_event && (node_2[1:0] == 2'd3);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      child_or  <= '0;
      parent_or <= '0;
      all_or    <= '0;
      top_code  <= '0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        child_or  <= '0;
        parent_or <= '0;
        all_or    <= '0;
      end else if (valid_2) begin
        all_or <= all_or | word_or;
        if (kind_2 == CHILD) begin
          child_or <= child_or | word_or;
        end
        if (node_event) begin
          child_or <= '0;
          parent_or <= parent_event ? 15'd0 : parent_next;
        end
        if (kind_2 == ROOT) begin
          top_code <= encode(all_or | word_or);
          done     <= 1'b1;
        end
      end
    end
  end

  // Code tables, shifted in visiting order, each behind its own clock gate. D codes
  // arrive for nodes 4 to 15 and then 1 to 3. L codes of nodes 4 to 15 have a table of
  // their own, and those of nodes 1 to 3 a ring of three that turns once more per node
  // as words 1 to 3 come by, so its head is always the L code the node needs.
  logic [14:0][3:0] d_table;
  logic [11:0][3:0] l_table;
  logic [2:0][3:0]  l_upper;
  logic             d_clk;
  logic             l_clk;
  logic             upper_clk;

  assign upper_or = smear(l_upper[0]) | word_or;

  wic_clkgate u_d_gate (
    .clk         (clk),
    .enable      (node_event || upper_event),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  wic_clkgate u_l_gate (
    .clk         (clk),
    .enable      (node_event),
    .test_enable (scan_en),
    .gated_clk   (l_clk)
  );

  wic_clkgate u_upper_gate (
    .clk         (clk),
    .enable      (parent_event || upper_event),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge d_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_table <= '0;
    end else begin
      d_table <= {upper_event ? encode(upper_or) : encode(d_or), d_table[14:1]};
    end
  end

  always_ff @(posedge l_clk or negedge rst_n) begin
    if (!rst_n) begin
      l_table <= '0;
    end else begin
      l_table <= {encode(child_or), l_table[11:1]};
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      l_upper <= '0;
    end else begin
      l_upper <= {upper_event ? l_upper[0] : encode(parent_next), l_upper[2:1]};
    end
  end

  always_comb begin
    for (int i = 4; i < 16; i++) begin
      d_code[i] = d_table[i - 4];
      l_code[i] = l_table[i - 4];
    end
    for (int p = 1; p < 4; p++) begin
      d_code[p] = d_table[11 + p];
      l_code[p] = l_upper[p - 1];
    end
  end

endmodule
