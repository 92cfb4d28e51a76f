// Energy scaling

module tcs_linearize
  import tcs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  input  logic                           corr_valid,
  input  logic                           corr_marker,
  input  logic                           corr_accumulate,
  input  logic [1:0]                     corr_port,
  input  logic [7:0]                     corr_crossing,
  input  logic [3:0]                     corr_cell,
  input  logic [11:0]                    corr_adc_gain,
  input  logic signed [SAMPLE_WIDTH-1:0] corr_sample,

  output logic                           next_valid,
  output logic [1:0]                     next_port,
  output logic [7:0]                     next_crossing,
  output logic [3:0]                     next_cell,

  output logic                           lin_valid,
  output logic                           lin_marker,
  output logic                           lin_accumulate,
  output logic [1:0]                     lin_port,
  output logic [7:0]                     lin_crossing,
  output logic [3:0]                     lin_cell,
  output logic signed [ENERGY_WIDTH-1:0] lin_energy
);

  // The product of a 16-bit sample and a 12-bit gain, plus 128, fits 28 bits. Its radix-4 rows
  // carry no sign extension: each adds 2**16 to its digit's multiple, and the constant row takes
  // these offsets off again and adds the rounding constant.
  localparam int PRODUCT_WIDTH = 28;
  localparam int DIGITS = 7;
  localparam int ROWS = DIGITS + 1;
  localparam logic [PRODUCT_WIDTH-1:0] PRODUCT_CONSTANT =
    PRODUCT_WIDTH'(longint'(128) - (longint'(1) << SAMPLE_WIDTH) * ((longint'(1) << (2 * DIGITS)) - 1) / 3);
  localparam int LEVELS = tree_levels(ROWS, 2);
  localparam int SEGMENT = 7;
  localparam int SEGMENTS = (PRODUCT_WIDTH + SEGMENT - 1) / SEGMENT;

  logic [PRODUCT_WIDTH-1:0] product_input [ROWS];
  logic [PRODUCT_WIDTH-1:0] product_rows [2];
  logic [SEGMENTS-1:0]      segment_generate;
  logic [SEGMENTS-1:0]      segment_propagate;
  logic [SEGMENTS-1:0]      segment_carry;
  // Bits 7:0 of the product only carry into the energy.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  // Product stage registers
  logic                     product_valid;
  logic                     product_marker;
  logic                     product_accumulate;
  logic [1:0]               product_port;
  logic [7:0]               product_crossing;
  logic [3:0]               product_cell;
  logic [PRODUCT_WIDTH-1:0] product_held [2];

  // A7: form the radix-4 rows of the sample times the ADC gain
  // The +1 of a negative multiple goes into a free bit of the next row. The top digit of the
  // unsigned gain is never negative.
  always_comb begin
    logic [2*DIGITS:0]       multiplier;
    logic [BOOTH_WIDTH-1:0]  multiple;
    logic [SAMPLE_WIDTH:0]   offset_multiple;
    multiplier = {2'b00, corr_adc_gain, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      multiple = booth_multiple(BOOTH_WIDTH'(corr_sample), multiplier[2*digit +: 3]);
      offset_multiple = {!multiple[SAMPLE_WIDTH], multiple[SAMPLE_WIDTH-1:0]};
      product_input[digit] = PRODUCT_WIDTH'(offset_multiple) << (2 * digit);
      if (digit > 0) begin
        product_input[digit][2*digit-2] = multiplier[2*digit];
      end
    end
    product_input[DIGITS] = PRODUCT_CONSTANT;
  end

  // A7: compress the rows into two
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = tree_rows(ROWS, 2, level);
    logic [PRODUCT_WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : g_first
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        assign rows[row] = product_input[row];
      end
    end else begin : g_next
      localparam int PREVIOUS = tree_rows(ROWS, 2, level - 1);
      localparam int TRIPLES = tree_groups(PREVIOUS, 2);

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [PRODUCT_WIDTH-1:0] x;
        logic [PRODUCT_WIDTH-1:0] y;
        logic [PRODUCT_WIDTH-1:0] z;
        (* keep *) logic [PRODUCT_WIDTH-2:0] majority;
        (* keep *) logic [PRODUCT_WIDTH-1:0] sum_row;

        assign x = g_level[level - 1].rows[3 * triple];
        assign y = g_level[level - 1].rows[3 * triple + 1];
        assign z = g_level[level - 1].rows[3 * triple + 2];
        assign majority = (x[PRODUCT_WIDTH-2:0] & y[PRODUCT_WIDTH-2:0]) | (x[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0])
                        | (y[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0]);
        assign sum_row = x ^ y ^ z;
          assign rows[2 * triple] = sum_row;
        assign rows[2 * triple + 1] = {majority, 1'b0};
      end

      for (genvar row = 3 * TRIPLES; row < PREVIOUS; row++) begin : g_pass
        assign rows[row - TRIPLES] = g_level[level - 1].rows[row];
      end
    end
  end

  assign product_rows[0] = g_level[LEVELS].rows[0];
  assign product_rows[1] = g_level[LEVELS].rows[1];

  // A7: register the two rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_marker <= 1'b0;
      product_accumulate <= 1'b0;
      product_port <= '0;
      product_crossing <= '0;
      product_cell <= '0;
    end else begin
      product_valid <= corr_valid;
      product_marker <= corr_marker;
      product_accumulate <= corr_accumulate;
      product_port <= corr_port;
      product_crossing <= corr_crossing;
      product_cell <= corr_cell;
    end
  end

  // A7: clock the rows only when an entry arrives
  for (genvar row = 0; row < 2; row++) begin : g_product_held
    for (genvar low = 0; low < PRODUCT_WIDTH; low += GATE_PINS) begin : g_slice
      localparam int SIZE = gate_slice(PRODUCT_WIDTH, low);
      logic row_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (corr_valid),
        .test_enable(test_enable),
        .gated_clk  (row_clock)
      );

      always_ff @(posedge row_clock or negedge rst_n) begin
        if (!rst_n) begin
          product_held[row][low +: SIZE] <= '0;
        end else begin
          product_held[row][low +: SIZE] <= product_rows[row][low +: SIZE];
        end
      end
    end
  end

  // The summer decides the bank of the next entry and reads its cell sum a cycle ahead
  assign next_valid = product_valid;
  assign next_port = product_port;
  assign next_crossing = product_crossing;
  assign next_cell = product_cell;

  // A8: add the rows in segments, each built for both carries
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LOW = SEGMENT * segment;
    localparam int SIZE = (PRODUCT_WIDTH - LOW < SEGMENT) ? PRODUCT_WIDTH - LOW : SEGMENT;
    (* keep *) logic [SIZE:0] without_carry;
    (* keep *) logic [SIZE:0] with_carry;

    assign without_carry = {1'b0, product_held[0][LOW +: SIZE]} + {1'b0, product_held[1][LOW +: SIZE]};
    assign with_carry = {1'b0, product_held[0][LOW +: SIZE]} + {1'b0, product_held[1][LOW +: SIZE]} + (SIZE + 1)'(1);
    assign segment_generate[segment] = without_carry[SIZE];
    assign segment_propagate[segment] = with_carry[SIZE];
    assign product[LOW +: SIZE] = segment_carry[segment] ? with_carry[SIZE-1:0] : without_carry[SIZE-1:0];
  end

  // A8: look ahead for each segment's carry in a sum of products of its own
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_carry
    (* keep *) logic carry;

    always_comb begin
      carry = 1'b0;
      for (int source = 0; source < segment; source++) begin
        logic term;
        term = segment_generate[source];
        for (int link = source + 1; link < segment; link++) begin
          term = term && segment_propagate[link];
        end
        carry = carry || term;
      end
    end

    assign segment_carry[segment] = carry;
  end

  // A8: register the energy, the product shifted down by 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_valid <= 1'b0;
      lin_marker <= 1'b0;
      lin_accumulate <= 1'b0;
      lin_port <= '0;
      lin_crossing <= '0;
      lin_cell <= '0;
    end else begin
      lin_valid <= product_valid;
      lin_marker <= product_marker;
      lin_accumulate <= product_accumulate;
      lin_port <= product_port;
      lin_crossing <= product_crossing;
      lin_cell <= product_cell;
    end
  end

  // A8: clock the energy only when an entry arrives
  for (genvar low = 0; low < ENERGY_WIDTH; low += GATE_PINS) begin : g_lin_energy
    localparam int SIZE = gate_slice(ENERGY_WIDTH, low);
    logic energy_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (product_valid),
      .test_enable(test_enable),
      .gated_clk  (energy_clock)
    );

    always_ff @(posedge energy_clock or negedge rst_n) begin
      if (!rst_n) begin
        lin_energy[low +: SIZE] <= '0;
      end else begin
        lin_energy[low +: SIZE] <= product[8 + low +: SIZE];
      end
    end
  end

endmodule
