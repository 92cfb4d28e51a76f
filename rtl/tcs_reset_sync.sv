// Reset synchronizer

module tcs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic local_rst_n;
  logic stage1;
  logic stage2;

  // Take the pad reset in test mode, so that scan shift never resets the domain
  assign local_rst_n = test_mode ? test_rst_n : rst_n;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = test_mode ? test_rst_n : stage2;

endmodule
