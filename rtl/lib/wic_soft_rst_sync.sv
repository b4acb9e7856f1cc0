// Domain reset from a register: asserted and released on the domain's clock

module wic_soft_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic release_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The request is a level from another clock, so stage 1 may go metastable
  // and stage 2 gives it a cycle to settle. Only the pin resets the stages,
  // which makes the domain's flops see the request on one edge.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= release_n;
      stage2 <= stage1;
    end
  end

  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
