// ----------------------------------------------------------------------------
// clock_pattern.v : lane and core clocks of one rate, opposite phase
// ----------------------------------------------------------------------------

module clock_pattern (
  output reg lane_clk,
  output reg core_clk
);

  initial begin
    lane_clk = 1'b0;
    core_clk = 1'b1;
  end

  always @($global_clock) begin
    lane_clk <= !lane_clk;
    core_clk <= !core_clk;
  end

endmodule
