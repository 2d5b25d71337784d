// ----------------------------------------------------------------------------
// run_pattern_check.sv : lane run low for a single edge
// ----------------------------------------------------------------------------

module run_pattern_check (
  input logic lane_clk,
  input logic core_clk,
  input logic lane_rst_n,
  input logic core_rst_n,
  input logic cfg_rst_n,
  input logic test_mode,
  input logic run,
  input logic hold
);

  // ==========================================================================
  // Power-up resets
  // ==========================================================================

  // The synchronizers and copies start unknown, so every domain is reset for
  // two edges of its clock, the lane until the core side is out of reset.
  // Afterwards every reset is free.
  logic [1:0] lane_edges_q = '0;
  logic [1:0] core_edges_q = '0;

  always_ff @(posedge lane_clk)
    if (lane_edges_q != 2'd3)
      lane_edges_q <= lane_edges_q + 2'd1;

  always_ff @(posedge core_clk)
    if (core_edges_q != 2'd3)
      core_edges_q <= core_edges_q + 2'd1;

  always_comb begin
    assume (!test_mode);
    if (core_edges_q < 2'd2)
      assume (!core_rst_n && !cfg_rst_n);
    if (core_edges_q < 2'd2 || lane_edges_q < 2'd2)
      assume (!lane_rst_n);
  end

  // ==========================================================================
  // Run pattern
  // ==========================================================================

  // A fall of run with hold low should be followed by a second edge with
  // run low, the edge that clears the pipeline when the gate has missed the
  // first.
  logic run_1_q  = 1'b0;
  logic run_2_q  = 1'b0;
  logic hold_1_q = 1'b0;

  always_ff @(posedge lane_clk)
    if (lane_edges_q >= 2'd2) begin
      run_1_q  <= run;
      run_2_q  <= run_1_q;
      hold_1_q <= hold;
    end

  always_comb
    assert (!(run_2_q && !run_1_q && !hold_1_q && run));

endmodule

bind rdp_lane run_pattern_check u_run_pattern_check (
  .lane_clk   (lane_clk),
  .core_clk   (core_clk),
  .lane_rst_n (lane_rst_n),
  .core_rst_n (core_rst_n),
  .cfg_rst_n  (cfg_rst_n),
  .test_mode  (test_mode),
  .run        (run),
  .hold       (hold)
);
