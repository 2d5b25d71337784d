// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v : simulation model of the kit's clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_q;

  // Transparent while the clock is low, so the enable holds through the
  // high phase and the gated clock has no glitch
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_q = ENA | SE;

  assign GCLK = CLK & enable_q;

endmodule
