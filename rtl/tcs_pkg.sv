// Core package

package tcs_pkg;

  // Filter size
  localparam int TAPS = 8;

  // Array sizes
  localparam int PORTS = 4;
  localparam int CHANNELS = 64;
  localparam int CELLS = 16;
  localparam int HISTORY_DEPTH = 8;

  // Arithmetic widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 32;
  localparam int PRODUCT_SUM_WIDTH = 35;
  localparam int LINEAR_WIDTH = 18;
  localparam int ENERGY_WIDTH = 20;
  localparam int CELL_SUM_WIDTH = 26;
  localparam int CODE_WIDTH = 7;

  // Memory select codes of MEM_ADDR
  localparam logic [2:0] MEMORY_COEF0 = 3'd4;
  localparam logic [2:0] MEMORY_COEF1 = 3'd5;
  localparam logic [2:0] MEMORY_CAL = 3'd6;

  // Crossing completion
  localparam int DEADLINE_CYCLES = 88;
  localparam int SILENCE_CYCLES = 192;
  localparam int FRAME_SAMPLES = 16;

  // Trigger word
  localparam int WORD_WIDTH = 120;
  localparam int WORD_BEATS = 30;

  typedef struct packed {
    logic        fresh;
    logic        marker;
    logic [7:0]  crossing;
    logic [3:0]  index;
    logic [21:0] sample;
  } fifo_entry_t;

endpackage
