// Clock gate model

// The enable latch is open while CLK is low, and SCE forces it
// open, so that every gated branch shifts in test mode
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
