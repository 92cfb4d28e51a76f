// Chip top with pads

module blesbok_tcs (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       dig0_clk,
  input  wire [7:0] dig0_data,
  input  wire       dig1_clk,
  input  wire [7:0] dig1_data,
  input  wire       dig2_clk,
  input  wire [7:0] dig2_data,
  input  wire       dig3_clk,
  input  wire [7:0] dig3_data,
  output wire       trig_clk,
  output wire [3:0] trig_data,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso
);

  wire            core_clk;
  wire            core_rst_n;
  wire            core_test_mode;
  wire            core_scan_en;
  wire [3:0]      core_dig_clk;
  wire [3:0][7:0] core_dig_data;
  wire            core_trig_clk;
  wire [3:0]      core_trig_data;
  wire            core_spi_sclk;
  wire            core_spi_cs_n;
  wire            core_spi_mosi;
  wire            core_spi_miso;
  wire            miso_enable;

  // Core
  tcs_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (core_test_mode),
    .scan_en        (core_scan_en),
    .dig_clk        (core_dig_clk),
    .dig_data       (core_dig_data),
    .trig_clk       (core_trig_clk),
    .trig_data      (core_trig_data),
    .spi_sclk       (core_spi_sclk),
    .spi_cs_n       (core_spi_cs_n),
    .spi_mosi       (core_spi_mosi),
    .spi_miso       (core_spi_miso),
    .spi_miso_enable(miso_enable)
  );

  // Clock, reset and test inputs
  sg13g2_IOPadIn pad_clk (
    .pad(clk),
    .p2c(core_clk)
  );

  sg13g2_IOPadIn pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadIn pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  // Digitizer port 0
  sg13g2_IOPadIn pad_dig0_clk (
    .pad(dig0_clk),
    .p2c(core_dig_clk[0])
  );

  sg13g2_IOPadIn pad_dig0_data0 (
    .pad(dig0_data[0]),
    .p2c(core_dig_data[0][0])
  );

  sg13g2_IOPadIn pad_dig0_data1 (
    .pad(dig0_data[1]),
    .p2c(core_dig_data[0][1])
  );

  sg13g2_IOPadIn pad_dig0_data2 (
    .pad(dig0_data[2]),
    .p2c(core_dig_data[0][2])
  );

  sg13g2_IOPadIn pad_dig0_data3 (
    .pad(dig0_data[3]),
    .p2c(core_dig_data[0][3])
  );

  sg13g2_IOPadIn pad_dig0_data4 (
    .pad(dig0_data[4]),
    .p2c(core_dig_data[0][4])
  );

  sg13g2_IOPadIn pad_dig0_data5 (
    .pad(dig0_data[5]),
    .p2c(core_dig_data[0][5])
  );

  sg13g2_IOPadIn pad_dig0_data6 (
    .pad(dig0_data[6]),
    .p2c(core_dig_data[0][6])
  );

  sg13g2_IOPadIn pad_dig0_data7 (
    .pad(dig0_data[7]),
    .p2c(core_dig_data[0][7])
  );

  // Digitizer port 1
  sg13g2_IOPadIn pad_dig1_clk (
    .pad(dig1_clk),
    .p2c(core_dig_clk[1])
  );

  sg13g2_IOPadIn pad_dig1_data0 (
    .pad(dig1_data[0]),
    .p2c(core_dig_data[1][0])
  );

  sg13g2_IOPadIn pad_dig1_data1 (
    .pad(dig1_data[1]),
    .p2c(core_dig_data[1][1])
  );

  sg13g2_IOPadIn pad_dig1_data2 (
    .pad(dig1_data[2]),
    .p2c(core_dig_data[1][2])
  );

  sg13g2_IOPadIn pad_dig1_data3 (
    .pad(dig1_data[3]),
    .p2c(core_dig_data[1][3])
  );

  sg13g2_IOPadIn pad_dig1_data4 (
    .pad(dig1_data[4]),
    .p2c(core_dig_data[1][4])
  );

  sg13g2_IOPadIn pad_dig1_data5 (
    .pad(dig1_data[5]),
    .p2c(core_dig_data[1][5])
  );

  sg13g2_IOPadIn pad_dig1_data6 (
    .pad(dig1_data[6]),
    .p2c(core_dig_data[1][6])
  );

  sg13g2_IOPadIn pad_dig1_data7 (
    .pad(dig1_data[7]),
    .p2c(core_dig_data[1][7])
  );

  // Digitizer port 2
  sg13g2_IOPadIn pad_dig2_clk (
    .pad(dig2_clk),
    .p2c(core_dig_clk[2])
  );

  sg13g2_IOPadIn pad_dig2_data0 (
    .pad(dig2_data[0]),
    .p2c(core_dig_data[2][0])
  );

  sg13g2_IOPadIn pad_dig2_data1 (
    .pad(dig2_data[1]),
    .p2c(core_dig_data[2][1])
  );

  sg13g2_IOPadIn pad_dig2_data2 (
    .pad(dig2_data[2]),
    .p2c(core_dig_data[2][2])
  );

  sg13g2_IOPadIn pad_dig2_data3 (
    .pad(dig2_data[3]),
    .p2c(core_dig_data[2][3])
  );

  sg13g2_IOPadIn pad_dig2_data4 (
    .pad(dig2_data[4]),
    .p2c(core_dig_data[2][4])
  );

  sg13g2_IOPadIn pad_dig2_data5 (
    .pad(dig2_data[5]),
    .p2c(core_dig_data[2][5])
  );

  sg13g2_IOPadIn pad_dig2_data6 (
    .pad(dig2_data[6]),
    .p2c(core_dig_data[2][6])
  );

  sg13g2_IOPadIn pad_dig2_data7 (
    .pad(dig2_data[7]),
    .p2c(core_dig_data[2][7])
  );

  // Digitizer port 3
  sg13g2_IOPadIn pad_dig3_clk (
    .pad(dig3_clk),
    .p2c(core_dig_clk[3])
  );

  sg13g2_IOPadIn pad_dig3_data0 (
    .pad(dig3_data[0]),
    .p2c(core_dig_data[3][0])
  );

  sg13g2_IOPadIn pad_dig3_data1 (
    .pad(dig3_data[1]),
    .p2c(core_dig_data[3][1])
  );

  sg13g2_IOPadIn pad_dig3_data2 (
    .pad(dig3_data[2]),
    .p2c(core_dig_data[3][2])
  );

  sg13g2_IOPadIn pad_dig3_data3 (
    .pad(dig3_data[3]),
    .p2c(core_dig_data[3][3])
  );

  sg13g2_IOPadIn pad_dig3_data4 (
    .pad(dig3_data[4]),
    .p2c(core_dig_data[3][4])
  );

  sg13g2_IOPadIn pad_dig3_data5 (
    .pad(dig3_data[5]),
    .p2c(core_dig_data[3][5])
  );

  sg13g2_IOPadIn pad_dig3_data6 (
    .pad(dig3_data[6]),
    .p2c(core_dig_data[3][6])
  );

  sg13g2_IOPadIn pad_dig3_data7 (
    .pad(dig3_data[7]),
    .p2c(core_dig_data[3][7])
  );

  // Trigger link
  sg13g2_IOPadOut30mA pad_trig_clk (
    .pad(trig_clk),
    .c2p(core_trig_clk)
  );

  sg13g2_IOPadOut30mA pad_trig_data0 (
    .pad(trig_data[0]),
    .c2p(core_trig_data[0])
  );

  sg13g2_IOPadOut30mA pad_trig_data1 (
    .pad(trig_data[1]),
    .c2p(core_trig_data[1])
  );

  sg13g2_IOPadOut30mA pad_trig_data2 (
    .pad(trig_data[2]),
    .c2p(core_trig_data[2])
  );

  sg13g2_IOPadOut30mA pad_trig_data3 (
    .pad(trig_data[3]),
    .c2p(core_trig_data[3])
  );

  // Serial port
  sg13g2_IOPadIn pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(core_spi_sclk)
  );

  sg13g2_IOPadIn pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadIn pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  sg13g2_IOPadTriOut30mA pad_spi_miso (
    .pad   (spi_miso),
    .c2p   (core_spi_miso),
    .c2p_en(miso_enable)
  );

  // Supplies
  (* keep *)
  sg13g2_IOPadVdd pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_north ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_east ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_south ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_south ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_west ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_west ();

endmodule
