// Chip-level testbench
`timescale 1ns/1ps

module tb;
  import tcs_tb_pkg::*;
  import tcs_tb_bench::*;

  // Pins
  logic clk = 0;
  wire rst_n;
  wire test_mode;
  logic scan_en = 0;
  logic dig_clk [PORTS];
  logic [7:0] dig_data [PORTS];
  wire trig_clk;
  wire [3:0] trig_data;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  wire spi_miso;

  assign rst_n = pin_rst_n;
  assign test_mode = pin_test_mode;

  blesbok_tcs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .dig0_clk  (dig_clk[0]),
    .dig0_data (dig_data[0]),
    .dig1_clk  (dig_clk[1]),
    .dig1_data (dig_data[1]),
    .dig2_clk  (dig_clk[2]),
    .dig2_data (dig_data[2]),
    .dig3_clk  (dig_clk[3]),
    .dig3_data (dig_data[3]),
    .trig_clk  (trig_clk),
    .trig_data (trig_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // Core clock
  initial begin
    wait (clocks_ready);

    // Note the start, from which the model counts core cycles
    t_clk_start = $realtime;
    forever begin
      #(tc / 2.0);
      t_clk_rise = $realtime;
      clk = 1;
      #(tc / 2.0) clk = 0;
    end
  end

  // Digitizer ports, each on its own clock, bytes changing one input delay after the edge
  for (genvar g = 0; g < PORTS; g++) begin : port
    burst_c current = null;
    int position = 0;

    initial begin
      byte unsigned value;
      real period;
      real delay;
      dig_clk[g] = 0;
      dig_data[g] = 8'h00;
      wait (clocks_ready);
      #(dig_offset[g]);
      forever begin
        if (dig_stopped[g])
          wait (!dig_stopped[g]);

        // Take the byte period of a burst with one of its own, once its first byte is out
        period = dig_period[g];
        delay = dig_delay[g];
        if (current != null) begin
          if (current.period > 0.0) begin
            period = current.period;
            delay = current.period / 4.0;
          end
        end
        dig_clk[g] = 1;
        #(delay);
        if (current != null && burst_count(g) > 0 && burst_head(g).t_start <= $realtime)
          fail_repeated("plan", $sformatf("bench plan: port %0d burst '%s' starts before '%s' has ended", g,
                                          burst_head(g).label, current.label));
        if (current == null && burst_count(g) > 0 && burst_head(g).t_start <= $realtime) begin
          current = burst_head(g);
          burst_pop(g);
          position = 0;
        end
        value = 8'h00;
        if (current != null) begin
          value = current.bytes[position];
          position++;
          if (position >= current.bytes.size())
            current = null;
        end
        dig_data[g] = value;
        log_byte(g, $realtime, value, period, delay);
        #(period / 2.0 - delay);
        dig_clk[g] = 0;
        #(period / 2.0);
      end
    end
  end

  // Reset pin history
  always @(negedge rst_n)
    t_rst_fall = $realtime;

  always @(posedge rst_n)
    t_rst_rise = $realtime;

  // Serial master, mode 0 at 10 MHz; MISO is sampled just before each rising edge
  localparam real SPI_HALF = 50.0;

  task automatic serve_raw(input bit [31:0] out_word, output bit [31:0] in_word, input int bits,
                           input real cs_high_ns);
    in_word = '0;
    spi_mosi = out_word[31];
    spi_cs_n = 0;
    t_cs_fall = $realtime;
    #(SPI_HALF);
    for (int i = 31; i >= 32 - bits; i--) begin
      in_word[i] = spi_miso;
      spi_sclk = 1;
      t_sclk_rise = $realtime;
      t_last_edge = $realtime;
      if (i == 24) begin
        t_command = $realtime;
        rst_at_command = rst_n;
      end
      if (i == 0 && mark_cut_at_edge)
        t_cut_mark = $realtime;
      #(SPI_HALF);
      spi_sclk = 0;
      if (i > 0)
        spi_mosi = out_word[i - 1];
      #(SPI_HALF);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(cs_high_ns);
  endtask

  // A transfer cut short by spi_cs_n rising cut_ns after it fell
  task automatic serve_cut(input bit [31:0] out_word, input real cut_ns);
    real t0;
    real t_next;
    int index;
    spi_mosi = out_word[31];
    spi_cs_n = 0;
    t0 = $realtime;
    t_cs_fall = t0;
    for (int half = 0; half < 64; half++) begin
      t_next = t0 + SPI_HALF * real'(half + 1);
      if (t_next >= t0 + cut_ns)
        break;
      #(t_next - $realtime);
      if (half % 2 == 0) begin
        spi_sclk = 1;
        t_sclk_rise = $realtime;
      end else begin
        spi_sclk = 0;
        index = 31 - (half + 1) / 2;
        if (index >= 0)
          spi_mosi = out_word[index];
      end
    end
    #(t0 + cut_ns - $realtime);
    spi_cs_n = 1;
    spi_sclk = 0;
    spi_mosi = 0;
  endtask

  // Transfer process serving the sequences one request at a time
  initial begin
    bit [31:0] out_word;
    bit [31:0] in_word;
    bit running_before;
    forever begin
      while (requests == answers)
        @(request_event);
      case (request_kind)
        0: begin
          out_word = {request_read, request_address[6:0], 8'h00, request_data[15:0]};
          running_before = run_state;
          serve_raw(out_word, in_word, 32, request_read ? 100.0 : 200.0);
          bench::finish_access(request_read, request_address, request_data, in_word, running_before);
        end
        1: serve_cut(request_word, request_time);
        default: serve_raw(request_word, answer_word, request_bits, request_time);
      endcase
      answers++;
      -> answer_event;
    end
  end

  // MISO changes only within 55 ns of a rising edge, leaving 45 ns of output delay
  always @(spi_miso) begin
    if (judging && rst_n && !spi_cs_n && $realtime > t_cs_fall + 1.0e-3)
      assert ($realtime - t_sclk_rise <= 55.001 && $realtime >= t_sclk_rise)
        else fail($sformatf("spi_miso changed %.1f ns after the last rising spi_sclk edge, beyond 55 ns",
                            $realtime - t_sclk_rise));
  end

  // A weak bench driver shows whether the pad drives MISO while deselected
  logic miso_pull = 0;
  assign (weak0, weak1) spi_miso = miso_pull;

  always @(posedge spi_cs_n) begin
    #(20.0);
    while (spi_cs_n) begin
      if (judging && rst_n) begin
        miso_pull = 1;
        #(1.0);
        assert (spi_miso === 1'b1 || !spi_cs_n)
          else fail("spi_miso is driven low while spi_cs_n is high");
        miso_pull = 0;
        #(1.0);
        assert (spi_miso === 1'b0 || !spi_cs_n)
          else fail("spi_miso is driven high while spi_cs_n is high");
      end
      #(500.0);
    end
    miso_pull = 0;
  end

  // Trigger-link receiver; each bit must be stable 8.0 ns before and 1.0 ns after trig_clk rises
  real t_trig_rise = -1.0e9;
  real t_trig_change = -1.0e9;
  bit link_in_word = 0;
  int link_beats = 0;
  bit [119:0] link_bits = '0;
  real link_first = 0.0;

  always @(trig_data) begin
    if (judging && rst_n && $realtime > t_rst_fall + 1.0 && $realtime > t_rst_rise + 4.0 * tc) begin
      phase_checks++;
      assert ($realtime - t_trig_rise >= 1.0)
        else fail($sformatf("trig_data changed %.2f ns after the trig_clk rising edge, hold needs 1.0 ns",
                            $realtime - t_trig_rise));
    end
    t_trig_change = $realtime;
  end

  // Reset cuts a word in progress
  always @(negedge rst_n) begin
    if (link_in_word) begin
      link_word_c word;
      word = new();
      word.bits = link_bits << (4 * (30 - link_beats));
      word.t_first = link_first;
      word.t_last = $realtime;
      word.cut = 1;
      link_words.push_back(word);
    end
    link_in_word = 0;
    link_beats = 0;
    link_progress = 0;
  end

  // Check that the forwarded clock stops while rst_n holds its domain in reset
  always @(negedge trig_clk)
    t_trig_fall = $realtime;

  // Judge each edge a moment later, so that rst_n falling at the same time as the edge is not a miss
  always @(posedge trig_clk) begin
    real t_edge;
    t_edge = $realtime;
    #(0.01);
    if (!rst_n && t_edge > 0.0 && t_edge > t_rst_fall)
      fail_repeated("reset clock", $sformatf("trig_clk rose %.2f ns after rst_n fell, while rst_n is low",
                                             t_edge - t_rst_fall));
  end

  always @(posedge trig_clk) begin
    real t_beat;
    bit [3:0] beat;
    if (judging && rst_n && $realtime > t_rst_rise + 4.0 * tc) begin
      phase_checks++;
      assert ($realtime - t_trig_change >= 8.0)
        else fail($sformatf("trig_data changed %.2f ns before the trig_clk rising edge, setup needs 8.0 ns",
                            $realtime - t_trig_change));
      if (t_trig_rise > t_rst_rise + 4.0 * tc && t_trig_rise > t_rst_fall)
        assert ($realtime - t_trig_rise > 2.0 * tc - 0.01 && $realtime - t_trig_rise < 2.0 * tc + 0.01)
          else fail($sformatf("trig_clk period %.3f ns, expected %.3f ns", $realtime - t_trig_rise, 2.0 * tc));
    end
    // Idle link while halted, once a cut word has had its few cycles
    if (judging && rst_n && !run_state && $realtime > t_cut_mark + 12.0 * tc && $realtime > t_rst_rise + 8.0 * tc)
      assert (trig_data == 4'h0)
        else fail_repeated("idle", $sformatf("trig_data is %h while processing is halted", trig_data));
    t_beat = (t_trig_change > t_trig_rise) ? t_trig_change : $realtime - 1.5 * tc;
    t_trig_rise = $realtime;
    beat = trig_data;
    if (judging && rst_n) begin
      if (!link_in_word) begin
        if (beat != 4'h0) begin
          assert (beat[3:2] == 2'b11)
            else fail($sformatf("trigger word starts with beat %h, start pattern 11 missing", beat));
          link_in_word = 1;
          link_beats = 1;
          link_progress = 1;
          link_bits = {116'h0, beat};
          link_first = t_beat;
        end
      end else begin
        link_bits = {link_bits[115:0], beat};
        link_beats++;
        link_progress = link_beats;
        if (link_beats == 30) begin
          link_word_c word;
          word = new();
          word.bits = link_bits;
          word.t_first = link_first;
          word.t_last = t_beat;
          word.cut = t_cut_mark >= link_first - 1.0;
          link_words.push_back(word);
          link_in_word = 0;
          link_beats = 0;
          link_progress = 0;
        end
      end
    end
  end

  // Test-mode probe: every change of trig_data, and those away from a rising clk edge
  always @(trig_data) begin
    if (mode_probe) begin
      mode_changes++;
      if ($realtime - t_clk_rise > 1.0e-3)
        mode_misplaced++;
    end
  end

  // Main sequence
  initial begin
    real period;
    real watchdog_ns;
    init_settings();
    make_variants();
    clear_logs();
    clear_shadow();
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      tc = period;
    if ($value$plusargs("cases=%s", cases))
      ;
    if ($test$plusargs("trace_access"))
      trace_access = 1;
    if ($test$plusargs("dump"))
      dump_sessions = 1;
    if ($test$plusargs("start_in_data"))
      start_in_data = 1;

    // Digitizer clocks near the edges that one and two lost frames still tolerate (143 to 145 byte times)
    if ($test$plusargs("clock_spread")) begin
      dig_period[0] = 9.940;
      dig_period[1] = 10.060;
      dig_period[2] = 9.950;
      dig_period[3] = 10.065;
    end
    crossing_ns = 64.0 * tc;
    seed_random(seed);
    crossing_base = random_below(256);
    note($sformatf("test %s, seed %0d, clk period %.3f ns", test_name, seed, tc));
    watchdog_ns = bench::test_watchdog(test_name);
    fork
      begin
        #(watchdog_ns);
        $display("[%0t ns] ERROR watchdog: test '%s' still running after %.0f ns", $time, test_name, watchdog_ns);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Reset at its minimum length, outputs judged once it has acted. Both resets start with an
    // edge, because an asynchronous reset held from time 0 never acts in simulation.
    #(1.0);
    spi_cs_n = 1;
    pin_rst_n = 0;
    clocks_ready = 1;
    #(100.0);
    judging = 1;
    #(100.0);
    pin_rst_n = 1;
    t_ready = $realtime + 80.0 * tc;
    #(1000.0);

    bench::run_test(test_name);
    bench::check_stray_words();
    note($sformatf("%0d checks, %0d sessions, %0d words compared (%0d exact), %0d trig_clk phase checks",
                   check_count, sessions_run, words_checked, words_exact_total, phase_checks));
    foreach (repeats[key])
      if (repeats[key] > 3)
        note($sformatf("failure '%s' occurred %0d times", key, repeats[key]));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
