// Trigger-cell summer

module tcs_summer
  import tcs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             restart,
  input  logic [1:0]                       ref_port,

  input  logic                             next_valid,
  input  logic [1:0]                       next_port,
  input  logic [7:0]                       next_crossing,
  input  logic [3:0]                       next_cell,

  input  logic                             lin_valid,
  input  logic                             lin_marker,
  input  logic                             lin_accumulate,
  input  logic [1:0]                       lin_port,
  input  logic [7:0]                       lin_crossing,
  input  logic [3:0]                       lin_cell,
  input  logic signed [ENERGY_WIDTH-1:0]   lin_energy,

  output logic                             word_valid,
  input  logic                             word_ready,
  output logic [7:0]                       word_crossing,
  output logic                             word_incomplete,
  output logic                             word_deadline,
  output logic signed [CELL_SUM_WIDTH-1:0] word_sum [CELLS],

  output logic [3:0]                       counted,
  output logic                             drop_pulse
);

  localparam int BANKS = 2;
  localparam int SEGMENT = 5;
  localparam int SEGMENTS = (CELL_SUM_WIDTH + SEGMENT - 1) / SEGMENT;

  // Bank state
  logic                             bank_open [BANKS];
  logic                             bank_closed [BANKS];
  logic [7:0]                       bank_tag [BANKS];
  logic [6:0]                       bank_age [BANKS];
  logic [4:0]                       bank_count [BANKS][PORTS];
  logic [PORTS-1:0]                 bank_marker [BANKS];
  logic [PORTS-1:0]                 bank_counted [BANKS];
  logic                             bank_deadline [BANKS];
  logic signed [CELL_SUM_WIDTH-1:0] bank_sum [BANKS][CELLS];
  logic                             head;
  logic                             head_next;

  // Crossing window and port eligibility
  logic [7:0]                       expected;
  logic                             expected_valid;
  logic [7:0]                       silence;
  logic [PORTS-1:0]                 eligible;
  logic [7:0]                       run_crossing [PORTS];
  logic [4:0]                       run_length [PORTS];
  logic [PORTS-1:0]                 run_start;
  logic [4:0]                       length_next [PORTS];

  // Entry decisions, taken a cycle ahead
  logic                             entry_sample;
  logic                             take;
  logic                             opening;
  logic [BANKS-1:0]                 entry_to;
  logic [BANKS-1:0]                 open_to;
  logic                             handover;
  logic [BANKS-1:0]                 clear_bank;

  // Next bank state
  logic [4:0]                       count_next [BANKS][PORTS];
  logic [PORTS-1:0]                 marker_next [BANKS];
  logic [PORTS-1:0]                 counted_next [BANKS];
  logic [PORTS-1:0]                 delivered_next [BANKS];
  logic [BANKS-1:0]                 complete_next;
  logic [BANKS-1:0]                 deadline_now;
  logic [BANKS-1:0]                 close;
  logic [PORTS-1:0]                 lose;
  logic [PORTS-1:0]                 gain;
  logic [BANKS-1:0]                 later_bank;
  logic [BANKS-1:0]                 later_next;
  logic [7:0]                       lead_next [BANKS];

  // Decisions for the next entry, from the state that this cycle leaves
  logic [BANKS-1:0]                 open_next;
  logic [BANKS-1:0]                 closed_next;
  logic [BANKS-1:0]                 hit_next;
  logic                             expected_valid_next;
  logic [7:0]                       after_entry;
  logic [7:0]                       after_expected;
  (* keep *) logic                  entry_window;
  (* keep *) logic                  expected_window;
  logic                             window_next;
  logic                             in_window_next;
  logic                             free_next;
  logic                             open_select_next;
  logic                             take_next;
  logic                             opening_next;
  logic                             target_next;

  // Accumulation, from the next entry's cell sum held a cycle ahead
  logic [CELL_SUM_WIDTH-1:0]        addend;
  (* keep *) logic [CELL_SUM_WIDTH-1:0] sum [BANKS];
  // Copies of the cleared sum, each for four accumulators, so that no gate drives sixteen
  (* dont_touch *) logic [CELL_SUM_WIDTH-1:0] sum_next [BANKS][CELLS/4];
  logic [CELL_SUM_WIDTH-1:0]        operand [BANKS];
  logic [CELL_SUM_WIDTH-1:0]        operand_next [BANKS];
  logic                             same_cell;

  assign entry_sample = lin_valid && !lin_marker;

  // Hand the oldest bank over once it has closed
  assign word_valid = bank_closed[head];
  assign handover = word_valid && word_ready;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      clear_bank[bank] = restart || (handover && head == 1'(bank));
    end
  end

  assign word_crossing = bank_tag[head];
  assign word_deadline = bank_deadline[head];

  always_comb begin
    word_incomplete = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (bank_count[head][port] != 5'(FRAME_SAMPLES)) begin
        word_incomplete = 1'b1;
      end
    end
  end

  // Hand over the head bank's sums
  always_comb begin
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      word_sum[cell_index] = bank_sum[head][cell_index];
    end
  end

  // Count the entry into its bank and test for completion
  always_comb begin
    logic arriving;
    for (int bank = 0; bank < BANKS; bank++) begin
      counted_next[bank] = open_to[bank] ? eligible : bank_counted[bank];

      // Count a port that gains eligibility in an open bank of a later crossing, which it reaches
      // in time, so that a port within the skew is not left out of the second bank after a start
      if (later_bank[bank]) begin
        counted_next[bank] = counted_next[bank] | gain;
      end
      for (int port = 0; port < PORTS; port++) begin
        count_next[bank][port] = open_to[bank] ? 5'd0 : bank_count[bank][port];
        marker_next[bank][port] = open_to[bank] ? 1'b0 : bank_marker[bank][port];
        if (entry_to[bank] && lin_port == 2'(port)) begin
          if (lin_marker) begin
            marker_next[bank][port] = 1'b1;
          end else if (count_next[bank][port] != 5'(FRAME_SAMPLES)) begin
            count_next[bank][port] = count_next[bank][port] + 5'd1;
          end
        end
        // Test the delivery on the old count, so that the completion does not wait for the add
        arriving = entry_to[bank] && lin_port == 2'(port);
        delivered_next[bank][port] = (arriving && lin_marker)
                                  || (!open_to[bank] && (bank_marker[bank][port] || bank_count[bank][port] == 5'(FRAME_SAMPLES)))
                                  || (!open_to[bank] && arriving && bank_count[bank][port] == 5'(FRAME_SAMPLES - 1));
      end
      complete_next[bank] = counted_next[bank] != '0 && (delivered_next[bank] | ~counted_next[bank]) == '1;
      deadline_now[bank] = bank_open[bank] && bank_age[bank] == 7'(DEADLINE_CYCLES);
      close[bank] = (bank_open[bank] || open_to[bank]) && (complete_next[bank] || deadline_now[bank]);
    end
  end

  // Drop a port that a deadline closed without it, and admit it after a whole frame
  always_comb begin
    lose = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (deadline_now[bank] && !complete_next[bank]) begin
        lose = lose | (counted_next[bank] & ~delivered_next[bank]);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      gain[port] = entry_sample && lin_port == 2'(port) && run_crossing[port] == lin_crossing
                && run_length[port] == 5'(FRAME_SAMPLES - 1);
    end
  end

  assign counted = eligible;

  // Find the banks that the next entry meets, from the state that this cycle leaves
  // A restart closes every bank and leaves the expected number, which is then not valid.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      open_next[bank] = !restart && !close[bank] && (bank_open[bank] || open_to[bank]);
      closed_next[bank] = !clear_bank[bank] && (bank_closed[bank] || close[bank]);
      if (open_to[bank]) begin
        hit_next[bank] = open_next[bank] && next_crossing == lin_crossing;
      end else begin
        hit_next[bank] = open_next[bank] && next_crossing == bank_tag[bank];
      end
    end
  end

  // Find the banks that stay open with a crossing one or two after the next entry's, since they
  // also count a port that the next entry makes eligible
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lead_next[bank] = (open_to[bank] ? lin_crossing : bank_tag[bank]) - next_crossing;
      later_next[bank] = open_next[bank] && (lead_next[bank] == 8'd1 || lead_next[bank] == 8'd2);
    end
  end

  // Test the next entry against the window that this cycle leaves
  // CONFIG is written only while halted, so the reference port is taken a cycle early.
  assign after_entry = next_crossing - lin_crossing;
  assign after_expected = next_crossing - expected;
  assign entry_window = after_entry == 8'd1 || after_entry == 8'd2;
  assign expected_window = after_expected == 8'd0 || after_expected == 8'd1;
  assign window_next = (!restart && opening) ? entry_window : expected_window;
  assign expected_valid_next = !restart && (opening || (expected_valid && silence != 8'(SILENCE_CYCLES)));
  assign in_window_next = expected_valid_next ? window_next : next_port == ref_port;

  // Take the next entry into an open bank with its number, or open a free bank for it
  assign free_next = !(open_next[0] || closed_next[0]) || !(open_next[1] || closed_next[1]);
  assign open_select_next = open_next[0] || closed_next[0];
  assign take_next = next_valid && hit_next != '0;
  assign opening_next = next_valid && !take_next && in_window_next && free_next;
  assign target_next = take_next ? hit_next[1] : open_select_next;

  // Register the decisions and the drop count pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
      opening <= 1'b0;
      entry_to <= '0;
      open_to <= '0;
      later_bank <= '0;
      drop_pulse <= 1'b0;
    end else begin
      take <= take_next;
      later_bank <= later_next;
      opening <= opening_next;
      for (int bank = 0; bank < BANKS; bank++) begin
        entry_to[bank] <= (take_next || opening_next) && target_next == 1'(bank);
        open_to[bank] <= opening_next && open_select_next == 1'(bank);
      end
      drop_pulse <= entry_sample && !take && !opening;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else if (restart) begin
      eligible <= '0;
    end else begin
      eligible <= (eligible & ~lose) | gain;
    end
  end

  // Follow each port's run of samples in one crossing, for the port's own entry or a restart
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      run_start[port] = 1'b0;
      if (restart) begin
        length_next[port] = '0;
      end else if (lin_marker || gain[port]) begin
        length_next[port] = '0;
      end else if (run_length[port] != '0 && run_crossing[port] == lin_crossing) begin
        length_next[port] = run_length[port] + 5'd1;
      end else begin
        length_next[port] = 5'd1;
        run_start[port] = 1'b1;
      end
    end
  end

  // Clock a port's run only when it may change
  for (genvar port = 0; port < PORTS; port++) begin : g_run
    logic port_entry;
    logic crossing_clock;
    logic length_clock;

    assign port_entry = lin_valid && lin_port == 2'(port);

    tcs_clock_gate u_crossing_gate (
      .clk        (clk),
      .enable     (port_entry && run_start[port]),
      .test_enable(test_enable),
      .gated_clk  (crossing_clock)
    );

    always_ff @(posedge crossing_clock or negedge rst_n) begin
      if (!rst_n) begin
        run_crossing[port] <= '0;
      end else begin
        run_crossing[port] <= lin_crossing;
      end
    end

    tcs_clock_gate u_length_gate (
      .clk        (clk),
      .enable     (restart || port_entry),
      .test_enable(test_enable),
      .gated_clk  (length_clock)
    );

    always_ff @(posedge length_clock or negedge rst_n) begin
      if (!rst_n) begin
        run_length[port] <= '0;
      end else begin
        run_length[port] <= length_next[port];
      end
    end
  end

  // Follow the oldest bank
  always_comb begin
    head_next = head;
    if (restart) begin
      head_next = 1'b0;
    end else begin
      if (handover) begin
        head_next = !head;
      end
      if (opening && !(bank_open[!open_to[1]] || bank_closed[!open_to[1]])) begin
        head_next = open_to[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
    end else begin
      head <= head_next;
    end
  end

  // Update the window and the bank states
  // The expected number is forgotten once 192 cycles have passed without an opening.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      expected_valid <= 1'b0;
      silence <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_open[bank] <= 1'b0;
        bank_closed[bank] <= 1'b0;
        bank_marker[bank] <= '0;
        bank_counted[bank] <= '0;
        bank_deadline[bank] <= 1'b0;
      end
    end else if (restart) begin
      expected_valid <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_open[bank] <= 1'b0;
        bank_closed[bank] <= 1'b0;
      end
    end else begin
      if (opening) begin
        expected <= lin_crossing + 8'd1;
        expected_valid <= 1'b1;
        silence <= 8'd1;
      end else if (expected_valid) begin
        silence <= silence + 8'd1;
        if (silence == 8'(SILENCE_CYCLES)) begin
          expected_valid <= 1'b0;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (open_to[bank] || bank_open[bank]) begin
          bank_marker[bank] <= marker_next[bank];
          bank_counted[bank] <= counted_next[bank];
        end
        if (close[bank]) begin
          bank_open[bank] <= 1'b0;
          bank_closed[bank] <= 1'b1;
          bank_deadline[bank] <= !complete_next[bank];
        end else if (open_to[bank]) begin
          bank_open[bank] <= 1'b1;
        end
        if (clear_bank[bank]) begin
          bank_closed[bank] <= 1'b0;
        end
      end
    end
  end

  // Clock a bank's number, age and counts only while it opens or is open
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_record
    logic record_enable;
    logic tag_clock;
    logic age_clock;

    assign record_enable = !restart && (open_to[bank] || bank_open[bank]);

    tcs_clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (!restart && open_to[bank]),
      .test_enable(test_enable),
      .gated_clk  (tag_clock)
    );

    always_ff @(posedge tag_clock or negedge rst_n) begin
      if (!rst_n) begin
        bank_tag[bank] <= '0;
      end else begin
        bank_tag[bank] <= lin_crossing;
      end
    end

    tcs_clock_gate u_age_gate (
      .clk        (clk),
      .enable     (record_enable),
      .test_enable(test_enable),
      .gated_clk  (age_clock)
    );

    always_ff @(posedge age_clock or negedge rst_n) begin
      if (!rst_n) begin
        bank_age[bank] <= '0;
      end else if (open_to[bank]) begin
        bank_age[bank] <= 7'd1;
      end else begin
        bank_age[bank] <= bank_age[bank] + 7'd1;
      end
    end

    for (genvar port = 0; port < PORTS; port++) begin : g_count
      logic count_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (record_enable),
        .test_enable(test_enable),
        .gated_clk  (count_clock)
      );

      always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
          bank_count[bank][port] <= '0;
        end else begin
          bank_count[bank][port] <= count_next[bank][port];
        end
      end
    end
  end

  // Add the energy into its cell, with an adder for each bank so that the bank decision
  // only enables the accumulator
  assign addend = CELL_SUM_WIDTH'(lin_energy);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_adder
    logic [SEGMENTS-1:0] segment_generate;
    logic [SEGMENTS-1:0] segment_propagate;
    logic [SEGMENTS-1:0] segment_carry;

    // Add in segments, each built for both carries
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      localparam int LOW = SEGMENT * segment;
      localparam int SIZE = (CELL_SUM_WIDTH - LOW < SEGMENT) ? CELL_SUM_WIDTH - LOW : SEGMENT;
      (* keep *) logic [SIZE:0] without_carry;
      (* keep *) logic [SIZE:0] with_carry;

      assign without_carry = {1'b0, operand[bank][LOW +: SIZE]} + {1'b0, addend[LOW +: SIZE]};
      assign with_carry = {1'b0, operand[bank][LOW +: SIZE]} + {1'b0, addend[LOW +: SIZE]} + (SIZE + 1)'(1);
      assign segment_generate[segment] = without_carry[SIZE];
      assign segment_propagate[segment] = with_carry[SIZE];
      assign sum[bank][LOW +: SIZE] = segment_carry[segment] ? with_carry[SIZE-1:0] : without_carry[SIZE-1:0];
    end

    // Look ahead for each segment's carry in a sum of products of its own
    // The carry out of the top segment is dropped, since a cell sum cannot overflow.
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_carry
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

    for (genvar copy = 0; copy < CELLS / 4; copy++) begin : g_copy
      assign sum_next[bank][copy] = clear_bank[bank] ? '0 : sum[bank];
    end
  end

  // Hold the cell sum of the next entry in each bank, taking this cycle's add or clear into account
  assign same_cell = next_cell == lin_cell;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (clear_bank[bank]) begin
        operand_next[bank] = '0;
      end else if (entry_to[bank] && lin_accumulate && same_cell) begin
        operand_next[bank] = sum[bank];
      end else begin
        operand_next[bank] = bank_sum[bank][next_cell];
      end
    end
  end

  // Clock the cell sum only for a next entry, since only an entry's add reads it
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_operand
    for (genvar low = 0; low < CELL_SUM_WIDTH; low += GATE_PINS) begin : g_slice
      localparam int SIZE = gate_slice(CELL_SUM_WIDTH, low);
      logic operand_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (next_valid),
        .test_enable(test_enable),
        .gated_clk  (operand_clock)
      );

      always_ff @(posedge operand_clock or negedge rst_n) begin
        if (!rst_n) begin
          operand[bank][low +: SIZE] <= '0;
        end else begin
          operand[bank][low +: SIZE] <= operand_next[bank][low +: SIZE];
        end
      end
    end
  end

  // Gate each accumulator on its own add, and every accumulator of a bank on its clear
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar cell_index = 0; cell_index < CELLS; cell_index++) begin : g_cell
      logic                             sum_enable;
      logic                             sum_clock;
      logic signed [CELL_SUM_WIDTH-1:0] accumulator;

      assign sum_enable = clear_bank[bank] || (entry_to[bank] && lin_accumulate && lin_cell == 4'(cell_index));

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (sum_enable),
        .test_enable(test_enable),
        .gated_clk  (sum_clock)
      );

      always_ff @(posedge sum_clock or negedge rst_n) begin
        if (!rst_n) begin
          accumulator <= '0;
        end else begin
          accumulator <= sum_next[bank][cell_index / 4];
        end
      end

      assign bank_sum[bank][cell_index] = accumulator;
    end
  end

endmodule
