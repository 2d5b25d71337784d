// ----------------------------------------------------------------------------
// clock_slow_lane.v : core clock at one rate, lane clock at it or slower
// ----------------------------------------------------------------------------

// Four steps make one core period. The lane clock's count advances at each
// step unless the free input holds it for a step, and after a held step at
// least GAP steps pass before the next one. The lane clock therefore runs
// at the core clock's rate or slower, down to GAP / (GAP + 1) of it, at any
// phase, and its rate may change from cycle to cycle.
module clock_slow_lane #(
  parameter integer GAP = 3
) (
  output wire lane_clk,
  output wire core_clk
);

  (* anyseq *) wire hold_free;

  reg [1:0] count;
  reg [1:0] lane_count;
  reg [3:0] since;

  initial count = 2'd0;
  initial lane_count = 2'd0;
  initial since = 4'd0;

  wire hold = hold_free && (since >= GAP);

  always @($global_clock) begin
    count <= count + 2'd1;
    if (!hold)
      lane_count <= lane_count + 2'd1;
    if (hold)
      since <= 4'd0;
    else if (since != 4'hf)
      since <= since + 4'd1;
  end

  assign core_clk = count[1];
  assign lane_clk = lane_count[1];

endmodule

// The lane clock at three quarters of the core clock's rate or faster
module clock_lane_3_of_4 (
  output wire lane_clk,
  output wire core_clk
);
  clock_slow_lane #(.GAP(3)) u_clocks (.lane_clk(lane_clk), .core_clk(core_clk));
endmodule

// The lane clock at two thirds of the core clock's rate or faster
module clock_lane_2_of_3 (
  output wire lane_clk,
  output wire core_clk
);
  clock_slow_lane #(.GAP(2)) u_clocks (.lane_clk(lane_clk), .core_clk(core_clk));
endmodule

// The lane clock at fifteen sixteenths of the core clock's rate or faster:
// a quarter period lost at most once in sixteen steps, as an asynchronous
// lane clock of the core clock's rate loses one now and then
module clock_lane_15_of_16 (
  output wire lane_clk,
  output wire core_clk
);
  clock_slow_lane #(.GAP(15)) u_clocks (.lane_clk(lane_clk), .core_clk(core_clk));
endmodule
