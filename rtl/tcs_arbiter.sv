// Port arbiter

module tcs_arbiter
  import tcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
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
  logic [3:0]  later_next [4];
  logic [3:0]  later [4];
  logic [3:0]  compared;
  logic [3:0]  held_back;
  logic [3:0]  eligible;
  logic [3:0]  candidate;
  logic [1:0]  winner;
  fifo_entry_t winner_entry;
  logic        granting;

  assign request = ~fifo_empty;
  assign any_request = |request;

  // Compare the heads of every pair of requesting ports
  // Heads lie within a few crossings of each other, so the low three bits of
  // the number order them. The result is registered and used in the next
  // cycle, to keep the compare off the grant path.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int other = 0; other < 4; other++) begin
        logic [2:0] ahead;
        ahead = fifo_entry[port].crossing[2:0] - fifo_entry[other].crossing[2:0];
        later_next[port][other] = other != port && request[port] && request[other] && ahead != 3'd0 &&
                                  !ahead[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared <= '0;
    end else begin
      compared <= request;
    end
  end

  // Clock a pair of ports' results only while one of them requests
  // A head's results are read only after it was compared, that is, in the cycle after a request.
  for (genvar pair = 0; pair < 2; pair++) begin : g_later
    logic later_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (request[2*pair] || request[2*pair+1]),
      .test_enable(test_enable),
      .gated_clk  (later_clock)
    );

    always_ff @(posedge later_clock or negedge rst_n) begin
      if (!rst_n) begin
        later[2*pair] <= '0;
        later[2*pair+1] <= '0;
      end else begin
        later[2*pair] <= later_next[2*pair];
        later[2*pair+1] <= later_next[2*pair+1];
      end
    end
  end

  // Hold back a head not compared yet, or later than a head still requesting
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      held_back[port] = !compared[port] || (later[port] & request) != '0;
    end
  end

  assign eligible = request & ~held_back;
  assign candidate = (eligible != '0) ? eligible : request;

  // Pick the first candidate after the last port granted
  // The port bits of the grant register change only on a grant, so they name the last port.
  always_comb begin
    winner = grant_port;
    for (int offset = 3; offset >= 1; offset--) begin
      if (candidate[2'(grant_port + 2'(offset))]) begin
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
  assign granting = enable && any_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_marker <= 1'b0;
      grant_fresh <= 1'b0;
      grant_channel <= '0;
      grant_crossing <= '0;
    end else begin
      grant_valid <= granting;

      // Take the entry only on a grant, since an idle winner's entry is under write
      if (granting) begin
        grant_marker <= winner_entry.marker;
        grant_fresh <= winner_entry.fresh;
        grant_channel <= {winner, winner_entry.index};
        grant_crossing <= winner_entry.crossing;
      end
    end
  end

  // Clock the sample only for a grant
  for (genvar low = 0; low < 22; low += GATE_PINS) begin : g_grant_sample
    localparam int SIZE = gate_slice(22, low);
    logic sample_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (granting),
      .test_enable(test_enable),
      .gated_clk  (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
      if (!rst_n) begin
        grant_sample[low +: SIZE] <= '0;
      end else begin
        grant_sample[low +: SIZE] <= winner_entry.sample[low +: SIZE];
      end
    end
  end

endmodule
