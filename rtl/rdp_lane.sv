// ----------------------------------------------------------------------------
// rdp_lane.sv : byte-lane partition of the read data path
// ----------------------------------------------------------------------------

module rdp_lane #(
  parameter int FRAME_WINDOW = 28
) (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [377:0] phy_sym,
  input  logic         phy_vld,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic [44:0]  cfg_shift,
  input  logic [17:0]  cfg_group,
  input  logic [1:0]   cfg_vld_delay,
  input  logic         cfg_lane_en,
  input  logic [5:0]   cfg_offset,
  input  logic         cfg_update,
  input  logic         fifo_release,
  input  logic         fifo_rd_en,
  output logic [6:0]   fifo_level,
  output logic         fifo_underrun,
  output logic         fifo_overrun,
  output logic [263:0] rd_data,
  output logic [32:0]  rd_edc,
  output logic [8:0]   rd_illegal,
  output logic         rd_valid,
  output logic [3:0]   rd_tag,
  output logic         rd_crc_err,
  output logic         sts_lane_reset,
  output logic         sts_cfg_busy,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // chains are stitched after placement
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // bits of a symbol delay up to FRAME_WINDOW - 1, for windows of 14 to 28
  localparam int SHIFT_BITS = (FRAME_WINDOW > 16) ? 5 : 4;

  // ==========================================================================
  // Lane clock and reset status
  // ==========================================================================

  logic lclk;
  logic hold;
  logic status;
  logic reload;
  logic status_seen;

  rdp_clock_mux u_lane_clock_mux (
    .clk       (lane_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lclk)
  );

  // Lane reset input register
  // The reset reaches flops across the whole partition, so it is registered
  // once beside its pin, and the PHY keeps its full input budget on it.
  logic lane_rst_q_n;

  always_ff @(posedge lclk)
    lane_rst_q_n <= lane_rst_n;

  rdp_lane_reset u_reset (
    .lane_clk    (lclk),
    .lane_rst_n  (lane_rst_q_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hold_q      (hold),
    .status_q    (status),
    .reload_q    (reload),
    .status_seen (status_seen)
  );

  assign sts_lane_reset = status_seen;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [9*SHIFT_BITS-1:0] shift;
  logic [17:0]             group_back;
  logic [1:0]              valid_delay;
  logic                    lane_en;
  logic                    lane_enabled;
  logic                    run;

  rdp_lane_config #(
    .FRAME_WINDOW (FRAME_WINDOW),
    .SHIFT_BITS   (SHIFT_BITS)
  ) u_config (
    .core_clk       (core_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_shift      (cfg_shift),
    .cfg_group      (cfg_group),
    .cfg_vld_delay  (cfg_vld_delay),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_update     (cfg_update),
    .status_seen    (status_seen),
    .busy           (sts_cfg_busy),
    .core_lane_en_q (lane_enabled),
    .lane_clk       (lclk),
    .lane_rst_n     (lane_rst_q_n),
    .hold           (hold),
    .reload         (reload),
    .shift_q        (shift),
    .group_q        (group_back),
    .vld_delay_q    (valid_delay),
    .lane_en_q      (lane_en)
  );

  assign run = lane_en & ~hold;

  // ==========================================================================
  // Lane pipeline L1 to L3
  // ==========================================================================

  logic [296:0] word_data;
  logic [8:0]   word_illegal;
  logic         word_valid;

  rdp_lane_frame #(
    .FRAME_WINDOW (FRAME_WINDOW),
    .SHIFT_BITS   (SHIFT_BITS)
  ) u_frame (
    .lane_clk    (lclk),
    .scan_en     (scan_en),
    .run         (run),
    .hold        (hold),
    .phy_sym     (phy_sym),
    .phy_vld     (phy_vld),
    .shift       (shift),
    .group_back  (group_back),
    .valid_delay (valid_delay),
    .data_q      (word_data),
    .illegal_q   (word_illegal),
    .valid_q     (word_valid)
  );

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic [5:0]   write_address;
  logic [3:0]   tag;
  logic [6:0]   write_gray;
  logic         overrun;
  logic [5:0]   read_address;
  logic         read;
  logic         read_q;
  logic         read_stale;
  logic [6:0]   read_gray;
  logic         read_active;
  logic [319:0] write_entry;
  logic [319:0] write_mask;
  // verilator lint_off UNUSEDSIGNAL
  // masked columns 311 to 319 are never read
  logic [319:0] read_entry;
  // verilator lint_on UNUSEDSIGNAL

  rdp_fifo_write u_write (
    .lane_clk     (lclk),
    .hold         (hold),
    .status       (status),
    .write        (run),
    .read_gray    (read_gray),
    .read_active  (read_active),
    .address      (write_address),
    .tag_q        (tag),
    .write_gray_q (write_gray),
    .overrun_q    (overrun)
  );

  // entry layout, bits 311 to 319 not written
  assign write_entry = {9'd0, tag, word_valid, word_illegal, word_data};
  assign write_mask  = {9'd0, {311{1'b1}}};

  for (genvar m = 0; m < 5; m++) begin : g_sram
    rdp_sram_2clk_64x64 u_sram (
      .wclk  (lclk),
      .wen   (run),
      .waddr (write_address),
      .wdata (write_entry[64*m +: 64]),
      .wmask (write_mask[64*m +: 64]),
      .rclk  (core_clk),
      .ren   (read),
      .raddr (read_address),
      .rdata (read_entry[64*m +: 64])
    );
  end

  rdp_fifo_read u_read (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .status_seen   (status_seen),
    .lane_enabled  (lane_enabled),
    .cfg_offset    (cfg_offset),
    .fifo_release  (fifo_release),
    .fifo_rd_en    (fifo_rd_en),
    .write_gray    (write_gray),
    .overrun       (overrun),
    .address       (read_address),
    .read          (read),
    .read_q        (read_q),
    .read_stale_q  (read_stale),
    .read_gray_q   (read_gray),
    .read_active_q (read_active),
    .fifo_level    (fifo_level),
    .fifo_underrun (fifo_underrun),
    .fifo_overrun  (fifo_overrun)
  );

  // ==========================================================================
  // C1 output register
  // ==========================================================================

  rdp_read_stage u_output (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .read_q       (read_q),
    .read_stale_q (read_stale),
    .entry        (read_entry[310:0]),
    .rd_data      (rd_data),
    .rd_edc       (rd_edc),
    .rd_illegal   (rd_illegal),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_crc_err   (rd_crc_err)
  );

  assign scan_out = '0;

endmodule
