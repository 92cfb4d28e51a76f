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

  // The write-back needs a(1) to a(7) at every tap count
  localparam int ALIGNED_WORDS = (TAPS > HISTORY_DEPTH - 1) ? TAPS : HISTORY_DEPTH - 1;
  localparam int ALIGNED_WIDTH = SAMPLE_WIDTH * ALIGNED_WORDS;
  localparam int COEFFICIENT_WIDTH = SAMPLE_WIDTH * TAPS;
  localparam int KEPT_WIDTH = SAMPLE_WIDTH * (HISTORY_DEPTH - 1);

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
  logic [5:0]          write_address;
  logic [127:0]        write_data;

  // Registers at the read pins
  logic [3:0]          history_capture;
  logic [2:0]          static_capture;
  logic [31:0]         history_read [4];
  logic [63:0]         static_read [3];
  logic [8:0]          last_read;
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
  logic                s2_valid;
  logic                s2_marker;
  logic                s2_fresh;
  logic [5:0]          s2_channel;
  logic [7:0]          s2_crossing;
  logic [21:0]         s2_sample;
  logic                s3_valid;
  logic                s3_marker;
  logic                s3_accumulate;
  logic [5:0]          s3_channel;
  logic [7:0]          s3_crossing;
  logic [3:0]          s3_cell;
  logic [11:0]         s3_adc_gain;
  logic                s3_tot_range;
  logic signed [10:0]  s3_adc_linear;
  logic [23:0]         s3_tot_product;
  logic [ALIGNED_WIDTH-1:0]            s3_history;
  logic [COEFFICIENT_WIDTH-1:0]        s3_coefficient;
  logic                s4_valid;
  logic                s4_marker;
  logic                s4_accumulate;
  logic [5:0]          s4_channel;
  logic [7:0]          s4_crossing;
  logic [3:0]          s4_cell;
  logic [11:0]         s4_adc_gain;
  logic signed [LINEAR_WIDTH-1:0]  s4_linear;
  logic [KEPT_WIDTH-1:0]           s4_history;
  logic signed [PRODUCT_WIDTH-1:0] s4_product [TAPS];
  logic                s5_valid;
  logic                s5_marker;
  logic                s5_accumulate;
  logic [5:0]          s5_channel;
  logic [7:0]          s5_crossing;
  logic [3:0]          s5_cell;
  logic [11:0]         s5_adc_gain;
  logic signed [LINEAR_WIDTH-1:0]      s5_linear;
  logic [KEPT_WIDTH-1:0]               s5_history;
  logic signed [PRODUCT_SUM_WIDTH-1:13] s5_sum;
  logic                s5_write;

  // Stage logic
  logic [7:0]          gap;
  logic                gap_in_range;
  logic                shift_enable;
  logic [2:0]          shift;
  logic [ALIGNED_WIDTH-1:0]     history_vector;
  logic [ALIGNED_WIDTH-1:0]     aligned_vector;
  logic [COEFFICIENT_WIDTH-1:0] coefficient_vector;
  logic [9:0]          adc;
  logic [11:0]         tot;
  logic [15:0]         tot_linear;
  logic signed [PRODUCT_SUM_WIDTH-1:0] product_sum;
  logic signed [21:0]  linear_wide;
  logic signed [21:0]  rounded_wide;
  logic signed [21:0]  difference;
  logic signed [15:0]  corrected;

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

  // Address every macro from the grant register, or from the service while halted
  assign grant_read = grant_valid && !grant_marker;
  assign read_address = service_select ? service_address : grant_channel;

  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      if (service_select) begin
        history_read_enable[memory] = access_pending && !access_write && access_select == 3'(memory);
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
    .write_address(write_address),
    .write_data   (write_data[31:0])
  );

  tcs_sram_2p u_hist1 (
    .clk          (clk),
    .read_enable  (history_read_enable[1]),
    .read_address (read_address),
    .read_data    (history_read_data[1]),
    .write_enable (write_enable[1]),
    .write_address(write_address),
    .write_data   (write_data[63:32])
  );

  tcs_sram_2p u_hist2 (
    .clk          (clk),
    .read_enable  (history_read_enable[2]),
    .read_address (read_address),
    .read_data    (history_read_data[2]),
    .write_enable (write_enable[2]),
    .write_address(write_address),
    .write_data   (write_data[95:64])
  );

  tcs_sram_2p u_hist3 (
    .clk          (clk),
    .read_enable  (history_read_enable[3]),
    .read_address (read_address),
    .read_data    (history_read_data[3]),
    .write_enable (write_enable[3]),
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

  // Return the addressed word of the last request
  always_comb begin
    case (access_select)
      3'd0: mem_read_data = {32'h0000_0000, history_read[0]};
      3'd1: mem_read_data = {32'h0000_0000, history_read[1]};
      3'd2: mem_read_data = {32'h0000_0000, history_read[2]};
      3'd3: mem_read_data = {32'h0000_0000, history_read[3]};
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

  // A1: follow the address to the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_marker <= 1'b0;
      s1_fresh <= 1'b0;
      s1_channel <= '0;
      s1_crossing <= '0;
      s1_sample <= '0;
    end else begin
      s1_valid <= grant_valid;
      s1_marker <= grant_marker;
      s1_fresh <= grant_fresh;
      s1_channel <= grant_channel;
      s1_crossing <= grant_crossing;
      s1_sample <= grant_sample;
    end
  end

  // A2: read the last crossing beside the macro access
  // The accumulate enable is registered here, at the cal pins beside the cell field, so that
  // a mask taken from a spare bit of the cal word is one gate in front of the next stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_marker <= 1'b0;
      s2_fresh <= 1'b0;
      s2_channel <= '0;
      s2_crossing <= '0;
      s2_sample <= '0;
      last_read <= '0;
      cal_accumulate <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_marker <= s1_marker;
      s2_fresh <= s1_fresh;
      s2_channel <= s1_channel;
      s2_crossing <= s1_crossing;
      s2_sample <= s1_sample;
      last_read <= last_entry[s1_channel];
      cal_accumulate <= s1_valid && !s1_marker;
    end
  end

  // A3: align the history with the gap since the channel's last crossing
  assign gap = s2_crossing - last_read[7:0];
  assign gap_in_range = gap != 8'd0 && gap <= 8'(HISTORY_DEPTH);
  assign shift_enable = last_read[8] && !s2_fresh && gap_in_range;
  assign shift = 3'(gap - 8'd1);
  assign history_vector = ALIGNED_WIDTH'({history_read[3], history_read[2], history_read[1], history_read[0]});
  assign aligned_vector = shift_enable ? history_vector << {shift, 4'b0000} : '0;
  assign coefficient_vector = COEFFICIENT_WIDTH'({static_read[1], static_read[0]});

  // A3: select the range and start the linear value
  assign adc = s2_sample[9:0];
  assign tot = s2_sample[21:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_marker <= 1'b0;
      s3_accumulate <= 1'b0;
      s3_channel <= '0;
      s3_crossing <= '0;
      s3_cell <= '0;
      s3_adc_gain <= '0;
      s3_tot_range <= 1'b0;
      s3_adc_linear <= '0;
      s3_tot_product <= '0;
      s3_history <= '0;
      s3_coefficient <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_marker <= s2_marker;
      s3_accumulate <= cal_accumulate;
      s3_channel <= s2_channel;
      s3_crossing <= s2_crossing;
      s3_cell <= static_read[2][47:44];
      s3_adc_gain <= static_read[2][21:10];
      s3_tot_range <= adc >= static_read[2][43:34];
      s3_adc_linear <= signed'({1'b0, adc}) - signed'({1'b0, static_read[2][9:0]});
      s3_tot_product <= tot * static_read[2][33:22];
      s3_history <= aligned_vector;
      s3_coefficient <= coefficient_vector;
    end
  end

  // A4: round the TOT value to ADC counts
  assign tot_linear = 16'((s3_tot_product + 24'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_marker <= 1'b0;
      s4_accumulate <= 1'b0;
      s4_channel <= '0;
      s4_crossing <= '0;
      s4_cell <= '0;
      s4_adc_gain <= '0;
      s4_linear <= '0;
      s4_history <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_marker <= s3_marker;
      s4_accumulate <= s3_accumulate;
      s4_channel <= s3_channel;
      s4_crossing <= s3_crossing;
      s4_cell <= s3_cell;
      s4_adc_gain <= s3_adc_gain;
      s4_history <= s3_history[KEPT_WIDTH-1:0];
      if (s3_tot_range) begin
        s4_linear <= signed'({2'b00, tot_linear});
      end else begin
        s4_linear <= LINEAR_WIDTH'(s3_adc_linear);
      end
    end
  end

  // A4: multiply each aligned sample by its coefficient
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [SAMPLE_WIDTH-1:0] coefficient;
    logic signed [SAMPLE_WIDTH-1:0] sample;

    assign coefficient = s3_coefficient[SAMPLE_WIDTH*tap +: SAMPLE_WIDTH];
    assign sample = s3_history[SAMPLE_WIDTH*tap +: SAMPLE_WIDTH];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s4_product[tap] <= '0;
      end else begin
        s4_product[tap] <= coefficient * sample;
      end
    end
  end

  // A5: add the products
  always_comb begin
    product_sum = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      product_sum = product_sum + PRODUCT_SUM_WIDTH'(s4_product[tap]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_marker <= 1'b0;
      s5_accumulate <= 1'b0;
      s5_channel <= '0;
      s5_crossing <= '0;
      s5_cell <= '0;
      s5_adc_gain <= '0;
      s5_linear <= '0;
      s5_history <= '0;
      s5_sum <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_marker <= s4_marker;
      s5_accumulate <= s4_accumulate;
      s5_channel <= s4_channel;
      s5_crossing <= s4_crossing;
      s5_cell <= s4_cell;
      s5_adc_gain <= s4_adc_gain;
      s5_linear <= s4_linear;
      s5_history <= s4_history;
      s5_sum <= product_sum[PRODUCT_SUM_WIDTH-1:13];
    end
  end

  assign s5_write = s5_valid && !s5_marker;

  // A6: subtract the rounded sum, folding the rounding bit into the carry-in
  assign linear_wide = 22'(s5_linear);
  assign rounded_wide = 22'(signed'(s5_sum[PRODUCT_SUM_WIDTH-1:14]));
  assign difference = linear_wide + ~rounded_wide + 22'(!s5_sum[13]);

  // A6: saturate to 16 bits
  always_comb begin
    if (difference[21:15] == 7'b0000000 || difference[21:15] == 7'b1111111) begin
      corrected = difference[15:0];
    end else if (difference[21]) begin
      corrected = 16'sh8000;
    end else begin
      corrected = 16'sh7FFF;
    end
  end

  // A6: register the shifted history at the write pins, or a clear or request word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else if (clear_active) begin
      write_enable <= 4'b1111;
      write_address <= service_address;
      write_data <= '0;
    end else if (access_pending && access_write && !access_select[2]) begin
      write_enable <= 4'b0001 << access_select[1:0];
      write_address <= service_address;
      write_data <= {4{service_data[31:0]}};
    end else begin
      write_enable <= {4{s5_write}};
      write_address <= s5_channel;
      write_data <= {s5_history, corrected};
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
      corr_adc_gain <= '0;
      corr_sample <= '0;
    end else begin
      corr_valid <= s5_valid;
      corr_marker <= s5_marker;
      corr_accumulate <= s5_accumulate;
      corr_port <= s5_channel[5:4];
      corr_crossing <= s5_crossing;
      corr_cell <= s5_cell;
      corr_adc_gain <= s5_adc_gain;
      corr_sample <= corrected;
    end
  end

  // Check the grant coding and that no channel is read while its write-back is pending
  logic history_pending;

  assign history_pending = (s1_valid && !s1_marker && s1_channel == grant_channel)
                        || (s2_valid && !s2_marker && s2_channel == grant_channel)
                        || (s3_valid && !s3_marker && s3_channel == grant_channel)
                        || (s4_valid && !s4_marker && s4_channel == grant_channel)
                        || (s5_write && s5_channel == grant_channel)
                        || (write_enable[0] && write_address == grant_channel);

  assert property (@(posedge clk) !(grant_valid && grant_port != grant_channel[5:4]));

  assert property (@(posedge clk) !(grant_read && !service_select && history_pending));

endmodule
