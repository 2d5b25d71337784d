// ----------------------------------------------------------------------------
// lane_check.sv : partition against its mutant, ports compared
// ----------------------------------------------------------------------------

// The inputs are narrowed to shorten the search for a difference: both
// clocks at one rate in opposite phase, symbols and pin settings at zero, no
// scan, and only cfg_rst_n free after power-up.
module lane_check (
  input logic       phy_vld,
  input logic       lane_rst_n,
  input logic       core_rst_n,
  input logic       cfg_rst_n,
  input logic [1:0] cfg_vld_delay,
  input logic       cfg_lane_en,
  input logic [5:0] cfg_offset,
  input logic       cfg_update,
  input logic       fifo_release,
  input logic       fifo_rd_en
);

  logic lane_clk;
  logic core_clk;

  clock_pattern u_clocks (
    .lane_clk (lane_clk),
    .core_clk (core_clk)
  );

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  typedef struct packed {
    logic [6:0]   fifo_level;
    logic         fifo_underrun;
    logic         fifo_overrun;
    logic [263:0] rd_data;
    logic [32:0]  rd_edc;
    logic [8:0]   rd_illegal;
    logic         rd_valid;
    logic [3:0]   rd_tag;
    logic         rd_crc_err;
    logic         sts_lane_reset;
    logic         sts_cfg_busy;
    logic [7:0]   scan_out;
  } ports_t;

  ports_t gold;
  ports_t mutant;

  rdp_lane u_gold (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .phy_sym        ('0),
    .phy_vld        (phy_vld),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_shift      ('0),
    .cfg_group      ('0),
    .cfg_vld_delay  (cfg_vld_delay),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_offset     (cfg_offset),
    .cfg_update     (cfg_update),
    .fifo_release   (fifo_release),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_level     (gold.fifo_level),
    .fifo_underrun  (gold.fifo_underrun),
    .fifo_overrun   (gold.fifo_overrun),
    .rd_data        (gold.rd_data),
    .rd_edc         (gold.rd_edc),
    .rd_illegal     (gold.rd_illegal),
    .rd_valid       (gold.rd_valid),
    .rd_tag         (gold.rd_tag),
    .rd_crc_err     (gold.rd_crc_err),
    .sts_lane_reset (gold.sts_lane_reset),
    .sts_cfg_busy   (gold.sts_cfg_busy),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (gold.scan_out)
  );

  rdp_lane u_mutant (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .phy_sym        ('0),
    .phy_vld        (phy_vld),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_shift      ('0),
    .cfg_group      ('0),
    .cfg_vld_delay  (cfg_vld_delay),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_offset     (cfg_offset),
    .cfg_update     (cfg_update),
    .fifo_release   (fifo_release),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_level     (mutant.fifo_level),
    .fifo_underrun  (mutant.fifo_underrun),
    .fifo_overrun   (mutant.fifo_overrun),
    .rd_data        (mutant.rd_data),
    .rd_edc         (mutant.rd_edc),
    .rd_illegal     (mutant.rd_illegal),
    .rd_valid       (mutant.rd_valid),
    .rd_tag         (mutant.rd_tag),
    .rd_crc_err     (mutant.rd_crc_err),
    .sts_lane_reset (mutant.sts_lane_reset),
    .sts_cfg_busy   (mutant.sts_cfg_busy),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (mutant.scan_out)
  );

  // ==========================================================================
  // Power-up resets
  // ==========================================================================

  // As in run_pattern_check.sv: every domain is reset for two edges of its
  // clock, the lane until the core side is out of reset. Afterwards only
  // cfg_rst_n is free.
  logic [1:0] lane_edges_q = '0;
  logic [1:0] core_edges_q = '0;
  logic       started;

  always_ff @(posedge lane_clk)
    if (lane_edges_q != 2'd3)
      lane_edges_q <= lane_edges_q + 2'd1;

  always_ff @(posedge core_clk)
    if (core_edges_q != 2'd3)
      core_edges_q <= core_edges_q + 2'd1;

  assign started = (lane_edges_q >= 2'd2) && (core_edges_q >= 2'd2);

  always_comb begin
    if (core_edges_q < 2'd2)
      assume (!core_rst_n && !cfg_rst_n);
    if (!started)
      assume (!lane_rst_n);
    else
      assume (lane_rst_n && core_rst_n);
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // rd_data, rd_edc, rd_illegal and rd_crc_err are meaningful only with
  // rd_valid (interface specification, section 2)
  ports_t gold_seen;
  ports_t mutant_seen;

  always_comb begin
    gold_seen   = gold;
    mutant_seen = mutant;
    if (!gold.rd_valid) begin
      {gold_seen.rd_data, gold_seen.rd_edc, gold_seen.rd_illegal, gold_seen.rd_crc_err}         = '0;
      {mutant_seen.rd_data, mutant_seen.rd_edc, mutant_seen.rd_illegal, mutant_seen.rd_crc_err} = '0;
    end
  end

  always_comb
    if (started)
      assert (gold_seen == mutant_seen);

endmodule
