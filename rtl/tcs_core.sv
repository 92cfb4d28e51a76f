// Core

module tcs_core (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic [3:0]      dig_clk,
  input  logic [3:0][7:0] dig_data,
  output logic            trig_clk,
  output logic [3:0]      trig_data,
  input  logic            spi_sclk,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            spi_miso_enable
);

  logic        core_rst_n;
  logic        clk_div2;
  logic        div2_rst_n;
  logic        div2_falling;
  logic [3:0]  port_clk;
  logic [3:0]  port_rst_n;
  logic [3:0]  port_read_rst_n;
  logic        spi_clk;
  logic        spi_shift_rst_n;
  logic        spi_hold_rst_n;

  logic        run;
  logic        process_enable;
  logic [3:0]  port_reset;
  logic [1:0]  ref_port;
  logic        history_reset;
  logic        restart;
  logic        memory_clear;
  logic        clearing;

  logic [3:0]  port_enable;
  logic [3:0]  port_locked;
  logic [3:0]  locked;
  logic [3:0]  write_valid;
  logic [3:0]  fifo_full;
  logic [3:0]  fifo_empty;
  logic [3:0]  fifo_pop;

  tcs_pkg::fifo_entry_t write_entry [4];
  tcs_pkg::fifo_entry_t read_entry [4];

  logic        grant_valid;
  logic        grant_marker;
  logic        grant_fresh;
  logic [1:0]  grant_port;
  logic [5:0]  grant_channel;
  logic [7:0]  grant_crossing;
  logic [21:0] grant_sample;

  logic        mem_request;
  logic        mem_write;
  logic [2:0]  mem_select;
  logic [5:0]  mem_word;
  logic [63:0] mem_write_data;
  logic        mem_done;
  logic [63:0] mem_read_data;

  logic        corr_valid;
  logic        corr_marker;
  logic        corr_accumulate;
  logic [1:0]  corr_port;
  logic [7:0]  corr_crossing;
  logic [3:0]  corr_cell;
  logic [11:0] corr_adc_gain;
  logic signed [15:0] corr_sample;

  logic        next_valid;
  logic [1:0]  next_port;
  logic [7:0]  next_crossing;
  logic [3:0]  next_cell;

  logic        lin_valid;
  logic        lin_marker;
  logic        lin_accumulate;
  logic [1:0]  lin_port;
  logic [7:0]  lin_crossing;
  logic [3:0]  lin_cell;
  logic signed [19:0] lin_energy;

  logic        word_valid;
  logic        word_ready;
  logic [7:0]  word_crossing;
  logic        word_incomplete;
  logic        word_deadline;
  logic signed [25:0] word_sum [16];
  logic [3:0]  counted;
  logic        drop_pulse;
  logic        word_sent;
  logic        word_flagged;
  logic        marker_granted;

  logic [7:0]  spi_command;
  logic        spi_command_toggle;
  logic [15:0] spi_write_data;
  logic        spi_commit_toggle;
  logic        answer_toggle;
  logic        answer_ack;
  logic        answer_running;
  logic [15:0] answer_data;

  // Clocks and resets
  tcs_clocks u_clocks (
    .clk            (clk),
    .dig_clk        (dig_clk),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .port_reset     (port_reset),
    .core_rst_n     (core_rst_n),
    .clk_div2       (clk_div2),
    .div2_rst_n     (div2_rst_n),
    .div2_falling   (div2_falling),
    .trig_clk       (trig_clk),
    .port_clk       (port_clk),
    .port_rst_n     (port_rst_n),
    .port_read_rst_n(port_read_rst_n),
    .spi_clk        (spi_clk),
    .spi_shift_rst_n(spi_shift_rst_n),
    .spi_hold_rst_n (spi_hold_rst_n)
  );

  // Digitizer port 0
  tcs_sync u_enable_sync0 (
    .clk  (port_clk[0]),
    .rst_n(port_rst_n[0]),
    .d    (process_enable),
    .q    (port_enable[0])
  );

  tcs_port_rx u_rx0 (
    .clk        (port_clk[0]),
    .rst_n      (port_rst_n[0]),
    .test_enable(scan_en),
    .enable     (port_enable[0]),
    .data       (dig_data[0]),
    .fifo_full  (fifo_full[0]),
    .write_valid(write_valid[0]),
    .write_entry(write_entry[0]),
    .locked     (port_locked[0])
  );

  tcs_port_fifo u_fifo0 (
    .write_clk  (port_clk[0]),
    .write_rst_n(port_rst_n[0]),
    .test_enable(scan_en),
    .write_valid(write_valid[0]),
    .write_entry(write_entry[0]),
    .full       (fifo_full[0]),
    .read_clk   (clk),
    .read_rst_n (port_read_rst_n[0]),
    .pop        (fifo_pop[0]),
    .empty      (fifo_empty[0]),
    .read_entry (read_entry[0])
  );

  tcs_sync u_locked_sync0 (
    .clk  (clk),
    .rst_n(port_read_rst_n[0]),
    .d    (port_locked[0]),
    .q    (locked[0])
  );

  // Digitizer port 1
  tcs_sync u_enable_sync1 (
    .clk  (port_clk[1]),
    .rst_n(port_rst_n[1]),
    .d    (process_enable),
    .q    (port_enable[1])
  );

  tcs_port_rx u_rx1 (
    .clk        (port_clk[1]),
    .rst_n      (port_rst_n[1]),
    .test_enable(scan_en),
    .enable     (port_enable[1]),
    .data       (dig_data[1]),
    .fifo_full  (fifo_full[1]),
    .write_valid(write_valid[1]),
    .write_entry(write_entry[1]),
    .locked     (port_locked[1])
  );

  tcs_port_fifo u_fifo1 (
    .write_clk  (port_clk[1]),
    .write_rst_n(port_rst_n[1]),
    .test_enable(scan_en),
    .write_valid(write_valid[1]),
    .write_entry(write_entry[1]),
    .full       (fifo_full[1]),
    .read_clk   (clk),
    .read_rst_n (port_read_rst_n[1]),
    .pop        (fifo_pop[1]),
    .empty      (fifo_empty[1]),
    .read_entry (read_entry[1])
  );

  tcs_sync u_locked_sync1 (
    .clk  (clk),
    .rst_n(port_read_rst_n[1]),
    .d    (port_locked[1]),
    .q    (locked[1])
  );

  // Digitizer port 2
  tcs_sync u_enable_sync2 (
    .clk  (port_clk[2]),
    .rst_n(port_rst_n[2]),
    .d    (process_enable),
    .q    (port_enable[2])
  );

  tcs_port_rx u_rx2 (
    .clk        (port_clk[2]),
    .rst_n      (port_rst_n[2]),
    .test_enable(scan_en),
    .enable     (port_enable[2]),
    .data       (dig_data[2]),
    .fifo_full  (fifo_full[2]),
    .write_valid(write_valid[2]),
    .write_entry(write_entry[2]),
    .locked     (port_locked[2])
  );

  tcs_port_fifo u_fifo2 (
    .write_clk  (port_clk[2]),
    .write_rst_n(port_rst_n[2]),
    .test_enable(scan_en),
    .write_valid(write_valid[2]),
    .write_entry(write_entry[2]),
    .full       (fifo_full[2]),
    .read_clk   (clk),
    .read_rst_n (port_read_rst_n[2]),
    .pop        (fifo_pop[2]),
    .empty      (fifo_empty[2]),
    .read_entry (read_entry[2])
  );

  tcs_sync u_locked_sync2 (
    .clk  (clk),
    .rst_n(port_read_rst_n[2]),
    .d    (port_locked[2]),
    .q    (locked[2])
  );

  // Digitizer port 3
  tcs_sync u_enable_sync3 (
    .clk  (port_clk[3]),
    .rst_n(port_rst_n[3]),
    .d    (process_enable),
    .q    (port_enable[3])
  );

  tcs_port_rx u_rx3 (
    .clk        (port_clk[3]),
    .rst_n      (port_rst_n[3]),
    .test_enable(scan_en),
    .enable     (port_enable[3]),
    .data       (dig_data[3]),
    .fifo_full  (fifo_full[3]),
    .write_valid(write_valid[3]),
    .write_entry(write_entry[3]),
    .locked     (port_locked[3])
  );

  tcs_port_fifo u_fifo3 (
    .write_clk  (port_clk[3]),
    .write_rst_n(port_rst_n[3]),
    .test_enable(scan_en),
    .write_valid(write_valid[3]),
    .write_entry(write_entry[3]),
    .full       (fifo_full[3]),
    .read_clk   (clk),
    .read_rst_n (port_read_rst_n[3]),
    .pop        (fifo_pop[3]),
    .empty      (fifo_empty[3]),
    .read_entry (read_entry[3])
  );

  tcs_sync u_locked_sync3 (
    .clk  (clk),
    .rst_n(port_read_rst_n[3]),
    .d    (port_locked[3]),
    .q    (locked[3])
  );

  // Arbiter
  tcs_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .enable        (process_enable),
    .fifo_empty    (fifo_empty),
    .fifo_entry    (read_entry),
    .fifo_pop      (fifo_pop),
    .grant_valid   (grant_valid),
    .grant_marker  (grant_marker),
    .grant_fresh   (grant_fresh),
    .grant_port    (grant_port),
    .grant_channel (grant_channel),
    .grant_crossing(grant_crossing),
    .grant_sample  (grant_sample)
  );

  // Correction and memories
  tcs_correction u_correction (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .grant_valid    (grant_valid),
    .grant_marker   (grant_marker),
    .grant_fresh    (grant_fresh),
    .grant_port     (grant_port),
    .grant_channel  (grant_channel),
    .grant_crossing (grant_crossing),
    .grant_sample   (grant_sample),
    .history_reset  (history_reset),
    .memory_clear   (memory_clear),
    .clearing       (clearing),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_select     (mem_select),
    .mem_word       (mem_word),
    .mem_write_data (mem_write_data),
    .mem_done       (mem_done),
    .mem_read_data  (mem_read_data),
    .corr_valid     (corr_valid),
    .corr_marker    (corr_marker),
    .corr_accumulate(corr_accumulate),
    .corr_port      (corr_port),
    .corr_crossing  (corr_crossing),
    .corr_cell      (corr_cell),
    .corr_adc_gain  (corr_adc_gain),
    .corr_sample    (corr_sample)
  );

  // Linearization
  tcs_linearize u_linearize (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .corr_valid     (corr_valid),
    .corr_marker    (corr_marker),
    .corr_accumulate(corr_accumulate),
    .corr_port      (corr_port),
    .corr_crossing  (corr_crossing),
    .corr_cell      (corr_cell),
    .corr_adc_gain  (corr_adc_gain),
    .corr_sample    (corr_sample),
    .next_valid     (next_valid),
    .next_port      (next_port),
    .next_crossing  (next_crossing),
    .next_cell      (next_cell),
    .lin_valid      (lin_valid),
    .lin_marker     (lin_marker),
    .lin_accumulate (lin_accumulate),
    .lin_port       (lin_port),
    .lin_crossing   (lin_crossing),
    .lin_cell       (lin_cell),
    .lin_energy     (lin_energy)
  );

  // Summer
  tcs_summer u_summer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .restart        (restart),
    .ref_port       (ref_port),
    .next_valid     (next_valid),
    .next_port      (next_port),
    .next_crossing  (next_crossing),
    .next_cell      (next_cell),
    .lin_valid      (lin_valid),
    .lin_marker     (lin_marker),
    .lin_accumulate (lin_accumulate),
    .lin_port       (lin_port),
    .lin_crossing   (lin_crossing),
    .lin_cell       (lin_cell),
    .lin_energy     (lin_energy),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_crossing  (word_crossing),
    .word_incomplete(word_incomplete),
    .word_deadline  (word_deadline),
    .word_sum       (word_sum),
    .counted        (counted),
    .drop_pulse     (drop_pulse)
  );

  // Trigger transmitter
  tcs_trigger_tx u_trigger_tx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_div2       (clk_div2),
    .div2_rst_n     (div2_rst_n),
    .div2_falling   (div2_falling),
    .test_enable    (scan_en),
    .test_mode      (test_mode),
    .restart        (restart),
    .run            (run),
    .word_valid     (word_valid),
    .word_crossing  (word_crossing),
    .word_incomplete(word_incomplete),
    .word_deadline  (word_deadline),
    .word_sum       (word_sum),
    .word_ready     (word_ready),
    .trig_data      (trig_data),
    .word_sent      (word_sent),
    .word_flagged   (word_flagged)
  );

  // Serial port
  tcs_spi u_spi (
    .spi_clk       (spi_clk),
    .shift_rst_n   (spi_shift_rst_n),
    .hold_rst_n    (spi_hold_rst_n),
    .mosi          (spi_mosi),
    .miso          (spi_miso),
    .command       (spi_command),
    .command_toggle(spi_command_toggle),
    .write_data    (spi_write_data),
    .commit_toggle (spi_commit_toggle),
    .answer_toggle (answer_toggle),
    .answer_ack    (answer_ack),
    .answer_running(answer_running),
    .answer_data   (answer_data)
  );

  // Drive MISO only while the chip is selected
  assign spi_miso_enable = !spi_cs_n;

  // Registers
  assign marker_granted = grant_valid && grant_marker;

  tcs_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .spi_command       (spi_command),
    .spi_command_toggle(spi_command_toggle),
    .spi_write_data    (spi_write_data),
    .spi_commit_toggle (spi_commit_toggle),
    .answer_toggle     (answer_toggle),
    .answer_ack        (answer_ack),
    .answer_running    (answer_running),
    .answer_data       (answer_data),
    .run               (run),
    .process_enable    (process_enable),
    .port_reset        (port_reset),
    .ref_port          (ref_port),
    .history_reset     (history_reset),
    .restart           (restart),
    .memory_clear      (memory_clear),
    .clearing          (clearing),
    .mem_request       (mem_request),
    .mem_write         (mem_write),
    .mem_select        (mem_select),
    .mem_word          (mem_word),
    .mem_write_data    (mem_write_data),
    .mem_done          (mem_done),
    .mem_read_data     (mem_read_data),
    .locked            (locked),
    .counted           (counted),
    .drop_pulse        (drop_pulse),
    .marker_pulse      (marker_granted),
    .word_sent         (word_sent),
    .word_flagged      (word_flagged)
  );

endmodule
