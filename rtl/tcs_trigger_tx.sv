// Trigger link transmitter

module tcs_trigger_tx
  import tcs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clk_div2,
  input  logic                             div2_rst_n,
  input  logic                             div2_falling,
  input  logic                             test_enable,
  input  logic                             test_mode,
  input  logic                             restart,
  input  logic                             run,

  input  logic                             word_valid,
  // The header carries only the low four bits of the crossing number.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                       word_crossing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             word_incomplete,
  input  logic                             word_deadline,
  input  logic signed [CELL_SUM_WIDTH-1:0] word_sum [CELLS],
  output logic                             word_ready,

  output logic [3:0]                       trig_data,
  output logic                             word_sent,
  output logic                             word_flagged
);

  localparam int HELD_WIDTH = WORD_WIDTH - 2;
  localparam int SHIFT_WIDTH = WORD_WIDTH - 4;

  // Waiting word, on clk
  logic [CODE_WIDTH*CELLS-1:0] codes;
  logic                        capture;
  logic                        waiting_clock;
  logic                        waiting_full;
  logic [HELD_WIDTH-1:0]       waiting_word;
  logic                        restart_delayed;
  logic                        link_enable;
  logic                        taken_seen;
  logic                        taken_event;

  // Serializer, on clk_div2
  logic [WORD_WIDTH-1:0]       next_word;
  logic                        load;
  logic                        sending;
  logic [4:0]                  beat;
  logic [SHIFT_WIDTH-1:0]      shift;
  logic                        taken_toggle;

  // Compress the sixteen cell sums, cell 0 first
  for (genvar cell_index = 0; cell_index < CELLS; cell_index++) begin : g_cell
    tcs_compressor u_compressor (
      .sum (word_sum[cell_index]),
      .code(codes[CODE_WIDTH*(CELLS-1-cell_index) +: CODE_WIDTH])
    );
  end

  // Accept a word while the waiting register is empty, and discard words while halted
  // What the serializer reads changes only as clk_div2 falls, since in RTL a clk_div2 flop sees clk flops' new values.
  assign word_ready = !run || (!waiting_full && div2_falling);
  assign capture = run && word_valid && !waiting_full && div2_falling;

  tcs_clock_gate u_waiting_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_enable),
    .gated_clk  (waiting_clock)
  );

  always_ff @(posedge waiting_clock or negedge rst_n) begin
    if (!rst_n) begin
      waiting_word <= '0;
    end else begin
      waiting_word <= {word_incomplete, word_deadline, word_crossing[3:0], codes};
    end
  end

  // Track the waiting word until the serializer takes it
  assign taken_event = taken_toggle != taken_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_full <= 1'b0;
      taken_seen <= 1'b0;
      restart_delayed <= 1'b0;
      link_enable <= 1'b0;
      word_sent <= 1'b0;
      word_flagged <= 1'b0;
    end else begin
      taken_seen <= taken_toggle;
      restart_delayed <= restart;
      word_sent <= taken_event && waiting_full;
      word_flagged <= taken_event && waiting_full && (waiting_word[HELD_WIDTH-1] || waiting_word[HELD_WIDTH-2]);
      if (div2_falling) begin
        link_enable <= run && !restart && !restart_delayed;
        if (!run || restart || restart_delayed) begin
          waiting_full <= 1'b0;
        end else if (capture) begin
          waiting_full <= 1'b1;
        end else if (taken_event) begin
          waiting_full <= 1'b0;
        end
      end
    end
  end

  // Check that the serializer's clk inputs hold while clk_div2 rises
  // In RTL and zero-delay netlists a clk_div2 flop takes the new value of a clk flop that changes
  // on the same edge, and in the cells the old one. These registers may change only on edges
  // where div2_falling is high, so that both read the same value.
  // In test mode every domain runs on clk, so there is no race to guard.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    $past(div2_falling) || {link_enable, waiting_full, waiting_word} == $past({link_enable, waiting_full, waiting_word}));

  // Load the waiting word after the last beat, or at once when the link is idle
  // A restart is held for two clk cycles, so that the link enable drops for one clk_div2 edge
  // whichever phase the restart meets.
  assign next_word = {2'b11, waiting_word};
  assign load = link_enable && waiting_full && (!sending || beat == 5'(WORD_BEATS - 1));

  always_ff @(posedge clk_div2 or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      trig_data <= '0;
      shift <= '0;
      sending <= 1'b0;
      beat <= '0;
      taken_toggle <= 1'b0;
    end else if (!link_enable) begin
      trig_data <= '0;
      shift <= '0;
      sending <= 1'b0;
      beat <= '0;
    end else if (load) begin
      trig_data <= next_word[WORD_WIDTH-1 -: 4];
      shift <= next_word[SHIFT_WIDTH-1:0];
      sending <= 1'b1;
      beat <= '0;
      taken_toggle <= !taken_toggle;
    end else begin
      trig_data <= shift[SHIFT_WIDTH-1 -: 4];
      shift <= {shift[SHIFT_WIDTH-5:0], 4'b0000};
      if (beat == 5'(WORD_BEATS - 1)) begin
        sending <= 1'b0;
      end else if (sending) begin
        beat <= beat + 5'd1;
      end
    end
  end

endmodule
