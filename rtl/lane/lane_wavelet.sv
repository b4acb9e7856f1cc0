// Three-level 9/7 wavelet on the tile in place, one line pair at a time

// A pass reads the words of a row or column pair into a ring that turns one place a
// cycle, each entry holding s[n] and d[n] of both lines. The lifting units take the entry
// in place 1 with its neighbours in places 0 and 2, and their results enter the entry as
// it moves on to place 3, so the four steps follow one turn apart. The last turn writes
// the d and s words back from fixed places in Mallat order, in sign-magnitude form where
// no later level reads them.

module lane_wavelet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  input  logic        row_push,
  input  logic        row_pop,
  input  logic [47:0] row_in,
  output logic [47:0] row_out,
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

  // Line half H = S/2 and ring length L = max(H, 4); the two entries of level 3 turn in a
  // ring of four to keep the spacing that the lifting latency needs
  logic [3:0] half;
  logic       ring8;
  logic [5:0] write_base;
  logic [5:0] offset;
  logic       write_window;
  logic       pass_end;
  logic       last_pair;

  assign half = 4'd8 >> level;
  assign ring8 = (level == 2'd0);
  assign write_base = ring8 ? 6'd29 : 6'd17;
  assign offset = count - write_base;
  assign write_window = active && (count >= write_base);
  assign pass_end = write_window && (offset == {2'b00, half} - 6'd1);
  assign last_pair = ({1'b0, pair} == half - 4'd1);

  // Control clock, while a level runs and its lifting drains
  logic load_q;
  logic lift_run;
  logic lift_issue;
  logic inject;
  logic control_clk;

  wic_clkgate u_control_gate (
    .clk         (clk),
    .enable      (start || active || load_q || lift_run || lift_issue || inject || done),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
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

  // Reads in word order; a word enters place 0 the cycle after its read
  logic read_now;

  assign read_now = active && (count < {2'b00, half});

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= read_now;
    end
  end

  // Lifting: step k meets element n in place 1 at count n + 3 + kL. The flags that steer
  // the operands are registered ahead, so the issue stage starts from flops.
  logic [1:0] lift_step;
  logic [2:0] lift_element;
  logic       lift_predict;
  logic       lift_first;
  logic       lift_last;
  logic       run_next;
  logic [1:0] step_next;
  logic [2:0] element_next;

  always_comb begin
    run_next = lift_run;
    step_next = lift_step;
    element_next = lift_element;
    if (active && (count == 6'd2)) begin
      run_next = 1'b1;
      step_next = '0;
      element_next = '0;
    end else if (lift_run) begin
      if (lift_element != (ring8 ? 3'd7 : 3'd3)) begin
        element_next = lift_element + 3'd1;
      end else begin
        element_next = '0;
        step_next = lift_step + 2'd1;
        if (lift_step == 2'd3) begin
          run_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_run     <= 1'b0;
      lift_step    <= '0;
      lift_element <= '0;
      lift_issue   <= 1'b0;
      lift_predict <= 1'b0;
      lift_first   <= 1'b0;
      lift_last    <= 1'b0;
    end else begin
      lift_run     <= run_next;
      lift_step    <= step_next;
      lift_element <= element_next;
      lift_issue   <= run_next && ({1'b0, element_next} < half);
      lift_predict <= !step_next[0];
      lift_first   <= (element_next == 3'd0);
      lift_last    <= ({1'b0, element_next} == half - 4'd1);
    end
  end

  // Ring places, each entry s[n] and d[n] of both lines. The d values take 17 bits,
  // since d after the first predict step can pass 16 bits before the second brings it
  // back. While the wavelet is idle the loader pushes its even row words into place 0
  // and takes them from place 3.
  typedef struct packed {
    logic [16:0] d_b;
    logic [15:0] s_b;
    logic [16:0] d_a;
    logic [15:0] s_a;
  } entry_t;

  entry_t [7:0] place;
  entry_t [3:0] low_place;
  entry_t [3:0] high_place;
  entry_t       place0_next;
  entry_t       place3_next;
  entry_t       load_entry;
  logic         inject_predict;
  logic [16:0]  result_a;
  logic [16:0]  result_b;

  function automatic logic [16:0] widen(input logic [15:0] value);
    return {value[15], value};
  endfunction

  // Word slots to line samples: rows pair slots 0-1 and 2-3, columns 0-2 and 1-3
  always_comb begin
    load_entry.s_a = mem_read_data[15:0];
    load_entry.d_a = widen(column ? mem_read_data[47:32] : mem_read_data[31:16]);
    load_entry.s_b = column ? mem_read_data[31:16] : mem_read_data[47:32];
    load_entry.d_b = widen(mem_read_data[63:48]);
  end

  always_comb begin
    if (load_q) begin
      place0_next = load_entry;
    end else if (ring8) begin
      place0_next = place[7];
    end else begin
      place0_next = place[3];
    end
    if (row_push) begin
      place0_next[47:0] = row_in;
    end
  end

  always_comb begin
    place3_next = place[2];
    if (inject && inject_predict) begin
      place3_next.d_a = result_a;
      place3_next.d_b = result_b;
    end
    if (inject && !inject_predict) begin
      place3_next.s_a = result_a[15:0];
      place3_next.s_b = result_b[15:0];
    end
  end

  logic low_clk;
  logic high_clk;

  wic_clkgate u_low_gate (
    .clk         (clk),
    .enable      (active || row_push || row_pop),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  // Places 4 to 7 hold only the last pass's entries until the first word of a pass reaches
  // place 4, which it does at the edge of count 5, so their clock starts there
  wic_clkgate u_high_gate (
    .clk         (clk),
    .enable      (active && ring8 && (count >= 6'd5)),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_place <= '0;
    end else begin
      low_place <= {place3_next, place[1], place[0], place0_next};
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_place <= '0;
    end else begin
      high_place <= {place[6], place[5], place[4], place[3]};
    end
  end

  assign place = {high_place, low_place};
  assign row_out = place[3][47:0];

  // Lifting units, one per line
  logic [16:0] fresh_a;
  logic [16:0] fresh_b;
  logic [16:0] base_a;
  logic [16:0] base_b;
  logic [16:0] neighbour_a;
  logic [16:0] neighbour_b;

  assign fresh_a = lift_predict ? widen(place[1].s_a) : place[1].d_a;
  assign fresh_b = lift_predict ? widen(place[1].s_b) : place[1].d_b;
  assign base_a = lift_predict ? place[1].d_a : widen(place[1].s_a);
  assign base_b = lift_predict ? place[1].d_b : widen(place[1].s_b);

  always_comb begin
    if (lift_predict) begin
      neighbour_a = lift_last ? fresh_a : widen(place[0].s_a);
      neighbour_b = lift_last ? fresh_b : widen(place[0].s_b);
    end else begin
      neighbour_a = lift_first ? fresh_a : place[2].d_a;
      neighbour_b = lift_first ? fresh_b : place[2].d_b;
    end
  end

  lane_lift u_lift_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (lift_issue),
    .step      (lift_step),
    .fresh     (fresh_a),
    .neighbour (neighbour_a),
    .base      (base_a),
    .result    (result_a)
  );

  lane_lift u_lift_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .issue     (lift_issue),
    .step      (lift_step),
    .fresh     (fresh_b),
    .neighbour (neighbour_b),
    .base      (base_b),
    .result    (result_b)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject         <= 1'b0;
      inject_predict <= 1'b0;
    end else begin
      inject         <= lift_issue;
      inject_predict <= lift_predict;
    end
  end

  // Write-back: d word q at offset 2q from places 3 and 2, s word q at offset 2q + 1
  // from places 4 (or 0 in a ring of four) and 3. Final d values fit 16 bits again.
  logic        write_d;
  logic        write_s;
  logic [2:0]  out_word;
  logic [15:0] ahead_a;
  logic [15:0] ahead_b;
  logic [15:0] out_a0;
  logic [15:0] out_a1;
  logic [15:0] out_b0;
  logic [15:0] out_b1;

  assign write_d = write_window && !offset[0];
  assign write_s = write_window && offset[0];
  assign out_word = write_d ? (half[3:1] + offset[3:1]) : offset[3:1];
  assign ahead_a = ring8 ? place[4].s_a : place[0].s_a;
  assign ahead_b = ring8 ? place[4].s_b : place[0].s_b;
  assign out_a0 = write_d ? place[3].d_a[15:0] : ahead_a;
  assign out_a1 = write_d ? place[2].d_a[15:0] : place[3].s_a;
  assign out_b0 = write_d ? place[3].d_b[15:0] : ahead_b;
  assign out_b1 = write_d ? place[2].d_b[15:0] : place[3].s_b;

  // Tile address {y3 x3 y2 x2 y1 x1} from the pair and the word within the line
  logic [2:0] access_word;
  logic [2:0] line_y;
  logic [2:0] line_x;

  assign access_word = read_now ? count[2:0] : out_word;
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
