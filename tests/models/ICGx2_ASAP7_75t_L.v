// Simulation model of the kit's integrated clock gate

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // An unknown enable stays unknown here, unlike the Liberty function, so a gate whose enable
  // comes from an unreset flop spreads X into its block instead of holding an old value.
  always @(CLK or ENA or SE)
    if (CLK !== 1'b1)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
