// ----------------------------------------------------------------------------
// cfg_reset_short_hold.sv : rdp_lane_ctrl as frozen, cfg_rst_n not held
// ----------------------------------------------------------------------------

module rdp_lane_ctrl (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        csr_reset_n,
  input  logic        scan_en,

  // registers on csr_clk
  input  logic        lane_en,
  input  logic [5:0]  lane_offset,
  input  logic [1:0]  lane_vld_delay,
  input  logic [44:0] lane_shift,
  input  logic [17:0] lane_group,
  input  logic        cfg_toggle,

  // commands
  input  logic        clear_counters,
  input  logic        clear_overrun,
  input  logic        clear_underrun,

  // partition outputs
  input  logic        fifo_overrun,
  input  logic        fifo_underrun,
  input  logic        rd_valid,
  input  logic [8:0]  rd_illegal,
  input  logic        rd_crc_err,

  // partition inputs
  output logic        lane_core_rst_n,
  output logic        cfg_rst_n,
  output logic [44:0] cfg_shift,
  output logic [17:0] cfg_group,
  output logic [1:0]  cfg_vld_delay,
  output logic        cfg_lane_en,
  output logic [5:0]  cfg_offset,
  output logic        cfg_update,

  // status
  output logic        lane_en_change,
  output logic        overrun_sticky,
  output logic        underrun_sticky,
  output logic [31:0] illegal_count,
  output logic [31:0] crc_count
);

  logic        cfg_write;
  logic        enable_seen_q;
  logic        enable_change;
  logic        illegal_event_q;
  logic        crc_event_q;
  logic        counter_clear;

  // Resets of the partition and of this slice, registered next to the
  // partition so that they cross the strip in a full cycle
  always_ff @(posedge clk) begin
    lane_core_rst_n <= core_reset_n;
    cfg_rst_n       <= csr_reset_n;
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================
  rdp_toggle_pulse u_cfg_pulse (
    .clk    (clk),
    .rst_n  (cfg_rst_n),
    .drop   (1'b0),
    .toggle (cfg_toggle),
    .pulse  (cfg_write)
  );

  // The copy follows the registers one cycle behind, so it has settled
  // before the cfg_update pulse of the same write.
  always_ff @(posedge clk) begin
    cfg_shift     <= lane_shift;
    cfg_group     <= lane_group;
    cfg_vld_delay <= lane_vld_delay;
    cfg_offset    <= lane_offset;
  end

  // LANE_EN follows the register, and each change is one load
  assign enable_change = enable_seen_q ^ cfg_lane_en;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      enable_seen_q  <= 1'b0;
      cfg_lane_en    <= 1'b0;
      cfg_update     <= 1'b0;
      lane_en_change <= 1'b0;
    end else begin
      enable_seen_q  <= lane_en;
      cfg_lane_en    <= enable_seen_q;
      cfg_update     <= cfg_write | enable_change;
      lane_en_change <= enable_change;
    end
  end

  // ==========================================================================
  // Counters and sticky errors
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!lane_core_rst_n) begin
      illegal_event_q <= 1'b0;
      crc_event_q     <= 1'b0;
    end else begin
      illegal_event_q <= rd_valid & (|rd_illegal);
      crc_event_q     <= rd_valid & rd_crc_err;
    end
  end

  assign counter_clear = ~lane_core_rst_n | ~cfg_rst_n | clear_counters;

  rdp_sat_counter u_illegal_count (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (illegal_event_q),
    .count     (illegal_count)
  );

  rdp_sat_counter u_crc_count (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (crc_event_q),
    .count     (crc_count)
  );

  always_ff @(posedge clk) begin
    if (!lane_core_rst_n || !cfg_rst_n) begin
      overrun_sticky  <= 1'b0;
      underrun_sticky <= 1'b0;
    end else begin
      overrun_sticky  <= (overrun_sticky & ~clear_overrun) | fifo_overrun;
      underrun_sticky <= (underrun_sticky & ~clear_underrun) | fifo_underrun;
    end
  end

endmodule
