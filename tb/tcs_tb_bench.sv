// Testbench sequences and checks
`timescale 1ns/1ps

package tcs_tb_bench;

  timeunit 1ns;
  timeprecision 1ps;
  import tcs_tb_pkg::*;

  // Settings of the run
  string test_name = "workload";
  int seed = 1;
  real tc = 7.5;
  real crossing_ns = 480.0;
  string cases = "";
  bit start_in_data = 0;
  bit clocks_ready = 0;
  bit judging = 0;

  // Pins that the sequences drive, through the module
  logic pin_rst_n = 1;
  logic pin_test_mode = 0;
  real dig_period [PORTS];
  real dig_offset [PORTS];
  real dig_delay [PORTS];
  bit dig_stopped [PORTS];

  // Pin history kept by the module
  real t_rst_fall = 0.0;
  real t_rst_rise = -1.0e9;
  real t_sclk_rise = -1.0e9;
  real t_cs_fall = -1.0e9;
  real t_last_edge = 0.0;
  real t_command = 0.0;
  bit rst_at_command = 1;
  bit mark_cut_at_edge = 0;
  real t_cut_mark = -1.0e9;
  real t_clk_start = 0.0;
  real t_clk_rise = 0.0;
  real t_trig_fall = -1.0e9;
  int link_progress = 0;

  // Trigger-link changes counted by the module while test mode is probed
  bit mode_probe = 0;
  int mode_changes = 0;
  int mode_misplaced = 0;

  // Serial requests to the module's transfer process
  int request_kind = 0;
  bit request_read = 0;
  int request_address = 0;
  int request_data = 0;
  int request_bits = 32;
  real request_time = 0.0;
  bit [31:0] request_word = '0;
  bit [31:0] answer_word = '0;
  int answer_data = 0;
  bit answer_ack = 0;
  int requests = 0;
  int answers = 0;
  event request_event;
  event answer_event;

  // Digitizer clocks stop while the chip is halted and configured, which the specification allows
  bit quiet = 0;
  bit dig_held [PORTS];

  // Bench state
  bit trace_access = 0;
  bit dump_sessions = 0;
  int phase_checks = 0;
  real t_ready = 0.0;
  real t_clear_from = -1.0e9;
  bit run_state = 0;
  session_c session = null;
  bit hist_known [4][CHANNELS];
  int sessions_run = 0;
  int words_checked = 0;
  int words_exact_total = 0;
  int consumed_words = 0;
  session_result_c last_result = null;
  expect_word_c last_matched[$];
  link_word_c last_received[$];
  real last_latency_max = 0.0;
  int last_latency_words = 0;
  int last_contended = 0;
  int last_waiting_max = 0;
  bit limit_free_latency = 0;
  int slot_of_crossing[int];
  bit model_strict = 1;
  int model_disagreements = 0;
  int profile = 0;
  real grid_origin = 0.0;
  real port_phase [PORTS];
  int crossing_base = 0;
  int light_index [4] = '{3, 7, 11, 15};
  bit latency_exempt [int];
  int vec_expect_slot[$];
  bit [119:0] vec_expect_word[$];

  function automatic void init_settings();
    dig_period[0] = 10.000;
    dig_period[1] = 10.013;
    dig_period[2] = 9.989;
    dig_period[3] = 10.027;
    dig_offset[0] = 1.30;
    dig_offset[1] = 4.10;
    dig_offset[2] = 6.70;
    dig_offset[3] = 8.90;
    dig_delay[0] = 1.5;
    dig_delay[1] = 4.5;
    dig_delay[2] = 3.0;
    dig_delay[3] = 2.2;
    for (int p = 0; p < PORTS; p++) begin
      dig_stopped[p] = 0;
      dig_held[p] = 0;
      port_phase[p] = 0.0;
    end
    for (int m = 0; m < 4; m++)
      for (int w = 0; w < CHANNELS; w++)
        hist_known[m][w] = 1;
  endfunction

  class bench;

    // Serial-port timing of the core, as the bench expects it
    static function int expected_ack(bit read, int address);
      real clear_cycles;
      clear_cycles = 64.0 * tc;
      if (!rst_at_command)
        return 0;
      if (t_command < t_rst_rise + clear_cycles)
        return 0;
      if (t_command < t_ready)
        return -1;
      if (t_command >= t_clear_from && t_command < t_clear_from + clear_cycles)
        return 0;
      if (t_command >= t_clear_from + clear_cycles && t_command < t_clear_from + clear_cycles + 16.0 * tc)
        return -1;
      if (read)
        return 1;
      if (run_state && address != REG_CONTROL)
        return 0;
      if (address == REG_CONTROL || address == REG_CONFIG || address == REG_MEM_ADDR ||
          (address >= REG_MEM_DATA0 && address <= REG_MEM_DATA0 + 3) || address == REG_MEM_CMD)
        return 1;
      return -1;
    endfunction

    // Shadow bookkeeping of a write that the core carried out
    static function void apply_write(int address, int data);
      int memory;
      int word;
      case (address)
        REG_CONTROL: begin
          if ((data & 1) && !run_state) begin
            t_clear_from = t_last_edge;
            refused_expected = 0;
            for (int m = 0; m < 4; m++)
              for (int w = 0; w < CHANNELS; w++) begin
                mem_shadow[m][w] = '0;
                hist_known[m][w] = 0;
              end
          end
          run_state = data & 1;
          shadow_control = data & 'h00F1;
        end
        REG_CONFIG:
          shadow_config = data & 'h0003;
        REG_MEM_ADDR:
          shadow_mem_addr = data & 'h073F;
        REG_MEM_DATA0, REG_MEM_DATA0 + 1, REG_MEM_DATA0 + 2, REG_MEM_DATA0 + 3:
          shadow_staging[16 * (address - REG_MEM_DATA0) +: 16] = data[15:0];
        REG_MEM_CMD: begin
          memory = (shadow_mem_addr >> 8) & 7;
          word = shadow_mem_addr & 63;
          if (data == 1 && memory < 7) begin
            mem_shadow[memory][word] = memory < 4 ? {32'h0, shadow_staging[31:0]} : shadow_staging;
            if (memory < 4)
              hist_known[memory][word] = 1;
          end else if (data == 2 && memory < 7) begin
            staging_known = memory >= 4 || hist_known[memory][word];
            shadow_staging = mem_shadow[memory][word];
          end else if (data == 2) begin
            staging_known = 0;
          end else if (data == 3) begin
            clear_shadow();
            for (int m = 0; m < 4; m++)
              for (int w = 0; w < CHANNELS; w++)
                hist_known[m][w] = 1;
            t_clear_from = t_last_edge;
          end
        end
        default: ;
      endcase
    endfunction

    // Checks that hold for every access, and the shadow of what it did
    static function void finish_access(bit read, int address, int data, bit [31:0] in_word, bit running_before);
      int expect_ack;
      int expected_data;
      bit data_known;
      int read_data;
      bit ack;
      bit carried_out;
      ack = in_word[17];
      read_data = int'(in_word[15:0]);
      answer_ack = ack;
      answer_data = read_data;
      if (trace_access)
        note($sformatf("spi %s %02h data %04h -> miso %08h", read ? "read" : "write", address, data, in_word));
      expect_ack = expected_ack(read, address);
      assert (in_word[31:24] == 8'h00)
        else fail_repeated("miso31", $sformatf("spi: MISO bits 31:24 are %02h, not 0 (address %02h)",
                                               in_word[31:24], address));
      assert (in_word[23:18] == 6'h00)
        else fail_repeated("miso23", $sformatf("spi: status bits 23:18 are %02h, not 0 (address %02h)",
                                               in_word[23:18], address));
      if (expect_ack >= 0)
        assert (ack == expect_ack[0])
          else fail_repeated($sformatf("ack%0d", expect_ack),
                             $sformatf("spi: %s of %02h answered ACK %0d, expected %0d (running %0d)",
                              read ? "read" : "write", address, ack, expect_ack, running_before));
      if (rst_at_command && t_command >= t_rst_rise + 80.0 * tc && expect_ack == 1)
        assert (in_word[16] == running_before)
          else fail_repeated("running", $sformatf("spi: status RUNNING %0d, expected %0d", in_word[16],
                                                  running_before));

      // The shadow follows what the specification says happened, so one fault does not hide the rest
      carried_out = expect_ack >= 0 ? expect_ack[0] : ack;
      answer_ack = carried_out;
      if (!read || !carried_out)
        assert (read_data == 0)
          else fail_repeated("refused data", $sformatf("spi: %s of %02h returned data %04h, expected 0",
                                                       read ? "refused read" : "write", address, read_data));
      if (!carried_out && rst_at_command && t_command >= t_rst_rise + 4.0 * tc)
        refused_expected = refused_expected < 65535 ? refused_expected + 1 : 65535;
      if (!carried_out)
        return;
      if (!read) begin
        apply_write(address, data);
        return;
      end

      // Reads of registers with a known value
      data_known = 1;
      expected_data = 0;
      case (address)
        REG_ID: expected_data = ID_VALUE;
        REG_CONTROL: expected_data = shadow_control;
        REG_CONFIG: expected_data = shadow_config;
        REG_MEM_ADDR: expected_data = shadow_mem_addr;
        REG_MEM_DATA0, REG_MEM_DATA0 + 1, REG_MEM_DATA0 + 2, REG_MEM_DATA0 + 3: begin
          expected_data = int'(shadow_staging[16 * (address - REG_MEM_DATA0) +: 16]);
          data_known = staging_known;
        end
        REG_MEM_CMD: expected_data = 0;
        REG_STATUS: begin
          data_known = 0;
          assert ((read_data & 'hF008) == 0 && (read_data & 1) == running_before && (read_data & 4) != 0)
            else fail($sformatf("spi: STATUS %04h, expected RUNNING %0d, READY 1 and unused bits 0",
                                read_data, running_before));
          assert ((read_data & 2) == 0)
            else fail($sformatf("spi: STATUS %04h shows CLEARING over 1 us after the last clear began", read_data));
        end
        REG_REFUSED_COUNT: expected_data = refused_expected;
        REG_DROP_COUNT, REG_MARKER_COUNT, REG_WORD_COUNT, REG_FLAGGED_COUNT: data_known = 0;
        default: expected_data = 0;
      endcase
      if (data_known)
        assert (read_data == expected_data)
          else fail($sformatf("spi: register %02h read %04h, expected %04h", address, read_data, expected_data));
    endfunction

    static task quiet_begin();
      if (quiet || run_state || logging)
        return;
      for (int p = 0; p < PORTS; p++)
        if (burst_count(p) > 0)
          return;
      quiet = 1;
      for (int p = 0; p < PORTS; p++)
        dig_stopped[p] = 1;
      #(2.0 * crossing_ns);
    endtask

    static task quiet_end();
      if (!quiet)
        return;
      quiet = 0;
      for (int p = 0; p < PORTS; p++)
        dig_stopped[p] = dig_held[p];
      #(crossing_ns);
    endtask

    static task spi_request(int kind);
      int ticket;
      request_kind = kind;
      requests++;
      ticket = requests;
      -> request_event;
      while (answers != ticket)
        @(answer_event);
    endtask

    static task spi_access(input bit read, input int address, input int data, output int read_data,
                              output bit ack);
      request_read = read;
      request_address = address;
      request_data = data;
      spi_request(0);
      read_data = answer_data;
      ack = answer_ack;
    endtask

    static task spi_cut(input bit [31:0] out_word, input real cut_ns);
      request_word = out_word;
      request_time = cut_ns;
      spi_request(1);
    endtask

    static task spi_raw(input bit [31:0] out_word, output bit [31:0] in_word, input int bits,
                           input real cs_high_ns);
      request_word = out_word;
      request_bits = bits;
      request_time = cs_high_ns;
      spi_request(2);
      in_word = answer_word;
    endtask

    static task reg_write(int address, int data);
      int read_data;
      bit ack;
      spi_access(0, address, data, read_data, ack);
    endtask

    static task reg_read(int address, output int data);
      bit ack;
      spi_access(1, address, 0, data, ack);
    endtask

    // Memory access through the staging word
    static task mem_write(int memory, int word, bit [63:0] value);
      int address;
      address = (memory << 8) | word;
      if (shadow_mem_addr != address)
        reg_write(REG_MEM_ADDR, address);
      for (int i = 0; i < 4; i++)
        if (!staging_known || shadow_staging[16 * i +: 16] != value[16 * i +: 16])
          reg_write(REG_MEM_DATA0 + i, int'(value[16 * i +: 16]));
      staging_known = 1;
      reg_write(REG_MEM_CMD, 1);
    endtask

    static task mem_read(int memory, int word, output bit [63:0] value);
      int address;
      int data;
      address = (memory << 8) | word;
      if (shadow_mem_addr != address)
        reg_write(REG_MEM_ADDR, address);
      reg_write(REG_MEM_CMD, 2);
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_MEM_DATA0 + i, data);
        value[16 * i +: 16] = data[15:0];
      end
    endtask

    // Write a set of memory words, grouped so that staging writes are shared
    static task mem_write_list(int memories[$], int words[$], bit [63:0] values[$]);
      int order[$];
      bit [63:0] key_a;
      bit [63:0] key_b;
      int swap;
      quiet_begin();
      for (int i = 0; i < values.size(); i++)
        order.push_back(i);
      for (int i = 1; i < order.size(); i++)
        for (int j = i; j > 0; j--) begin
          key_a = values[order[j - 1]];
          key_b = values[order[j]];
          if ({key_a[15:0], key_a[31:16], key_a[63:32]} <= {key_b[15:0], key_b[31:16], key_b[63:32]})
            break;
          swap = order[j];
          order[j] = order[j - 1];
          order[j - 1] = swap;
        end
      foreach (order[i])
        if (mem_shadow[memories[order[i]]][words[order[i]]] != values[order[i]])
          mem_write(memories[order[i]], words[order[i]], values[order[i]]);
    endtask

    // Sessions: from a start to a halt or a reset, with the model evaluated at the end
    static function void check_stray_words();
      while (consumed_words < link_words.size()) begin
        fail($sformatf("trigger word %s sent while no session ran (first beat at %.1f ns)",
                       word_text(link_words[consumed_words].bits), link_words[consumed_words].t_first));
        consumed_words++;
      end
    endfunction

    static task session_open(string name);
      quiet_end();
      check_stray_words();
      session = new();
      session.name = name;
      session.tc = tc;
      session.clk_start = t_clk_start;
      session.ref_port = shadow_config & 3;
      for (int p = 0; p < PORTS; p++) begin
        session.dig_period[p] = dig_period[p];
        session.dig_delay[p] = dig_delay[p];
        session.held_at_start[p] = (shadow_control >> (4 + p)) & 1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        session.cal[c] = mem_shadow[MEM_CAL][c];
        session.coef0[c] = mem_shadow[MEM_COEF0][c];
        session.coef1[c] = mem_shadow[MEM_COEF1][c];
      end
      clear_logs();
      logging = 1;
      session.t_begin = $realtime;
    endtask

    static task session_start(string name, int port_reset_bits = 0);
      session_open(name);
      for (int p = 0; p < PORTS; p++)
        session.held_at_start[p] = (port_reset_bits >> p) & 1;
      note($sformatf("session '%s': start (REF_PORT %0d)", name, session.ref_port));
      reg_write(REG_CONTROL, 1 | (port_reset_bits << 4));
      session.t_start = t_last_edge;
    endtask

    static task port_reset_write(int bits);
      int previous;
      previous = (shadow_control >> 4) & 15;
      reg_write(REG_CONTROL, (shadow_control & 1) | (bits << 4));
      if (session != null)
        for (int p = 0; p < PORTS; p++)
          if (((previous ^ bits) >> p) & 1) begin
            port_event_c event_record;
            event_record = new();
            event_record.port = p;
            event_record.t = t_last_edge;
            event_record.hold = (bits >> p) & 1;
            session.port_events.push_back(event_record);
          end
    endtask

    // Result of the last session for the scenario's own checks
    static function void judge(bit condition, string message);
      if (condition)
        return;
      if (model_strict)
        fail(message);
      else begin
        model_disagreements++;
        if (model_disagreements <= 12)
          note({"model note: ", message});
      end
    endfunction

    static task session_halt();
      note($sformatf("session '%s': halt", session.name));
      mark_cut_at_edge = 1;
      reg_write(REG_CONTROL, shadow_control & 'h00F0);
      mark_cut_at_edge = 0;
      session.t_end = t_last_edge;
      #(100.0 * tc);
      logging = 0;
      session_evaluate();
    endtask

    // Compare the words seen at the pins with the merged model
    static function void session_evaluate();
      session_result_c result;
      link_word_c received[$];
      int next;
      int found;
      bit [119:0] bits;
      int mismatched_cells;
      real latency;
      real earliest;
      real latest;
      string line;
      int exact;
      bit back_to_back;
      result = evaluate_session(session);
      last_result = result;
      sessions_run++;
      while (consumed_words < link_words.size()) begin
        if (link_words[consumed_words].t_first >= session.t_start - 1.0 &&
            link_words[consumed_words].t_first <= session.t_end + 100.0 * tc)
          received.push_back(link_words[consumed_words]);
        else
          fail($sformatf("trigger word %s outside session '%s' (first beat at %.1f ns)",
                         word_text(link_words[consumed_words].bits), session.name,
                         link_words[consumed_words].t_first));
        consumed_words++;
      end
      if (result.overflow)
        note($sformatf("session '%s': the model holds more than eight entries in a FIFO; affected words are not exact",
                       session.name));
      if (result.fifo_drop_max > 0)
        note($sformatf("session '%s': the model drops %0d..%0d samples at full FIFOs", session.name,
                       result.fifo_drop_min, result.fifo_drop_max));
      last_matched.delete();
      last_received = received;
      last_latency_max = 0.0;
      last_latency_words = 0;
      last_contended = 0;
      last_waiting_max = 0;
      next = 0;
      exact = 0;
      foreach (received[r]) begin
        bits = received[r].bits;
        found = -1;
        for (int e = next; e < result.expected.size(); e++) begin
          if (result.expected[e].crossing[3:0] == bits[115:112] &&
              received[r].t_first >= session.tc * real'(result.expected[e].beat_min - 80) &&
              received[r].t_first <= session.tc * real'(result.expected[e].beat_max + 80)) begin
            found = e;
            break;
          end
        end
        if (found < 0) begin
          judge(0, $sformatf("session '%s': word %s at %.1f ns matches no expected word", session.name,
                             word_text(bits), received[r].t_first));
          continue;
        end
        for (int e = next; e < found; e++)
          if (result.expected[e].present == VARIANTS && !result.expected[e].may_cut)
            judge(0, $sformatf("session '%s': expected word %s is missing", session.name, result.expected[e].text()));
        next = found + 1;
        last_matched.push_back(result.expected[found]);
        words_checked++;
        if (received[r].cut) begin
          judge(result.expected[found].may_cut,
                $sformatf("session '%s': word %s was cut although the model sends it whole", session.name,
                          word_text(bits)));
          continue;
        end
        mismatched_cells = 0;
        line = "";
        if (result.expected[found].incomplete_known && bits[117] != result.expected[found].incomplete)
          line = {line, " INCOMPLETE"};
        if (result.expected[found].deadline_known && bits[116] != result.expected[found].deadline)
          line = {line, " DEADLINE"};
        for (int c = 0; c < CELLS; c++)
          if (result.expected[found].code_known[c] && word_code(bits, c) != result.expected[found].code[c]) begin
            mismatched_cells++;
            line = {line, $sformatf(" cell%0d(sum %0d)", c, result.expected[found].sum[c])};
          end
        // Write-before-read at the pins: each determinate cell uses every channel's previous corrected
        // sample as its first history tap, so a stale or lost write-back shows as a cell mismatch here
        write_before_read: assert (line == "" || !model_strict)
          else fail($sformatf("session '%s': word mismatch in%s\n      seen     %s\n      expected %s",
                              session.name, line, word_text(bits), result.expected[found].text()));
        if (!model_strict)
          judge(line == "", $sformatf("session '%s': word %s differs in%s", session.name, word_text(bits), line));
        if (line == "" && result.expected[found].determinate()) begin
          result.expected[found].exact = 1;
          exact++;
        end
        // A word that follows the previous one without an idle beat has waited for the link
        back_to_back = r > 0 && received[r].t_first - received[r - 1].t_last < 2.5 * session.tc;
        if (!bits[117] && !bits[116] && result.expected[found].complete_mask == 15 &&
            result.expected[found].determinate() && !back_to_back) begin
          latency = (received[r].t_first - result.expected[found].last_input) / session.tc;

          // Hold the latency to the model's readings
          // An entry that goes ahead of a crossing's last sample against the arbiter's order adds a cycle
          // or two and stays under the 22-cycle limit. The readings catch it, with half a cycle of margin
          // for the beat's phase.
          earliest = (result.runs[0].cycle_time(result.expected[found].beat_min) - result.expected[found].last_input) /
                     session.tc;
          latest = (result.runs[0].cycle_time(result.expected[found].beat_max) - result.expected[found].last_input) /
                   session.tc;
          judge(latency >= earliest - 0.5 && latency <= latest + 0.5,
                $sformatf("session '%s': crossing %02h took %.2f cycles from its last input beat to its word, %s",
                          session.name, result.expected[found].crossing, latency,
                          $sformatf("outside the model's %.2f to %.2f", earliest, latest)));
          if (latency > last_latency_max)
            last_latency_max = latency;
          last_latency_words++;
          if (result.expected[found].last_waiting > 0) begin
            last_contended++;
            if (result.expected[found].last_waiting > last_waiting_max)
              last_waiting_max = result.expected[found].last_waiting;
          end
          if (limit_free_latency && result.expected[found].last_waiting == 0)
            check(latency <= 22.0,
                  $sformatf("session '%s': crossing %02h took %.2f cycles from its last input beat to its word, %s",
                            session.name, result.expected[found].crossing, latency, "without contention"));
          if (dump_sessions)
            note($sformatf("  latency of %02h: %.2f cycles, %0d contending entries waiting %s",
                           result.expected[found].crossing, latency, result.expected[found].last_waiting,
                           "as its last sample arrived"));
        end
      end
      for (int e = next; e < result.expected.size(); e++)
        if (result.expected[e].present == VARIANTS && !result.expected[e].may_cut)
          judge(0, $sformatf("session '%s': expected word %s is missing at the end", session.name,
                             result.expected[e].text()));
      words_exact_total += exact;
      note($sformatf("session '%s': %0d words seen, %0d expected, %0d exact; model drops %0d..%0d, markers %0d..%0d",
                     session.name, received.size(), result.expected.size(), exact, result.drop_min,
                     result.drop_max, result.marker_min, result.marker_max));
      if (last_latency_words > 0)
        note({$sformatf("session '%s': largest latency %.2f cycles over %0d complete words, ", session.name,
                        last_latency_max, last_latency_words),
              $sformatf("%0d of them with up to %0d contending entries waiting ",
                        last_contended, last_waiting_max),
              "at the last sample"});
      if (dump_sessions)
        dump_last_session();
    endfunction

    // Print the words of the last session beside the model
    static function void dump_last_session();
      foreach (last_received[r])
        note($sformatf("  seen %s at %.1f%s", word_text(last_received[r].bits), last_received[r].t_first,
                       last_received[r].cut ? " (cut)" : ""));
      foreach (last_result.expected[e])
        note($sformatf("  model %s beat %0d", last_result.expected[e].text(), last_result.expected[e].beat_min));
      foreach (last_result.runs[v]) begin
        string line;
        line = $sformatf("  reading %0d:", v);
        foreach (last_result.runs[v].words[w])
          line = {line, $sformatf(" %02h%s%s/c%h/m%h", last_result.runs[v].words[w].crossing,
                                  last_result.runs[v].words[w].incomplete ? "I" : "",
                                  last_result.runs[v].words[w].deadline ? "D" : "",
                                  last_result.runs[v].words[w].counted, last_result.runs[v].words[w].complete_mask)};
        note(line);
      end
    endfunction

    // Counters after a halt, against the model's range
    static task check_counters(string label);
      int value;
      int words;
      int flagged;
      int whole;
      words = 0;
      flagged = 0;
      whole = 0;
      quiet_begin();
      foreach (last_received[r]) begin
        words++;
        if (last_received[r].bits[117] || last_received[r].bits[116])
          flagged++;
        if (!last_received[r].cut)
          whole++;
      end
      reg_read(REG_DROP_COUNT, value);
      check(value >= last_result.drop_min && value <= last_result.drop_max,
            $sformatf("%s: DROP_COUNT %0d outside the model's %0d..%0d", label, value, last_result.drop_min,
                      last_result.drop_max));
      reg_read(REG_MARKER_COUNT, value);
      check(value >= last_result.marker_min && value <= last_result.marker_max,
            $sformatf("%s: MARKER_COUNT %0d outside the model's %0d..%0d", label, value, last_result.marker_min,
                      last_result.marker_max));
      reg_read(REG_WORD_COUNT, value);
      check(value >= whole && value <= words,
            $sformatf("%s: WORD_COUNT %0d, the link carried %0d words (%0d whole)", label, value, words, whole));
      reg_read(REG_FLAGGED_COUNT, value);
      check(value <= flagged && value >= flagged - (words - whole),
            $sformatf("%s: FLAGGED_COUNT %0d, the link carried %0d flagged words", label, value, flagged));
      note($sformatf("%s: counters checked", label));
    endtask

    // History words read back while halted, against the model
    static task check_history(int channels[$]);
      bit [63:0] value;
      int channel;
      int halt_cycle;
      bit [31:0] expected;
      halt_cycle = int'((session.t_end - t_clk_start - tc / 2.0) / tc);
      quiet_begin();
      foreach (channels[i]) begin
        channel = channels[i];
        if (!last_result.hist_known[channel] || last_result.hist_grant_max[channel] > halt_cycle - 16) begin
          note($sformatf("history of channel %0d is not determinate after this session", channel));
          continue;
        end
        for (int m = 0; m < 4; m++) begin
          if (m == 1 || m == 2)
            continue;
          mem_read(MEM_HIST0 + m, channel, value);
          expected = {last_result.hist_value[channel][2 * m + 1][15:0], last_result.hist_value[channel][2 * m][15:0]};
          check(value[31:0] == expected && value[63:32] == 0,
                $sformatf("history: hist%0d word %0d reads %016h, expected %08h", m, channel, value, expected));
        end
      end
      note($sformatf("history of %0d channels read back", channels.size()));
    endtask

    // Traffic planning
    static function burst_c frame_burst(int crossing, int samples[16], string label);
      burst_c burst;
      byte unsigned data[DATA_BYTES];
      burst = new();
      burst.label = label;
      pack_samples(samples, data);
      burst.bytes.push_back(8'hA5);
      burst.bytes.push_back(crossing[7:0]);
      for (int j = 0; j < DATA_BYTES; j++)
        burst.bytes.push_back(data[j]);
      return burst;
    endfunction

    // Sample profiles: 0 workload, 1 low noise, 2 quiet
    static function int random_sample(int channel);
      bit [63:0] cal;
      int pedestal;
      int threshold;
      int adc;
      int tot;
      int draw;
      cal = mem_shadow[MEM_CAL][channel];
      pedestal = cal_pedestal(cal);
      threshold = cal_threshold(cal);
      if (threshold == 0)
        threshold = 1023;
      tot = random_below(4096);
      draw = random_below(100);
      if (profile == 2)
        adc = clamp(pedestal + random_range(-2, 6), 0, 1023);
      else if (profile == 1 || draw < 60)
        adc = clamp(pedestal + random_range(-6, 30), 0, threshold > 0 ? threshold - 1 : 0);
      else if (draw < 90)
        adc = random_range(pedestal, 1023);
      else
        adc = random_range(threshold, 1023);
      return (tot << 10) | adc;
    endfunction

    static function void random_frame(int port, output int samples[16]);
      for (int k = 0; k < 16; k++)
        samples[k] = random_sample(16 * port + k);
    endfunction

    // Standard frames of every port from slot 'first' for 'count' slots on a grid
    static function real slot_time(int slot, int port);
      return grid_origin + crossing_ns * real'(slot) + port_phase[port];
    endfunction

    static task plan_slots(int first, int count, int port_mask);
      int samples[16];
      quiet_end();
      for (int slot = first; slot < first + count; slot++)
        for (int p = 0; p < PORTS; p++) begin
          if (!((port_mask >> p) & 1))
            continue;
          random_frame(p, samples);
          schedule_frame(p, slot, crossing_base + slot, samples);
        end
    endtask

    static task schedule_frame(int port, int slot, int crossing, int samples[16]);
      burst_c burst;
      quiet_end();
      burst = frame_burst(crossing, samples, $sformatf("p%0d slot %0d", port, slot));
      burst.t_start = slot_time(slot, port);
      push_burst(port, burst);
      slot_of_crossing[crossing & 255] = slot;
    endtask

    static task schedule_bytes(int port, real t_start, byte unsigned bytes[$], string label);
      burst_c burst;
      quiet_end();
      burst = new();
      burst.t_start = t_start;
      burst.bytes = bytes;
      burst.label = label;
      push_burst(port, burst);
    endtask

    static task wait_until(real t);
      if (t > $realtime)
        #(t - $realtime);
    endtask

    static task wait_for_write(real t_edge, string label);
      if (t_edge - 3150.0 < $realtime)
        fail($sformatf("bench timing: the write for %s should have begun %.0f ns ago", label,
                       $realtime - (t_edge - 3150.0)));
      wait_until(t_edge - 3150.0);
    endtask

    // Wait until every port has sent all that was planned
    static task wait_traffic_done();
      real last;
      last = 0.0;
      for (int p = 0; p < PORTS; p++)
        if (burst_last_start(p) > last)
          last = burst_last_start(p);
      wait_until(last);
      for (int p = 0; p < PORTS; p++)
        while (!dig_stopped[p] && burst_count(p) != 0)
          #(crossing_ns / 4.0);
      #(crossing_ns);
    endtask

    // Grid origin for a session started now: slot 0 one microsecond after the start write
    static task grid_after_start(real lead_in);
      grid_origin = session.t_start + lead_in;
    endtask

    // Reset pin, at the minimum length unless told otherwise
    static task chip_reset(real low_ns = 200.0, bit wait_ready = 1);
      if (session != null && logging) begin
        if (!session.end_by_reset) begin
          session.t_end = $realtime;
          session.end_by_reset = 1;
          t_cut_mark = $realtime;
        end
      end
      pin_rst_n = 0;

      // Leave test mode halfway through the reset, so that each synchronizer sees its own clock
      // before the release
      if (pin_test_mode) begin
        #(low_ns / 2.0);
        pin_test_mode = 0;
        #(low_ns / 2.0);
      end else begin
        #(low_ns);
      end
      pin_rst_n = 1;
      run_state = 0;
      reset_shadow();
      for (int m = 0; m < 4; m++)
        for (int w = 0; w < CHANNELS; w++)
          hist_known[m][w] = 1;
      t_ready = $realtime + 80.0 * tc;
      if (session != null && logging) begin
        #(20.0 * tc);
        logging = 0;
        session_evaluate();
      end
      session = null;
      if (wait_ready)
        wait_until(t_rst_rise + 1000.0);
    endtask

    // Mixed cell map: each cell takes one channel of every port
    static function int mixed_cell(int channel);
      return ((channel % 16) + 5 * (channel / 16)) % 16;
    endfunction

    // Blocked map: port p fills cells 4p to 4p+3
    static function int blocked_cell(int channel);
      return 4 * (channel / 16) + (channel % 16) / 4;
    endfunction

    static function bit [63:0] random_cal(int cell_number);
      return make_cal(random_range(20, 200), random_range(128, 1023), random_range(128, 2047),
                      random_range(700, 1000), cell_number, random_below(65536));
    endfunction

    static function bit [63:0] undershoot_coef(int memory);
      bit [63:0] value;
      int taps[8];
      taps[0] = -4915;
      taps[1] = -2458;
      taps[2] = -1229;
      taps[3] = -614;
      taps[4] = 410;
      taps[5] = -307;
      taps[6] = 205;
      taps[7] = -102;
      for (int k = 0; k < 4; k++)
        value[16 * k +: 16] = taps[4 * (memory - MEM_COEF0) + k][15:0];
      return value;
    endfunction

    // Full configuration: every channel calibrated, cells mixed, coefficients on a quarter of them
    static task configure_full();
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      bit [63:0] per_cell[CELLS];
      note("configure: all 64 channels, mixed cells, coefficients on 16 channels");
      quiet_begin();
      for (int c = 0; c < CELLS; c++)
        per_cell[c] = random_cal(c);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        memories.push_back(MEM_CAL);
        words.push_back(channel);
        values.push_back(per_cell[mixed_cell(channel)]);
      end
      mem_write_list(memories, words, values);
      memories.delete();
      words.delete();
      values.delete();
      for (int channel = 0; channel < CHANNELS; channel += 4) begin
        memories.push_back(MEM_COEF0);
        words.push_back(channel + (channel / 16));
        values.push_back(undershoot_coef(MEM_COEF0));
        memories.push_back(MEM_COEF1);
        words.push_back(channel + (channel / 16));
        values.push_back(undershoot_coef(MEM_COEF1));
      end
      mem_write_list(memories, words, values);
      note("configure: done");
    endtask

    // Light configuration: four channels of every port, each alone in its port's own cells
    static task configure_light(bit coefficients = 1);
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      bit [63:0] base;
      int channel;
      quiet_begin();
      note("configure: 16 channels, one per cell, blocked by port");
      base = random_cal(0);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 4; i++) begin
          channel = 16 * p + light_index[i];
          base[47:44] = blocked_cell(channel);
          memories.push_back(MEM_CAL);
          words.push_back(channel);
          values.push_back(base);
        end
      mem_write_list(memories, words, values);
      if (coefficients) begin
        memories.delete();
        words.delete();
        values.delete();
        for (int p = 0; p < PORTS; p++)
          for (int i = 1; i < 4; i += 2) begin
            channel = 16 * p + light_index[i];
            memories.push_back(MEM_COEF0);
            words.push_back(channel);
            values.push_back(undershoot_coef(MEM_COEF0));
            memories.push_back(MEM_COEF1);
            words.push_back(channel);
            values.push_back(undershoot_coef(MEM_COEF1));
          end
        mem_write_list(memories, words, values);
      end
      note("configure: done");
    endtask

    // A session of standard traffic on the current phases
    static task run_traffic_session(string name, int slots, int port_mask = 15);
      session_start(name);
      grid_after_start(1000.0);
      plan_slots(0, slots, port_mask);
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
    endtask

    static task set_phases(real p0, real p1, real p2, real p3);
      port_phase[0] = p0;
      port_phase[1] = p1;
      port_phase[2] = p2;
      port_phase[3] = p3;
    endtask

    static function real test_watchdog(string name);
      case (name)
        "workload": return 2.5e6;
        "latency": return 1.5e6;
        "resets": return 3.0e6;
        "spi": return 3.0e6;
        "frames": return 2.0e6;
        "ports": return 2.0e6;
        "control": return 2.0e6;
        "arith": return 2.0e6;
        "vectors": return 2.0e7;
        default: return 1.0e6;
      endcase
    endfunction

    static task run_test(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "resets": test_resets();
        "spi": test_spi();
        "frames": test_frames();
        "ports": test_ports();
        "control": test_control();
        "arith": test_arith();
        "vectors": test_vectors();
        default: fail($sformatf("unknown test '%s'", name));
      endcase
    endtask

    // STATUS fields
    static function int status_locked(int status);
      return (status >> 4) & 15;
    endfunction

    static function int status_counted(int status);
      return (status >> 8) & 15;
    endfunction

    static task expect_status(int locked, int counted, string label);
      int status;
      reg_read(REG_STATUS, status);
      check(status_locked(status) == locked && status_counted(status) == counted,
            $sformatf("%s: STATUS %04h, expected LOCKED %04b and COUNTED %04b", label, status, locked, counted));
    endtask

    // Every word of the slots given was seen, exact and unflagged
    static task check_clean(int first, int last, string label);
      int crossing;
      int good;
      for (int slot = first; slot <= last; slot++) begin
        crossing = (crossing_base + slot) & 255;
        good = 0;
        foreach (last_matched[i])
          if (last_matched[i].crossing == crossing && last_matched[i].exact && !last_matched[i].incomplete &&
              !last_matched[i].deadline)
            good = 1;
        check(good, $sformatf("%s: crossing %02h (slot %0d) has no exact unflagged word", label, crossing, slot));
      end
    endtask

    // The cells of every port but one are determinate in the words of the slots given
    static task check_port_cells_exact(int lagging, int first, int last, string label);
      int crossing;
      int good;
      for (int slot = first; slot <= last; slot++) begin
        crossing = (crossing_base + slot) & 255;
        good = 0;
        foreach (last_matched[i]) begin
          if (last_matched[i].crossing != crossing)
            continue;
          good = 1;
          for (int c = 0; c < CELLS; c++)
            if (c / 4 != lagging && !last_matched[i].code_known[c])
              good = 0;
        end
        check(good, $sformatf("%s: crossing %02h (slot %0d) lacks a word with the other ports' cells determinate",
                              label, crossing, slot));
      end
    endtask

    // Sustained workload, every port every crossing, in phase
    static task test_workload();
      int slots;
      int measured;
      int good;
      int crossing;
      real throughput;
      int channels[$];
      slots = 40;
      profile = 0;
      configure_full();
      set_phases(0.0, 1.7, 3.1, 0.9);
      session_start("workload");
      grid_after_start(1000.0);
      plan_slots(0, slots, 15);
      $display("FIGURE workload_from_ns %.0f", slot_time(0, 0));
      $display("FIGURE workload_to_ns %.0f", slot_time(slots, 0));
      wait_until(slot_time(slots / 2, 0));
      expect_status(15, 15, "workload");
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      measured = 0;
      good = 0;
      for (int slot = 3; slot < slots; slot++) begin
        crossing = (crossing_base + slot) & 255;
        measured += 64;
        foreach (last_matched[i])
          if (last_matched[i].crossing == crossing && last_matched[i].exact && !last_matched[i].incomplete &&
              !last_matched[i].deadline && last_matched[i].complete_mask == 15)
            good += 64;
      end
      throughput = 100.0 * real'(good) / real'(measured);
      note($sformatf("workload: %0d of %0d channel samples reached a correct trigger word", good, measured));
      note({$sformatf("workload: in-phase latency up to %.2f core cycles over %0d words, ", last_latency_max,
                      last_latency_words),
            $sformatf("up to %0d contending entries waiting at the last sample",
                      last_waiting_max)});
      $display("FIGURE throughput_pct %.2f", throughput);
      check_counters("workload");
      channels = '{4, 21, 38, 55};
      check_history(channels);
    endtask

    // Largest FIFO fill of the last session over the model's readings; no FIFO may overflow
    static function void report_fill(string label);
      string line;
      line = $sformatf("%s: largest FIFO fill in entries,", label);
      for (int p = 0; p < PORTS; p++)
        line = {line, $sformatf(" port %0d %0d..%0d", p, last_result.fill_min[p], last_result.fill_max[p])};
      note({line, " (range over the model's readings)"});
      check(last_result.fifo_drop_max == 0,
            $sformatf("%s: the model drops %0d..%0d samples at full FIFOs", label, last_result.fifo_drop_min,
                      last_result.fifo_drop_max));
    endfunction

    // A session with one port 118 ns off the others, whose words from the second on must be exact and
    // unflagged. DROP_COUNT is read once the first word's early samples have been dropped and before
    // the second word's last samples arrive, and again after the halt.
    static task run_skewed_session(string name, int slots);
      int drops_before;
      int drops_after;
      session_start(name);
      grid_after_start(1000.0);
      plan_slots(0, slots, 15);

      // Take the answer about 200 ns into the second word's crossing, 770 ns after the read begins
      wait_until(grid_origin + 2.0 * crossing_ns + 200.0 - 770.0);
      reg_read(REG_DROP_COUNT, drops_before);
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      reg_read(REG_DROP_COUNT, drops_after);
      note($sformatf("session '%s': DROP_COUNT %0d in the second crossing, %0d after the halt", name,
                     drops_before, drops_after));
      check(drops_after == drops_before,
            $sformatf("%s: %0d samples dropped after the first word", name, drops_after - drops_before));
      check_clean(2, slots - 1, name);
    endtask

    // Latency with one port's frames ending last, so that the next crossing's samples yield to the
    // crossing's last ones. The session with one port leading measures the FIFO depth, and its latency
    // is noted apart from the figure.
    static task test_latency();
      real worst;
      int words;
      int waiting;
      int fill[PORTS];
      worst = 0.0;
      words = 0;
      waiting = 0;
      profile = 0;
      configure_light();
      limit_free_latency = 1;

      // Let the reference port lag by 66 ns, with port 3 ahead of the other two, so that port 3's
      // samples of the next crossing wait beside the reference port's last ones. The first words after
      // the start then depend on port 3 yielding to the older crossing.
      set_phases(66.0, 4.0, 2.0, 0.0);
      run_traffic_session("latency, port 0 last", 22);
      report_fill("latency, port 0 last");
      check_clean(2, 20, "latency, port 0 last");
      for (int p = 0; p < PORTS; p++)
        fill[p] = last_result.fill_max[p];

      set_phases(0.0, 2.0, 4.0, 118.0);
      run_skewed_session("latency, port 3 last", 22);
      report_fill("latency, port 3 last");
      worst = last_latency_max;
      words += last_latency_words;
      waiting = last_waiting_max;
      for (int p = 0; p < PORTS; p++)
        if (last_result.fill_max[p] > fill[p])
          fill[p] = last_result.fill_max[p];

      set_phases(0.0, 118.0, 2.0, 4.0);
      run_skewed_session("latency, port 1 last", 22);
      report_fill("latency, port 1 last");
      if (last_latency_max > worst)
        worst = last_latency_max;
      if (last_waiting_max > waiting)
        waiting = last_waiting_max;
      words += last_latency_words;
      for (int p = 0; p < PORTS; p++)
        if (last_result.fill_max[p] > fill[p])
          fill[p] = last_result.fill_max[p];
      check(words >= 16, $sformatf("latency: only %0d complete words measured", words));

      // Lead port 1 by 118 ns, the mirror of the session before
      set_phases(118.0, 0.0, 116.0, 114.0);
      run_skewed_session("latency, port 1 first", 22);
      report_fill("latency, port 1 first");
      check(last_latency_words >= 8,
            $sformatf("latency, port 1 first: only %0d complete words measured", last_latency_words));
      for (int p = 0; p < PORTS; p++)
        if (last_result.fill_max[p] > fill[p])
          fill[p] = last_result.fill_max[p];

      limit_free_latency = 0;
      latency_race();

      note({$sformatf("latency: %0d complete words, largest %.2f cycles, ", words, worst),
            $sformatf("up to %0d contending entries waiting at the last sample", waiting)});
      note($sformatf("latency: port 1 first, largest %.2f cycles over %0d complete words (not in the figure)",
                     last_latency_max, last_latency_words));
      note($sformatf("latency: largest FIFO fill over the four sessions, ports 0 to 3: %0d %0d %0d %0d of 8 entries",
                     fill[0], fill[1], fill[2], fill[3]));
      $display("FIGURE latency_cycles %.2f", worst);
    endtask

    // Port 3's first sample of a crossing must yield to port 0's last sample of the crossing before,
    // which makes port 0 eligible before the next bank opens. Every session restarts the digitizer
    // clocks from a stop at its own offset to clk, so that the race does not rest on the phases that
    // the sessions before it left. Two of the sessions race crossing 00 against crossing ff.
    static task latency_race();
      real offsets[4] = '{1.5, 2.5, 3.5, 4.5};
      int saved_base;
      string name;
      saved_base = crossing_base;
      set_phases(66.0, 4.0, 2.0, 0.0);
      foreach (offsets[k]) begin
        crossing_base = k[0] ? saved_base : 'hFE;
        name = $sformatf("race of %02h and %02h, clocks %.1f ns after clk", (crossing_base + 1) & 255,
                         (crossing_base + 2) & 255, offsets[k]);

        // Restart the digitizer clocks at the offset, then run the race
        quiet_begin();
        wait_until(t_clk_rise + 2.0 * tc + offsets[k]);
        quiet_end();
        run_traffic_session(name, 5);
        check_clean(2, 4, name);
      end
      crossing_base = saved_base;
    endtask

    // Serial port: registers, memories, refused requests
    static task test_spi();
      int value;
      bit ack;
      bit [63:0] pattern;
      bit [63:0] readback;
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      int word_choice[3];
      quiet_begin();
      note("spi: registers");
      reg_read(REG_ID, value);
      reg_read(REG_STATUS, value);
      reg_read(REG_CONTROL, value);
      reg_write(REG_CONTROL, 'hFFFE);
      reg_read(REG_CONTROL, value);
      reg_write(REG_CONTROL, 'h0000);
      reg_read(REG_CONTROL, value);
      reg_write(REG_CONFIG, 'hFFFF);
      reg_read(REG_CONFIG, value);
      reg_write(REG_CONFIG, 'h0002);
      reg_read(REG_CONFIG, value);
      reg_write(REG_MEM_ADDR, 'hFFFF);
      reg_read(REG_MEM_ADDR, value);
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_MEM_DATA0 + i, 'hFFFF);
        reg_read(REG_MEM_DATA0 + i, value);
        reg_write(REG_MEM_DATA0 + i, 'h1234 * (i + 1));
        reg_read(REG_MEM_DATA0 + i, value);
      end
      reg_read(REG_MEM_CMD, value);

      // Check that rst_n returns every writable register to 0
      note("spi: writable registers after rst_n");
      reg_write(REG_CONFIG, 'h0003);
      reg_write(REG_MEM_ADDR, 'h063F);
      reg_write(REG_CONTROL, 'h00F0);
      chip_reset(200.0);
      reg_read(REG_CONTROL, value);
      check(value == 0, $sformatf("spi: CONTROL reads %04h after rst_n", value));
      reg_read(REG_CONFIG, value);
      check(value == 0, $sformatf("spi: CONFIG reads %04h after rst_n", value));
      reg_read(REG_MEM_ADDR, value);
      check(value == 0, $sformatf("spi: MEM_ADDR reads %04h after rst_n", value));
      for (int i = 0; i < 4; i++) begin
        reg_read(REG_MEM_DATA0 + i, value);
        check(value == 0, $sformatf("spi: MEM_DATA%0d reads %04h after rst_n", i, value));
      end
      for (int address = REG_DROP_COUNT; address <= REG_FLAGGED_COUNT; address++) begin
        reg_read(address, value);
        check(value == 0, $sformatf("spi: counter %02h reads %0d after reset", address, value));
      end

      note("spi: addresses without a register, and writes to read-only registers");
      reg_read('h0F, value);
      reg_read('h10, value);
      reg_read('h55, value);
      reg_read('h7F, value);
      spi_access(0, 'h7F, 'hFFFF, value, ack);
      spi_access(0, 'h0F, 'h5A5A, value, ack);
      spi_access(0, REG_ID, 'h0000, value, ack);
      spi_access(0, REG_STATUS, 'hFFFF, value, ack);
      spi_access(0, REG_WORD_COUNT, 'h1111, value, ack);
      reg_read('h0F, value);
      reg_read(REG_ID, value);
      reg_read(REG_WORD_COUNT, value);
      check(value == 0, $sformatf("spi: WORD_COUNT reads %0d after a write to it", value));
      reg_read(REG_CONFIG, value);
      reg_read(REG_MEM_ADDR, value);

      note("spi: every memory, first, last and one more word, spare calibration bits included");
      for (int m = 0; m < 7; m++) begin
        word_choice[0] = 0;
        word_choice[1] = 63;
        word_choice[2] = random_range(1, 62);
        for (int i = 0; i < 3; i++) begin
          pattern = {next_random()};
          if (i == 1)
            pattern = ~values[values.size() - 1];
          memories.push_back(m);
          words.push_back(word_choice[i]);
          values.push_back(pattern);
          mem_write(m, word_choice[i], pattern);
        end
      end
      foreach (memories[i]) begin
        mem_read(memories[i], words[i], readback);
        pattern = memories[i] < 4 ? {32'h0, values[i][31:0]} : values[i];
        check(readback == pattern, $sformatf("spi: memory %0d word %0d reads %016h, expected %016h", memories[i],
                                            words[i], readback, pattern));
      end

      note("spi: a command to memory 7 changes no memory");
      reg_write(REG_MEM_ADDR, 'h0700 | words[2]);
      reg_write(REG_MEM_DATA0, 'hDEAD);
      reg_write(REG_MEM_CMD, 1);
      mem_read(MEM_CAL, words[20], readback);
      check(readback == values[20], $sformatf("spi: cal word %0d changed by a command to memory 7", words[20]));
      mem_read(MEM_HIST0, words[2], readback);
      check(readback == {32'h0, values[2][31:0]}, "spi: hist0 word changed by a command to memory 7");

      note("spi: memory clear, then a request at the earliest time");
      reg_write(REG_MEM_CMD, 3);
      reg_read(REG_ID, value);
      mem_read(MEM_HIST0 + 2, words[8], readback);
      check(readback == 0, $sformatf("spi: hist2 word %0d reads %016h after the clear", words[8], readback));
      mem_read(MEM_COEF1, words[16], readback);
      check(readback == 0, $sformatf("spi: coef1 word %0d reads %016h after the clear", words[16], readback));
      mem_read(MEM_CAL, words[19], readback);
      check(readback == 0, $sformatf("spi: cal word %0d reads %016h after the clear", words[19], readback));

      note("spi: writes while running are refused, reads are answered");
      mem_write(MEM_COEF0, 9, 64'h0123_4567_89AB_CDEF);
      reg_write(REG_MEM_ADDR, (MEM_COEF0 << 8) | 9);
      session_start("spi while running");
      spi_access(0, REG_MEM_DATA0, 'h7777, value, ack);
      spi_access(0, REG_CONFIG, 'h0001, value, ack);
      spi_access(0, REG_MEM_ADDR, 'h0000, value, ack);
      spi_access(0, REG_MEM_CMD, 'h0001, value, ack);
      spi_access(0, REG_MEM_CMD, 'h0003, value, ack);
      reg_read(REG_REFUSED_COUNT, value);
      check(value == 5, $sformatf("spi: REFUSED_COUNT %0d after five refused writes", value));
      reg_write(REG_CONTROL, 1);
      for (int address = 0; address <= REG_FLAGGED_COUNT; address++)
        reg_read(address, value);
      session_halt();
      quiet_begin();
      reg_read(REG_REFUSED_COUNT, value);
      reg_read(REG_MEM_DATA0, value);
      reg_read(REG_CONFIG, value);
      reg_read(REG_MEM_ADDR, value);
      mem_read(MEM_COEF0, 9, readback);
      check(readback == 64'h0123_4567_89AB_CDEF, $sformatf("spi: coef0 word 9 reads %016h after refused writes",
                                                        readback));

      note("spi: start clears history and counters");
      mem_write(MEM_HIST0 + 3, 17, 64'h0000_0000_CAFE_F00D);
      session_start("spi start clears");
      session_halt();
      quiet_begin();
      mem_read(MEM_HIST0 + 3, 17, readback);
      check(readback == 0, $sformatf("spi: hist3 word 17 reads %016h after a start", readback));
      reg_read(REG_REFUSED_COUNT, value);
    endtask

    // Review cases on the frame format and the lock rules
    static function void exempt_slots(int first, int last);
      for (int slot = first; slot <= last; slot++)
        latency_exempt[(crossing_base + slot) & 255] = 1;
    endfunction

    static task check_recovered_latency(int first_slot);
      real latency;
      int checked;
      bit back_to_back;
      checked = 0;
      foreach (last_received[r]) begin
        back_to_back = r > 0 && last_received[r].t_first - last_received[r - 1].t_last < 2.5 * tc;
        if (back_to_back || last_received[r].bits[117:116] != 0)
          continue;
        foreach (last_matched[m]) begin
          if (last_matched[m].crossing[3:0] != last_received[r].bits[115:112] || !last_matched[m].exact ||
              last_matched[m].complete_mask != 15)
            continue;
          if (last_received[r].t_first < tc * real'(last_matched[m].beat_min - 80) ||
              last_received[r].t_first > tc * real'(last_matched[m].beat_max + 80))
            continue;
          if (latency_exempt.exists(last_matched[m].crossing) || !slot_of_crossing.exists(last_matched[m].crossing) ||
              slot_of_crossing[last_matched[m].crossing] < first_slot)
            continue;
          latency = (last_received[r].t_first - last_matched[m].last_input) / tc;
          checked++;
          check(latency <= 22.0 + real'(last_matched[m].last_waiting),
                $sformatf("crossing %02h: %.2f cycles from its last input beat to its word, %0d entries ahead of it",
                          last_matched[m].crossing, latency, last_matched[m].last_waiting));
        end
      end
      note($sformatf("latency of %0d recovered words checked against 22 cycles and one more per entry ahead",
                     checked));
    endtask

    static task test_frames();
      int samples[16];
      int slots;
      int crossing;
      burst_c burst;
      byte unsigned bytes[$];
      real t_write;
      int channels[$];
      int number;
      slots = 52;
      profile = 1;
      configure_light();
      set_phases(0.0, 2.0, 4.0, 118.0);
      crossing_base = crossing_base & 'hFE;
      session_start("frames");
      grid_after_start(1000.0);
      latency_exempt.delete();
      for (int slot = 0; slot < slots; slot++)
        for (int p = 0; p < PORTS; p++) begin
          crossing = crossing_base + slot;
          random_frame(p, samples);
          if (p == 1 && slot == 5)
            continue;
          if (p == 1 && (slot == 26 || slot == 27))
            continue;
          burst = frame_burst(crossing, samples, $sformatf("p%0d slot %0d", p, slot));
          if (p == 2 && slot == 8)
            burst.bytes[0] = 8'hA4;
          if (p == 0 && slot == 13)
            burst.bytes[1] = crossing[7:0] ^ 8'h80;
          if (p == 3 && slot == 18)
            burst.bytes[1] = crossing[7:0] + 8'h01;
          if (p == 2 && slot == 23)
            burst.bytes[1] = crossing[7:0] ^ 8'h01;
          if (p == 0 && slot == 41) begin
            // Start-like bytes in the data of the frame that the reset release cuts into
            burst.bytes[30] = 8'hA5;
            burst.bytes[31] = crossing[7:0];
            burst.bytes[38] = 8'hA5;
            burst.bytes[39] = crossing[7:0] + 8'h01;
          end
          if (p == 0 && slot == 42) begin
            // A second start-like byte one crossing later, with a busy byte before it
            burst.bytes[28] = 8'h3C;
            burst.bytes[29] = 8'h00;
            burst.bytes[30] = 8'hA5;
            burst.bytes[31] = crossing[7:0];
            burst.bytes[12] = 8'hA5;
            burst.bytes[13] = crossing[7:0] + 8'h01;
          end
          burst.t_start = slot_time(slot, p);
          push_burst(p, burst);
          slot_of_crossing[crossing & 255] = slot;
        end
      exempt_slots(5, 8);
      exempt_slots(8, 12);
      exempt_slots(13, 17);
      exempt_slots(18, 22);
      exempt_slots(23, 27);
      exempt_slots(26, 31);
      exempt_slots(33, 46);
      note("frames: lost frame p1 slot 5, bad start p2 slot 8, bad number p0 slot 13, skipped number p3 slot 18");
      note("frames: one-bit number error p2 slot 23, two lost frames p1 slots 26-27, mid-frame reset of p0");

      // Mid-frame reset of port 0 and a release inside the frame of slot 40
      t_write = slot_time(33, 0) + 10.0 * dig_period[0];
      wait_for_write(t_write, "the mid-frame reset");
      port_reset_write(1);
      note("frames: port 0 held in reset mid-frame");
      t_write = slot_time(41, 0) + 18.0 * dig_period[0];
      wait_for_write(t_write, "the mid-frame release");
      port_reset_write(0);
      note("frames: port 0 released mid-frame, start-like bytes follow in its data");
      wait_until(slot_time(46, 0));
      expect_status(15, 15, "frames after recovery");
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      check_recovered_latency(6);
      check_counters("frames");
      channels = '{16 + 7, 16 + 15, 48 + 7};
      check_history(channels);
      if (start_in_data)
        frames_start_in_data();
    endtask

    // Port 2 frame with a start byte at frame byte 13 (channel 4 held at ADC 0xA5). Channel 3's ADC
    // is 64 or more, so that frame byte 11 is neither idle nor a start byte.
    static function void start_in_data_frame(output int samples[16]);
      byte unsigned data[DATA_BYTES];
      random_frame(2, samples);
      samples[4] = (12'h155 << 10) | 10'h0A5;
      if ((samples[3] & 1023) < 64)
        samples[3] = samples[3] + 64;
      pack_samples(samples, data);
      if (data[9] == 8'hA5)
        samples[3] = samples[3] ^ (1 << 10);
      pack_samples(samples, data);
      check(data[11] == 8'hA5 && data[9] != 8'h00 && data[9] != 8'hA5,
            $sformatf("bench plan: port 2 frame bytes 11 and 13 are %02h and %02h", data[9], data[11]));
    endfunction

    // Restart every digitizer clock at exactly 100 MHz, 1.5 ns after a clk edge, so that every
    // crossing is 48 bytes and no digitizer edge meets a clk edge
    static task digitizers_at_100mhz();
      quiet_begin();
      for (int p = 0; p < PORTS; p++)
        dig_period[p] = 10.0;
      wait_until(t_clk_rise + 2.0 * tc + 1.5);
      quiet_end();
    endtask

    // Start bytes in the data of port 2: a wrong crossing number while locked, and a start whose
    // clear ends between a frame's start byte and its byte 13
    static task frames_start_in_data();
      real saved_period[PORTS];
      int samples[16];
      int slots;
      int bad_slot;
      int start_slot;
      int crossing;
      burst_c burst;
      string name;
      for (int p = 0; p < PORTS; p++)
        saved_period[p] = dig_period[p];

      // Lock every port, then send port 2's frame of one crossing with its number 0x40 high. Port 2
      // leads by 40 ns, so that its samples are never the last of a crossing. The crossing after the
      // one that drops it then comes out the same whether or not the deadline in its frame restarts
      // its count of a whole frame.
      set_phases(40.0, 42.0, 0.0, 41.0);
      slots = 16;
      bad_slot = 6;
      name = "start byte in the data, wrong number";
      note($sformatf("frames: byte 13 of every port 2 frame is 0xA5, crossing number +0x40 in slot %0d", bad_slot));
      digitizers_at_100mhz();
      crossing_base = crossing_base + 60;
      session_start(name);
      grid_after_start(1000.0);
      for (int slot = 0; slot < slots; slot++)
        for (int p = 0; p < PORTS; p++) begin
          crossing = crossing_base + slot;
          if (p == 2)
            start_in_data_frame(samples);
          else
            random_frame(p, samples);
          burst = frame_burst(crossing, samples, $sformatf("p%0d slot %0d", p, slot));
          if (p == 2 && slot == bad_slot)
            burst.bytes[1] = crossing[7:0] + 8'h40;
          burst.t_start = slot_time(slot, p);
          push_burst(p, burst);
          slot_of_crossing[crossing & 255] = slot;
        end
      wait_until(slot_time(bad_slot + 2, 2) + real'(FRAME_BYTES) * dig_period[2]);
      note("frames: second port 2 frame after the wrong number has passed");
      expect_status(15, 15, name);
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      check_clean(2, bad_slot - 1, name);
      check_clean(bad_slot + 2, slots - 1, name);
      check_counters(name);

      // Start with the traffic running. The receivers start to hunt about 525 ns after the write's
      // last edge, so a write 430 ns before port 2's start byte ends the clear at about its byte 9.
      // Port 2 sends last, and every reading of the model then ends the clear after the start byte
      // of that frame on all four ports.
      set_phases(0.0, 2.0, 4.0, 1.0);
      slots = 20;
      start_slot = 8;
      name = "start byte in the data, start inside a frame";
      note("frames: start while every port sends, the clear ending before port 2's byte 13");
      digitizers_at_100mhz();
      crossing_base = crossing_base + 40;
      session_open(name);
      grid_origin = $realtime + 2000.0;
      for (int slot = 0; slot < slots; slot++)
        for (int p = 0; p < PORTS; p++) begin
          if (p == 2)
            start_in_data_frame(samples);
          else
            random_frame(p, samples);
          schedule_frame(p, slot, crossing_base + slot, samples);
        end
      wait_for_write(slot_time(start_slot, 2) - 430.0, "a start");
      reg_write(REG_CONTROL, 1);
      session.t_start = t_last_edge;
      note($sformatf("session '%s': start %.1f ns before port 2's frame of slot %0d", name,
                     slot_time(start_slot, 2) - t_last_edge, start_slot));
      wait_until(slot_time(start_slot + 2, 2) + real'(FRAME_BYTES) * dig_period[2]);
      note("frames: second port 2 frame after the clear has passed");
      expect_status(15, 15, name);
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      check_clean(start_slot + 3, slots - 1, name);
      check_counters(name);

      // Restore the digitizer clocks
      quiet_begin();
      for (int p = 0; p < PORTS; p++)
        dig_period[p] = saved_period[p];
    endtask

    // Review cases on ports: silence, skew, a different crossing count
    static task test_ports();
      int samples[16];
      int slots;
      int crossing;
      int status;
      profile = 1;
      configure_light();

      note("ports: port 2 falls silent at slot 6 and returns at slot 14");
      set_phases(0.0, 2.0, 4.0, 1.0);
      session_start("silent port");
      grid_after_start(1000.0);
      for (int slot = 0; slot < 22; slot++)
        for (int p = 0; p < PORTS; p++) begin
          if (p == 2 && slot >= 6 && slot < 14)
            continue;
          random_frame(p, samples);
          schedule_frame(p, slot, crossing_base + slot, samples);
        end
      wait_until(slot_time(9, 0));
      expect_status(11, 11, "silent port 2");
      wait_until(slot_time(17, 0));
      expect_status(15, 15, "port 2 back");
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      check_counters("silent port");

      note("ports: the reference port is silent for the first five crossings");
      reg_write(REG_CONFIG, 3);
      crossing_base = crossing_base + 40;
      session_start("silent reference port");
      grid_after_start(1000.0);
      for (int slot = 0; slot < 14; slot++)
        for (int p = 0; p < PORTS; p++) begin
          if (p == 3 && slot < 5)
            continue;
          random_frame(p, samples);
          schedule_frame(p, slot, crossing_base + slot, samples);
        end
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      check_counters("silent reference port");
      reg_write(REG_CONFIG, 0);

      note("ports: port 2 lags by 16 cycles, the limit");
      set_phases(0.0, 3.0, 16.0 * tc, 1.0);
      crossing_base = crossing_base + 40;
      run_traffic_session("skew at the limit", 14);
      check_clean(3, 13, "skew at the limit");
      check_counters("skew at the limit");

      note("ports: port 2 lags by 40 cycles, beyond the deadline");
      set_phases(0.0, 3.0, 40.0 * tc, 1.0);
      crossing_base = crossing_base + 40;
      run_traffic_session("skew beyond the limit", 14);
      check(last_result.drop_min > 0, "skew beyond the limit: the model drops no sample");
      check_port_cells_exact(2, 3, 13, "skew beyond the limit");
      check_counters("skew beyond the limit");

      note("ports: port 1 lags by most of a crossing");
      set_phases(0.0, 56.0 * tc, 2.0, 1.0);
      crossing_base = crossing_base + 40;
      run_traffic_session("skew of most of a crossing", 14);
      check_port_cells_exact(1, 3, 13, "skew of most of a crossing");
      check_counters("skew of most of a crossing");

      note("ports: port 1 counts crossings five ahead of the reference port");
      set_phases(0.0, 2.0, 4.0, 1.0);
      crossing_base = crossing_base + 40;
      session_start("different crossing count");
      grid_after_start(1000.0);
      for (int slot = 0; slot < 14; slot++)
        for (int p = 0; p < PORTS; p++) begin
          random_frame(p, samples);
          schedule_frame(p, slot, crossing_base + slot + (p == 1 ? 5 : 0), samples);
        end
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      check_counters("different crossing count");
      ports_full_fifo();
    endtask

    // A full FIFO, which no port at 100 MHz can cause: port 3 skips slot 4 and sends slot 5 with
    // its clock at 2 GHz, so that the lost-frame marker and the 16 samples reach FIFO 3 before the
    // arbiter has read an entry. The FIFO must keep the marker and samples 0 to 6, drop the other
    // nine and write a marker, so that the crossing closes INCOMPLETE without samples 7 to 15.
    // Samples 6 and 7 carry large energies, in cells 12 and 13, so that a sample lost, repeated or
    // let in shows.
    static task ports_full_fifo();
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      bit [63:0] cal;
      int samples[16];
      burst_c burst;
      int crossing;
      int good;
      note("ports: port 3 sends one frame at 2 GHz, which fills FIFO 3");

      // Calibrate channel 54 as its neighbour 51, in the same cell
      cal = mem_shadow[MEM_CAL][48 + light_index[0]];
      cal[47:44] = 12;
      memories.push_back(MEM_CAL);
      words.push_back(54);
      values.push_back(cal);
      mem_write_list(memories, words, values);

      // Send standard traffic with the fast frame of port 3 in slot 5
      set_phases(0.0, 2.0, 4.0, 1.0);
      crossing_base = crossing_base + 40;
      session_start("full FIFO");
      grid_after_start(1000.0);
      for (int slot = 0; slot < 12; slot++)
        for (int p = 0; p < PORTS; p++) begin
          crossing = crossing_base + slot;
          random_frame(p, samples);
          if (p == 3 && slot == 4)
            continue;
          if (p == 3 && slot == 5)
            for (int k = 6; k < 8; k++)
              samples[k] = (random_below(4096) << 10) | (cal_pedestal(mem_shadow[MEM_CAL][48 + k]) + 300);
          burst = frame_burst(crossing, samples, $sformatf("p%0d slot %0d", p, slot));
          if (p == 3 && slot == 5)
            burst.period = 0.5;
          burst.t_start = slot_time(slot, p);
          push_burst(p, burst);
          slot_of_crossing[crossing & 255] = slot;
        end
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();

      // Check that the model saw the FIFO fill, and that the crossing came out as it says
      check(last_result.fifo_drop_min == 9 && last_result.fifo_drop_max == 9,
            $sformatf("full FIFO: the model drops %0d..%0d samples, not the last nine of the frame",
                      last_result.fifo_drop_min, last_result.fifo_drop_max));
      crossing = (crossing_base + 5) & 255;
      good = 0;
      foreach (last_matched[i])
        if (last_matched[i].crossing == crossing && last_matched[i].exact && last_matched[i].incomplete &&
            !last_matched[i].deadline)
          good = 1;
      check(good, $sformatf("full FIFO: crossing %02h has no exact word flagged INCOMPLETE alone", crossing));
      check_counters("full FIFO");
    endtask

    // Start and halt at several phases of a crossing, with the digitizers running throughout
    static task test_control();
      real start_phase[4];
      real halt_phase[4];
      int first_slot;
      int value;
      start_phase = '{20.0, 160.0, 300.0, 455.0};
      halt_phase = '{60.0, 240.0, 380.0, 470.0};
      profile = 1;
      configure_light();
      set_phases(0.0, 2.0, 4.0, 1.0);
      grid_origin = $realtime + 2000.0;
      plan_slots(0, 240, 15);
      first_slot = 12;
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_CONFIG, k);
        session_open($sformatf("start at %.0f ns, halt at %.0f ns", start_phase[k], halt_phase[k]));
        wait_for_write(slot_time(first_slot, 0) + start_phase[k], "a start");
        session.held_at_start[1] = (k == 2);
        note($sformatf("control: start %.0f ns into a crossing%s", start_phase[k],
                       k == 2 ? ", with port 1 held in reset by the same write" : ""));
        reg_write(REG_CONTROL, k == 2 ? 'h21 : 'h01);
        session.t_start = t_last_edge;
        if (k == 1) begin
          note("control: RUN written 1 while running");
          reg_write(REG_CONTROL, 1);
        end
        if (k == 2) begin
          reg_read(REG_STATUS, value);
          check((status_locked(value) & 2) == 0, $sformatf("control: port 1 held in reset shows LOCKED (%04h)", value));
          port_reset_write(0);
        end
        wait_for_write(slot_time(first_slot + 26, 0) + halt_phase[k], "a halt");
        session_halt();
        if (k == 3)
          check_counters(session.name);
        first_slot += 46;
      end
      test_mode_word();
    endtask

    // Test mode entered while a word is on the link. Every domain then runs on clk, so the
    // serializer must carry on at one beat per clk cycle, changing trig_data only at a rising clk
    // edge. The session ends at the mode change, and rst_n in test mode ends the test.
    static task test_mode_word();
      real t_limit;
      int first_slot;

      // Start on the running traffic at the first slot that a write can still meet
      first_slot = int'($ceil(($realtime + 3200.0 - grid_origin) / crossing_ns));
      check(first_slot + 10 < 240, "bench timing: the control traffic ends before the test-mode session");
      session_open("test mode in mid-word");
      wait_for_write(slot_time(first_slot, 0) + 20.0, "a start");
      note("control: start, then test mode while a word is sent");
      reg_write(REG_CONTROL, 1);
      session.t_start = t_last_edge;

      // Wait for a word with some beats behind it and most still to come
      t_limit = slot_time(first_slot + 8, 0);
      while ((link_progress < 3 || link_progress > 20) && $realtime < t_limit)
        #(tc);
      check(link_progress >= 3 && link_progress <= 20, "control: no trigger word on the link before test mode");

      // Change the mode while clk is low, so that the serializer's clock gets no edge of its own
      wait_until(t_clk_rise + 0.75 * tc);
      session.t_end = $realtime;
      session.end_by_reset = 1;
      t_cut_mark = $realtime;
      judging = 0;
      mode_changes = 0;
      mode_misplaced = 0;
      mode_probe = 1;
      pin_test_mode = 1;

      // Watch the link for 40 clk cycles
      #(40.0 * tc);
      mode_probe = 0;
      note($sformatf("control: %0d changes of trig_data in 40 clk cycles of test mode", mode_changes));
      check(mode_changes > 0, "control: trig_data stopped in test mode while a word was being sent");
      check(mode_misplaced == 0, $sformatf("control: %0d changes of trig_data in test mode away from a rising clk edge",
                                           mode_misplaced));
      chip_reset(200.0);
      judging = 1;

      // Check that the reset which ends test mode gives the reset state, and that processing runs again
      check_after_reset("control, after test mode", 1);
      run_traffic_session("after test mode", 6);
      check_clean(3, 4, "control, after test mode");
    endtask

    // Arithmetic: sums at and below zero, over range, saturation, a TOT pulse with its undershoot
    static task test_arith();
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      int samples[16];
      int slots;
      int channel;
      int adc;
      int tot;
      int steps[16];
      int channels[$];
      bit [63:0] coef_strong;
      profile = 1;
      note("arith: crafted calibration for port 0 and port 1, random for ports 2 and 3");

      // Port 0: compressor steps, over range, TOT pulse and undershoot, saturation both ways
      memories = '{MEM_CAL, MEM_CAL, MEM_CAL, MEM_CAL, MEM_COEF0, MEM_COEF1, MEM_COEF0};
      words = '{3, 7, 11, 15, 11, 11, 15};
      values.delete();
      values.push_back(make_cal(100, 256, 256, 1000, 0, 'h0001));
      values.push_back(make_cal(0, 4095, 4095, 10, 1, 'h8000));
      values.push_back(make_cal(120, 300, 1500, 700, 2, 'h0000));
      values.push_back(make_cal(50, 512, 4095, 600, 3, 'hFFFF));
      values.push_back(undershoot_coef(MEM_COEF0));
      values.push_back(undershoot_coef(MEM_COEF1));
      coef_strong = '0;
      coef_strong[15:0] = 16'h7FFF;
      coef_strong[31:16] = 16'h8001;
      values.push_back(coef_strong);
      mem_write_list(memories, words, values);

      // Port 1: two cells whose channels cancel, two with mixed signs
      memories = '{MEM_CAL, MEM_CAL, MEM_CAL, MEM_CAL};
      words = '{16 + 3, 16 + 7, 16 + 11, 16 + 15};
      values.delete();
      values.push_back(make_cal(0, 256, 256, 1023, 4, 0));
      values.push_back(make_cal(1000, 256, 256, 1023, 4, 0));
      values.push_back(make_cal(500, 700, 256, 1023, 5, 0));
      values.push_back(make_cal(10, 300, 256, 1023, 5, 0));
      mem_write_list(memories, words, values);

      // Ports 2 and 3: random calibration, mixed cells
      memories.delete();
      words.delete();
      values.delete();
      for (int i = 0; i < 8; i++) begin
        memories.push_back(MEM_CAL);
        words.push_back(32 + 4 * i + 1);
        values.push_back(random_cal(6 + i));
      end
      mem_write_list(memories, words, values);

      // Ports 2 and 3: on each of the same channels one tap gets 0x2AAA or 0xD555, whose recoded
      // digits are all +-1 with a borrow, and the other taps small ones, so that the corrected
      // samples stay clear of the saturation that would hide a wrong product
      memories.delete();
      words.delete();
      values.delete();
      for (int i = 0; i < 8; i++) begin
        bit [127:0] taps;
        for (int k = 0; k < 8; k++)
          taps[16 * k +: 16] = k == i ? (i % 2 ? 16'h2AAA : 16'hD555) : 16'(random_range(-512, 511));
        memories.push_back(MEM_COEF0);
        words.push_back(32 + 4 * i + 1);
        values.push_back(taps[63:0]);
        memories.push_back(MEM_COEF1);
        words.push_back(32 + 4 * i + 1);
        values.push_back(taps[127:64]);
      end
      mem_write_list(memories, words, values);

      steps = '{-5, 0, 1, 7, 8, 15, 16, 17, 31, 32, 63, 64, 500, 923, 1, -100};
      slots = 26;
      set_phases(0.0, 36.0, 72.0, 108.0);
      session_start("arith");
      grid_after_start(1000.0);
      for (int slot = 0; slot < slots; slot++)
        for (int p = 0; p < PORTS; p++) begin
          random_frame(p, samples);
          if (p == 0) begin
            samples[3] = (random_below(4096) << 10) | (100 + steps[slot % 16]);
            tot = slot < 16 ? 1018 + slot : random_below(4096);
            samples[7] = (tot << 10) | 20;
            if (slot == 5 || slot == 15)
              samples[11] = (3000 << 10) | 900;
            else if (slot > 5 && slot < 15)
              samples[11] = (random_below(4096) << 10) | (120 - 90 / (slot - 4));
            else
              samples[11] = (random_below(4096) << 10) | (120 + random_range(-3, 3));
            if (slot == 4 || slot == 12)
              samples[15] = (4095 << 10) | 1000;
            else
              samples[15] = (random_below(4096) << 10) | (50 + random_range(-40, 40));
          end
          if (p == 1) begin
            adc = random_range(0, 500);
            samples[3] = (random_below(4096) << 10) | adc;
            samples[7] = (random_below(4096) << 10) | (1000 - adc);
            samples[11] = (random_below(4096) << 10) | random_range(400, 600);
            samples[15] = (random_below(4096) << 10) | random_range(0, 40);
          end
          schedule_frame(p, slot, crossing_base + slot, samples);
        end
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      check_counters("arith");
      channels = '{11, 15};
      check_history(channels);

      note("arith: all active channels in one cell, large sums of both signs");
      memories.delete();
      words.delete();
      values.delete();
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 4; i++) begin
          memories.push_back(MEM_CAL);
          words.push_back(16 * p + light_index[i]);
          values.push_back(make_cal(p == 0 ? 0 : 1023, 4095, 4095, p == 0 ? 1 : 1023, 9, 0));
        end
      mem_write_list(memories, words, values);
      crossing_base += 60;
      session_start("one cell");
      grid_after_start(1000.0);
      for (int slot = 0; slot < 10; slot++)
        for (int p = 0; p < PORTS; p++) begin
          random_frame(p, samples);
          for (int i = 0; i < 4; i++) begin
            if (p == 0)
              samples[light_index[i]] = (random_below(4096) << 10) | (slot % 2 == 0 ? 0 : random_range(1, 1023));
            if (p == 1)
              samples[light_index[i]] = (random_below(4096) << 10) | random_range(0, 1022);
          end
          schedule_frame(p, slot, crossing_base + slot, samples);
        end
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
      arith_taps();
    endtask

    // Impulse response of every tap, one tap to a channel and each channel alone in a free cell.
    // The coefficients are negative and below 1.0 in size, so that every echo of the pulse stays
    // positive and clear of saturation, and each product shows in its cell's code. Over the eight
    // taps, radix-4 digits 3 to 6 of the coefficients take every value from -2 to +2.
    static task arith_taps();
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      int samples[16];
      int taps_channel[8];
      int taps_cell[8];
      bit [15:0] taps_value[8];
      bit [127:0] coefficients;
      int channel;
      note("arith: impulse response of each tap on its own channel and cell");
      taps_channel = '{0, 1, 2, 4, 16, 17, 18, 20};
      taps_cell = '{0, 1, 2, 3, 4, 5, 14, 15};
      taps_value = '{16'hE300, 16'hC240, 16'hDA80, 16'hDDC0, 16'hD660, 16'hD840, 16'hEA60, 16'hE120};

      // Calibrate each channel at gain 1.0 and TOT gain 4.0, with its one coefficient
      for (int k = 0; k < 8; k++) begin
        coefficients = '0;
        coefficients[16 * k +: 16] = taps_value[k];
        memories.push_back(MEM_CAL);
        words.push_back(taps_channel[k]);
        values.push_back(make_cal(40, 256, 1024, 1000, taps_cell[k], 0));
        memories.push_back(MEM_COEF0);
        words.push_back(taps_channel[k]);
        values.push_back(coefficients[63:0]);
        memories.push_back(MEM_COEF1);
        words.push_back(taps_channel[k]);
        values.push_back(coefficients[127:64]);
      end
      mem_write_list(memories, words, values);

      // Send a TOT pulse of L = 16000 at slot 3 on each tap channel, then a baseline a few counts up
      crossing_base += 60;
      session_start("taps");
      grid_after_start(1000.0);
      for (int slot = 0; slot < 14; slot++)
        for (int p = 0; p < PORTS; p++) begin
          random_frame(p, samples);
          for (int k = 0; k < 8; k++) begin
            channel = taps_channel[k];
            if (channel / 16 != p)
              continue;
            if (slot == 3)
              samples[channel % 16] = (4000 << 10) | 1010;
            else
              samples[channel % 16] = (random_below(4096) << 10) | (40 + random_range(2, 12));
          end
          schedule_frame(p, slot, crossing_base + slot, samples);
        end
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();

      // Check every word from the pulse on
      check_clean(3, 13, "taps");
    endtask

    // Resets: each alone in mid-traffic, at minimum length, together, from a random start
    static task configure_minimal();
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      bit [63:0] base;
      base = make_cal(60, 400, 600, 800, 0, 'h00A5);
      quiet_begin();
      for (int p = 0; p < PORTS; p++) begin
        base[47:44] = 4 * p + 3;
        memories.push_back(MEM_CAL);
        words.push_back(16 * p + 15);
        values.push_back(base);
      end
      mem_write_list(memories, words, values);
    endtask

    static task check_after_reset(string label, bit full);
      int value;
      bit [63:0] readback;
      quiet_begin();
      reg_read(REG_STATUS, value);
      check(status_locked(value) == 0 && status_counted(value) == 0,
            $sformatf("%s: STATUS %04h after reset", label, value));
      reg_read(REG_WORD_COUNT, value);
      check(value == 0, $sformatf("%s: WORD_COUNT reads %0d after reset", label, value));
      if (!full)
        return;
      reg_read(REG_CONTROL, value);
      reg_read(REG_CONFIG, value);
      for (int address = REG_DROP_COUNT; address <= REG_FLAGGED_COUNT; address++) begin
        reg_read(address, value);
        check(value == 0, $sformatf("%s: counter %02h reads %0d after reset", label, address, value));
      end
      mem_read(MEM_CAL, 16 * 1 + 15, readback);
      check(readback == 0, $sformatf("%s: cal word 31 reads %016h after reset", label, readback));
    endtask

    static task test_resets();
      int value;
      bit ack;
      bit [31:0] in_word;
      int samples[16];
      real t_edge;
      real offsets[6];
      int slot;

      // Reset pin held low over a whole transfer, asserted while trig_clk is low
      note("resets: a request while rst_n is low is refused and not counted");
      wait_until(t_trig_fall + 2.0 * tc + 1.0);
      check($realtime - t_trig_fall < 2.0, "bench timing: trig_clk did not fall just before the reset");
      pin_rst_n = 0;
      #(300.0);
      spi_access(1, REG_ID, 0, value, ack);
      check(ack == 0, "resets: a read while rst_n is low was acknowledged");
      #(300.0);
      pin_rst_n = 1;
      t_ready = $realtime + 80.0 * tc;
      reset_shadow();
      wait_until(t_rst_rise + 1000.0);
      note("resets: first transfer 1 us after rst_n rises");
      reg_write(REG_CONFIG, 1);
      reg_read(REG_CONFIG, value);
      reg_read(REG_REFUSED_COUNT, value);
      reg_write(REG_CONFIG, 0);

      profile = 1;
      configure_light(0);
      set_phases(0.0, 2.0, 4.0, 1.0);

      // Port resets, one port at a time, each released 90 ns before a start byte
      note("resets: PORT_RESET of each port in mid-traffic, released just before a frame start");
      session_start("port resets");
      grid_after_start(1000.0);
      plan_slots(0, 345, 15);
      slot = 8;
      for (int p = 0; p < PORTS; p++) begin
        t_edge = slot_time(slot, p) + 20.0 * dig_period[p];
        wait_for_write(t_edge, "a port reset");
        port_reset_write(1 << p);
        t_edge = slot_time(slot + 8, p) - 12.0 * tc;
        wait_for_write(t_edge, "a port release");
        port_reset_write(0);
        note($sformatf("resets: port %0d released %.1f ns before its next start byte", p,
                       slot_time(slot + 8, p) - t_last_edge));
        slot += 16;
      end

      // Port reset at its minimum length, two writes back to back
      note("resets: PORT_RESET of port 1 for two back-to-back writes");
      wait_for_write(slot_time(slot, 1) + 30.0 * dig_period[1], "a short port reset");
      port_reset_write(2);
      port_reset_write(0);
      slot += 16;

      // Port reset at steps across one sample's way from the pins into the core
      note("resets: PORT_RESET of port 2 at steps across the transfer of one sample into the core");
      offsets = '{-5.0, 4.0, 11.0, 19.0, 27.0, 40.0};
      for (int k = 0; k < 6; k++) begin
        t_edge = slot_time(slot, 2) + (real'(sample_last_byte(7)) * dig_period[2]) + dig_delay[2] + offsets[k];
        wait_for_write(t_edge, "a port reset");
        port_reset_write(4);
        wait_for_write(slot_time(slot + 8, 2) - 12.0 * tc, "a port release");
        port_reset_write(0);
        slot += 16;
      end

      // All port resets in one write
      note("resets: all four port resets together");
      wait_for_write(slot_time(slot, 0) + 200.0, "all port resets");
      port_reset_write(15);
      wait_for_write(slot_time(slot + 8, 0) - 12.0 * tc, "all port releases");
      port_reset_write(0);
      slot += 16;
      wait_until(slot_time(slot, 0));
      expect_status(15, 15, "port resets done");

      // Transfers cut by spi_cs_n; the cut CONTROL write would halt processing if it were carried out
      note("resets: spi_cs_n cuts in mid-traffic, at each core cycle of the command's crossing");
      for (int j = 0; j <= 8; j++) begin
        spi_cut({1'b0, 7'(REG_CONTROL), 8'h00, 16'h0000}, 751.0 + real'(j) * tc);
        #(100.0);
        reg_read(REG_STATUS, value);
      end
      note("resets: spi_cs_n cuts after 4, 14 and 29 bits, then the shortest high time");
      for (int bits = 4; bits < 32; bits += 12) begin
        spi_cut({1'b0, 7'(REG_CONTROL), 8'h00, 16'h0000}, 60.0 + real'(bits - 1) * 100.0);
        #(100.0);
        reg_read(REG_CONTROL, value);
      end
      check(slot_time(345, 0) > $realtime + 4000.0, "bench timing: the port-reset traffic ends too soon");
      session_halt();
      check_counters("port resets");

      // Reset pin at its minimum length, at steps across a sample's transfer
      note("resets: rst_n for 200 ns in mid-traffic, at steps across a sample's transfer");
      offsets = '{0.0, 9.0, 17.0, 26.0, 35.0, 50.0};
      for (int k = 0; k < 3; k++) begin
        configure_minimal();
        session_start($sformatf("rst_n %.0f ns after a sample", offsets[2 * k + 1]));
        grid_after_start(1000.0);
        plan_slots(0, 8, 15);
        t_edge = slot_time(5, 1) + real'(sample_last_byte(15)) * dig_period[1] + dig_delay[1] + offsets[2 * k + 1];
        wait_until(t_edge);
        chip_reset(200.0, 0);
        wait_traffic_done();
        wait_until(t_rst_rise + 1000.0);
        check_after_reset("rst_n in mid-traffic", k == 0);
      end

      // Reset pin, port resets and a transfer in progress together
      note("resets: rst_n together with port resets and an SPI transfer in progress");
      configure_minimal();
      session_start("all resets");
      grid_after_start(1000.0);
      plan_slots(0, 16, 15);
      wait_for_write(slot_time(8, 0), "port resets");
      port_reset_write(10);
      request_word = {1'b1, 7'(REG_ID), 8'h00, 16'h0000};
      request_bits = 32;
      request_time = 100.0;
      request_kind = 2;
      requests++;
      -> request_event;
      #(1200.0);
      chip_reset(200.0, 0);
      while (answers != requests)
        @(answer_event);
      wait_traffic_done();
      wait_until(t_rst_rise + 1000.0);
      check_after_reset("all resets", 0);

      // A digitizer clock that stops while its port is locked leaves the port unlocked after rst_n
      note("resets: digitizer 2 clock stops while port 2 is locked, then rst_n");
      wait_traffic_done();
      configure_minimal();
      session_start("clock stopped while locked");
      grid_after_start(1000.0);
      plan_slots(0, 14, 11);
      for (int s = 0; s < 10; s++) begin
        random_frame(2, samples);
        schedule_frame(2, s, crossing_base + s, samples);
      end
      wait_until(slot_time(3, 0));
      expect_status(15, 15, "port 2 locked before its clock stops");

      // Stop the clock in the idle bytes after the last frame of port 2, then reset the chip
      wait_until(slot_time(9, 2) + real'(FRAME_BYTES) * dig_period[2] + 5.0);
      dig_held[2] = 1;
      dig_stopped[2] = 1;
      wait_until(slot_time(10, 0) + 100.0);
      chip_reset(200.0);
      expect_status(0, 0, "rst_n with the digitizer 2 clock stopped");
      wait_traffic_done();
      dig_held[2] = 0;
      dig_stopped[2] = 0;

      // A digitizer clock stopped through the reset keeps its port in reset until it runs
      note("resets: digitizer 3 clock stopped through rst_n keeps port 3 in reset");
      wait_traffic_done();
      dig_held[3] = 1;
      dig_stopped[3] = 1;
      chip_reset(200.0);
      configure_minimal();
      session_start("stopped clock", 0);
      session.held_at_start[3] = 1;
      grid_after_start(1000.0);
      plan_slots(0, 26, 7);
      for (int s = 11; s < 26; s++) begin
        random_frame(3, samples);
        schedule_frame(3, s, crossing_base + s, samples);
      end
      wait_until(slot_time(1, 0));
      expect_status(7, 7, "stopped digitizer clock");
      wait_until(slot_time(10, 0));
      dig_held[3] = 0;
      dig_stopped[3] = 0;
      begin
        port_event_c event_record;
        event_record = new();
        event_record.port = 3;
        event_record.t = $realtime;
        event_record.hold = 0;
        session.port_events.push_back(event_record);
      end
      note("resets: digitizer 3 clock restarted");
      wait_until(slot_time(15, 0));
      expect_status(15, 15, "restarted digitizer clock");
      wait_traffic_done();
      #(3.0 * crossing_ns);
      session_halt();
    endtask

    // Replay of the model's cases
    static function int hex_digit(byte character);
      if (character >= "0" && character <= "9")
        return character - "0";
      if (character >= "a" && character <= "f")
        return character - "a" + 10;
      if (character >= "A" && character <= "F")
        return character - "A" + 10;
      return -1;
    endfunction

    static task run_case(string path);
      int file;
      string line;
      string keyword;
      int a;
      int b;
      int c;
      string text;
      int memories[$];
      int words[$];
      bit [63:0] values[$];
      bit [63:0] value;
      bit started;
      int status;
      byte unsigned bytes[$];
      int next;
      int matched;
      int skipped;
      bit [119:0] bits;
      bit [119:0] expected;
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("vectors: cannot open %s", path));
        return;
      end
      note($sformatf("vectors: case %s", path));
      vec_expect_slot.delete();
      vec_expect_word.delete();
      started = 0;
      for (int p = 0; p < PORTS; p++)
        port_phase[p] = 0.0;
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0)
          break;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
          continue;
        keyword = "";
        void'($sscanf(line, "%s", keyword));
        if (keyword == "mem") begin
          text = "";
          void'($sscanf(line, "mem %d %d %s", a, b, text));
          value = '0;
          for (int i = 0; i < text.len(); i++)
            value = {value[59:0], 4'(hex_digit(text[i]))};
          memories.push_back(a);
          words.push_back(b);
          values.push_back(value);
        end else if (keyword == "reg") begin
          if (memories.size() > 0) begin
            mem_write_list(memories, words, values);
            memories.delete();
            words.delete();
            values.delete();
          end
          text = "";
          void'($sscanf(line, "reg %d %s", a, text));
          c = 0;
          for (int i = 0; i < text.len(); i++)
            c = (c << 4) | hex_digit(text[i]);
          reg_write(a, c);
        end else if (keyword == "clock") begin
          void'($sscanf(line, "clock %d %d", a, b));
          dig_period[a] = real'(b) / 1000.0;
        end else if (keyword == "start") begin
          if (memories.size() > 0) begin
            mem_write_list(memories, words, values);
            memories.delete();
            words.delete();
            values.delete();
          end
          session_start(path);
          reg_read(REG_STATUS, status);
          grid_origin = $realtime + 1000.0;
          started = 1;
        end else if (keyword == "phase") begin
          void'($sscanf(line, "phase %d %d", a, b));
          port_phase[a] = real'(b);
        end else if (keyword == "frame") begin
          text = "";
          void'($sscanf(line, "frame %d %d %d %s", a, b, c, text));
          bytes.delete();
          bytes.push_back(8'hA5);
          bytes.push_back(c[7:0]);
          for (int i = 0; i + 1 < text.len(); i += 2)
            bytes.push_back(8'((hex_digit(text[i]) << 4) | hex_digit(text[i + 1])));
          schedule_bytes(a, slot_time(b, a), bytes, $sformatf("p%0d slot %0d", a, b));
          slot_of_crossing[c & 255] = b;
        end else if (keyword == "expect") begin
          text = "";
          void'($sscanf(line, "expect %d %s", a, text));
          expected = '0;
          for (int i = 0; i < text.len(); i++)
            expected = {expected[115:0], 4'(hex_digit(text[i]))};
          vec_expect_slot.push_back(a);
          vec_expect_word.push_back(expected);
        end else if (keyword == "end") begin
          break;
        end
      end
      $fclose(file);
      if (!started) begin
        fail($sformatf("vectors: %s has no start record", path));
        return;
      end
      wait_traffic_done();
      #(3.0 * crossing_ns);
      error_print_limit = printed_count + 6;
      session_halt();
      error_print_limit = 60;

      // Determinate words of the case, in order; others are skipped by their header
      next = 0;
      matched = 0;
      skipped = 0;
      foreach (last_received[r]) begin
        bits = last_received[r].bits;
        if (next < vec_expect_word.size() && bits[117:112] == vec_expect_word[next][117:112] &&
            !last_received[r].cut) begin
          check(bits == vec_expect_word[next],
                $sformatf("vectors: %s slot %0d\n      seen     %s\n      expected %s", path, vec_expect_slot[next],
                          word_text(bits), word_text(vec_expect_word[next])));
          next++;
          matched++;
        end else begin
          skipped++;
        end
      end
      check(next == vec_expect_word.size(), $sformatf("vectors: %s, %0d of %0d expected words not seen", path,
                                                     vec_expect_word.size() - next, vec_expect_word.size()));
      note($sformatf("vectors: %s, %0d words matched, %0d skipped as indeterminate", path, matched, skipped));
    endtask

    static task test_vectors();
      string list;
      string path;
      int count;
      list = cases;
      if (list == "")
        list = "tests/cases/workload.vec:tests/cases/lost_frames.vec";
      count = 0;
      while (list.len() > 0) begin
        int comma;
        comma = -1;
        for (int i = 0; i < list.len(); i++)
          if (list[i] == ":") begin
            comma = i;
            break;
          end
        if (comma < 0) begin
          path = list;
          list = "";
        end else begin
          path = list.substr(0, comma - 1);
          list = list.substr(comma + 1, list.len() - 1);
        end
        if (count > 0)
          chip_reset(200.0);
        // The bench's own model is compared as well; its disagreements are noted apart
        model_strict = 0;
        run_case(path);
        model_strict = 1;
        count++;
      end
      note($sformatf("vectors: %0d cases, %0d disagreements between the bench's model and the pins", count,
                     model_disagreements));
    endtask
  endclass

endpackage
