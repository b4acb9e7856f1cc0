// Reset synchroniser: asynchronous assertion, two-stage release, bypassed in test mode

module wic_rst_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode every flop resets straight from the pad. The select is one
  // mux cell, because a mux built from gates left a path from the pad to
  // every flop's reset in functional mode.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
