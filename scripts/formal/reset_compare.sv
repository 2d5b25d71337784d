// ----------------------------------------------------------------------------
// reset_compare.sv : lane reset block against release 1.2's
// ----------------------------------------------------------------------------

// Both blocks take the same resets, at one clock rate with a drifting phase.
// Every reset is held for six edges of its clock at power-up and is free
// afterwards, but the core reset is not asserted while the acknowledge is
// raised, unless ACK_RESETS is set (the self-test).
module reset_compare #(
  parameter bit ACK_RESETS = 1'b0
) (
  input logic lane_rst_n,
  input logic core_rst_n
);

  logic lane_clk;
  logic core_clk;

  clock_alternate u_clocks (
    .lane_clk (lane_clk),
    .core_clk (core_clk)
  );

  logic hold_1_2;
  logic status_1_2;
  logic reload_1_2;
  logic seen_1_2;
  logic hold;
  logic status;
  logic reload;
  logic seen;

  rdp_lane_reset_1_2 u_release_1_2 (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hold_q      (hold_1_2),
    .status_q    (status_1_2),
    .reload_q    (reload_1_2),
    .status_seen (seen_1_2)
  );

  rdp_lane_reset u_reset (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hold_q      (hold),
    .status_q    (status),
    .reload_q    (reload),
    .status_seen (seen)
  );

  // Power-up resets
  logic [2:0] lane_edges_q = '0;
  logic [2:0] core_edges_q = '0;
  logic       started;

  always_ff @(posedge lane_clk)
    if (lane_edges_q != 3'd7)
      lane_edges_q <= lane_edges_q + 3'd1;

  always_ff @(posedge core_clk)
    if (core_edges_q != 3'd7)
      core_edges_q <= core_edges_q + 3'd1;

  assign started = (lane_edges_q >= 3'd6) && (core_edges_q >= 3'd6);

  always_comb begin
    if (core_edges_q < 3'd6)
      assume (!core_rst_n);
    if (!started)
      assume (!lane_rst_n);
    if (!ACK_RESETS && u_release_1_2.ack_q)
      assume (core_rst_n);
  end

  // Outputs and acknowledge equal
  always_comb
    if (started) begin
      assert (hold == hold_1_2 && status == status_1_2 && reload == reload_1_2 && seen == seen_1_2);
      assert (u_reset.ack_q == u_release_1_2.ack_q);
    end

endmodule
