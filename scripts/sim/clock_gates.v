// ----------------------------------------------------------------------------
// clock_gates.v : simulation models of the kit's clock gates
// ----------------------------------------------------------------------------
// The RTL instantiates ICGx1 at RVT; the top's layout swaps its gates for
// ICGx4 at SLVT. Liberty gives neither a function, so both take this model.

`define RDP_CLOCK_GATE(NAME) \
module NAME ( \
  input  CLK, \
  input  ENA, \
  input  SE, \
  output GCLK \
); \
  reg enable_q; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_q = ENA | SE; \
  assign GCLK = CLK & enable_q; \
endmodule

// Transparent while the clock is low, so the enable holds through the high
// phase and the gated clock has no glitch
`RDP_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`RDP_CLOCK_GATE(ICGx4_ASAP7_75t_SL)

`undef RDP_CLOCK_GATE
