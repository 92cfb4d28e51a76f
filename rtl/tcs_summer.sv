// Trigger-cell summer

module tcs_summer
  import tcs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             restart,
  input  logic [1:0]                       ref_port,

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

  // Crossing window and port eligibility
  logic [7:0]                       expected;
  logic                             expected_valid;
  logic [7:0]                       silence;
  logic [PORTS-1:0]                 eligible;
  logic [7:0]                       run_crossing [PORTS];
  logic [4:0]                       run_length [PORTS];

  // Entry decisions
  logic                             entry_sample;
  logic [BANKS-1:0]                 hit;
  logic                             take;
  logic                             in_window;
  logic                             free_available;
  logic                             opening;
  logic                             open_select;
  logic                             target;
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

  // Accumulation
  logic signed [CELL_SUM_WIDTH-1:0] operand;
  logic signed [CELL_SUM_WIDTH-1:0] sum;
  logic signed [CELL_SUM_WIDTH-1:0] sum_next [BANKS];

  // Take the entry into an open bank with its number
  assign entry_sample = lin_valid && !lin_marker;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      hit[bank] = bank_open[bank] && bank_tag[bank] == lin_crossing;
    end
  end

  assign take = lin_valid && hit != '0;

  // Open a free bank for a number in the window, or for the reference port while none is expected
  always_comb begin
    if (expected_valid) begin
      in_window = lin_crossing == expected || lin_crossing == expected + 8'd1;
    end else begin
      in_window = lin_port == ref_port;
    end
  end

  assign free_available = !(bank_open[0] || bank_closed[0]) || !(bank_open[1] || bank_closed[1]);
  assign opening = lin_valid && !take && in_window && free_available;
  assign open_select = bank_open[0] || bank_closed[0];
  assign target = take ? hit[1] : open_select;
  assign drop_pulse = entry_sample && !take && !opening;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      open_to[bank] = opening && open_select == 1'(bank);
      entry_to[bank] = (take || opening) && target == 1'(bank);
    end
  end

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
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      word_sum[cell_index] = bank_sum[head][cell_index];
    end
  end

  // Count the entry into its bank and test for completion
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      counted_next[bank] = open_to[bank] ? eligible : bank_counted[bank];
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
        delivered_next[bank][port] = marker_next[bank][port] || count_next[bank][port] == 5'(FRAME_SAMPLES);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
      for (int port = 0; port < PORTS; port++) begin
        run_crossing[port] <= '0;
        run_length[port] <= '0;
      end
    end else if (restart) begin
      eligible <= '0;
      for (int port = 0; port < PORTS; port++) begin
        run_length[port] <= '0;
      end
    end else begin
      eligible <= (eligible & ~lose) | gain;
      for (int port = 0; port < PORTS; port++) begin
        if (lin_valid && lin_port == 2'(port)) begin
          if (lin_marker || gain[port]) begin
            run_length[port] <= '0;
          end else if (run_length[port] != '0 && run_crossing[port] == lin_crossing) begin
            run_length[port] <= run_length[port] + 5'd1;
          end else begin
            run_length[port] <= 5'd1;
            run_crossing[port] <= lin_crossing;
          end
        end
      end
    end
  end

  // Update the window and the bank states
  // The expected number is forgotten once 192 cycles have passed without an opening.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      expected_valid <= 1'b0;
      silence <= '0;
      head <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_open[bank] <= 1'b0;
        bank_closed[bank] <= 1'b0;
        bank_tag[bank] <= '0;
        bank_age[bank] <= '0;
        bank_marker[bank] <= '0;
        bank_counted[bank] <= '0;
        bank_deadline[bank] <= 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          bank_count[bank][port] <= '0;
        end
      end
    end else if (restart) begin
      expected_valid <= 1'b0;
      head <= 1'b0;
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
      if (handover) begin
        head <= !head;
      end
      if (opening && !(bank_open[!open_select] || bank_closed[!open_select])) begin
        head <= open_select;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (open_to[bank] || bank_open[bank]) begin
          bank_marker[bank] <= marker_next[bank];
          bank_counted[bank] <= counted_next[bank];
          for (int port = 0; port < PORTS; port++) begin
            bank_count[bank][port] <= count_next[bank][port];
          end
        end
        if (open_to[bank]) begin
          bank_tag[bank] <= lin_crossing;
          bank_age[bank] <= 7'd1;
        end else if (bank_open[bank]) begin
          bank_age[bank] <= bank_age[bank] + 7'd1;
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

  // Add the energy into its cell, sharing one adder between the banks
  assign operand = bank_sum[target][lin_cell];
  assign sum = operand + CELL_SUM_WIDTH'(lin_energy);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      sum_next[bank] = clear_bank[bank] ? '0 : sum;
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
          accumulator <= sum_next[bank];
        end
      end

      assign bank_sum[bank][cell_index] = accumulator;
    end
  end

endmodule
