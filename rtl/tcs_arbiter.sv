// Port arbiter

module tcs_arbiter
  import tcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic [3:0]  fifo_empty,
  input  fifo_entry_t fifo_entry [4],
  output logic [3:0]  fifo_pop,

  output logic        grant_valid,
  output logic        grant_marker,
  output logic        grant_fresh,
  output logic [1:0]  grant_port,
  output logic [5:0]  grant_channel,
  output logic [7:0]  grant_crossing,
  output logic [21:0] grant_sample
);

  logic [3:0]  request;
  logic        any_request;
  logic [1:0]  winner;
  fifo_entry_t winner_entry;

  assign request = ~fifo_empty;
  assign any_request = |request;

  // Pick the first requesting port after the last one granted
  // The port bits of the grant register change only on a grant, so they name the last port.
  always_comb begin
    winner = grant_port;
    for (int offset = 3; offset >= 1; offset--) begin
      if (request[2'(grant_port + 2'(offset))]) begin
        winner = 2'(grant_port + 2'(offset));
      end
    end
  end

  assign winner_entry = fifo_entry[winner];

  // Pop the winner, or drain every port while disabled
  always_comb begin
    if (enable) begin
      fifo_pop = 4'(any_request) << winner;
    end else begin
      fifo_pop = request;
    end
  end

  // Register the grant, whose channel number carries the port
  assign grant_port = grant_channel[5:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_marker <= 1'b0;
      grant_fresh <= 1'b0;
      grant_channel <= '0;
      grant_crossing <= '0;
      grant_sample <= '0;
    end else begin
      if (enable && any_request) begin
        grant_channel[5:4] <= winner;
      end
      grant_valid <= enable && any_request;
      grant_marker <= winner_entry.marker;
      grant_fresh <= winner_entry.fresh;
      grant_channel[3:0] <= winner_entry.index;
      grant_crossing <= winner_entry.crossing;
      grant_sample <= winner_entry.sample;
    end
  end

endmodule
