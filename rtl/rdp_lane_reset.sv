// ----------------------------------------------------------------------------
// rdp_lane_reset.sv : lane reset status and its acknowledge
// ----------------------------------------------------------------------------

module rdp_lane_reset (
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic hold_q,
  output logic status_q,
  output logic reload_q,
  output logic status_seen
);

  localparam int SETTLE = 4;

  logic              ack_q;
  logic              ack_seen;
  logic [SETTLE-1:0] settle_q;

  // Lane side
  // A reset that comes while the previous acknowledge is still high waits in
  // hold_q and raises the status once the acknowledge is low, so the core
  // side sees every rise and fall even when the resets follow closely.
  rdp_sync u_sync_ack (
    .clk (lane_clk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      hold_q   <= 1'b1;
      reload_q <= 1'b0;
      if (!ack_seen)
        status_q <= 1'b1;
    end else if (status_q && ack_seen) begin
      hold_q   <= 1'b0;
      status_q <= 1'b0;
      reload_q <= 1'b1;
    end else begin
      reload_q <= 1'b0;
      if (hold_q && !ack_seen)
        status_q <= 1'b1;
    end
  end

  // Core side
  rdp_sync u_sync_status (
    .clk (core_clk),
    .d   (status_q),
    .q   (status_seen)
  );

  // The core reset clears the acknowledge, which opens the loop through both
  // synchronizers when they start unknown at power-up. A reset that clears a
  // raised acknowledge also keeps it from rising again for SETTLE cycles,
  // until status_seen shows whether the lane has taken it. Without the wait a
  // short release acknowledges a status that the lane has already cleared,
  // and that stale acknowledge then clears the next status after one cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ack_q <= 1'b0;
    else
      ack_q <= status_seen & (ack_q | settle_q[SETTLE-1]);
  end

  // Ones shift in from any start, so the wait is known after SETTLE edges
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && ack_q)
      settle_q <= '0;
    else
      settle_q <= {settle_q[SETTLE-2:0], 1'b1};
  end

endmodule
