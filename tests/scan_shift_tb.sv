// Scan shift flush
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int LEAD = 32;
  localparam int MARKER_BITS = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int TRAIL = 16;
  localparam realtime HALF_PERIOD = 20.0;
  localparam realtime DRIVE_DELAY = 5.0;
  localparam realtime SAMPLE_DELAY = 30.0;
  localparam int REPORTED = 5;

  logic       clk = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire  [3:0] scan_out;
  wire        trig_clk;
  wire        spi_miso;

  int shifts [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];
  int marker_at [CHAINS];
  logic [MARKER_BITS-1:0] recent [CHAINS];
  int longest;
  int cycles;
  int failed;

  blesbok_tcs dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .dig0_clk (1'b0),
    .dig0_data({7'b0, scan_in[0]}),
    .dig1_clk (1'b0),
    .dig1_data({7'b0, scan_in[1]}),
    .dig2_clk (1'b0),
    .dig2_data({7'b0, scan_in[2]}),
    .dig3_clk (1'b0),
    .dig3_data({7'b0, scan_in[3]}),
    .trig_clk (trig_clk),
    .trig_data(scan_out),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso)
  );

  // Shift clock, 25 MHz
  always #(HALF_PERIOD) clk = !clk;

  // Flush stream of a chain: 0011 repeated, shifted by one bit a chain, with
  // a marker after the lead
  function automatic logic stream(input int chain, input int index);
    if (index >= LEAD && index < LEAD + MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - (index - LEAD)];
    end
    return ((index + chain) % 4) >= 2;
  endfunction

  initial begin
    // Read the shift count of each chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("shifts%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no +shifts%0d", chain);
        $fatal(1);
      end
      shifts[chain] = value;
      longest = shifts[chain] > longest ? shifts[chain] : longest;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
      marker_at[chain] = -1;
      recent[chain] = '0;
    end
    cycles = longest + LEAD + MARKER_BITS + TRAIL;
    $display("Scan shift: %0d cycles, shift counts %0d %0d %0d %0d", cycles,
             shifts[0], shifts[1], shifts[2], shifts[3]);

    // Shift: drive each input bit 5 ns after the rising edge, within the
    // shift mode's input budget, and compare each output 5 ns before the
    // next rising edge with the bit shifted in a chain's shift count earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(chain, cycle);
      end
      #(SAMPLE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        logic expected;
        seen = scan_out[chain];
        recent[chain] = {recent[chain][MARKER_BITS-2:0], seen};
        if (recent[chain] === MARKER) begin
          marker_at[chain] = cycle - LEAD - MARKER_BITS + 1;
        end
        if (cycle >= shifts[chain]) begin
          expected = stream(chain, cycle - shifts[chain]);
          compared[chain]++;
          if (seen !== 1'b0 && seen !== 1'b1) begin
            unknowns[chain]++;
          end else if (seen !== expected) begin
            mismatches[chain]++;
          end
          if (seen !== expected && unknowns[chain] + mismatches[chain] <= REPORTED) begin
            $display("  chain %0d cycle %0d: %b, expected %b", chain, cycle, seen, expected);
          end
        end
      end
      if (cycle % 256 == 0) begin
        $display("  cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: %0d shifts expected, marker after %0d shifts, %0d bits compared, %0d mismatches, %0d unknown",
               chain, shifts[chain], marker_at[chain], compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || marker_at[chain] != shifts[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
