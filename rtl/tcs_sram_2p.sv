// History memory wrapper

module tcs_sram_2p (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [1:0]  write_halves,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data
);

  // Port A reads and port B writes the halves that its masks select, delay pins tied high
  // Each port is enabled by its MEN pin alone, with REN or WEN held high. Power analysis weighs
  // the view's states by the product of their pin duties, so an enable on two pins would be
  // counted at the square of its rate. Port B never reads, so its output is left open.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read_enable),
    .A_WEN      (1'b0),
    .A_REN      (1'b1),
    .A_ADDR     ({2'b00, read_address}),
    .A_DIN      (32'h0000_0000),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       (32'hFFFF_FFFF),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN (32'h0000_0000),
    .A_BIST_BM  (32'h0000_0000),
    .B_CLK      (clk),
    .B_MEN      (write_enable),
    .B_WEN      (1'b1),
    .B_REN      (1'b0),
    .B_ADDR     ({2'b00, write_address}),
    .B_DIN      (write_data),
    .B_DLY      (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM       ({{16{write_halves[1]}}, {16{write_halves[0]}}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN (32'h0000_0000),
    .B_BIST_BM  (32'h0000_0000)
  );

  // Check that the two ports never meet on one word
  assert property (@(posedge clk) !(read_enable === 1'b1 && write_enable === 1'b1 && read_address == write_address));

endmodule
