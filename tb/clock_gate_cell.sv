// Clock gate cell model

// The kit model drives its delayed inputs from its timing block, which Verilator ignores, so
// the builds of scripts/squarer_spacing.py take this model of sg13g2_slgcp_1 instead.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enable_latch;

  // Open the enable latch while the clock is low
  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
