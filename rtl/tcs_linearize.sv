// Energy scaling

module tcs_linearize
  import tcs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           corr_valid,
  input  logic                           corr_marker,
  input  logic                           corr_accumulate,
  input  logic [1:0]                     corr_port,
  input  logic [7:0]                     corr_crossing,
  input  logic [3:0]                     corr_cell,
  input  logic [11:0]                    corr_adc_gain,
  input  logic signed [SAMPLE_WIDTH-1:0] corr_sample,

  output logic                           lin_valid,
  output logic                           lin_marker,
  output logic                           lin_accumulate,
  output logic [1:0]                     lin_port,
  output logic [7:0]                     lin_crossing,
  output logic [3:0]                     lin_cell,
  output logic signed [ENERGY_WIDTH-1:0] lin_energy
);

  logic signed [28:0]             product;
  logic signed [ENERGY_WIDTH-1:0] energy;

  // Scale by the ADC gain and round half up
  // The product of a 16-bit sample and a 12-bit gain always fits 20 bits after the shift.
  assign product = corr_sample * signed'({1'b0, corr_adc_gain});
  assign energy = ENERGY_WIDTH'((product + 29'sd128) >>> 8);

  // A7: register the energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_valid <= 1'b0;
      lin_marker <= 1'b0;
      lin_accumulate <= 1'b0;
      lin_port <= '0;
      lin_crossing <= '0;
      lin_cell <= '0;
      lin_energy <= '0;
    end else begin
      lin_valid <= corr_valid;
      lin_marker <= corr_marker;
      lin_accumulate <= corr_accumulate;
      lin_port <= corr_port;
      lin_crossing <= corr_crossing;
      lin_cell <= corr_cell;
      lin_energy <= energy;
    end
  end

endmodule
