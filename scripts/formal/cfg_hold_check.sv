// ----------------------------------------------------------------------------
// cfg_hold_check.sv : run pattern and lane reset status under input rules
// ----------------------------------------------------------------------------

// rdp_lane with free inputs, the clocks of one of five models, and
// cfg_rst_n held low for LEAST_LOW core cycles or more whenever it falls.
// A nonzero UPDATE_SPACING also keeps cfg_update low in the first
// UPDATE_QUIET cycles after cfg_rst_n rises, and its pulses at least
// UPDATE_SPACING cycles apart, as a top gives them.
module cfg_hold_check #(
  parameter int START_EDGES    = 2,
  parameter int LEAST_LOW      = 8,
  parameter int UPDATE_QUIET   = 0,
  parameter int UPDATE_SPACING = 0,
  parameter bit LANE_RESETS    = 1'b1,
  parameter bit CORE_RESETS    = 1'b1,
  parameter int CLOCKS         = 0,
  parameter int PROPERTY       = 0
) (
  input logic         lane_rst_n,
  input logic [377:0] phy_sym,
  input logic         phy_vld,
  input logic         core_rst_n,
  input logic         cfg_rst_n,
  input logic [44:0]  cfg_shift,
  input logic [17:0]  cfg_group,
  input logic [1:0]   cfg_vld_delay,
  input logic         cfg_lane_en,
  input logic [5:0]   cfg_offset,
  input logic         cfg_update,
  input logic         fifo_release,
  input logic         fifo_rd_en
);

  logic lane_clk;
  logic core_clk;

  // Clocks of one rate: 0 with a phase that moves from cycle to cycle, 1 in
  // opposite phase as in lane_check.sv, 2 at a free but constant phase.
  // A lane clock at the core clock's rate or slower, at any phase: 3 down
  // to three quarters of the core clock's rate, 4 down to two thirds, 5
  // down to fifteen sixteenths.
  if (CLOCKS == 5) begin : g_lane_15_of_16
    clock_lane_15_of_16 u_clocks (
      .lane_clk (lane_clk),
      .core_clk (core_clk)
    );
  end else if (CLOCKS == 3) begin : g_lane_3_of_4
    clock_lane_3_of_4 u_clocks (
      .lane_clk (lane_clk),
      .core_clk (core_clk)
    );
  end else if (CLOCKS == 4) begin : g_lane_2_of_3
    clock_lane_2_of_3 u_clocks (
      .lane_clk (lane_clk),
      .core_clk (core_clk)
    );
  end else if (CLOCKS == 1) begin : g_opposite
    clock_pattern u_clocks (
      .lane_clk (lane_clk),
      .core_clk (core_clk)
    );
  end else if (CLOCKS == 2) begin : g_offset
    clock_offset u_clocks (
      .lane_clk (lane_clk),
      .core_clk (core_clk)
    );
  end else begin : g_drifting
    clock_alternate u_clocks (
      .lane_clk (lane_clk),
      .core_clk (core_clk)
    );
  end

  rdp_lane u_lane (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .phy_sym        (phy_sym),
    .phy_vld        (phy_vld),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_shift      (cfg_shift),
    .cfg_group      (cfg_group),
    .cfg_vld_delay  (cfg_vld_delay),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_offset     (cfg_offset),
    .cfg_update     (cfg_update),
    .fifo_release   (fifo_release),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_level     (),
    .fifo_underrun  (),
    .fifo_overrun   (),
    .rd_data        (),
    .rd_edc         (),
    .rd_illegal     (),
    .rd_valid       (),
    .rd_tag         (),
    .rd_crc_err     (),
    .sts_lane_reset (),
    .sts_cfg_busy   (),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ==========================================================================
  // Power-up resets
  // ==========================================================================

  // Every domain is reset for START_EDGES edges of its clock, the lane until
  // the core side is out of reset. Two, as in run_pattern_check.sv, leave
  // the reset and load handshakes in states that depend on the flops' start
  // values. Twelve flush them, so that a simulation from unknown flops
  // follows the trace. Afterwards the lane and core resets are free, unless
  // LANE_RESETS or CORE_RESETS is 0.
  localparam int EDGE_BITS = $clog2(START_EDGES + 2);

  logic [EDGE_BITS-1:0] lane_edges_q = '0;
  logic [EDGE_BITS-1:0] core_edges_q = '0;
  logic                 started;

  always_ff @(posedge lane_clk)
    if (lane_edges_q != '1)
      lane_edges_q <= lane_edges_q + 1'b1;

  always_ff @(posedge core_clk)
    if (core_edges_q != '1)
      core_edges_q <= core_edges_q + 1'b1;

  assign started = (lane_edges_q >= START_EDGES) && (core_edges_q >= START_EDGES);

  always_comb begin
    if (core_edges_q < START_EDGES)
      assume (!core_rst_n && !cfg_rst_n);
    if (!started)
      assume (!lane_rst_n);
    else if (!LANE_RESETS)
      assume (lane_rst_n);
    if (started && !CORE_RESETS)
      assume (core_rst_n);
  end

  // ==========================================================================
  // Configuration reset of LEAST_LOW core cycles or more
  // ==========================================================================

  logic [3:0] low_edges_q = '0;

  always_ff @(posedge core_clk)
    if (cfg_rst_n)
      low_edges_q <= '0;
    else if (low_edges_q < 4'(LEAST_LOW))
      low_edges_q <= low_edges_q + 4'd1;

  always_comb
    if (low_edges_q != 4'd0 && low_edges_q < 4'(LEAST_LOW))
      assume (!cfg_rst_n);

  // ==========================================================================
  // Spacing of cfg_update
  // ==========================================================================

  logic [3:0] since_rise_q = '0;
  logic [3:0] since_update_q = '0;

  always_ff @(posedge core_clk) begin
    if (!cfg_rst_n)
      since_rise_q <= '0;
    else if (since_rise_q != 4'd15)
      since_rise_q <= since_rise_q + 4'd1;
    if (cfg_update)
      since_update_q <= 4'd1;
    else if (since_update_q != 4'd0 && since_update_q != 4'd15)
      since_update_q <= since_update_q + 4'd1;
  end

  if (UPDATE_SPACING > 0) begin : g_top_updates
    always_comb
      if (started && ((since_rise_q < 4'(UPDATE_QUIET)) ||
                      (since_update_q != 4'd0 && since_update_q < 4'(UPDATE_SPACING))))
        assume (!cfg_update);
  end

  // ==========================================================================
  // Run pattern
  // ==========================================================================

  // A fall of run with hold low is followed by a second edge with run low,
  // the edge at which the pipeline's clock gate clears it (frame_check.sv,
  // WRITES_ONLY).
  logic run_1_q  = 1'b0;
  logic run_2_q  = 1'b0;
  logic hold_1_q = 1'b0;

  always_ff @(posedge lane_clk)
    if (started) begin
      run_1_q  <= u_lane.run;
      run_2_q  <= run_1_q;
      hold_1_q <= u_lane.hold;
    end

  if (PROPERTY == 0) begin : g_run_pattern
    always_comb
      if (started)
        assert (!(run_2_q && !run_1_q && !hold_1_q && u_lane.run));
  end

  // The lane must still be able to stop and start under the assumptions
  logic stopped_q = 1'b0;

  always_ff @(posedge lane_clk)
    if (started && run_2_q && !run_1_q && !hold_1_q)
      stopped_q <= 1'b1;

  always_comb
    cover (stopped_q && u_lane.run);

  // ==========================================================================
  // Lane reset status of two core cycles or more
  // ==========================================================================

  // PROPERTY 1 checks sts_lane_reset in place of the run pattern: once high
  // it stays high at the next core edge. The history starts high, so a
  // status that rose during the power-up resets is not judged.
  logic status_1_q = 1'b1;
  logic status_2_q = 1'b1;

  always_ff @(posedge core_clk)
    if (started) begin
      status_1_q <= u_lane.sts_lane_reset;
      status_2_q <= status_1_q;
    end

  if (PROPERTY == 1) begin : g_status_length
    always_comb
      if (started)
        assert (!(!status_2_q && status_1_q && !u_lane.sts_lane_reset));
  end

endmodule
