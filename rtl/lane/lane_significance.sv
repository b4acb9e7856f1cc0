// Significance tables: highest magnitude bit over D(i) and L(i) for nodes 1 to 15

// Every tile word is read once, bottom up: for node i = 4 to 15 its four child words and
// then its own word, then words 1, 2, 3 and 0. The OR of the magnitudes over each group
// gives a code per node (highest set bit plus one, 0 for none), and the OR over all words
// gives the top plane. Nodes 16 to 63 need no entry, since the coder reads D(i), their own
// word, when it visits them.

module lane_significance (
  input  logic             clk,
  input  logic             rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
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
  logic       valid_1;
  logic       valid_2;
  logic [1:0] kind_1;
  logic [1:0] kind_2;
  logic [3:0] node_1;
  logic [3:0] node_2;

  always_ff @(posedge clk or negedge rst_n) begin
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
      node_1  <= (kind == UPPER) ? {2'b00, mem_address[1:0]} : node;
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
  logic [3:0]  upper_l;

  assign word_or = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];
  assign d_or = child_or | word_or;
  assign parent_next = parent_or | d_or;
  always_comb begin
    case (node_2[1:0])
      2'd1: upper_l = l_code[1];
      2'd2: upper_l = l_code[2];
      default: upper_l = l_code[3];
    endcase
  end

  assign upper_or = smear(upper_l) | word_or;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      child_or  <= '0;
      parent_or <= '0;
      all_or    <= '0;
      d_code    <= '0;
      l_code    <= '0;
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
        case (kind_2)
          CHILD: begin
            child_or <= child_or | word_or;
          end
          NODE: begin
            child_or <= '0;
            d_code[node_2] <= encode(d_or);
            l_code[node_2] <= encode(child_or);
            if (node_2[1:0] == 2'd3) begin
              l_code[node_2[3:2]] <= encode(parent_next);
              parent_or <= '0;
            end else begin
              parent_or <= parent_next;
            end
          end
          UPPER: begin
            d_code[node_2] <= encode(upper_or);
          end
          default: begin
            top_code <= encode(all_or | word_or);
            done     <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
