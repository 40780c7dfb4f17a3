// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock-gate cell model for netlist simulation
// -----------------------------------------------------------------------------

// The kit's Liberty gives this cell no function, so models generated from it
// leave the cell out. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
