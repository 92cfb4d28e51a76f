// Sample correction

module tcs_correction
  import tcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               grant_valid,
  input  logic               grant_marker,
  input  logic               grant_fresh,
  input  logic [1:0]         grant_port,
  input  logic [5:0]         grant_channel,
  input  logic [7:0]         grant_crossing,
  input  logic [21:0]        grant_sample,

  input  logic               history_reset,
  input  logic               memory_clear,
  output logic               clearing,

  input  logic               mem_request,
  input  logic               mem_write,
  input  logic [2:0]         mem_select,
  input  logic [5:0]         mem_word,
  input  logic [63:0]        mem_write_data,
  output logic               mem_done,
  output logic [63:0]        mem_read_data,

  output logic               corr_valid,
  output logic               corr_marker,
  output logic               corr_accumulate,
  output logic [1:0]         corr_port,
  output logic [7:0]         corr_crossing,
  output logic [3:0]         corr_cell,
  output logic [11:0]        corr_adc_gain,
  output logic signed [15:0] corr_sample
);

  // The write-back needs to know which of a(1) to a(7) are zero at every tap count
  localparam int ALIGNED_WORDS = (TAPS > HISTORY_DEPTH - 1) ? TAPS : HISTORY_DEPTH - 1;
  localparam int ZEROED_TAPS = HISTORY_DEPTH - 1;

  // Radix-4 rows of the tap products, without sign extension: each row adds 2**16 to its digit's
  // multiple, and the constant row of A4 takes the sum of these offsets off again
  localparam int DIGITS = SAMPLE_WIDTH / 2;
  localparam int TAP_ROWS = DIGITS;
  localparam int GROUP_TAPS = 4;
  localparam int GROUPS = 2;
  localparam int GROUP_WIDTH = 34;
  localparam int GROUP_ROWS = 7;
  localparam longint TAP_OFFSET = (longint'(1) << SAMPLE_WIDTH) * (((longint'(1) << (2 * DIGITS)) - 1) / 3);

  // The sum and the difference are taken modulo 2**36
  localparam int SUM_WIDTH = 36;
  localparam int MERGED_ROWS = GROUPS * GROUP_ROWS;
  localparam int DIFFERENCE_ROWS = MERGED_ROWS + 4;
  localparam int DIFFERENCE_WIDTH = SUM_WIDTH - 14;
  localparam logic [SUM_WIDTH-1:0] DIFFERENCE_CONSTANT = SUM_WIDTH'(longint'(8191) + longint'(MERGED_ROWS) + longint'(TAPS) * TAP_OFFSET);

  // TOT product, 12 by 12 bits plus the rounding constant, in rows of AND gates
  localparam int TOT_WIDTH = 24;
  localparam int TOT_ROWS = 12;

  // Carry-select adder with look-ahead between its segments
  localparam int SEGMENT = 7;
  localparam int SUM_SEGMENTS = (SUM_WIDTH + SEGMENT - 1) / SEGMENT;

  // Serial-port access and memory clear
  logic                clear_start;
  logic                request_accepted;
  logic                clear_active;
  logic                clear_tail;
  logic                clear_memories;
  logic                access_pending;
  logic                access_settle;
  logic                access_write;
  logic [2:0]          access_select;
  logic [2:0]          access_place;
  logic [2:0]          service_low;
  logic [2:0]          service_high;
  logic                service_select;
  logic [5:0]          service_address;
  logic [63:0]         service_data;
  logic                service_data_enable;
  logic                service_data_clock;

  // Macro pins
  logic [5:0]          read_address;
  logic                grant_read;
  logic [3:0]          history_read_enable;
  logic [31:0]         history_read_data [4];
  logic [2:0]          static_enable;
  logic                static_write;
  logic [63:0]         static_read_data [3];
  logic [3:0]          write_enable;
  logic [HISTORY_DEPTH-1:0] write_halves;
  logic [5:0]          write_address;
  logic [127:0]        write_data;

  // Registers at the read pins
  logic [3:0]          history_capture;
  logic [2:0]          static_capture;
  logic [31:0]         history_read [4];
  logic [63:0]         static_read [3];
  logic                cal_accumulate;

  // Last crossing number and valid bit of every channel
  logic [8:0]          last_entry [CHANNELS];
  logic [8:0]          last_next;

  // Pipeline registers, named by the stage that loads them
  logic                s1_valid;
  logic                s1_marker;
  logic                s1_fresh;
  logic [5:0]          s1_channel;
  logic [7:0]          s1_crossing;
  logic [21:0]         s1_sample;
  logic [8:0]          last_read;
  logic                s2_valid;
  logic                s2_marker;
  logic [5:0]          s2_channel;
  logic [7:0]          s2_crossing;
  logic [21:0]         s2_sample;
  logic [HISTORY_DEPTH-1:0] s2_select [ALIGNED_WORDS];
  logic                s3_valid;
  logic                s3_marker;
  logic                s3_accumulate;
  logic [5:0]          s3_channel;
  logic [7:0]          s3_crossing;
  logic [3:0]          s3_cell;
  logic [11:0]         s3_adc_gain;
  logic                s3_tot_range;
  logic signed [10:0]  s3_adc_linear;
  logic [TOT_WIDTH-1:0] s3_tot_rows [2];
  logic [GROUP_WIDTH-1:0] s3_partial [GROUPS][GROUP_ROWS];
  logic [ZEROED_TAPS-1:0] s3_zeroed;
  logic                s3_zeroed_clock;
  logic                s4_valid;
  logic                s4_marker;
  logic                s4_accumulate;
  logic [5:0]          s4_channel;
  logic [7:0]          s4_crossing;
  logic [3:0]          s4_cell;
  logic [11:0]         s4_adc_gain;
  logic [ZEROED_TAPS-1:0] s4_zeroed;
  logic                s4_zeroed_clock;
  logic [SUM_WIDTH-1:0] s4_sum [2];
  logic                s5_valid;
  logic                s5_marker;
  logic                s5_accumulate;
  logic [5:0]          s5_channel;
  logic [7:0]          s5_crossing;
  logic [3:0]          s5_cell;
  logic [11:0]         s5_adc_gain;
  logic [ZEROED_TAPS-1:0] s5_zeroed;
  logic                s5_zeroed_clock;
  logic signed [DIFFERENCE_WIDTH-1:0] s5_difference;
  logic                s5_write;

  // A2 logic
  logic [7:0]          gap;
  logic                history_kept;
  logic [ALIGNED_WORDS-1:0] tap_kept;
  logic [HISTORY_DEPTH-1:0] tap_select [ALIGNED_WORDS];

  // A3 logic
  logic [SAMPLE_WIDTH-1:0] history_word [HISTORY_DEPTH];
  logic [SAMPLE_WIDTH-1:0] aligned [ALIGNED_WORDS];
  logic [ZEROED_TAPS-1:0] zeroed;
  logic [SAMPLE_WIDTH*TAPS-1:0] coefficient_vector;
  logic [GROUP_WIDTH-1:0] tap_rows [TAPS][TAP_ROWS];
  logic [TAPS-1:0]     last_negative;
  logic [GROUP_WIDTH-1:0] partial [GROUPS][GROUP_ROWS];
  logic [9:0]          adc;
  logic [11:0]         tot;
  logic [11:0]         tot_gain;
  logic [TOT_WIDTH-1:0] tot_input [TOT_ROWS];
  logic [TOT_WIDTH-1:0] tot_rows [2];
  logic signed [10:0]  adc_linear;
  logic [11:0]         adc_gain;

  // A4 logic
  // The low byte of the TOT product is only needed modulo 256.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]          tot_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] difference_input [DIFFERENCE_ROWS];
  logic [SUM_WIDTH-1:0] difference_rows [2];

  // A5 logic
  logic [SUM_SEGMENTS-1:0] segment_generate;
  logic [SUM_SEGMENTS-1:0] segment_propagate;
  logic [SUM_SEGMENTS-1:0] segment_carry;
  // Only bits 35:14 of the difference are kept, the rest carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  // A6 logic
  logic signed [15:0]  corrected;
  logic                service_write;
  logic [2:0]          sample_place;
  logic [HISTORY_DEPTH-1:0] written_taps;
  logic [HISTORY_DEPTH-1:0] halves_next;
  logic [127:0]        write_next;

  // Start a clear on reset or start, and take requests only between clears
  // A request that meets a clear is ignored and gets no done pulse.
  assign clear_start = history_reset || memory_clear;
  assign request_accepted = mem_request && !clear_start && !clear_active;
  assign service_select = access_pending || clear_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_tail <= 1'b0;
      clear_memories <= 1'b0;
      access_pending <= 1'b0;
      access_settle <= 1'b0;
      access_write <= 1'b0;
      access_select <= '0;
      access_place <= '0;
      service_address <= '0;
      mem_done <= 1'b0;
    end else begin
      access_pending <= request_accepted;
      access_settle <= access_pending;
      mem_done <= access_settle;
      clear_tail <= clear_active;
      if (request_accepted) begin
        access_write <= mem_write;
        access_select <= mem_select;
        access_place <= last_entry[mem_word][2:0];
      end
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_memories <= memory_clear;
        service_address <= '0;
      end else if (clear_active) begin
        service_address <= service_address + 6'd1;
        if (service_address == 6'(CHANNELS - 1)) begin
          clear_active <= 1'b0;
          clear_memories <= 1'b0;
        end
      end else if (request_accepted) begin
        service_address <= mem_word;
      end
    end
  end

  // The last clear write reaches port B one cycle after the counter ends
  assign clearing = clear_active || clear_tail;

  // Hold the write data of a request, or zeros for a clear
  assign service_data_enable = request_accepted || memory_clear;

  tcs_clock_gate u_service_data_gate (
    .clk        (clk),
    .enable     (service_data_enable),
    .test_enable(test_enable),
    .gated_clk  (service_data_clock)
  );

  always_ff @(posedge service_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      service_data <= '0;
    end else if (memory_clear) begin
      service_data <= '0;
    end else begin
      service_data <= mem_write_data;
    end
  end

  // Find the places of the two samples of a serial history word
  // The place of h1 is the channel's last crossing number modulo 8, valid bit or not.
  assign service_low = access_place - {access_select[1:0], 1'b0};
  assign service_high = service_low - 3'd1;

  // Address every macro from the grant register, or from the service while halted
  assign grant_read = grant_valid && !grant_marker;
  assign read_address = service_select ? service_address : grant_channel;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      if (service_select) begin
        history_read_enable[memory] = access_pending && !access_write && !access_select[2];
      end else begin
        history_read_enable[memory] = grant_read;
      end
    end
    for (int memory = 0; memory < 3; memory++) begin
      if (service_select) begin
        static_enable[memory] = (access_pending && access_select == MEMORY_COEF0 + 3'(memory)) || (clear_active && clear_memories);
      end else begin
        static_enable[memory] = grant_read;
      end
    end
  end

  assign static_write = service_select && (clear_active || access_write);

  // History macros
  tcs_sram_2p u_hist0 (
    .clk          (clk),
    .read_enable  (history_read_enable[0]),
    .read_address (read_address),
    .read_data    (history_read_data[0]),
    .write_enable (write_enable[0]),
    .write_halves (write_halves[1:0]),
    .write_address(write_address),
    .write_data   (write_data[31:0])
  );

  tcs_sram_2p u_hist1 (
    .clk          (clk),
    .read_enable  (history_read_enable[1]),
    .read_address (read_address),
    .read_data    (history_read_data[1]),
    .write_enable (write_enable[1]),
    .write_halves (write_halves[3:2]),
    .write_address(write_address),
    .write_data   (write_data[63:32])
  );

  tcs_sram_2p u_hist2 (
    .clk          (clk),
    .read_enable  (history_read_enable[2]),
    .read_address (read_address),
    .read_data    (history_read_data[2]),
    .write_enable (write_enable[2]),
    .write_halves (write_halves[5:4]),
    .write_address(write_address),
    .write_data   (write_data[95:64])
  );

  tcs_sram_2p u_hist3 (
    .clk          (clk),
    .read_enable  (history_read_enable[3]),
    .read_address (read_address),
    .read_data    (history_read_data[3]),
    .write_enable (write_enable[3]),
    .write_halves (write_halves[7:6]),
    .write_address(write_address),
    .write_data   (write_data[127:96])
  );

  // Coefficient and calibration macros
  tcs_sram_1p u_coef0 (
    .clk       (clk),
    .enable    (static_enable[0]),
    .write     (static_write),
    .address   (read_address),
    .write_data(service_data),
    .read_data (static_read_data[0])
  );

  tcs_sram_1p u_coef1 (
    .clk       (clk),
    .enable    (static_enable[1]),
    .write     (static_write),
    .address   (read_address),
    .write_data(service_data),
    .read_data (static_read_data[1])
  );

  tcs_sram_1p u_cal (
    .clk       (clk),
    .enable    (static_enable[2]),
    .write     (static_write),
    .address   (read_address),
    .write_data(service_data),
    .read_data (static_read_data[2])
  );

  // Note which macros were read, so that their pin registers load the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_capture <= '0;
      static_capture <= '0;
    end else begin
      history_capture <= history_read_enable;
      static_capture <= static_enable & {3{!static_write}};
    end
  end

  // Register the read data at the pins, holding it between reads
  for (genvar memory = 0; memory < 4; memory++) begin : g_history_pins
    logic        capture_clock;
    logic [31:0] pins;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (history_capture[memory]),
      .test_enable(test_enable),
      .gated_clk  (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        pins <= '0;
      end else begin
        pins <= history_read_data[memory];
      end
    end

    assign history_read[memory] = pins;
  end

  for (genvar memory = 0; memory < 3; memory++) begin : g_static_pins
    logic        capture_clock;
    logic [63:0] pins;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (static_capture[memory]),
      .test_enable(test_enable),
      .gated_clk  (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        pins <= '0;
      end else begin
        pins <= static_read_data[memory];
      end
    end

    assign static_read[memory] = pins;
  end

  // Return the addressed word of the last request, a history word from its two places
  always_comb begin
    case (access_select)
      3'd0, 3'd1, 3'd2, 3'd3: mem_read_data = {32'h0000_0000, history_word[service_high], history_word[service_low]};
      MEMORY_COEF0: mem_read_data = static_read[0];
      MEMORY_COEF1: mem_read_data = static_read[1];
      MEMORY_CAL: mem_read_data = static_read[2];
      default: mem_read_data = '0;
    endcase
  end

  // Update the last crossing of a channel as its history is written, or clear every valid bit
  assign last_next = clear_start ? 9'd0 : {1'b1, corr_crossing};

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_last
    logic       last_enable;
    logic       last_clock;
    logic [8:0] entry;

    assign last_enable = clear_start || (corr_valid && !corr_marker && write_address == 6'(channel));

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (last_enable),
      .test_enable(test_enable),
      .gated_clk  (last_clock)
    );

    always_ff @(posedge last_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= last_next;
      end
    end

    assign last_entry[channel] = entry;
  end

  // A1: follow the address to the macros, and read the channel's last crossing from the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_marker <= 1'b0;
      s1_fresh <= 1'b0;
      s1_channel <= '0;
      s1_crossing <= '0;
      last_read <= '0;
    end else begin
      s1_valid <= grant_valid;
      s1_marker <= grant_marker;
      s1_fresh <= grant_fresh;
      s1_channel <= grant_channel;
      s1_crossing <= grant_crossing;
      last_read <= last_entry[grant_channel];
    end
  end

  // A1: clock the sample only when an entry arrives
  // The data registers of a stage are clocked only when the stage before holds an entry. While
  // a stage is empty its data keeps a stale value, which no later stage reads.
  for (genvar low = 0; low < 22; low += GATE_PINS) begin : g_s1_sample
    localparam int SIZE = gate_slice(22, low);
    logic sample_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (grant_valid),
      .test_enable(test_enable),
      .gated_clk  (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
      if (!rst_n) begin
        s1_sample[low +: SIZE] <= '0;
      end else begin
        s1_sample[low +: SIZE] <= grant_sample[low +: SIZE];
      end
    end
  end

  // A2: find the place of every tap from the gap since the channel's last crossing
  // Tap k of crossing n is place (n - k) mod 8 when it is kept, which needs k >= gap. The kept
  // taps form a thermometer over the gap, so that every gap takes the same logic.
  assign gap = s1_crossing - last_read[7:0];
  assign history_kept = last_read[8] && !s1_fresh && gap != 8'd0 && gap <= 8'(HISTORY_DEPTH);

  always_comb begin
    for (int word = 0; word < ALIGNED_WORDS; word++) begin
      tap_kept[word] = history_kept && gap <= 8'(word + 1);
      for (int place = 0; place < HISTORY_DEPTH; place++) begin
        tap_select[word][place] = tap_kept[word] && s1_crossing[2:0] - 3'(word + 1) == 3'(place);
      end
    end
  end

  // A2: register the selects beside the macro access
  // The accumulate enable is registered here, at the cal pins beside the cell field, so that
  // a mask taken from a spare bit of the cal word is one gate in front of the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_marker <= 1'b0;
      s2_channel <= '0;
      s2_crossing <= '0;
      cal_accumulate <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_marker <= s1_marker;
      s2_channel <= s1_channel;
      s2_crossing <= s1_crossing;
      cal_accumulate <= s1_valid && !s1_marker;
    end
  end

  // A2: clock the selects and the sample only when an entry arrives
  for (genvar word = 0; word < ALIGNED_WORDS; word++) begin : g_s2_select
    logic select_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s1_valid),
      .test_enable(test_enable),
      .gated_clk  (select_clock)
    );

    always_ff @(posedge select_clock or negedge rst_n) begin
      if (!rst_n) begin
        s2_select[word] <= '0;
      end else begin
        s2_select[word] <= tap_select[word];
      end
    end
  end

  for (genvar low = 0; low < 22; low += GATE_PINS) begin : g_s2_sample
    localparam int SIZE = gate_slice(22, low);
    logic sample_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s1_valid),
      .test_enable(test_enable),
      .gated_clk  (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
      if (!rst_n) begin
        s2_sample[low +: SIZE] <= '0;
      end else begin
        s2_sample[low +: SIZE] <= s1_sample[low +: SIZE];
      end
    end
  end

  // A3: take every tap from its place, a(k) in aligned[k - 1], and note the zero taps
  for (genvar place = 0; place < HISTORY_DEPTH; place++) begin : g_place
    assign history_word[place] = history_read[place / 2][SAMPLE_WIDTH*(place % 2) +: SAMPLE_WIDTH];
  end

  always_comb begin
    for (int word = 0; word < ALIGNED_WORDS; word++) begin
      aligned[word] = '0;
      for (int place = 0; place < HISTORY_DEPTH; place++) begin
        aligned[word] = aligned[word] | (history_word[place] & {SAMPLE_WIDTH{s2_select[word][place]}});
      end
    end
    for (int tap = 0; tap < ZEROED_TAPS; tap++) begin
      zeroed[tap] = s2_select[tap] == '0;
    end
  end

  // A3: form the radix-4 rows of every tap, coefficients as multipliers
  // The +1 of a negative multiple goes into a free bit of the next row, and for the top digit
  // into a count of its own.
  assign coefficient_vector = (SAMPLE_WIDTH * TAPS)'({static_read[1], static_read[0]});

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [SAMPLE_WIDTH:0] multiplier;
      logic [BOOTH_WIDTH-1:0] multiple;
      logic [SAMPLE_WIDTH:0] offset_multiple;
      multiplier = {coefficient_vector[SAMPLE_WIDTH*tap +: SAMPLE_WIDTH], 1'b0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        multiple = booth_multiple(BOOTH_WIDTH'(signed'(aligned[tap])), multiplier[2*digit +: 3]);
        offset_multiple = {!multiple[SAMPLE_WIDTH], multiple[SAMPLE_WIDTH-1:0]};
        tap_rows[tap][digit] = GROUP_WIDTH'(offset_multiple) << (2 * digit);
        if (digit > 0) begin
          tap_rows[tap][digit][2*digit-2] = multiplier[2*digit];
        end
      end
      last_negative[tap] = multiplier[SAMPLE_WIDTH];
    end
  end

  // A3: compress taps 1 to 4 and taps 5 and up, each into GROUP_ROWS rows
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = GROUP_TAPS * group;
    localparam int COUNT = (group == 0) ? GROUP_TAPS : TAPS - GROUP_TAPS;
    localparam int INPUTS = COUNT * TAP_ROWS + 1;
    localparam int GROUP_LEVELS = tree_levels(INPUTS, GROUP_ROWS);
    logic [GROUP_WIDTH-1:0] inputs [INPUTS];
    logic [2:0]             negatives;

    // Count the +1 of the top digits
    always_comb begin
      negatives = '0;
      for (int tap = FIRST; tap < FIRST + COUNT; tap++) begin
        negatives = negatives + 3'(last_negative[tap]);
      end
    end

    for (genvar row = 0; row < INPUTS - 1; row++) begin : g_input
      assign inputs[row] = tap_rows[FIRST + row / TAP_ROWS][row % TAP_ROWS];
    end

    assign inputs[INPUTS-1] = GROUP_WIDTH'(negatives) << (2 * DIGITS - 2);

    for (genvar level = 0; level <= GROUP_LEVELS; level++) begin : g_group_level
      localparam int ROWS = tree_rows(INPUTS, GROUP_ROWS, level);
      logic [GROUP_WIDTH-1:0] rows [ROWS];

      if (level == 0) begin : g_first
        for (genvar row = 0; row < ROWS; row++) begin : g_row
          assign rows[row] = inputs[row];
        end
      end else begin : g_next
        localparam int PREVIOUS = tree_rows(INPUTS, GROUP_ROWS, level - 1);
        localparam int TRIPLES = tree_groups(PREVIOUS, GROUP_ROWS);

        for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
          logic [GROUP_WIDTH-1:0] x;
          logic [GROUP_WIDTH-1:0] y;
          logic [GROUP_WIDTH-1:0] z;
          (* keep *) logic [GROUP_WIDTH-1:0] sum_row;
          (* keep *) logic [GROUP_WIDTH-2:0] majority;

          assign x = g_group_level[level - 1].rows[3 * triple];
          assign y = g_group_level[level - 1].rows[3 * triple + 1];
          assign z = g_group_level[level - 1].rows[3 * triple + 2];
          assign sum_row = x ^ y ^ z;
          assign majority = (x[GROUP_WIDTH-2:0] & y[GROUP_WIDTH-2:0]) | (x[GROUP_WIDTH-2:0] & z[GROUP_WIDTH-2:0])
                          | (y[GROUP_WIDTH-2:0] & z[GROUP_WIDTH-2:0]);
          assign rows[2 * triple] = sum_row;
          assign rows[2 * triple + 1] = {majority, 1'b0};
        end

        for (genvar row = 3 * TRIPLES; row < PREVIOUS; row++) begin : g_pass
          assign rows[row - TRIPLES] = g_group_level[level - 1].rows[row];
        end
      end
    end

    for (genvar row = 0; row < GROUP_ROWS; row++) begin : g_output
      assign partial[group][row] = g_group_level[GROUP_LEVELS].rows[row];
    end
  end

  // A3: TOT times TOT gain plus the rounding constant, one row for each TOT bit
  // The constant 128 sits in a free bit of row 8.
  assign adc = s2_sample[9:0];
  assign tot = s2_sample[21:10];
  assign tot_gain = static_read[2][33:22];

  always_comb begin
    for (int row = 0; row < TOT_ROWS; row++) begin
      tot_input[row] = TOT_WIDTH'(tot_gain & {12{tot[row]}}) << row;
    end
    tot_input[8][7] = 1'b1;
  end

  localparam int TOT_LEVELS = tree_levels(TOT_ROWS, 2);

  for (genvar level = 0; level <= TOT_LEVELS; level++) begin : g_tot_level
    localparam int ROWS = tree_rows(TOT_ROWS, 2, level);
    logic [TOT_WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_first
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = tot_input[row];
      end
    end else begin : g_next
      localparam int PREVIOUS = tree_rows(TOT_ROWS, 2, level - 1);
      localparam int TRIPLES = tree_groups(PREVIOUS, 2);

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [TOT_WIDTH-1:0] x;
        logic [TOT_WIDTH-1:0] y;
        logic [TOT_WIDTH-1:0] z;
        (* keep *) logic [TOT_WIDTH-1:0] sum_row;
        (* keep *) logic [TOT_WIDTH-2:0] majority;

        assign x = g_tot_level[level - 1].rows[3 * triple];
        assign y = g_tot_level[level - 1].rows[3 * triple + 1];
        assign z = g_tot_level[level - 1].rows[3 * triple + 2];
        assign sum_row = x ^ y ^ z;
        assign majority = (x[TOT_WIDTH-2:0] & y[TOT_WIDTH-2:0]) | (x[TOT_WIDTH-2:0] & z[TOT_WIDTH-2:0])
                        | (y[TOT_WIDTH-2:0] & z[TOT_WIDTH-2:0]);
        assign rows[2 * triple] = sum_row;
        assign rows[2 * triple + 1] = {majority, 1'b0};
      end

      for (genvar row = 3 * TRIPLES; row < PREVIOUS; row++) begin : g_pass
        assign rows[row - TRIPLES] = g_tot_level[level - 1].rows[row];
      end
    end
  end

  assign tot_rows[0] = g_tot_level[TOT_LEVELS].rows[0];
  assign tot_rows[1] = g_tot_level[TOT_LEVELS].rows[1];

  // A3: register the partial sums, the ADC range and the taps that the write-back zeroes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_marker <= 1'b0;
      s3_accumulate <= 1'b0;
      s3_channel <= '0;
      s3_crossing <= '0;
      s3_cell <= '0;
      s3_tot_range <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_marker <= s2_marker;
      s3_accumulate <= cal_accumulate;
      s3_channel <= s2_channel;
      s3_crossing <= s2_crossing;
      s3_cell <= static_read[2][47:44];
      s3_tot_range <= adc >= static_read[2][43:34];
    end
  end

  // A3: clock the data only when an entry arrives
  assign adc_linear = signed'({1'b0, adc}) - signed'({1'b0, static_read[2][9:0]});
  assign adc_gain = static_read[2][21:10];

  for (genvar low = 0; low < 12; low += GATE_PINS) begin : g_s3_gain
    localparam int SIZE = gate_slice(12, low);
    logic gain_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s2_valid),
      .test_enable(test_enable),
      .gated_clk  (gain_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        s3_adc_gain[low +: SIZE] <= '0;
      end else begin
        s3_adc_gain[low +: SIZE] <= adc_gain[low +: SIZE];
      end
    end
  end

  for (genvar low = 0; low < 11; low += GATE_PINS) begin : g_s3_linear
    localparam int SIZE = gate_slice(11, low);
    logic linear_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s2_valid),
      .test_enable(test_enable),
      .gated_clk  (linear_clock)
    );

    always_ff @(posedge linear_clock or negedge rst_n) begin
      if (!rst_n) begin
        s3_adc_linear[low +: SIZE] <= '0;
      end else begin
        s3_adc_linear[low +: SIZE] <= adc_linear[low +: SIZE];
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_s3_tot_rows
    for (genvar low = 0; low < TOT_WIDTH; low += GATE_PINS) begin : g_slice
      localparam int SIZE = gate_slice(TOT_WIDTH, low);
      logic row_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (s2_valid),
        .test_enable(test_enable),
        .gated_clk  (row_clock)
      );

      always_ff @(posedge row_clock or negedge rst_n) begin
        if (!rst_n) begin
          s3_tot_rows[row][low +: SIZE] <= '0;
        end else begin
          s3_tot_rows[row][low +: SIZE] <= tot_rows[row][low +: SIZE];
        end
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_s3_partial
    for (genvar row = 0; row < GROUP_ROWS; row++) begin : g_row
      for (genvar low = 0; low < GROUP_WIDTH; low += GATE_PINS) begin : g_slice
        localparam int SIZE = gate_slice(GROUP_WIDTH, low);
        logic row_clock;

        tcs_clock_gate u_gate (
          .clk        (clk),
          .enable     (s2_valid),
          .test_enable(test_enable),
          .gated_clk  (row_clock)
        );

        always_ff @(posedge row_clock or negedge rst_n) begin
          if (!rst_n) begin
            s3_partial[group][row][low +: SIZE] <= '0;
          end else begin
            s3_partial[group][row][low +: SIZE] <= partial[group][row][low +: SIZE];
          end
        end
      end
    end
  end

  tcs_clock_gate u_s3_zeroed_gate (
    .clk        (clk),
    .enable     (s2_valid),
    .test_enable(test_enable),
    .gated_clk  (s3_zeroed_clock)
  );

  always_ff @(posedge s3_zeroed_clock or negedge rst_n) begin
    if (!rst_n) begin
      s3_zeroed <= '0;
    end else begin
      s3_zeroed <= zeroed;
    end
  end

  // A4: gather the rows of D = L * 2**14 + 8191 - P, whose bits 35:14 are L minus the rounded sum
  // -P is the sum of the inverted rows, plus one for each row, plus the offsets of the tap rows.
  // In the TOT range L * 2**14 is 64 times the TOT product less 64 times its low byte.
  assign tot_low = {1'b0, s3_tot_rows[0][7:0]} + {1'b0, s3_tot_rows[1][7:0]};

  always_comb begin
    for (int row = 0; row < MERGED_ROWS; row++) begin
      difference_input[row] = ~SUM_WIDTH'(s3_partial[row / GROUP_ROWS][row % GROUP_ROWS]);
    end
    difference_input[MERGED_ROWS] = DIFFERENCE_CONSTANT;
    if (s3_tot_range) begin
      difference_input[MERGED_ROWS + 1] = SUM_WIDTH'({s3_tot_rows[0], 6'd1});
      difference_input[MERGED_ROWS + 2] = SUM_WIDTH'({s3_tot_rows[1], 6'd0});
      difference_input[MERGED_ROWS + 3] = ~SUM_WIDTH'({tot_low[7:0], 6'd0});
    end else begin
      difference_input[MERGED_ROWS + 1] = {(DIFFERENCE_WIDTH)'(s3_adc_linear), 14'd0};
      difference_input[MERGED_ROWS + 2] = '0;
      difference_input[MERGED_ROWS + 3] = '0;
    end
  end

  // A4: compress them into two, the low byte of the TOT product last
  localparam int DIFFERENCE_LEVELS = tree_levels(DIFFERENCE_ROWS, 2);

  for (genvar level = 0; level <= DIFFERENCE_LEVELS; level++) begin : g_difference_level
    localparam int ROWS = tree_rows(DIFFERENCE_ROWS, 2, level);
    logic [SUM_WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_first
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = difference_input[row];
      end
    end else begin : g_next
      localparam int PREVIOUS = tree_rows(DIFFERENCE_ROWS, 2, level - 1);
      localparam int TRIPLES = tree_groups(PREVIOUS, 2);

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        logic [SUM_WIDTH-1:0] x;
        logic [SUM_WIDTH-1:0] y;
        logic [SUM_WIDTH-1:0] z;
        (* keep *) logic [SUM_WIDTH-1:0] sum_row;
        (* keep *) logic [SUM_WIDTH-2:0] majority;

        assign x = g_difference_level[level - 1].rows[3 * triple];
        assign y = g_difference_level[level - 1].rows[3 * triple + 1];
        assign z = g_difference_level[level - 1].rows[3 * triple + 2];
        assign sum_row = x ^ y ^ z;
        assign majority = (x[SUM_WIDTH-2:0] & y[SUM_WIDTH-2:0]) | (x[SUM_WIDTH-2:0] & z[SUM_WIDTH-2:0])
                        | (y[SUM_WIDTH-2:0] & z[SUM_WIDTH-2:0]);
        assign rows[2 * triple] = sum_row;
        assign rows[2 * triple + 1] = {majority, 1'b0};
      end

      for (genvar row = 3 * TRIPLES; row < PREVIOUS; row++) begin : g_pass
        assign rows[row - TRIPLES] = g_difference_level[level - 1].rows[row];
      end
    end
  end

  assign difference_rows[0] = g_difference_level[DIFFERENCE_LEVELS].rows[0];
  assign difference_rows[1] = g_difference_level[DIFFERENCE_LEVELS].rows[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_marker <= 1'b0;
      s4_accumulate <= 1'b0;
      s4_channel <= '0;
      s4_crossing <= '0;
      s4_cell <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_marker <= s3_marker;
      s4_accumulate <= s3_accumulate;
      s4_channel <= s3_channel;
      s4_crossing <= s3_crossing;
      s4_cell <= s3_cell;
    end
  end

  // A4: clock the data only when an entry arrives
  for (genvar low = 0; low < 12; low += GATE_PINS) begin : g_s4_gain
    localparam int SIZE = gate_slice(12, low);
    logic gain_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s3_valid),
      .test_enable(test_enable),
      .gated_clk  (gain_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        s4_adc_gain[low +: SIZE] <= '0;
      end else begin
        s4_adc_gain[low +: SIZE] <= s3_adc_gain[low +: SIZE];
      end
    end
  end

  tcs_clock_gate u_s4_zeroed_gate (
    .clk        (clk),
    .enable     (s3_valid),
    .test_enable(test_enable),
    .gated_clk  (s4_zeroed_clock)
  );

  always_ff @(posedge s4_zeroed_clock or negedge rst_n) begin
    if (!rst_n) begin
      s4_zeroed <= '0;
    end else begin
      s4_zeroed <= s3_zeroed;
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_s4_sum
    for (genvar low = 0; low < SUM_WIDTH; low += GATE_PINS) begin : g_slice
      localparam int SIZE = gate_slice(SUM_WIDTH, low);
      logic sum_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (s3_valid),
        .test_enable(test_enable),
        .gated_clk  (sum_clock)
      );

      always_ff @(posedge sum_clock or negedge rst_n) begin
        if (!rst_n) begin
          s4_sum[row][low +: SIZE] <= '0;
        end else begin
          s4_sum[row][low +: SIZE] <= difference_rows[row][low +: SIZE];
        end
      end
    end
  end

  // A5: add the two rows in segments, each built for both carries
  for (genvar segment = 0; segment < SUM_SEGMENTS; segment++) begin : g_segment
    localparam int LOW = SEGMENT * segment;
    localparam int SIZE = (SUM_WIDTH - LOW < SEGMENT) ? SUM_WIDTH - LOW : SEGMENT;
    (* keep *) logic [SIZE:0] without_carry;
    (* keep *) logic [SIZE:0] with_carry;

    assign without_carry = {1'b0, s4_sum[0][LOW +: SIZE]} + {1'b0, s4_sum[1][LOW +: SIZE]};
    assign with_carry = {1'b0, s4_sum[0][LOW +: SIZE]} + {1'b0, s4_sum[1][LOW +: SIZE]} + (SIZE + 1)'(1);
    assign segment_generate[segment] = without_carry[SIZE];
    assign segment_propagate[segment] = with_carry[SIZE];
    assign difference[LOW +: SIZE] = segment_carry[segment] ? with_carry[SIZE-1:0] : without_carry[SIZE-1:0];
  end

  // A5: look ahead for each segment's carry in a sum of products of its own
  for (genvar segment = 0; segment < SUM_SEGMENTS; segment++) begin : g_carry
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_marker <= 1'b0;
      s5_accumulate <= 1'b0;
      s5_channel <= '0;
      s5_crossing <= '0;
      s5_cell <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_marker <= s4_marker;
      s5_accumulate <= s4_accumulate;
      s5_channel <= s4_channel;
      s5_crossing <= s4_crossing;
      s5_cell <= s4_cell;
    end
  end

  // A5: clock the data only when an entry arrives
  for (genvar low = 0; low < 12; low += GATE_PINS) begin : g_s5_gain
    localparam int SIZE = gate_slice(12, low);
    logic gain_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s4_valid),
      .test_enable(test_enable),
      .gated_clk  (gain_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        s5_adc_gain[low +: SIZE] <= '0;
      end else begin
        s5_adc_gain[low +: SIZE] <= s4_adc_gain[low +: SIZE];
      end
    end
  end

  tcs_clock_gate u_s5_zeroed_gate (
    .clk        (clk),
    .enable     (s4_valid),
    .test_enable(test_enable),
    .gated_clk  (s5_zeroed_clock)
  );

  always_ff @(posedge s5_zeroed_clock or negedge rst_n) begin
    if (!rst_n) begin
      s5_zeroed <= '0;
    end else begin
      s5_zeroed <= s4_zeroed;
    end
  end

  for (genvar low = 0; low < DIFFERENCE_WIDTH; low += GATE_PINS) begin : g_s5_difference
    localparam int SIZE = gate_slice(DIFFERENCE_WIDTH, low);
    logic difference_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s4_valid),
      .test_enable(test_enable),
      .gated_clk  (difference_clock)
    );

    always_ff @(posedge difference_clock or negedge rst_n) begin
      if (!rst_n) begin
        s5_difference[low +: SIZE] <= '0;
      end else begin
        s5_difference[low +: SIZE] <= difference[14 + low +: SIZE];
      end
    end
  end

  assign s5_write = s5_valid && !s5_marker;

  // A6: saturate to 16 bits
  always_comb begin
    if (s5_difference[DIFFERENCE_WIDTH-1:15] == '0 || s5_difference[DIFFERENCE_WIDTH-1:15] == '1) begin
      corrected = s5_difference[15:0];
    end else if (s5_difference[DIFFERENCE_WIDTH-1]) begin
      corrected = 16'sh8000;
    end else begin
      corrected = 16'sh7FFF;
    end
  end

  // A6: choose the halves to write and their data, for a sample, a clear or a request
  // Tap k of crossing n lies at place (n - k) mod 8. A sample writes itself to tap 0's place
  // and zeroes the places of the taps that it found zero, so that they read as zero later.
  assign service_write = access_pending && access_write && !access_select[2];
  assign sample_place = s5_crossing[2:0];
  assign written_taps = {s5_zeroed, 1'b1};

  always_comb begin
    for (int place = 0; place < HISTORY_DEPTH; place++) begin
      if (clear_active) begin
        halves_next[place] = 1'b1;
        write_next[SAMPLE_WIDTH*place +: SAMPLE_WIDTH] = '0;
      end else if (service_write) begin
        halves_next[place] = 3'(place) == service_low || 3'(place) == service_high;
        write_next[SAMPLE_WIDTH*place +: SAMPLE_WIDTH] = (3'(place) == service_low) ? service_data[15:0] : service_data[31:16];
      end else begin
        halves_next[place] = s5_write && written_taps[sample_place - 3'(place)];
        write_next[SAMPLE_WIDTH*place +: SAMPLE_WIDTH] = (3'(place) == sample_place) ? corrected : '0;
      end
    end
  end

  // A6: register the enables, the half masks and the address at the write pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_halves <= '0;
      write_address <= '0;
    end else begin
      for (int memory = 0; memory < 4; memory++) begin
        write_enable[memory] <= halves_next[2 * memory] || halves_next[2 * memory + 1];
      end
      write_halves <= halves_next;
      if (clear_active || service_write) begin
        write_address <= service_address;
      end else begin
        write_address <= s5_channel;
      end
    end
  end

  // A6: load the data of a half only when the half is written
  for (genvar place = 0; place < HISTORY_DEPTH; place++) begin : g_write_data
    for (genvar low = 0; low < SAMPLE_WIDTH; low += GATE_PINS) begin : g_slice
      localparam int SIZE = gate_slice(SAMPLE_WIDTH, low);
      localparam int BIT = SAMPLE_WIDTH * place + low;
      logic data_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (halves_next[place]),
        .test_enable(test_enable),
        .gated_clk  (data_clock)
      );

      always_ff @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
          write_data[BIT +: SIZE] <= '0;
        end else begin
          write_data[BIT +: SIZE] <= write_next[BIT +: SIZE];
        end
      end
    end
  end

  // A6: hand the corrected sample to the energy stage
  // The copy of the corrected sample is kept apart from the write pins, so that the
  // energy product does not start at the macro edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_marker <= 1'b0;
      corr_accumulate <= 1'b0;
      corr_port <= '0;
      corr_crossing <= '0;
      corr_cell <= '0;
    end else begin
      corr_valid <= s5_valid;
      corr_marker <= s5_marker;
      corr_accumulate <= s5_accumulate;
      corr_port <= s5_channel[5:4];
      corr_crossing <= s5_crossing;
      corr_cell <= s5_cell;
    end
  end

  for (genvar low = 0; low < 12; low += GATE_PINS) begin : g_corr_gain
    localparam int SIZE = gate_slice(12, low);
    logic gain_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s5_valid),
      .test_enable(test_enable),
      .gated_clk  (gain_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        corr_adc_gain[low +: SIZE] <= '0;
      end else begin
        corr_adc_gain[low +: SIZE] <= s5_adc_gain[low +: SIZE];
      end
    end
  end

  for (genvar low = 0; low < 16; low += GATE_PINS) begin : g_corr_sample
    localparam int SIZE = gate_slice(16, low);
    logic sample_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (s5_valid),
      .test_enable(test_enable),
      .gated_clk  (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
      if (!rst_n) begin
        corr_sample[low +: SIZE] <= '0;
      end else begin
        corr_sample[low +: SIZE] <= corrected[low +: SIZE];
      end
    end
  end

  // Check the grant coding and that no channel is read while its write-back is pending
  logic history_pending;

  assign history_pending = (s1_valid && !s1_marker && s1_channel == grant_channel)
                        || (s2_valid && !s2_marker && s2_channel == grant_channel)
                        || (s3_valid && !s3_marker && s3_channel == grant_channel)
                        || (s4_valid && !s4_marker && s4_channel == grant_channel)
                        || (s5_write && s5_channel == grant_channel)
                        || (|write_enable && write_address == grant_channel);

  assert property (@(posedge clk) disable iff (!rst_n) !(grant_valid && grant_port != grant_channel[5:4]));

  assert property (@(posedge clk) disable iff (!rst_n) !(grant_read && !service_select && history_pending));

endmodule
