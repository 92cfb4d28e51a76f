// Reset from an unknown state
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime UNKNOWN_TIME = 1.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime ACT_DELAY = 2.0;
  localparam realtime RUN_TIME = 5000.0;
  localparam realtime FIRST_TRANSFER = 1000.0;
  localparam realtime SAMPLE_STEP = 0.5;

  logic       clk = 1'b0;
  logic       rst_n = 1'bx;
  logic [3:0] dig_clk = 4'b0000;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        trig_clk;
  wire  [3:0] trig_data;
  wire        spi_miso;

  int         unknown_samples;
  int         unknown_count [string];
  int         samples;
  logic       checking = 1'b0;
  logic [31:0] received;

  blesbok_tcs dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .dig0_clk (dig_clk[0]),
    .dig0_data(8'h00),
    .dig1_clk (dig_clk[1]),
    .dig1_data(8'h00),
    .dig2_clk (dig_clk[2]),
    .dig2_data(8'h00),
    .dig3_clk (dig_clk[3]),
    .dig3_data(8'h00),
    .trig_clk (trig_clk),
    .trig_data(trig_data),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // Clocks: core 133.3 MHz, digitizers 100 MHz at unrelated phases, SPI 10 MHz
  always #3.75 clk = !clk;

  initial begin
    #1.3;
    forever #5.0 dig_clk[0] = !dig_clk[0];
  end

  initial begin
    #2.9;
    forever #5.0 dig_clk[1] = !dig_clk[1];
  end

  initial begin
    #4.1;
    forever #5.0 dig_clk[2] = !dig_clk[2];
  end

  initial begin
    #0.7;
    forever #5.0 dig_clk[3] = !dig_clk[3];
  end

  always #50.0 spi_sclk = !spi_sclk;

  // Count an unknown value, and report the first one of each signal
  task automatic unknown(input string name);
    unknown_samples++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("  %0.1f ns: %s is unknown", $realtime, name);
    end
    unknown_count[name]++;
  endtask

  // Sample the outputs and the listed registers
  always #(SAMPLE_STEP) begin
    if (checking) begin
      samples++;
      if ($isunknown(trig_clk)) unknown("trig_clk");
      if ($isunknown(trig_data)) unknown("trig_data");
      if ($isunknown(dut.miso_enable)) unknown("spi_miso pad enable");
      if ($isunknown(dut.core_spi_miso)) unknown("spi_miso pad data");
      if (dut.miso_enable === 1'b1 && $isunknown(spi_miso)) unknown("spi_miso");
      `include "reset_xcheck_registers.svh"
    end
  end

  // Read the chip identity in the first transfer the specification allows
  task automatic transfer(input logic [31:0] word);
    @(negedge spi_sclk);
    spi_cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = word[bit_index];
      @(posedge spi_sclk);
      received = {received[30:0], spi_miso};
      @(negedge spi_sclk);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  initial begin
    unknown_samples = 0;
    samples = 0;
    received = '0;

    $display("Reset: rst_n unknown for %0.1f ns, low for %0.0f ns, then %0.0f ns of running",
             UNKNOWN_TIME, RESET_LENGTH, RUN_TIME);
    #(UNKNOWN_TIME);
    rst_n = 1'b0;
    #(ACT_DELAY);
    checking = 1'b1;
    $display("  %0.1f ns: rst_n low, checking from here", $realtime);
    #(RESET_LENGTH - ACT_DELAY);
    rst_n = 1'b1;
    $display("  %0.1f ns: rst_n released", $realtime);

    #(FIRST_TRANSFER);
    $display("  %0.1f ns: reading the identity register", $realtime);
    transfer(32'h8000_0000);
    $display("  %0.1f ns: answer %h", $realtime, received[15:0]);

    #(UNKNOWN_TIME + RESET_LENGTH + RUN_TIME - $realtime);
    checking = 1'b0;
    foreach (unknown_count[name]) begin
      $display("  %s unknown in %0d samples", name, unknown_count[name]);
    end
    $display("Reset: %0d samples, %0d unknown", samples, unknown_samples);
    if (unknown_samples != 0) begin
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
