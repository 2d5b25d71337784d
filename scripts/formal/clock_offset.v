// ----------------------------------------------------------------------------
// clock_offset.v : lane and core clocks of one rate, any fixed phase
// ----------------------------------------------------------------------------

// Four steps make one period. The lane clock leads the core clock by a
// free but constant number of steps, so edges coincide or are a quarter,
// half or three quarters of a period apart.
module clock_offset (
  output wire lane_clk,
  output wire core_clk
);

  (* anyconst *) wire [1:0] offset;

  reg [1:0] count;

  initial count = 2'd0;

  always @($global_clock)
    count <= count + 2'd1;

  wire [1:0] lane_count = count + offset;

  assign core_clk = count[1];
  assign lane_clk = lane_count[1];

endmodule
