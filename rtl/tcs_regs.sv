// Control and status registers

module tcs_regs
  import tcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [7:0]  spi_command,
  input  logic        spi_command_toggle,
  input  logic [15:0] spi_write_data,
  input  logic        spi_commit_toggle,
  output logic        answer_toggle,
  output logic        answer_ack,
  output logic        answer_running,
  output logic [15:0] answer_data,
  output logic        run,
  output logic        process_enable,
  output logic [3:0]  port_reset,
  output logic [1:0]  ref_port,
  output logic        history_reset,
  output logic        restart,
  output logic        memory_clear,
  input  logic        clearing,
  output logic        mem_request,
  output logic        mem_write,
  output logic [2:0]  mem_select,
  output logic [5:0]  mem_word,
  output logic [63:0] mem_write_data,
  input  logic        mem_done,
  input  logic [63:0] mem_read_data,
  input  logic [3:0]  locked,
  input  logic [3:0]  counted,
  input  logic        drop_pulse,
  input  logic        marker_pulse,
  input  logic        word_sent,
  input  logic        word_flagged
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_CONFIG = 7'h03;
  localparam logic [6:0] ADDRESS_MEM_ADDR = 7'h04;
  localparam logic [6:0] ADDRESS_MEM_DATA0 = 7'h05;
  localparam logic [6:0] ADDRESS_MEM_DATA1 = 7'h06;
  localparam logic [6:0] ADDRESS_MEM_DATA2 = 7'h07;
  localparam logic [6:0] ADDRESS_MEM_DATA3 = 7'h08;
  localparam logic [6:0] ADDRESS_MEM_CMD = 7'h09;
  localparam logic [6:0] ADDRESS_DROP_COUNT = 7'h0A;
  localparam logic [6:0] ADDRESS_MARKER_COUNT = 7'h0B;
  localparam logic [6:0] ADDRESS_REFUSED_COUNT = 7'h0C;
  localparam logic [6:0] ADDRESS_WORD_COUNT = 7'h0D;
  localparam logic [6:0] ADDRESS_FLAGGED_COUNT = 7'h0E;

  localparam logic [15:0] CHIP_ID = 16'h7C51;
  localparam logic [15:0] MEM_CMD_WRITE = 16'd1;
  localparam logic [15:0] MEM_CMD_READ = 16'd2;
  localparam logic [15:0] MEM_CMD_CLEAR = 16'd3;
  localparam logic [2:0]  MEMORY_NONE = 3'd7;

  // Event counters in the order drop, marker, refused, word and flagged, of which only the word
  // count wraps.
  localparam int EVENTS = 5;
  localparam logic [EVENTS-1:0] EVENT_WRAPS = 5'b01000;

  logic        command_synced;
  logic        command_seen;
  logic        new_command;
  logic        commit_synced;
  logic        commit_seen;
  logic        new_commit;
  logic        command_read;
  logic [6:0]  command_address;
  logic        refuse;
  logic [15:0] read_value;
  logic        write_pending;
  logic [6:0]  write_address;
  logic        commit;
  logic        start;
  logic        starting;
  logic        power_up;
  logic        clear_seen;
  logic        ready;
  logic        mem_reading;
  logic        memory_command;
  logic [15:0] answer_next;
  logic        staging_read;
  logic [63:0] staging;
  logic [15:0] drop_count;
  logic [15:0] marker_count;
  logic [15:0] refused_count;
  logic [15:0] word_count;
  logic [15:0] flagged_count;
  logic        refused_pulse;
  logic [EVENTS-1:0] event_pulse;
  logic [15:0] event_count [EVENTS];

  // Count up by one, with the two halves added apart to keep the carry short
  function automatic logic [15:0] count_up(logic [15:0] count);
    logic [7:0] low;
    logic [7:0] high;
    low = count[7:0] + 8'd1;
    high = (count[7:0] == 8'hFF) ? count[15:8] + 8'd1 : count[15:8];
    return {high, low};
  endfunction

  // Take the command and the commit of a write into clk
  tcs_sync u_command_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_command_toggle),
    .q    (command_synced)
  );

  tcs_sync u_commit_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_commit_toggle),
    .q    (commit_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      commit_seen <= 1'b0;
    end else begin
      command_seen <= command_synced;
      commit_seen <= commit_synced;
    end
  end

  assign new_command = command_synced != command_seen;
  assign new_commit = commit_synced != commit_seen;

  // Decide on the request
  assign command_read = spi_command[7];
  assign command_address = spi_command[6:0];
  assign refuse = !ready || clearing || (run && !command_read && command_address != ADDRESS_CONTROL);

  always_comb begin
    case (command_address)
      ADDRESS_ID: read_value = CHIP_ID;
      ADDRESS_CONTROL: read_value = {8'd0, port_reset, 3'd0, run};
      ADDRESS_STATUS: read_value = {4'd0, counted, locked, 1'b0, ready, clearing, run};
      ADDRESS_CONFIG: read_value = {14'd0, ref_port};
      ADDRESS_MEM_ADDR: read_value = {5'd0, mem_select, 2'd0, mem_word};
      ADDRESS_MEM_DATA0: read_value = staging[15:0];
      ADDRESS_MEM_DATA1: read_value = staging[31:16];
      ADDRESS_MEM_DATA2: read_value = staging[47:32];
      ADDRESS_MEM_DATA3: read_value = staging[63:48];
      ADDRESS_DROP_COUNT: read_value = drop_count;
      ADDRESS_MARKER_COUNT: read_value = marker_count;
      ADDRESS_REFUSED_COUNT: read_value = refused_count;
      ADDRESS_WORD_COUNT: read_value = word_count;
      ADDRESS_FLAGGED_COUNT: read_value = flagged_count;
      default: read_value = '0;
    endcase
  end

  // Answer every command, held until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
      answer_ack <= 1'b0;
      answer_running <= 1'b0;
    end else if (new_command) begin
      answer_toggle <= command_synced;
      answer_ack <= !refuse;
      answer_running <= run;
    end
  end

  // Clock the answer's data only for a new command
  assign answer_next = command_read && !refuse ? read_value : '0;

  for (genvar low = 0; low < 16; low += GATE_PINS) begin : g_answer_data
    logic data_clock;

    tcs_clock_gate u_gate (
      .clk        (clk),
      .enable     (new_command),
      .test_enable(test_enable),
      .gated_clk  (data_clock)
    );

    always_ff @(posedge data_clock or negedge rst_n) begin
      if (!rst_n) begin
        answer_data[low +: GATE_PINS] <= '0;
      end else begin
        answer_data[low +: GATE_PINS] <= answer_next[low +: GATE_PINS];
      end
    end
  end

  // Hold an accepted write until its last bit arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
    end else if (new_command) begin
      write_pending <= !refuse && !command_read;
      write_address <= command_address;
    end else if (new_commit) begin
      write_pending <= 1'b0;
    end
  end

  assign commit = new_commit && write_pending;
  assign start = commit && write_address == ADDRESS_CONTROL && spi_write_data[0] && !run;
  assign history_reset = restart;
  assign memory_command = commit && write_address == ADDRESS_MEM_CMD;

  // Write the control and configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      port_reset <= '0;
      ref_port <= '0;
      mem_select <= '0;
      mem_word <= '0;
    end else if (commit) begin
      case (write_address)
        ADDRESS_CONTROL: begin
          run <= spi_write_data[0];
          port_reset <= spi_write_data[7:4];
        end
        ADDRESS_CONFIG: begin
          ref_port <= spi_write_data[1:0];
        end
        ADDRESS_MEM_ADDR: begin
          mem_select <= spi_write_data[10:8];
          mem_word <= spi_write_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Start processing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      starting <= 1'b0;
      process_enable <= 1'b0;
    end else begin
      restart <= start;
      if (start) begin
        starting <= 1'b1;
      end else if (clearing) begin
        starting <= 1'b0;
      end
      process_enable <= run && !starting && !clearing;
    end
  end

  // Clear every memory after reset, and become ready when that clear ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_up <= 1'b1;
      memory_clear <= 1'b0;
      clear_seen <= 1'b0;
      ready <= 1'b0;
    end else begin
      power_up <= 1'b0;
      memory_clear <= power_up || (memory_command && spi_write_data == MEM_CMD_CLEAR);
      if (clearing) begin
        clear_seen <= 1'b1;
      end
      if (clear_seen && !clearing) begin
        ready <= 1'b1;
      end
    end
  end

  // Reach a memory word through the staging word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_request <= 1'b0;
      mem_write <= 1'b0;
      mem_reading <= 1'b0;
    end else begin
      mem_request <= 1'b0;
      if (memory_command && mem_select != MEMORY_NONE) begin
        if (spi_write_data == MEM_CMD_WRITE) begin
          mem_request <= 1'b1;
          mem_write <= 1'b1;
        end else if (spi_write_data == MEM_CMD_READ) begin
          mem_request <= 1'b1;
          mem_write <= 1'b0;
          mem_reading <= 1'b1;
        end
      end
      if (mem_done) begin
        mem_reading <= 1'b0;
      end
    end
  end

  // Clock each quarter of the staging word only for a read's data or a write to it
  assign staging_read = mem_done && mem_reading;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_staging
    logic        quarter_load;
    logic [15:0] quarter_next;

    assign quarter_load = staging_read || (commit && write_address == ADDRESS_MEM_DATA0 + 7'(quarter));
    assign quarter_next = staging_read ? mem_read_data[16*quarter +: 16] : spi_write_data;

    for (genvar low = 0; low < 16; low += GATE_PINS) begin : g_slice
      logic staging_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (quarter_load),
        .test_enable(test_enable),
        .gated_clk  (staging_clock)
      );

      always_ff @(posedge staging_clock or negedge rst_n) begin
        if (!rst_n) begin
          staging[16*quarter + low +: GATE_PINS] <= '0;
        end else begin
          staging[16*quarter + low +: GATE_PINS] <= quarter_next[low +: GATE_PINS];
        end
      end
    end
  end

  assign mem_write_data = staging;

  // Count events, cleared when processing starts
  // The clear is the registered start, which no event meets, since the pipeline is empty while
  // halted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_pulse <= 1'b0;
    end else begin
      refused_pulse <= new_command && refuse;
    end
  end

  assign event_pulse = {word_flagged, word_sent, refused_pulse, marker_pulse, drop_pulse};

  // Clock each count only when it is cleared or counts
  // The gate's enable is the whole load condition, saturation included. A hold path left in the
  // data would let synthesis map these flops with or without an enable of their own from one run
  // to the next, which the ECO's netlist comparison cannot follow.
  for (genvar index = 0; index < EVENTS; index++) begin : g_event
    logic        count_enable;
    logic [15:0] count_next;

    assign count_enable = restart || (event_pulse[index] && (EVENT_WRAPS[index] || event_count[index] != '1));
    assign count_next = restart ? '0 : count_up(event_count[index]);

    for (genvar low = 0; low < 16; low += GATE_PINS) begin : g_slice
      logic count_clock;

      tcs_clock_gate u_gate (
        .clk        (clk),
        .enable     (count_enable),
        .test_enable(test_enable),
        .gated_clk  (count_clock)
      );

      always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
          event_count[index][low +: GATE_PINS] <= '0;
        end else begin
          event_count[index][low +: GATE_PINS] <= count_next[low +: GATE_PINS];
        end
      end
    end
  end

  assign drop_count = event_count[0];
  assign marker_count = event_count[1];
  assign refused_count = event_count[2];
  assign word_count = event_count[3];
  assign flagged_count = event_count[4];

endmodule
