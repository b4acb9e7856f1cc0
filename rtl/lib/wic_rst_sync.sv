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

  // In test mode every flop resets straight from the pad
  assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
