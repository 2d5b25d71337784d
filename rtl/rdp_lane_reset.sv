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

  logic ack_q;
  logic ack_seen;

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
  // synchronizers when they start unknown at power-up.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ack_q <= 1'b0;
    else
      ack_q <= status_seen;
  end

endmodule
