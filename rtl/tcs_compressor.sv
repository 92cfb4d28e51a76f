// Cell sum compressor

module tcs_compressor
  import tcs_pkg::*;
(
  input  logic signed [CELL_SUM_WIDTH-1:0] sum,
  output logic [CODE_WIDTH-1:0]            code
);

  logic [3:0] exponent;
  logic [2:0] mantissa;

  // Find the leading one of a sum from 8 to 2**18 - 1
  always_comb begin
    exponent = 4'd0;
    mantissa = sum[2:0];
    for (int position = 3; position <= 17; position++) begin
      if (sum[position]) begin
        exponent = 4'(position - 2);
        mantissa = sum[position-1 -: 3];
      end
    end
  end

  // Map sums at or below zero to 0 and sums beyond range to full scale
  always_comb begin
    if (sum[CELL_SUM_WIDTH-1] || sum == '0) begin
      code = 7'h00;
    end else if (sum[CELL_SUM_WIDTH-2:18] != '0) begin
      code = 7'h7F;
    end else begin
      code = {exponent, mantissa};
    end
  end

endmodule
