// Three-level 9/7 wavelet on the tile in place, one line pair at a time

// Each pass reads the S/2 words of a row pair or column pair into a two-line buffer, last
// word first, runs the four lifting steps with one unit per line and writes the pair back
// in Mallat order. Predict steps sweep downward and update steps upward, so each step
// needs one new neighbour a cycle and one bubble between steps covers the two-cycle
// arithmetic. A pass takes 4H + 7 cycles for H = S/2, all from a fixed schedule on its
// cycle count. Words that no later level touches are written in sign-magnitude form for
// the coder.

module lane_wavelet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        mem_read,
  output logic        mem_write,
  output logic [5:0]  mem_address,
  output logic [63:0] mem_write_data,
  input  logic [63:0] mem_read_data
);

  // Sequencer state
  logic       active;
  logic [1:0] level;
  logic       column;
  logic [2:0] pair;
  logic [5:0] count;

  logic [3:0] half;
  logic [5:0] write_base;
  logic [5:0] offset;
  logic       pass_end;
  logic       last_pair;

  assign half = 4'd8 >> level;
  assign write_base = {1'b0, half, 1'b0} + 6'd7;
  assign offset = count - write_base;
  assign pass_end = active && (count >= write_base) && (offset == {1'b0, half, 1'b1} - 6'd2);
  assign last_pair = ({1'b0, pair} == half - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      level  <= '0;
      column <= 1'b0;
      pair   <= '0;
      count  <= '0;
      done   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        level  <= '0;
        column <= 1'b0;
        pair   <= '0;
        count  <= '0;
      end else if (pass_end) begin
        count <= '0;
        if (!last_pair) begin
          pair <= pair + 3'd1;
        end else begin
          pair <= '0;
          if (!column) begin
            column <= 1'b1;
          end else if (level == 2'd2) begin
            active <= 1'b0;
            done   <= 1'b1;
          end else begin
            column <= 1'b0;
            level  <= level + 2'd1;
          end
        end
      end else if (active) begin
        count <= count + 6'd1;
      end
    end
  end

  // Reads, last word of the pair first
  logic       read_now;
  logic [2:0] read_word;
  logic       load_q;
  logic [2:0] load_entry;

  assign read_now = active && (count < {2'b0, half});
  assign read_word = half[2:0] - 3'd1 - count[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q     <= 1'b0;
      load_entry <= '0;
    end else begin
      load_q     <= read_now;
      load_entry <= read_word;
    end
  end

  // Lifting sweeps: step k, op i at count 2 + k(H+1) + i; i = H is the bubble
  logic       lift_run;
  logic [1:0] lift_step;
  logic [3:0] lift_op;
  logic       lift_issue;
  logic       lift_predict;
  logic [2:0] lift_index;
  logic       lift_first;

  assign lift_issue = lift_run && (lift_op != half);
  assign lift_predict = !lift_step[0];
  assign lift_index = lift_predict ? (half[2:0] - 3'd1 - lift_op[2:0]) : lift_op[2:0];
  assign lift_first = (lift_op == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_run  <= 1'b0;
      lift_step <= '0;
      lift_op   <= '0;
    end else if (active && (count == 6'd2)) begin
      lift_run  <= 1'b1;
      lift_step <= '0;
      lift_op   <= 4'd1;
    end else if (lift_run) begin
      if (lift_op != half) begin
        lift_op <= lift_op + 4'd1;
      end else if (lift_step == 2'd3) begin
        lift_run <= 1'b0;
      end else begin
        lift_step <= lift_step + 2'd1;
        lift_op   <= '0;
      end
    end
  end

  // The sweep starts on the cycle count reaches 2
  logic       sweep_issue;
  logic [1:0] sweep_step;
  logic [2:0] sweep_index;
  logic       sweep_first;
  logic       sweep_predict;

  assign sweep_issue = (active && (count == 6'd2)) || lift_issue;
  assign sweep_step = lift_run ? lift_step : 2'd0;
  assign sweep_predict = !sweep_step[0];
  assign sweep_index = lift_run ? lift_index : (half[2:0] - 3'd1);
  assign sweep_first = lift_run ? lift_first : 1'b1;

  // Line buffer: entry n holds s[n] and d[n] of both lines
  logic [7:0][15:0] s_a;
  logic [7:0][15:0] d_a;
  logic [7:0][15:0] s_b;
  logic [7:0][15:0] d_b;

  logic [15:0] fresh_a;
  logic [15:0] fresh_b;
  logic [15:0] base_a;
  logic [15:0] base_b;
  logic [15:0] result_a;
  logic [15:0] result_b;

  assign fresh_a = sweep_predict ? s_a[sweep_index] : d_a[sweep_index];
  assign fresh_b = sweep_predict ? s_b[sweep_index] : d_b[sweep_index];
  assign base_a = sweep_predict ? d_a[sweep_index] : s_a[sweep_index];
  assign base_b = sweep_predict ? d_b[sweep_index] : s_b[sweep_index];

  lane_lift u_lift_a (
    .clk    (clk),
    .rst_n  (rst_n),
    .issue  (sweep_issue),
    .first  (sweep_first),
    .step   (sweep_step),
    .fresh  (fresh_a),
    .base   (base_a),
    .result (result_a)
  );

  lane_lift u_lift_b (
    .clk    (clk),
    .rst_n  (rst_n),
    .issue  (sweep_issue),
    .first  (sweep_first),
    .step   (sweep_step),
    .fresh  (fresh_b),
    .base   (base_b),
    .result (result_b)
  );

  logic       result_valid;
  logic       result_predict;
  logic [2:0] result_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_predict <= 1'b0;
      result_index   <= '0;
    end else begin
      result_valid   <= sweep_issue;
      result_predict <= sweep_predict;
      result_index   <= sweep_index;
    end
  end

  // Word slots to line samples: rows pair slots 0-1 and 2-3, columns 0-2 and 1-3
  logic [15:0] load_s_a;
  logic [15:0] load_d_a;
  logic [15:0] load_s_b;
  logic [15:0] load_d_b;

  assign load_s_a = mem_read_data[15:0];
  assign load_d_a = column ? mem_read_data[47:32] : mem_read_data[31:16];
  assign load_s_b = column ? mem_read_data[31:16] : mem_read_data[47:32];
  assign load_d_b = mem_read_data[63:48];

  // Buffer entries, each half behind its own clock gate
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic load_hit;
    logic s_write;
    logic d_write;
    logic s_clk;
    logic d_clk;
    logic [15:0] s_a_q;
    logic [15:0] d_a_q;
    logic [15:0] s_b_q;
    logic [15:0] d_b_q;

    assign load_hit = load_q && (load_entry == e);
    assign s_write = load_hit || (result_valid && !result_predict && (result_index == e));
    assign d_write = load_hit || (result_valid && result_predict && (result_index == e));

    wic_clkgate u_s_gate (
      .clk         (clk),
      .enable      (s_write),
      .test_enable (scan_en),
      .gated_clk   (s_clk)
    );

    wic_clkgate u_d_gate (
      .clk         (clk),
      .enable      (d_write),
      .test_enable (scan_en),
      .gated_clk   (d_clk)
    );

    always_ff @(posedge s_clk or negedge rst_n) begin
      if (!rst_n) begin
        s_a_q <= '0;
        s_b_q <= '0;
      end else begin
        s_a_q <= load_hit ? load_s_a : result_a;
        s_b_q <= load_hit ? load_s_b : result_b;
      end
    end

    always_ff @(posedge d_clk or negedge rst_n) begin
      if (!rst_n) begin
        d_a_q <= '0;
        d_b_q <= '0;
      end else begin
        d_a_q <= load_hit ? load_d_a : result_a;
        d_b_q <= load_hit ? load_d_b : result_b;
      end
    end

    assign s_a[e] = s_a_q;
    assign d_a[e] = d_a_q;
    assign s_b[e] = s_b_q;
    assign d_b[e] = d_b_q;
  end

  // Write-back: d words from offset 0 every other cycle, s words from offset H + 1
  logic       write_window;
  logic       write_d;
  logic       write_s;
  logic [2:0] out_pair;
  logic [2:0] out_word;

  assign write_window = active && (count >= write_base);
  assign write_d = write_window && (offset < {2'b0, half}) && !offset[0];
  assign write_s = write_window && (offset > {2'b0, half}) && offset[0];
  assign out_pair = write_d ? (half[3:1] - 3'd1 - offset[3:1]) : ((offset[3:1] - half[3:1]) & 3'b011);
  assign out_word = write_d ? (half[2:0] - 3'd1 - offset[3:1]) : out_pair;

  logic [15:0] out_a0;
  logic [15:0] out_a1;
  logic [15:0] out_b0;
  logic [15:0] out_b1;
  logic [2:0]  even_entry;
  logic [2:0]  odd_entry;

  assign even_entry = {out_pair[1:0], 1'b0};
  assign odd_entry = {out_pair[1:0], 1'b1};
  assign out_a0 = write_d ? d_a[even_entry] : s_a[even_entry];
  assign out_a1 = write_d ? d_a[odd_entry] : s_a[odd_entry];
  assign out_b0 = write_d ? d_b[even_entry] : s_b[even_entry];
  assign out_b1 = write_d ? d_b[odd_entry] : s_b[odd_entry];

  // Tile address {y3 x3 y2 x2 y1 x1} from the pair and the word within the line
  logic [2:0] access_word;
  logic [2:0] line_y;
  logic [2:0] line_x;

  assign access_word = read_now ? read_word : out_word;
  assign line_y = column ? access_word : pair;
  assign line_x = column ? pair : access_word;
  assign mem_address = {line_y[2], line_x[2], line_y[1], line_x[1], line_y[0], line_x[0]};

  // Words that no later level reads leave in sign-magnitude form
  logic        final_word;
  logic [63:0] out_word_data;

  always_comb begin
    case (level)
      2'd0: final_word = column && (mem_address[5:4] != 2'b00);
      2'd1: final_word = column && (mem_address[5:2] != 4'b0000);
      default: final_word = column;
    endcase
  end

  function automatic logic [15:0] sign_magnitude(input logic [15:0] value);
    logic [14:0] negated;
    negated = ~value[14:0] + 15'd1;
    return value[15] ? {1'b1, negated} : value;
  endfunction

  assign out_word_data = column ? {out_b1, out_a1, out_b0, out_a0} : {out_b1, out_b0, out_a1, out_a0};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mem_write_data[16*k +: 16] = final_word ? sign_magnitude(out_word_data[16*k +: 16]) : out_word_data[16*k +: 16];
    end
  end

  assign mem_read = read_now;
  assign mem_write = write_d || write_s;

endmodule
