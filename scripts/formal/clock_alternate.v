// ----------------------------------------------------------------------------
// clock_alternate.v : lane and core clocks of one rate, drifting phase
// ----------------------------------------------------------------------------

// The clock pair steps through 00, 10, 11 and 01 (lane, core), moving one
// or two states at each step as the free input chooses. Rising edges of the
// two clocks therefore alternate or coincide, and their phase drifts freely
// while their rates stay the same.
module clock_alternate (
  output wire lane_clk,
  output wire core_clk
);

  (* anyseq *) wire skip;

  reg [1:0] phase;

  initial phase = 2'd0;

  always @($global_clock)
    phase <= phase + (skip ? 2'd2 : 2'd1);

  assign lane_clk = (phase == 2'd1) || (phase == 2'd2);
  assign core_clk = phase[1];

endmodule
