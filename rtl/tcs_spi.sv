// Serial port slave

module tcs_spi (
  input  logic        spi_clk,
  input  logic        shift_rst_n,
  input  logic        hold_rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic [7:0]  command,
  output logic        command_toggle,
  output logic [15:0] write_data,
  output logic        commit_toggle,
  input  logic        answer_toggle,
  input  logic        answer_ack,
  input  logic        answer_running,
  input  logic [15:0] answer_data
);

  localparam logic [5:0] COMMAND_EDGE = 6'd7;
  localparam logic [5:0] ANSWER_EDGE = 6'd13;
  localparam logic [5:0] LAST_EDGE = 6'd31;
  localparam logic [5:0] TRANSFER_BITS = 6'd32;

  logic [5:0]  bit_count;
  logic [14:0] receive_shift;
  logic [17:0] send_shift;
  logic        answer_synced;
  logic        answered;

  // Count the edges and shift MOSI in
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
      receive_shift <= '0;
    end else begin
      receive_shift <= {receive_shift[13:0], mosi};
      if (bit_count != TRANSFER_BITS) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // Hand the command and the write data over, held until the next transfer
  always_ff @(posedge spi_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      command <= '0;
      command_toggle <= 1'b0;
      write_data <= '0;
      commit_toggle <= 1'b0;
    end else begin
      if (bit_count == COMMAND_EDGE) begin
        command <= {receive_shift[6:0], mosi};
        command_toggle <= !command_toggle;
      end
      if (bit_count == LAST_EDGE && !command[7]) begin
        write_data <= {receive_shift, mosi};
        commit_toggle <= !commit_toggle;
      end
    end
  end

  // Load the status and read data once the answer has crossed back
  tcs_sync u_answer_sync (
    .clk  (spi_clk),
    .rst_n(hold_rst_n),
    .d    (answer_toggle),
    .q    (answer_synced)
  );

  assign answered = answer_synced == command_toggle;

  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      send_shift <= '0;
    end else if (bit_count == ANSWER_EDGE) begin
      send_shift <= answered ? {answer_ack, answer_running, answer_data} : '0;
    end else begin
      send_shift <= {send_shift[16:0], 1'b0};
    end
  end

  // Drive MISO from the answer after the turnaround's first six bits
  assign miso = (bit_count > ANSWER_EDGE) ? send_shift[17] : 1'b0;

endmodule
