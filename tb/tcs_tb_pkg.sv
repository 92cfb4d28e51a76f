// Testbench reference model
`timescale 1ns/1ps

package tcs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Chip constants
  localparam int TAPS = 8;
  localparam int PORTS = 4;
  localparam int CHANNELS = 64;
  localparam int CELLS = 16;
  localparam int FRAME_BYTES = 46;
  localparam int DATA_BYTES = 44;
  localparam int DEADLINE_CYCLES = 88;
  localparam int WORD_CYCLES = 60;
  localparam int ID_VALUE = 'h7C51;
  localparam int VARIANTS = 10;

  // Register addresses
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_STATUS = 'h02;
  localparam int REG_CONFIG = 'h03;
  localparam int REG_MEM_ADDR = 'h04;
  localparam int REG_MEM_DATA0 = 'h05;
  localparam int REG_MEM_CMD = 'h09;
  localparam int REG_DROP_COUNT = 'h0A;
  localparam int REG_MARKER_COUNT = 'h0B;
  localparam int REG_REFUSED_COUNT = 'h0C;
  localparam int REG_WORD_COUNT = 'h0D;
  localparam int REG_FLAGGED_COUNT = 'h0E;

  // Memories
  localparam int MEM_HIST0 = 0;
  localparam int MEM_COEF0 = 4;
  localparam int MEM_COEF1 = 5;
  localparam int MEM_CAL = 6;

  // Results of the run
  int error_count = 0;
  int check_count = 0;
  int error_print_limit = 60;

  int printed_count = 0;

  function automatic void fail(string message);
    error_count++;
    printed_count++;
    if (printed_count <= error_print_limit)
      $display("[%.1f ns] ERROR %s", $realtime, message);
    else if (printed_count == error_print_limit + 1)
      $display("[%.1f ns] ERROR (further errors are counted, not printed)", $realtime);
  endfunction

  // A failure that repeats on every access is printed only a few times
  int repeats[string];

  function automatic void fail_repeated(string key, string message);
    if (!repeats.exists(key))
      repeats[key] = 0;
    repeats[key]++;
    if (repeats[key] <= 3)
      fail(repeats[key] == 3 ? {message, " (repeats are counted, not printed)"} : message);
    else
      error_count++;
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%.1f ns] %s", $realtime, message);
  endfunction

  // Stimulus random numbers, independent of the simulator's own generator
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void seed_random(int seed);
    random_state = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(int limit);
    return int'((next_random() >> 20) % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Arithmetic of the specification
  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int cal_pedestal(bit [63:0] cal);
    return int'(cal[9:0]);
  endfunction

  function automatic int cal_adc_gain(bit [63:0] cal);
    return int'(cal[21:10]);
  endfunction

  function automatic int cal_tot_gain(bit [63:0] cal);
    return int'(cal[33:22]);
  endfunction

  function automatic int cal_threshold(bit [63:0] cal);
    return int'(cal[43:34]);
  endfunction

  function automatic int cal_cell(bit [63:0] cal);
    return int'(cal[47:44]);
  endfunction

  function automatic bit [63:0] make_cal(int pedestal, int adc_gain, int tot_gain, int threshold,
                                         int cell_number, int spare);
    bit [63:0] cal;
    cal[9:0] = pedestal[9:0];
    cal[21:10] = adc_gain[11:0];
    cal[33:22] = tot_gain[11:0];
    cal[43:34] = threshold[9:0];
    cal[47:44] = cell_number[3:0];
    cal[63:48] = spare[15:0];
    return cal;
  endfunction

  function automatic int linear_value(int sample, bit [63:0] cal);
    int adc;
    int tot;
    adc = sample & 1023;
    tot = (sample >> 10) & 4095;
    if (adc < cal_threshold(cal))
      return adc - cal_pedestal(cal);
    return (tot * cal_tot_gain(cal) + 128) >>> 8;
  endfunction

  function automatic int coefficient(bit [63:0] coef0, bit [63:0] coef1, int tap);
    bit [15:0] field;
    if (tap <= 4)
      field = coef0[16 * (tap - 1) +: 16];
    else
      field = coef1[16 * (tap - 5) +: 16];
    return int'($signed(field));
  endfunction

  function automatic int energy_of(int corrected, bit [63:0] cal);
    longint product;
    product = longint'(corrected) * longint'(cal_adc_gain(cal)) + 128;
    return int'(product >>> 8);
  endfunction

  function automatic int compress(longint sum);
    int position;
    if (sum <= 0)
      return 0;
    if (sum < 8)
      return int'(sum);
    if (sum >= (longint'(1) << 18))
      return 127;
    position = 17;
    while (((sum >> position) & 1) == 0)
      position--;
    return ((position - 2) << 3) | int'((sum >> (position - 3)) & 7);
  endfunction

  function automatic bit [119:0] word_bits(int crossing, bit incomplete, bit deadline, int codes[16]);
    bit [119:0] word;
    word[119:118] = 2'b11;
    word[117] = incomplete;
    word[116] = deadline;
    word[115:112] = crossing[3:0];
    for (int cell_number = 0; cell_number < CELLS; cell_number++)
      word[111 - 7 * cell_number -: 7] = codes[cell_number][6:0];
    return word;
  endfunction

  function automatic int word_code(bit [119:0] word, int cell_number);
    return int'(word[111 - 7 * cell_number -: 7]);
  endfunction

  function automatic string word_text(bit [119:0] word);
    string text;
    text = $sformatf("x%01h %s%s |", word[115:112], word[117] ? "I" : "-", word[116] ? "D" : "-");
    for (int cell_number = 0; cell_number < CELLS; cell_number++)
      text = {text, $sformatf(" %02h", word_code(word, cell_number))};
    return text;
  endfunction

  // Frame packing: stream bit 8*j+b is bit b of data byte j, sample k is bits 22k..22k+21
  function automatic void pack_samples(int samples[16], output byte unsigned data[DATA_BYTES]);
    bit [351:0] stream;
    stream = '0;
    for (int k = 0; k < 16; k++)
      stream[22 * k +: 22] = samples[k][21:0];
    for (int j = 0; j < DATA_BYTES; j++)
      data[j] = stream[8 * j +: 8];
  endfunction

  function automatic int sample_last_byte(int k);
    return 2 + (22 * k + 21) / 8;
  endfunction

  function automatic int sample_from_bytes(byte unsigned data[DATA_BYTES], int k);
    bit [351:0] stream;
    for (int j = 0; j < DATA_BYTES; j++)
      stream[8 * j +: 8] = data[j];
    return int'(stream[22 * k +: 22]);
  endfunction

  // Digitizer traffic: bursts of bytes that a driver starts at its first edge after t_start
  // A burst with a byte period of its own runs the port's clock at that period from its second byte
  class burst_c;
    real t_start;
    real period;
    byte unsigned bytes[$];
    string label;
  endclass

  burst_c bursts0[$];
  burst_c bursts1[$];
  burst_c bursts2[$];
  burst_c bursts3[$];

  function automatic void push_burst(int port, burst_c burst);
    case (port)
      0: bursts0.push_back(burst);
      1: bursts1.push_back(burst);
      2: bursts2.push_back(burst);
      default: bursts3.push_back(burst);
    endcase
  endfunction

  function automatic int burst_count(int port);
    case (port)
      0: return bursts0.size();
      1: return bursts1.size();
      2: return bursts2.size();
      default: return bursts3.size();
    endcase
  endfunction

  function automatic burst_c burst_head(int port);
    case (port)
      0: return bursts0[0];
      1: return bursts1[0];
      2: return bursts2[0];
      default: return bursts3[0];
    endcase
  endfunction

  function automatic void burst_pop(int port);
    case (port)
      0: void'(bursts0.pop_front());
      1: void'(bursts1.pop_front());
      2: void'(bursts2.pop_front());
      default: void'(bursts3.pop_front());
    endcase
  endfunction

  function automatic real burst_last_start(int port);
    int count;
    count = burst_count(port);
    if (count == 0)
      return -1.0e9;
    case (port)
      0: return bursts0[count - 1].t_start;
      1: return bursts1[count - 1].t_start;
      2: return bursts2[count - 1].t_start;
      default: return bursts3[count - 1].t_start;
    endcase
  endfunction

  // Byte log of every port while a session is watched
  class byte_log_c;
    real t_pin[$];
    byte unsigned value[$];
    real period[$];
    real delay[$];
  endclass

  byte_log_c byte_log[PORTS];
  bit logging = 0;

  function automatic void log_byte(int port, real t, byte unsigned value, real period, real delay);
    if (!logging)
      return;
    byte_log[port].t_pin.push_back(t);
    byte_log[port].value.push_back(value);
    byte_log[port].period.push_back(period);
    byte_log[port].delay.push_back(delay);
  endfunction

  function automatic void clear_logs();
    for (int p = 0; p < PORTS; p++)
      byte_log[p] = new();
  endfunction

  // Received trigger words
  class link_word_c;
    bit [119:0] bits;
    real t_first;
    real t_last;
    bit cut;
  endclass

  link_word_c link_words[$];

  // Shadow of the memories, as written over the serial port
  bit [63:0] mem_shadow[7][CHANNELS];

  function automatic void clear_shadow();
    for (int m = 0; m < 7; m++)
      for (int w = 0; w < CHANNELS; w++)
        mem_shadow[m][w] = '0;
  endfunction

  // Control events that the model follows
  class port_event_c;
    int port;
    real t;
    bit hold;
  endclass

  class session_c;
    string name;
    real t_begin;
    real t_start;
    real t_end;
    bit end_by_reset;
    int ref_port;
    bit held_at_start[PORTS];
    port_event_c port_events[$];
    bit [63:0] cal[CHANNELS];
    bit [63:0] coef0[CHANNELS];
    bit [63:0] coef1[CHANNELS];
    real tc;
    real clk_start;
    real dig_period[PORTS];
    real dig_delay[PORTS];
    function new();
      t_begin = 0.0;
      t_start = 0.0;
      t_end = 1.0e12;
      end_by_reset = 0;
      ref_port = 0;
      tc = 7.5;
      clk_start = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        held_at_start[p] = 0;
        dig_period[p] = 10.0;
        dig_delay[p] = 3.0;
      end
    endfunction
  endclass

  // One reading of what the specification leaves to the implementation
  class variant_c;
    int sync[PORTS];
    bit late[PORTS];
    int deadline_adjust;
    bit halt_late;
    int tx_extra;
  endclass

  variant_c variants[VARIANTS];

  function automatic void make_variants();
    longint unsigned saved;
    saved = random_state;
    random_state = 64'h5DEECE66D1234567;
    for (int i = 0; i < VARIANTS; i++) begin
      variants[i] = new();
      for (int p = 0; p < PORTS; p++) begin
        case (i)
          0: begin variants[i].sync[p] = 2; variants[i].late[p] = 0; end
          1: begin variants[i].sync[p] = 4; variants[i].late[p] = 1; end
          2: begin variants[i].sync[p] = p[0] ? 2 : 4; variants[i].late[p] = !p[0]; end
          3: begin variants[i].sync[p] = p[0] ? 4 : 2; variants[i].late[p] = p[0]; end
          4: begin variants[i].sync[p] = 3; variants[i].late[p] = !p[1]; end
          5: begin variants[i].sync[p] = p[1] ? 2 : 4; variants[i].late[p] = p[1]; end
          default: begin
            variants[i].sync[p] = random_range(2, 4);
            variants[i].late[p] = random_below(2);
          end
        endcase
      end
      variants[i].deadline_adjust = (i % 3) - 1;
      variants[i].halt_late = (i % 2 == 1);
      variants[i].tx_extra = (i / 2) % 2;
    end
    random_state = saved;
  endfunction

  // FIFO entries as the model passes them
  class entry_c;
    int port;
    int index;
    int crossing;
    bit marker;
    bit fresh;
    int sample;
    real t_pin;
    real t_emit;
    int visible;
    int grant;
    int arrival;
    int energy;
    int corrected;
    int cell_number;
    int waiting;
  endclass

  // Byte-level receiver of one port
  class receiver_c;
    int port;
    real period;
    real delay;
    bit locked;
    int position;
    byte unsigned kept[$];
    bit pending;
    int expected;
    int frame_number;
    bit frame_active;
    bit frame_fresh;
    int next_sample;
    byte unsigned data[DATA_BYTES];
    entry_c emitted[$];
    int markers;

    function new(int port_index, real byte_period, real input_delay);
      port = port_index;
      period = byte_period;
      delay = input_delay;
      locked = 0;
      position = 0;
      pending = 0;
      expected = 0;
      frame_number = 0;
      frame_active = 0;
      frame_fresh = 0;
      next_sample = 0;
      markers = 0;
      for (int j = 0; j < DATA_BYTES; j++)
        data[j] = 0;
    endfunction

    function void emit(int crossing, bit marker, int index, int sample, real t_pin, real t_emit);
      entry_c entry;
      entry = new();
      entry.port = port;
      entry.index = index;
      entry.crossing = crossing & 255;
      entry.marker = marker;
      entry.fresh = marker ? 0 : frame_fresh;
      entry.sample = sample;
      entry.t_pin = t_pin;
      entry.t_emit = t_emit;
      entry.visible = 0;
      entry.grant = -1;
      entry.arrival = -1;
      entry.energy = 0;
      entry.corrected = 0;
      entry.cell_number = 0;
      emitted.push_back(entry);
      if (marker)
        markers++;
    endfunction

    // Keep the last 50 bytes of the hunt
    function void keep(byte unsigned value);
      kept.push_back(value);
      if (kept.size() > 50)
        void'(kept.pop_front());
    endfunction

    // The byte that unlocks the receiver is the first one that the hunt keeps
    function void unlock(byte unsigned value);
      locked = 0;
      frame_active = 0;
      pending = 0;
      kept.delete();
      keep(value);
    endfunction

    // The last kept byte is a second start byte when a kept start byte lies 47 to 49 bytes before
    // it, with idle bytes from that frame's byte 46 on and the number before this one
    function bit second_start(byte unsigned number);
      int last;
      int first;
      bit idle;
      last = kept.size() - 1;
      if (last < 0 || kept[last] != 8'hA5)
        return 0;
      for (int distance = 47; distance <= 49; distance++) begin
        first = last - distance;
        if (first < 0 || kept[first] != 8'hA5 || number != ((kept[first + 1] + 1) & 255))
          continue;
        idle = 1;
        for (int j = first + 46; j < last; j++)
          if (kept[j] != 8'h00)
            idle = 0;
        if (idle)
          return 1;
      end
      return 0;
    endfunction

    function void accept(int number, real t_pin, real t_emit, int lost, bit first);
      for (int i = 0; i < lost; i++)
        emit(expected + i, 1, 0, 0, t_pin, t_emit + period * i);
      locked = 1;
      kept.delete();
      position = 1;
      frame_number = number;
      expected = (number + 1) & 255;
      frame_active = 1;
      frame_fresh = first;
      next_sample = 0;
    endfunction

    // Take one byte; enabled is 0 while the port is in reset or the chip discards bytes
    function void step(byte unsigned value, real t_pin, real t_emit, bit enabled);
      int start_distance;
      if (!enabled) begin
        locked = 0;
        pending = 0;
        frame_active = 0;
        kept.delete();
        return;
      end

      // Hunt on the kept bytes
      if (!locked) begin
        if (second_start(value))
          accept(value, t_pin, t_emit, 0, 1);
        else
          keep(value);
        return;
      end

      // Follow the frames while locked
      position++;
      if (pending) begin
        pending = 0;
        start_distance = position - 1;
        if (start_distance >= 47 && start_distance <= 49 && value == expected)
          accept(value, t_pin, t_emit, 0, 0);
        else if (start_distance >= 95 && start_distance <= 97 && value == ((expected + 1) & 255))
          accept(value, t_pin, t_emit, 1, 0);
        else if (start_distance >= 143 && start_distance <= 145 && value == ((expected + 2) & 255))
          accept(value, t_pin, t_emit, 2, 0);
        else begin
          emit(expected, 1, 0, 0, t_pin, t_emit);
          unlock(value);
        end
      end else if (frame_active && position >= 2 && position <= 45) begin
        data[position - 2] = value;
        while (next_sample < 16 && sample_last_byte(next_sample) == position) begin
          emit(frame_number, 0, next_sample, sample_from_bytes(data, next_sample), t_pin, t_emit);
          next_sample++;
        end
        if (position == 45)
          frame_active = 0;
      end else if (position >= FRAME_BYTES) begin
        if (value == 8'hA5) begin
          if ((position >= 47 && position <= 49) || (position >= 95 && position <= 97) ||
              (position >= 143 && position <= 145))
            pending = 1;
          else begin
            emit(expected, 1, 0, 0, t_pin, t_emit);
            unlock(value);
          end
        end else if (value != 8'h00 || position >= 146) begin
          emit(expected, 1, 0, 0, t_pin, t_emit);
          unlock(value);
        end
      end
    endfunction
  endclass

  // Words that one variant predicts
  class model_word_c;
    int crossing;
    bit incomplete;
    bit deadline;
    longint sum[CELLS];
    int code[CELLS];
    int order_number;
    int close_cycle;
    int first_beat;
    bit cut;
    int complete_mask;
    int counted;
    real last_input;
    int last_waiting;
  endclass

  class bank_c;
    int state;
    int tag;
    int order_number;
    int first;
    int deadline_cycle;
    int counted;
    int count[PORTS];
    bit marker[PORTS];
    longint sum[CELLS];
    bit deadline;
    int close_cycle;
    int free_cycle;
    real last_input;
    int last_waiting;
    function new();
      state = 0;
      free_cycle = -1;
    endfunction
    function void open(int crossing, int cycle, int counted_mask, int order, int deadline_length);
      state = 1;
      tag = crossing;
      order_number = order;
      first = cycle;
      deadline_cycle = cycle + deadline_length;
      counted = counted_mask;
      deadline = 0;
      last_input = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        count[p] = 0;
        marker[p] = 0;
      end
      for (int c = 0; c < CELLS; c++)
        sum[c] = 0;
    endfunction
    function bit port_done(int p);
      return count[p] >= 16 || marker[p];
    endfunction
    function bit all_counted_done();
      if (counted == 0)
        return 0;
      for (int p = 0; p < PORTS; p++)
        if (counted[p] && !port_done(p))
          return 0;
      return 1;
    endfunction
  endclass

  // The whole chip as one variant reads the specification
  class model_run_c;
    session_c s;
    variant_c v;
    entry_c entries[$];
    entry_c granted[$];
    model_word_c words[$];
    int drop_samples;
    int drop_markers;
    int markers;
    int fifo_drops;
    int fifo_markers;
    bit overflow;
    int fill_max[PORTS];
    int hist[CHANNELS][8];
    int hist_grant[CHANNELS];
    int last_crossing[CHANNELS];
    bit valid[CHANNELS];
    int eligible_final;
    real t_enable;
    real t_halt;

    function new(session_c session, variant_c reading);
      s = session;
      v = reading;
      drop_samples = 0;
      drop_markers = 0;
      markers = 0;
      fifo_drops = 0;
      fifo_markers = 0;
      overflow = 0;
      eligible_final = 0;
      for (int p = 0; p < PORTS; p++)
        fill_max[p] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 8; k++)
          hist[c][k] = 0;
        hist_grant[c] = -1000000;
        last_crossing[c] = 0;
        valid[c] = 0;
      end
    endfunction

    function int cycle_at(real t);
      real position;
      int cycle;
      position = (t - s.clk_start - s.tc / 2.0) / s.tc;
      cycle = int'($floor(position));
      if (position - real'(cycle) > 1.0e-6)
        cycle++;
      return cycle;
    endfunction

    function real cycle_time(int cycle);
      return s.clk_start + s.tc / 2.0 + s.tc * real'(cycle);
    endfunction

    function real port_off_time(int p, real t);
      return t + (v.late[p] ? 6.0 : 1.0) * s.tc;
    endfunction

    function real port_on_time(int p, real t);
      return t + (v.late[p] ? 6.0 : 1.0) * s.tc + (v.late[p] ? 4.0 : 2.0) * s.dig_period[p];
    endfunction

    // Disabled intervals of each port, built once for this reading
    real disabled_from [PORTS][$];
    real disabled_to [PORTS][$];

    function void build_intervals();
      bit held;
      real t_from;
      for (int p = 0; p < PORTS; p++) begin
        disabled_from[p].delete();
        disabled_to[p].delete();
        disabled_from[p].push_back(-1.0e12);
        disabled_to[p].push_back(t_enable + (v.late[p] ? 4.0 : 1.0) * s.dig_period[p]);
        held = s.held_at_start[p];
        t_from = -1.0e12;
        foreach (s.port_events[i]) begin
          if (s.port_events[i].port != p)
            continue;
          if (s.port_events[i].hold && !held) begin
            held = 1;
            t_from = port_off_time(p, s.port_events[i].t);
          end else if (!s.port_events[i].hold && held) begin
            held = 0;
            disabled_from[p].push_back(t_from);
            disabled_to[p].push_back(port_on_time(p, s.port_events[i].t));
          end
        end
        if (held) begin
          disabled_from[p].push_back(t_from);
          disabled_to[p].push_back(1.0e12);
        end
        disabled_from[p].push_back(t_halt);
        disabled_to[p].push_back(1.0e12);
      end
    endfunction

    function bit port_enabled(int p, real t);
      for (int i = 0; i < disabled_from[p].size(); i++)
        if (t >= disabled_from[p][i] && t < disabled_to[p][i])
          return 0;
      return 1;
    endfunction

    // A byte is captured on the edge after the one that launched it and written on the next
    function void run_receivers();
      receiver_c receiver;
      real t_capture;
      real t_emit;
      real next_period;
      for (int p = 0; p < PORTS; p++) begin
        receiver = new(p, s.dig_period[p], s.dig_delay[p]);
        foreach (byte_log[p].t_pin[i]) begin
          t_capture = byte_log[p].t_pin[i] - byte_log[p].delay[i] + byte_log[p].period[i];
          next_period = i + 1 < byte_log[p].period.size() ? byte_log[p].period[i + 1] : byte_log[p].period[i];
          t_emit = t_capture + next_period;
          receiver.step(byte_log[p].value[i], byte_log[p].t_pin[i], t_emit, port_enabled(p, t_capture));
        end
        foreach (receiver.emitted[i]) begin
          if (!port_enabled(p, receiver.emitted[i].t_emit))
            continue;
          if (receiver.emitted[i].marker)
            markers++;
          entries.push_back(receiver.emitted[i]);
        end
      end
    endfunction

    // Grant the entries, then apply the FIFO limit, which can only be judged on the grants
    function void run_arbiter();
      arbitrate();
      for (int pass = 0; pass < 16; pass++) begin
        if (!apply_fifo_limit())
          break;
        arbitrate();
      end
    endfunction

    // Time at which an entry's slot is free again to the FIFO's write side
    function real slot_free_time(entry_c entry);
      if (entry.grant >= 0)
        return cycle_time(entry.grant + 1) + 2.0 * s.dig_period[entry.port];
      foreach (s.port_events[i])
        if (s.port_events[i].port == entry.port && s.port_events[i].hold &&
            port_off_time(entry.port, s.port_events[i].t) > entry.t_emit)
          return port_off_time(entry.port, s.port_events[i].t);
      return 1.0e12;
    endfunction

    // An entry that finds eight entries stored is dropped with the rest of its frame, and a marker
    // for the frame's crossing is written once a slot is free. Slots free in the order written, so
    // the FIFO is full exactly when the port's last eight entries are all still stored. One drop is
    // applied at a time.
    function bit apply_fifo_limit();
      real recent[PORTS][$];
      entry_c entry;
      entry_c marker;
      bit full;
      real t_room;
      int crossing;
      int port;
      for (int i = 0; i < entries.size(); i++) begin
        entry = entries[i];
        port = entry.port;
        if (!entry.marker && recent[port].size() == 8) begin
          full = 1;
          t_room = 1.0e12;
          foreach (recent[port][k]) begin
            if (recent[port][k] <= entry.t_emit)
              full = 0;
            if (recent[port][k] < t_room)
              t_room = recent[port][k];
          end
          if (full) begin
            crossing = entry.crossing;
            for (int j = entries.size() - 1; j >= i; j--) begin
              if (entries[j].port == port && !entries[j].marker && entries[j].crossing == crossing) begin
                entries.delete(j);
                fifo_drops++;
              end
            end
            if (t_room < t_halt) begin
              marker = new();
              marker.port = port;
              marker.index = 0;
              marker.crossing = crossing;
              marker.marker = 1;
              marker.fresh = 0;
              marker.sample = 0;
              marker.t_pin = entry.t_pin;
              marker.t_emit = t_room;
              marker.grant = -1;
              marker.arrival = -1;
              entries.insert(i, marker);
              fifo_markers++;
            end
            return 1;
          end
        end
        recent[port].push_back(slot_free_time(entry));
        if (recent[port].size() > 8)
          void'(recent[port].pop_front());
      end
      return 0;
    endfunction

    // Largest number of entries that each FIFO holds, counted when an entry is written
    function void measure_fill();
      real stored[PORTS][$];
      int port;
      foreach (entries[i]) begin
        port = entries[i].port;
        for (int k = stored[port].size() - 1; k >= 0; k--)
          if (stored[port][k] <= entries[i].t_emit)
            stored[port].delete(k);
        stored[port].push_back(slot_free_time(entries[i]));
        if (stored[port].size() > fill_max[port])
          fill_max[port] = stored[port].size();
      end
    endfunction

    // A head is later than another when its crossing is 1 to 3 ahead in the low three bits
    function bit head_later(entry_c head, entry_c other);
      int difference;
      difference = (head.crossing - other.crossing) & 7;
      return difference >= 1 && difference <= 3;
    endfunction

    // Oldest crossing first on a comparison of the heads registered one cycle earlier, then round robin
    function void arbitrate();
      entry_c queue[PORTS][$];
      entry_c pending[$];
      real flush_time[$];
      int flush_port[$];
      int flush_at[$];
      int cycle;
      int last_port;
      int halt_cycle;
      int port;
      int fallback;
      bit held;
      bit later_before[PORTS][PORTS];
      bit later_now[PORTS][PORTS];
      bit filled_before[PORTS];
      granted.delete();
      overflow = 0;
      foreach (entries[i]) begin
        entries[i].visible = cycle_at(entries[i].t_emit) + v.sync[entries[i].port];
        entries[i].grant = -1;
        entries[i].arrival = -1;
        pending.push_back(entries[i]);
      end
      pending.sort() with (item.visible);
      keep_port_order(pending);
      foreach (s.port_events[i]) begin
        if (!s.port_events[i].hold)
          continue;
        flush_port.push_back(s.port_events[i].port);
        flush_time.push_back(port_off_time(s.port_events[i].port, s.port_events[i].t));
        flush_at.push_back(cycle_at(port_off_time(s.port_events[i].port, s.port_events[i].t)));
      end
      halt_cycle = cycle_at(t_halt);
      last_port = PORTS - 1;
      for (int p = 0; p < PORTS; p++) begin
        filled_before[p] = 0;
        for (int q = 0; q < PORTS; q++)
          later_before[p][q] = 0;
      end
      if (pending.size() == 0)
        return;
      cycle = pending[0].visible;
      while (cycle < halt_cycle) begin
        // Empty a FIFO whose port went into reset, on both sides
        for (int f = 0; f < flush_at.size(); f++) begin
          if (flush_at[f] > cycle || flush_at[f] < 0)
            continue;
          for (int q = queue[flush_port[f]].size() - 1; q >= 0; q--)
            if (queue[flush_port[f]][q].t_emit < flush_time[f])
              queue[flush_port[f]].delete(q);
          for (int q = pending.size() - 1; q >= 0; q--)
            if (pending[q].port == flush_port[f] && pending[q].t_emit < flush_time[f])
              pending.delete(q);
          flush_at[f] = -1;
        end
        while (pending.size() > 0 && pending[0].visible <= cycle) begin
          // Count the entries ahead of it that the arbiter does not take as later, since only those contend
          pending[0].waiting = 0;
          for (int p = 0; p < PORTS; p++)
            foreach (queue[p][k])
              if (!head_later(queue[p][k], pending[0]))
                pending[0].waiting++;
          queue[pending[0].port].push_back(pending[0]);
          void'(pending.pop_front());
        end
        for (int p = 0; p < PORTS; p++)
          if (queue[p].size() > 8)
            overflow = 1;

        // Hold back a new head, and a head that was later than another still waiting
        port = -1;
        fallback = -1;
        for (int k = 1; k <= PORTS; k++) begin
          int p;
          p = (last_port + k) % PORTS;
          if (queue[p].size() == 0)
            continue;
          if (fallback < 0)
            fallback = p;
          held = !filled_before[p];
          for (int q = 0; q < PORTS; q++)
            if (q != p && later_before[p][q] && queue[q].size() > 0)
              held = 1;
          if (!held && port < 0)
            port = p;
        end
        if (port < 0)
          port = fallback;

        // Register the comparison of the present heads for the next cycle
        for (int p = 0; p < PORTS; p++) begin
          filled_before[p] = queue[p].size() > 0;
          for (int q = 0; q < PORTS; q++)
            later_now[p][q] = p != q && queue[p].size() > 0 && queue[q].size() > 0 &&
                              head_later(queue[p][0], queue[q][0]);
        end
        later_before = later_now;

        if (port >= 0) begin
          queue[port][0].grant = cycle;
          queue[port][0].arrival = cycle + 8;
          granted.push_back(queue[port][0]);
          void'(queue[port].pop_front());
          last_port = port;
          cycle++;
        end else if (pending.size() > 0) begin
          cycle = pending[0].visible > cycle + 1 ? pending[0].visible : cycle + 1;
        end else begin
          break;
        end
      end
    endfunction

    // Entries of one port that become visible in one cycle keep the order in which they were written
    function void keep_port_order(ref entry_c pending[$]);
      int places[$];
      entry_c own[$];
      for (int p = 0; p < PORTS; p++) begin
        places.delete();
        own.delete();
        foreach (pending[i])
          if (pending[i].port == p) begin
            places.push_back(i);
            own.push_back(pending[i]);
          end
        own.sort() with (item.t_emit);
        foreach (places[k])
          pending[places[k]] = own[k];
      end
    endfunction

    function void run_correction();
      int channel;
      int gap;
      int aligned[9];
      longint product;
      longint rounded;
      longint corrected;
      bit [63:0] cal;
      foreach (granted[i]) begin
        if (granted[i].marker)
          continue;
        channel = 16 * granted[i].port + granted[i].index;
        cal = s.cal[channel];
        gap = (granted[i].crossing - last_crossing[channel]) & 255;
        for (int k = 1; k <= 8; k++) begin
          if (valid[channel] && !granted[i].fresh && gap >= 1 && gap <= 8 && k >= gap)
            aligned[k] = hist[channel][k - gap];
          else
            aligned[k] = 0;
        end
        product = 0;
        for (int k = 1; k <= TAPS; k++)
          product += longint'(coefficient(s.coef0[channel], s.coef1[channel], k)) * longint'(aligned[k]);
        rounded = (product + 8192) >>> 14;
        corrected = longint'(linear_value(granted[i].sample, cal)) - rounded;
        if (corrected > 32767)
          corrected = 32767;
        if (corrected < -32768)
          corrected = -32768;
        granted[i].corrected = int'(corrected);
        granted[i].energy = energy_of(int'(corrected), cal);
        granted[i].cell_number = cal_cell(cal);
        hist[channel][0] = int'(corrected);
        for (int k = 1; k < 8; k++)
          hist[channel][k] = aligned[k];
        hist_grant[channel] = granted[i].grant;
        last_crossing[channel] = granted[i].crossing;
        valid[channel] = 1;
      end
    endfunction

    function void run_summer();
      bank_c banks[2];
      int run_count[PORTS];
      int run_crossing[PORTS];
      int eligible;
      bit have_expected;
      int expected;
      int order;
      int cycle;
      int last_cycle;
      int halt_cycle;
      int index;
      entry_c entry;
      int target;
      int oldest;
      model_word_c waiting;
      model_word_c sending;
      int sending_end;
      int deadline_length;
      int closed_tags[$];
      bit was_closed;
      int gain;
      int lose;
      int lead;
      banks[0] = new();
      banks[1] = new();
      for (int p = 0; p < PORTS; p++) begin
        run_count[p] = 0;
        run_crossing[p] = -1;
      end
      eligible = 0;
      have_expected = 0;
      expected = 0;
      order = 0;
      waiting = null;
      sending = null;
      sending_end = 0;
      deadline_length = DEADLINE_CYCLES + v.deadline_adjust;
      halt_cycle = cycle_at(t_halt) + (v.halt_late ? 2 : 0);
      if (granted.size() == 0)
        return;
      cycle = granted[0].arrival;
      last_cycle = granted[granted.size() - 1].arrival + 400;
      if (last_cycle > halt_cycle)
        last_cycle = halt_cycle;
      index = 0;
      for (; cycle <= last_cycle; cycle++) begin
        gain = 0;
        lose = 0;

        // Free the banks handed over a cycle ago
        for (int b = 0; b < 2; b++)
          if (banks[b].state == 3 && banks[b].free_cycle <= cycle)
            banks[b].state = 0;

        // Place the entry that reaches the summer in this cycle
        while (index < granted.size() && granted[index].arrival < cycle)
          index++;
        if (index < granted.size() && granted[index].arrival == cycle) begin
          entry = granted[index];
          target = -1;
          for (int b = 0; b < 2; b++)
            if (banks[b].state == 1 && banks[b].tag == entry.crossing)
              target = b;
          // A crossing that has closed is never opened again, as the interface table has it, although
          // the opening rule alone would let the reference port reopen it
          was_closed = 0;
          foreach (closed_tags[t])
            if (closed_tags[t] == entry.crossing)
              was_closed = 1;
          if (target < 0 && !was_closed) begin
            if ((have_expected && (entry.crossing == expected || entry.crossing == ((expected + 1) & 255))) ||
                entry.port == s.ref_port) begin
              for (int b = 0; b < 2; b++)
                if (target < 0 && banks[b].state == 0)
                  target = b;
              if (target >= 0) begin
                banks[target].open(entry.crossing, cycle, eligible, order, deadline_length);
                order++;
                have_expected = 1;
                expected = (entry.crossing + 1) & 255;
              end
            end
          end
          if (target >= 0) begin
            if (entry.marker)
              banks[target].marker[entry.port] = 1;
            else begin
              banks[target].count[entry.port]++;
              banks[target].sum[entry.cell_number] += entry.energy;
            end
            if (entry.t_pin > banks[target].last_input) begin
              banks[target].last_input = entry.t_pin;
              banks[target].last_waiting = entry.waiting;
            end
          end else begin
            if (entry.marker)
              drop_markers++;
            else
              drop_samples++;
          end
          // Count whole frames as the receiver passed them
          if (entry.marker) begin
            run_count[entry.port] = 0;
          end else begin
            if (run_count[entry.port] > 0 && run_crossing[entry.port] == entry.crossing)
              run_count[entry.port]++;
            else
              run_count[entry.port] = 1;
            run_crossing[entry.port] = entry.crossing;
            if (run_count[entry.port] >= 16) begin
              gain[entry.port] = 1;
              run_count[entry.port] = 0;
            end
          end

          // Count a port that completes its frame at once in an open bank one or two crossings later
          if (gain != 0)
            for (int b = 0; b < 2; b++) begin
              lead = (banks[b].tag - entry.crossing) & 255;
              if (banks[b].state == 1 && (lead == 1 || lead == 2))
                banks[b].counted |= gain;
            end
        end
        // Close on completion first, then at the deadline
        for (int b = 0; b < 2; b++) begin
          if (banks[b].state != 1)
            continue;
          if (banks[b].all_counted_done() || cycle >= banks[b].deadline_cycle) begin
            closed_tags.push_back(banks[b].tag);
            if (closed_tags.size() > 4)
              void'(closed_tags.pop_front());
          end
          if (banks[b].all_counted_done()) begin
            banks[b].state = 2;
            banks[b].deadline = 0;
            banks[b].close_cycle = cycle;
          end else if (cycle >= banks[b].deadline_cycle) begin
            banks[b].state = 2;
            banks[b].deadline = 1;
            banks[b].close_cycle = cycle;
            for (int p = 0; p < PORTS; p++) begin
              if (banks[b].counted[p] && !banks[b].port_done(p))
                lose[p] = 1;
            end
          end
        end

        // A port that completes a frame in the cycle in which it is dropped stays eligible
        eligible = (eligible & ~lose) | gain;

        // Hand the oldest closed bank to the transmitter and start a word when the link is free
        if (sending != null && cycle >= sending_end)
          sending = null;
        oldest = -1;
        for (int b = 0; b < 2; b++)
          if ((banks[b].state == 1 || banks[b].state == 2) &&
              (oldest < 0 || banks[b].order_number < banks[oldest].order_number))
            oldest = b;
        if (oldest >= 0 && banks[oldest].state == 2 && waiting == null && cycle > banks[oldest].close_cycle) begin
          waiting = new();
          waiting.crossing = banks[oldest].tag;
          waiting.deadline = banks[oldest].deadline;
          waiting.incomplete = 0;
          waiting.complete_mask = 0;
          for (int p = 0; p < PORTS; p++) begin
            if (banks[oldest].count[p] < 16)
              waiting.incomplete = 1;
            else
              waiting.complete_mask |= 1 << p;
          end
          for (int c = 0; c < CELLS; c++) begin
            waiting.sum[c] = banks[oldest].sum[c];
            waiting.code[c] = compress(banks[oldest].sum[c]);
          end
          waiting.order_number = banks[oldest].order_number;
          waiting.close_cycle = banks[oldest].close_cycle;
          waiting.last_input = banks[oldest].last_input;
          waiting.counted = banks[oldest].counted;
          waiting.last_waiting = banks[oldest].last_waiting;
          waiting.first_beat = -1;
          waiting.cut = 0;
          banks[oldest].state = 3;
          banks[oldest].free_cycle = cycle + 1;
        end
        if (waiting != null && sending == null && cycle >= waiting.close_cycle + 3 + v.tx_extra) begin
          sending = waiting;
          waiting = null;
          sending.first_beat = cycle;
          sending_end = cycle + WORD_CYCLES;
          if (sending_end > halt_cycle)
            sending.cut = 1;
          words.push_back(sending);
        end
      end
      eligible_final = eligible;
    endfunction

    function void run();
      t_enable = s.t_start + (v.late[0] ? 78.0 : 64.0) * s.tc;
      t_halt = s.t_end + ((v.halt_late && !s.end_by_reset) ? 5.0 * s.tc : 0.0);
      build_intervals();
      run_receivers();
      run_arbiter();
      measure_fill();
      run_correction();
      run_summer();
    endfunction
  endclass

  // Merged expectation over all variants
  class expect_word_c;
    int crossing;
    int occurrence;
    int present;
    bit incomplete;
    bit deadline;
    bit incomplete_known;
    bit deadline_known;
    int code[CELLS];
    bit code_known[CELLS];
    longint sum[CELLS];
    bit may_cut;
    int beat_min;
    int beat_max;
    int complete_mask;
    real last_input;
    int last_waiting;
    bit exact;
    function new(model_word_c word);
      crossing = word.crossing;
      occurrence = 0;
      present = 1;
      incomplete = word.incomplete;
      deadline = word.deadline;
      incomplete_known = 1;
      deadline_known = 1;
      for (int c = 0; c < CELLS; c++) begin
        code[c] = word.code[c];
        code_known[c] = 1;
        sum[c] = word.sum[c];
      end
      may_cut = word.cut;
      beat_min = word.first_beat;
      beat_max = word.first_beat;
      complete_mask = word.complete_mask;
      last_input = word.last_input;
      last_waiting = word.last_waiting;
      exact = 0;
    endfunction
    function void merge(model_word_c word);
      present++;
      if (word.incomplete != incomplete)
        incomplete_known = 0;
      if (word.deadline != deadline)
        deadline_known = 0;
      for (int c = 0; c < CELLS; c++)
        if (word.code[c] != code[c])
          code_known[c] = 0;
      if (word.cut)
        may_cut = 1;
      if (word.first_beat < beat_min)
        beat_min = word.first_beat;
      if (word.first_beat > beat_max)
        beat_max = word.first_beat;
      complete_mask &= word.complete_mask;
      if (word.last_input > last_input)
        last_input = word.last_input;
      if (word.last_waiting > last_waiting)
        last_waiting = word.last_waiting;
    endfunction
    function bit determinate();
      if (!incomplete_known || !deadline_known || present != VARIANTS || may_cut)
        return 0;
      for (int c = 0; c < CELLS; c++)
        if (!code_known[c])
          return 0;
      return 1;
    endfunction
    function string text();
      string line;
      line = $sformatf("x%02h %s%s |", crossing, !incomplete_known ? "?" : (incomplete ? "I" : "-"),
                       !deadline_known ? "?" : (deadline ? "D" : "-"));
      for (int c = 0; c < CELLS; c++)
        line = {line, code_known[c] ? $sformatf(" %02h", code[c]) : " ??"};
      if (present != VARIANTS)
        line = {line, $sformatf("  (in %0d of %0d readings)", present, VARIANTS)};
      return line;
    endfunction
  endclass

  // Ranges of the counters over the readings
  class session_result_c;
    expect_word_c expected[$];
    model_run_c runs[$];
    int drop_min;
    int drop_max;
    int marker_min;
    int marker_max;
    int fifo_drop_min;
    int fifo_drop_max;
    bit overflow;
    int fill_min[PORTS];
    int fill_max[PORTS];
    int eligible_and;
    int eligible_or;
    bit hist_known[CHANNELS];
    int hist_value[CHANNELS][8];
    int hist_grant_max[CHANNELS];
  endclass

  function automatic session_result_c evaluate_session(session_c s);
    session_result_c result;
    model_run_c run;
    int found;
    int occurrence[int];
    int key;
    result = new();
    result.drop_min = 1 << 30;
    result.drop_max = 0;
    result.marker_min = 1 << 30;
    result.marker_max = 0;
    result.fifo_drop_min = 1 << 30;
    result.fifo_drop_max = 0;
    result.overflow = 0;
    for (int p = 0; p < PORTS; p++) begin
      result.fill_min[p] = 1 << 30;
      result.fill_max[p] = 0;
    end
    result.eligible_and = 15;
    result.eligible_or = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      result.hist_known[c] = 1;
      result.hist_grant_max[c] = -1000000;
    end
    for (int i = 0; i < VARIANTS; i++) begin
      run = new(s, variants[i]);
      run.run();
      result.runs.push_back(run);
      if (run.drop_samples < result.drop_min)
        result.drop_min = run.drop_samples;
      if (run.drop_samples + run.drop_markers > result.drop_max)
        result.drop_max = run.drop_samples + run.drop_markers;
      // MARKER_COUNT takes the marker that a full FIFO's port writes, as every other
      if (run.markers + run.fifo_markers < result.marker_min)
        result.marker_min = run.markers + run.fifo_markers;
      if (run.markers + run.fifo_markers > result.marker_max)
        result.marker_max = run.markers + run.fifo_markers;
      if (run.fifo_drops < result.fifo_drop_min)
        result.fifo_drop_min = run.fifo_drops;
      if (run.fifo_drops > result.fifo_drop_max)
        result.fifo_drop_max = run.fifo_drops;
      if (run.overflow)
        result.overflow = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (run.fill_max[p] < result.fill_min[p])
          result.fill_min[p] = run.fill_max[p];
        if (run.fill_max[p] > result.fill_max[p])
          result.fill_max[p] = run.fill_max[p];
      end
      result.eligible_and &= run.eligible_final;
      result.eligible_or |= run.eligible_final;
      for (int c = 0; c < CHANNELS; c++) begin
        if (i == 0) begin
          for (int k = 0; k < 8; k++)
            result.hist_value[c][k] = run.hist[c][k];
        end else begin
          for (int k = 0; k < 8; k++)
            if (result.hist_value[c][k] != run.hist[c][k])
              result.hist_known[c] = 0;
        end
        if (run.hist_grant[c] > result.hist_grant_max[c])
          result.hist_grant_max[c] = run.hist_grant[c];
      end
      occurrence.delete();
      foreach (run.words[w]) begin
        key = run.words[w].crossing;
        if (!occurrence.exists(key))
          occurrence[key] = 0;
        found = -1;
        foreach (result.expected[e])
          if (result.expected[e].crossing == key && result.expected[e].occurrence == occurrence[key])
            found = e;
        if (found >= 0) begin
          result.expected[found].merge(run.words[w]);
        end else begin
          expect_word_c fresh;
          fresh = new(run.words[w]);
          fresh.occurrence = occurrence[key];
          result.expected.push_back(fresh);
        end
        occurrence[key]++;
      end
    end
    result.expected.sort() with (item.beat_min);
    return result;
  endfunction

  // Register shadow kept from the serial accesses
  int shadow_control = 0;
  int shadow_config = 0;
  int shadow_mem_addr = 0;
  bit [63:0] shadow_staging = '0;
  bit staging_known = 1;
  int refused_expected = 0;

  function automatic void reset_shadow();
    shadow_control = 0;
    shadow_config = 0;
    shadow_mem_addr = 0;
    shadow_staging = '0;
    staging_known = 1;
    refused_expected = 0;
    clear_shadow();
  endfunction

endpackage
