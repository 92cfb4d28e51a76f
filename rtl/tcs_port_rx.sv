// Digitizer port receiver

module tcs_port_rx (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 enable,
  input  logic [7:0]           data,
  input  logic                 fifo_full,
  output logic                 write_valid,
  output tcs_pkg::fifo_entry_t write_entry,
  output logic                 locked
);

  localparam logic [7:0] START_BYTE = 8'hA5;
  localparam logic [7:0] IDLE_BYTE = 8'h00;
  localparam logic [7:0] FIRST_IDLE = 8'd46;
  localparam logic [7:0] LOCK_LIMIT = 8'd146;
  localparam int         HISTORY = 50;
  localparam int         STORED_FIRST = 2;
  localparam int         HISTORY_GROUP = 8;

  typedef enum logic [1:0] {
    HUNT,
    LOCKED,
    CHECK
  } phase_t;

  logic [7:0]  capture;
  logic [19:0] previous;
  logic [27:0] byte_window;
  logic [7:0]  position;
  phase_t      phase;
  logic [1:0]  skipped;
  logic [7:0]  number;
  logic        delivering;
  logic        fresh;
  logic [3:0]  sample_index;
  logic [1:0]  markers_pending;
  logic [7:0]  marker_number;
  logic [HISTORY-1:STORED_FIRST][7:0] history;
  logic [5:0]  kept;

  logic        is_start;
  logic        is_idle;
  logic        idle_region;
  logic        start_in_window;
  logic [1:0]  start_class;
  logic        sample_done;
  logic [21:0] sample;
  logic        sample_attempt;
  logic        overflow;
  logic        sample_write;
  logic        marker_write;
  logic        frame_start;
  logic [1:0]  marker_add;
  logic [7:0]  marker_first;
  logic [2:0]  marker_total;
  phase_t      next_phase;
  logic [1:0]  next_skipped;
  logic [7:0]  next_number;
  logic        next_delivering;
  logic        next_fresh;
  logic [HISTORY-1:0][7:0] seen;
  logic [2:0]  pair;
  logic        keep;

  // Capture the byte at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= IDLE_BYTE;
    end else begin
      capture <= data;
    end
  end

  // Keep the tail of the last three bytes
  always_ff @(posedge clk) begin
    previous <= {capture, previous[19:8]};
  end

  assign byte_window = {capture, previous};

  // Keep the bytes seen while unlocked, newest first
  // The two newest come from the sample tail, which runs on every byte.
  assign seen[0] = previous[19:12];
  assign seen[1] = previous[11:4];

  for (genvar index = STORED_FIRST; index < HISTORY; index++) begin : g_seen
    assign seen[index] = history[index];
  end

  for (genvar low = STORED_FIRST; low < HISTORY; low += HISTORY_GROUP) begin : g_history
    localparam int SIZE = (HISTORY - low < HISTORY_GROUP) ? HISTORY - low : HISTORY_GROUP;
    logic history_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (keep),
      .test_enable(test_enable),
      .gated_clk  (history_clock)
    );

    always_ff @(posedge history_clock) begin
      for (int index = low; index < low + SIZE; index++) begin
        history[index] <= seen[index - 1];
      end
    end
  end

  // Judge the byte before as a second start byte, against a first one 47, 48 or 49 bytes earlier
  // with idle bytes from that frame's byte 46 on and the number before this one
  assign pair[0] = kept > 6'd47 && seen[47] == START_BYTE && seen[1] == IDLE_BYTE
                && capture == seen[46] + 8'd1;
  assign pair[1] = kept > 6'd48 && seen[48] == START_BYTE && seen[1] == IDLE_BYTE
                && seen[2] == IDLE_BYTE && capture == seen[47] + 8'd1;
  assign pair[2] = kept > 6'd49 && seen[49] == START_BYTE && seen[1] == IDLE_BYTE
                && seen[2] == IDLE_BYTE && seen[3] == IDLE_BYTE && capture == seen[48] + 8'd1;

  // Classify the captured byte
  assign is_start = capture == START_BYTE;
  assign is_idle = capture == IDLE_BYTE;
  assign idle_region = position >= FIRST_IDLE;

  always_comb begin
    start_in_window = 1'b1;
    start_class = 2'd0;
    case (position)
      8'd47, 8'd48, 8'd49: start_class = 2'd0;
      8'd95, 8'd96, 8'd97: start_class = 2'd1;
      8'd143, 8'd144, 8'd145: start_class = 2'd2;
      default: start_in_window = 1'b0;
    endcase
  end

  // Find the byte that completes a sample
  always_comb begin
    case (position)
      8'd4, 8'd7, 8'd10, 8'd12: sample_done = 1'b1;
      8'd15, 8'd18, 8'd21, 8'd23: sample_done = 1'b1;
      8'd26, 8'd29, 8'd32, 8'd34: sample_done = 1'b1;
      8'd37, 8'd40, 8'd43, 8'd45: sample_done = 1'b1;
      default: sample_done = 1'b0;
    endcase
  end

  // Cut the sample out of the last four bytes
  always_comb begin
    case (sample_index[1:0])
      2'd0: sample = byte_window[25:4];
      2'd1: sample = byte_window[23:2];
      2'd2: sample = byte_window[21:0];
      default: sample = byte_window[27:6];
    endcase
  end

  // Write a sample, or a marker that waits for room
  assign sample_attempt = delivering && sample_done;
  assign overflow = sample_attempt && (fifo_full || markers_pending != 2'd0);
  assign sample_write = sample_attempt && !overflow;
  assign marker_write = markers_pending != 2'd0 && !fifo_full;

  assign write_valid = enable && (sample_write || marker_write);

  always_comb begin
    write_entry = '0;
    if (sample_write) begin
      write_entry.fresh = fresh;
      write_entry.crossing = number;
      write_entry.index = sample_index;
      write_entry.sample = sample;
    end else begin
      write_entry.marker = 1'b1;
      write_entry.crossing = marker_number;
    end
  end

  // Follow the frames and decide on lock
  always_comb begin
    next_phase = phase;
    next_skipped = skipped;
    next_number = number;
    next_delivering = delivering;
    next_fresh = fresh;
    frame_start = 1'b0;
    marker_add = 2'd0;
    marker_first = number + 8'd1;

    if (overflow) begin
      next_delivering = 1'b0;
      marker_add = 2'd1;
      marker_first = number;
    end else if (sample_write && sample_index == 4'd15) begin
      next_delivering = 1'b0;
    end

    case (phase)
      HUNT: begin
        if (seen[0] == START_BYTE && pair != '0) begin
          next_phase = LOCKED;
          next_number = capture;
          next_delivering = 1'b1;
          next_fresh = 1'b1;
        end else if (is_start) begin
          frame_start = 1'b1;
        end
      end
      LOCKED: begin
        if (idle_region) begin
          if (is_start && start_in_window) begin
            next_phase = CHECK;
            next_skipped = start_class;
            frame_start = 1'b1;
          end else if (!is_idle || position >= LOCK_LIMIT) begin
            next_phase = HUNT;
            marker_add = 2'd1;
          end
        end
      end
      CHECK: begin
        if (capture == number + 8'd1 + {6'd0, skipped}) begin
          next_phase = LOCKED;
          next_number = capture;
          next_delivering = 1'b1;
          next_fresh = 1'b0;
          marker_add = skipped;
        end else begin
          next_phase = HUNT;
          marker_add = 2'd1;
        end
      end
      default: begin
        next_phase = HUNT;
      end
    endcase
  end

  assign keep = enable && next_phase == HUNT;

  assign marker_total = {1'b0, markers_pending} - {2'd0, marker_write} + {1'b0, marker_add};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= HUNT;
      position <= '0;
      skipped <= '0;
      number <= '0;
      delivering <= 1'b0;
      fresh <= 1'b0;
      sample_index <= '0;
      markers_pending <= '0;
      marker_number <= '0;
      locked <= 1'b0;
      kept <= '0;
    end else if (!enable) begin
      phase <= HUNT;
      delivering <= 1'b0;
      markers_pending <= '0;
      locked <= 1'b0;
      kept <= '0;
    end else begin
      phase <= next_phase;
      locked <= next_phase == LOCKED || next_phase == CHECK;
      skipped <= next_skipped;
      number <= next_number;
      delivering <= next_delivering;
      fresh <= next_fresh;

      if (!keep) begin
        kept <= '0;
      end else if (kept != 6'(HISTORY)) begin
        kept <= kept + 6'd1;
      end

      if (frame_start) begin
        position <= 8'd1;
      end else if (position != 8'hFF) begin
        position <= position + 8'd1;
      end

      if (frame_start) begin
        sample_index <= '0;
      end else if (sample_done) begin
        sample_index <= sample_index + 4'd1;
      end

      // Saturate the marker count, which only a stalled read side can fill
      if (marker_total > 3'd3) begin
        markers_pending <= 2'd3;
      end else begin
        markers_pending <= marker_total[1:0];
      end

      if (markers_pending == 2'd0) begin
        marker_number <= marker_first;
      end else if (marker_write) begin
        marker_number <= marker_number + 8'd1;
      end
    end
  end

endmodule
