// Clocks and resets

module tcs_clocks (
  input  logic       clk,
  input  logic [3:0] dig_clk,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] port_reset,
  output logic       core_rst_n,
  output logic       clk_div2,
  output logic       div2_rst_n,
  output logic       div2_falling,
  output logic       trig_clk,
  output logic [3:0] port_clk,
  output logic [3:0] port_rst_n,
  output logic [3:0] port_read_rst_n,
  output logic       spi_clk,
  output logic       spi_shift_rst_n,
  output logic       spi_hold_rst_n
);

  logic divider;
  logic forwarded_clock;

  // Release the core reset
  tcs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n_out (core_rst_n)
  );

  // Divide the core clock by two
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // The next clk edge lowers clk_div2 while the divider is high
  assign div2_falling = divider;

  // Forward the trigger clock from the falling edge, rising 11.25 ns after clk_div2
  // Its reset comes from the clk_div2 synchronizer, whose few loads let the release meet the half cycle.
  always_ff @(negedge clk or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      forwarded_clock <= 1'b0;
    end else begin
      forwarded_clock <= !divider;
    end
  end

  assign trig_clk = forwarded_clock;

  // Select the serializer clock
  tcs_clock_mux u_div2_mux (
    .clk0   (divider),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(clk_div2)
  );

  tcs_reset_sync u_div2_reset (
    .clk       (clk_div2),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n_out (div2_rst_n)
  );

  // Select and reset the digitizer domains
  // The port reset bits hold their synchronizers in functional mode only.
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic raw_rst_n;

    assign raw_rst_n = rst_n && (test_mode || !port_reset[port]);

    tcs_clock_mux u_dig_mux (
      .clk0   (dig_clk[port]),
      .clk1   (clk),
      .select (test_mode),
      .clk_out(port_clk[port])
    );

    tcs_reset_sync u_port_reset (
      .clk       (port_clk[port]),
      .rst_n     (raw_rst_n),
      .test_mode (test_mode),
      .test_rst_n(rst_n),
      .rst_n_out (port_rst_n[port])
    );

    tcs_reset_sync u_read_reset (
      .clk       (clk),
      .rst_n     (raw_rst_n),
      .test_mode (test_mode),
      .test_rst_n(rst_n),
      .rst_n_out (port_read_rst_n[port])
    );
  end

  // Select the serial clock
  tcs_clock_mux u_spi_mux (
    .clk0   (spi_sclk),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(spi_clk)
  );

  // Reset the serial shifter between transfers, and from the pad alone in test mode
  assign spi_shift_rst_n = rst_n && (test_mode || !spi_cs_n);

  // Release the held serial registers without a synchronizer, because spi_sclk stops between transfers
  assign spi_hold_rst_n = rst_n;

endmodule
