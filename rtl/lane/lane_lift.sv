// One lifting unit of the wavelet: two-stage pipeline, shift-and-add constants

// The issue stage adds the two neighbours and forms u = 7 x their sum, because every
// constant is then three shifted terms of the sum or of u. The second stage adds those
// terms, the value being lifted and the rounding constant, and keeps bits 28 to 12. The
// predict steps are scaled by 32 so that every step ends with the same shift by 12.

module lane_lift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [1:0]  step,
  input  logic [16:0] fresh,
  input  logic [16:0] neighbour,
  input  logic [16:0] base,
  output logic [16:0] result
);

  localparam logic [1:0] PREDICT1 = 2'd0;
  localparam logic [1:0] UPDATE1  = 2'd1;
  localparam logic [1:0] PREDICT2 = 2'd2;

  // Issue: neighbour sum and seven times it, side by side
  logic [17:0] pair_sum;
  logic [20:0] seven;
  logic [20:0] fresh_wide;
  logic [20:0] neighbour_wide;
  logic [17:0] sum_q;
  logic [20:0] seven_q;
  logic [16:0] base_q;
  logic [1:0]  step_q;

  assign fresh_wide = {{4{fresh[16]}}, fresh};
  assign neighbour_wide = {{4{neighbour[16]}}, neighbour};
  assign pair_sum = {fresh[16], fresh} + {neighbour[16], neighbour};
  assign seven = (fresh_wide << 3) + (neighbour_wide << 3) - fresh_wide - neighbour_wide;

  logic issue_clk;

  wic_clkgate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q   <= '0;
      seven_q <= '0;
      base_q  <= '0;
      step_q  <= '0;
    end else begin
      sum_q   <= pair_sum;
      seven_q <= seven;
      base_q  <= base;
      step_q  <= step;
    end
  end

  // Terms, modulo 2^29
  logic [28:0] v;
  logic [28:0] u;
  logic [28:0] not_u;
  logic [28:0] term1;
  logic [28:0] term2;
  logic [28:0] term3;
  logic [11:0] constant;

  assign v = {{11{sum_q[17]}}, sum_q};
  assign u = {{8{seven_q[20]}}, seven_q};
  assign not_u = ~u;

  // A negated term is (~u << k) + (1 << k); the 1 << k parts sit in the constant
  always_comb begin
    case (step_q)
      PREDICT1: begin
        // -6496 v = -(u << 10) + (u << 6) + (u << 5)
        term1 = not_u << 10;
        term2 = u << 6;
        term3 = u << 5;
        constant = 12'd2048 + 12'd1024;
      end
      UPDATE1: begin
        // -217 v = -(u << 5) + u
        term1 = not_u << 5;
        term2 = u;
        term3 = '0;
        constant = 12'd2048 + 12'd32;
      end
      PREDICT2: begin
        // 3616 v = (u << 9) + (v << 5)
        term1 = u << 9;
        term2 = v << 5;
        term3 = '0;
        constant = 12'd2048;
      end
      default: begin
        // 1817 v = (v << 11) - (u << 5) - u
        term1 = v << 11;
        term2 = not_u << 5;
        term3 = not_u;
        constant = 12'd2048 + 12'd32 + 12'd1;
      end
    endcase
  end

  // The low twelve bits of the sum only carry into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = term1 + term2 + term3 + {base_q, constant};
  assign result = total[28:12];

endmodule
