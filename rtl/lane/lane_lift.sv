// One lifting unit of the wavelet: two-stage pipeline, shift-and-add constants

// The issue stage adds the two neighbours (the caller supplies the newly read one, and
// the unit keeps the previous one, so a sweep reads one neighbour a cycle) and registers
// the sum with the value being lifted. The second stage forms base + ((c x sum + round) >> k)
// as one sum of shifted terms. The predict steps are scaled by 32 so that every step ends
// with the same shift by 12, which keeps a single output slice.

module lane_lift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic        first,
  input  logic [1:0]  step,
  input  logic [15:0] fresh,
  input  logic [15:0] base,
  output logic [15:0] result
);

  localparam logic [1:0] PREDICT1 = 2'd0;
  localparam logic [1:0] UPDATE1  = 2'd1;
  localparam logic [1:0] PREDICT2 = 2'd2;

  logic [15:0] previous;
  logic [15:0] neighbour;
  logic [16:0] pair_sum;
  logic [16:0] sum_q;
  logic [15:0] base_q;
  logic [1:0]  step_q;

  // Issue: neighbour sum
  assign neighbour = first ? fresh : previous;
  assign pair_sum = {fresh[15], fresh} + {neighbour[15], neighbour};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      sum_q    <= '0;
      base_q   <= '0;
      step_q   <= '0;
    end else if (issue) begin
      previous <= fresh;
      sum_q    <= pair_sum;
      base_q   <= base;
      step_q   <= step;
    end
  end

  // Terms, modulo 2^28
  logic [27:0] plus;
  logic [27:0] minus;
  logic [27:0] term1;
  logic [27:0] term2;
  logic [27:0] term3;
  logic [27:0] term4;
  logic [27:0] term5;
  logic [27:0] constant;

  // The low twelve bits of the sum only carry into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign plus = {{11{sum_q[16]}}, sum_q};
  assign minus = ~plus;

  // A negated term is (~v << k) + (1 << k); the 1 << k parts sit in the constant
  always_comb begin
    case (step_q)
      PREDICT1: begin
        // -6496 v = -8192 v + 2048 v - 256 v - 64 v - 32 v
        term1 = minus << 13;
        term2 = plus << 11;
        term3 = minus << 8;
        term4 = minus << 6;
        term5 = minus << 5;
        constant = 28'd2048 + 28'd8192 + 28'd256 + 28'd64 + 28'd32;
      end
      UPDATE1: begin
        // -217 v = -256 v + 32 v + 8 v - v
        term1 = minus << 8;
        term2 = plus << 5;
        term3 = plus << 3;
        term4 = minus;
        term5 = '0;
        constant = 28'd2048 + 28'd256 + 28'd1;
      end
      PREDICT2: begin
        // 3616 v = 4096 v - 512 v + 32 v
        term1 = plus << 12;
        term2 = minus << 9;
        term3 = plus << 5;
        term4 = '0;
        term5 = '0;
        constant = 28'd2048 + 28'd512;
      end
      default: begin
        // 1817 v = 2048 v - 256 v + 16 v + 8 v + v
        term1 = plus << 11;
        term2 = minus << 8;
        term3 = plus << 4;
        term4 = plus << 3;
        term5 = plus;
        constant = 28'd2048 + 28'd256;
      end
    endcase
  end

  assign total = term1 + term2 + term3 + term4 + term5 + {base_q, 12'd0} + constant;
  assign result = total[27:12];

endmodule
