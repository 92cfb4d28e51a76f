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

  // Register clock pins behind one clock gate, the fan-out limit of the kit
  localparam int GATE_PINS = 8;

  // Width of the register slice from bit low of a width-bit register that one gate clocks
  function automatic int gate_slice(int width, int low);
    return (width - low < GATE_PINS) ? width - low : GATE_PINS;
  endfunction

  // Carry-save trees: 3:2 compressor groups at a level of rows, stopping at outputs rows
  function automatic int tree_groups(int rows, int outputs);
    int groups;
    groups = rows / 3;
    if (groups > rows - outputs) begin
      groups = rows - outputs;
    end
    if (groups < 0) begin
      groups = 0;
    end
    return groups;
  endfunction

  function automatic int tree_rows(int inputs, int outputs, int level);
    int rows;
    rows = inputs;
    for (int index = 0; index < level; index++) begin
      rows = rows - tree_groups(rows, outputs);
    end
    return rows;
  endfunction

  function automatic int tree_levels(int inputs, int outputs);
    int rows;
    int levels;
    rows = inputs;
    levels = 0;
    while (rows > outputs) begin
      rows = rows - tree_groups(rows, outputs);
      levels++;
    end
    return levels;
  endfunction

  // Radix-4 partial products, taken modulo 2**BOOTH_WIDTH
  localparam int BOOTH_WIDTH = 36;

  // Select the multiple of a value that three multiplier bits code, inverted when negative
  // The +1 that completes a negative multiple is left to the caller.
  function automatic logic [BOOTH_WIDTH-1:0] booth_multiple(logic [BOOTH_WIDTH-1:0] value, logic [2:0] bits);
    logic one;
    logic two;
    logic [BOOTH_WIDTH-1:0] multiple;
    one = bits[1] ^ bits[0];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    multiple = ({BOOTH_WIDTH{one}} & value) | ({BOOTH_WIDTH{two}} & {value[BOOTH_WIDTH-2:0], 1'b0});
    return multiple ^ {BOOTH_WIDTH{bits[2]}};
  endfunction

  typedef struct packed {
    logic        fresh;
    logic        marker;
    logic [7:0]  crossing;
    logic [3:0]  index;
    logic [21:0] sample;
  } fifo_entry_t;

endpackage
