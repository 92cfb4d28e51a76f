// Digitizer port FIFO

module tcs_port_fifo (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 test_enable,
  input  logic                 write_valid,
  input  tcs_pkg::fifo_entry_t write_entry,
  output logic                 full,
  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 pop,
  output logic                 empty,
  output tcs_pkg::fifo_entry_t read_entry
);

  localparam int DEPTH = 8;

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_next;
  logic [3:0] write_gray_synced;
  logic       write_accept;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_next;
  logic [3:0] read_gray_synced;
  logic       read_accept;

  tcs_pkg::fifo_entry_t storage [DEPTH];

  // Advance the write pointer
  assign write_accept = write_valid && !full;
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  tcs_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  // Store entries, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = write_accept && write_binary[2:0] == entry;

    tcs_clock_gate u_gate (
      .clk        (write_clk),
      .enable     (entry_enable),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    tcs_pkg::fifo_entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign storage[entry] = stored;
  end

  // Advance the read pointer
  tcs_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign empty = read_gray == write_gray_synced;
  assign read_accept = pop && !empty;
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign read_entry = storage[read_binary[2:0]];

endmodule
