// Reset synchronizer

module tcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Take the pad reset in test mode, so that scan shift never resets the domain
  // The bypass is a kit multiplexer, because synthesis rebuilt a written one with the clear folded in.
  sg13g2_mux2_2 u_cell (
    .A0(stage2),
    .A1(test_rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
