// ----------------------------------------------------------------------------
// vostok_rdp.sv : read data path top with eight byte lanes
// ----------------------------------------------------------------------------

module vostok_rdp (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          csr_clk,
  input  logic          csr_rst_n,
  input  logic [7:0]    lane_clk,
  input  logic [7:0]    lane_rst_n,
  input  logic [377:0]  phy_sym_0,
  input  logic [377:0]  phy_sym_1,
  input  logic [377:0]  phy_sym_2,
  input  logic [377:0]  phy_sym_3,
  input  logic [377:0]  phy_sym_4,
  input  logic [377:0]  phy_sym_5,
  input  logic [377:0]  phy_sym_6,
  input  logic [377:0]  phy_sym_7,
  input  logic [7:0]    phy_vld,
  output logic [1055:0] mc_rdata_0,
  output logic [1055:0] mc_rdata_1,
  output logic          mc_rvalid_0,
  output logic          mc_rvalid_1,
  output logic [3:0]    mc_rcrc_err_0,
  output logic [3:0]    mc_rcrc_err_1,
  input  logic [15:0]   axi_awaddr,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  output logic [1:0]    axi_bresp,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  input  logic [15:0]   axi_araddr,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // chains 64 to 79 are stitched after placement
  input  logic [79:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [79:0]   scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic core_root_clk;
  logic csr_root_clk;

  rdp_root_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root_clk)
  );

  rdp_root_mux u_csr_clock_mux (
    .clk       (csr_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (csr_root_clk)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================
  // register file
  logic                csr_reset_n_q;
  logic [7:0]          lane_en;
  logic [1:0][32:0]    train_pattern;
  logic [1:0][19:0]    train_length;
  logic [1:0][7:0]     train_entry;
  logic                cmd_toggle;
  logic                sticky_toggle;
  logic [1:0]          ref_toggle;
  // verilator lint_off UNUSEDSIGNAL
  // no register takes bit 30
  logic [31:0]         write_data;
  logic [31:0]         write_mask;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]          lane_write;
  logic [1:0]          lane_write_index;
  logic                read_lane;
  logic [7:0][31:0]    lane_word;
  // Synthesis would rebuild the OR of the lane read words as a tree that
  // gathers the bytes' words in one place, so each node is kept
  (* keep *)
  logic [3:0][31:0]    lane_pair;
  (* keep *)
  logic [1:0][31:0]    lane_half;
  (* keep *)
  logic [31:0]         lane_read;
  logic [11:2]         read_address;
  logic [1:0]          capture_request;
  logic [1:0]          capture_ack;
  logic [1:0][31:0]    capture_data;
  logic                core_reset_n;
  logic                core_reset_seen;
  logic                core_reset_status;
  logic                cfg_reset_n;
  logic [24:0]         status;
  logic [19:0]         sticky;
  logic [1:0][31:0]    align_ref;
  logic [1:0][31:0]    word_count;

  // commands
  logic [1:0]          release_cmd;
  logic [1:0]          save_cmd;
  logic [1:0]          clear_cmd;
  logic [1:0]          train_start;
  logic [7:0]          slip_cmd;
  logic                clear_counters;
  logic [19:0]         sticky_clear;
  logic [1:0]          ref_write;

  // partitions
  logic [7:0]          lane_core_rst_n;
  logic [7:0]          cfg_rst_n;
  logic [7:0][44:0]    cfg_shift;
  logic [7:0][17:0]    cfg_group;
  logic [7:0][1:0]     cfg_vld_delay;
  logic [7:0]          cfg_lane_en;
  logic [7:0][5:0]     cfg_offset;
  logic [7:0]          cfg_update;
  logic [7:0]          fifo_release;
  logic [7:0]          fifo_rd_en;
  logic [7:0][6:0]     fifo_level;
  logic [7:0]          fifo_underrun;
  logic [7:0]          fifo_overrun;
  logic [7:0][263:0]   rd_data;
  logic [7:0][32:0]    rd_edc;
  logic [7:0][8:0]     rd_illegal;
  logic [7:0]          rd_valid;
  logic [7:0][3:0]     rd_tag;
  logic [7:0]          rd_crc_err;
  logic [7:0]          sts_lane_reset;
  logic [7:0]          sts_cfg_busy;

  // byte registers and counters
  logic [7:0][5:0]     lane_offset;
  logic [7:0][1:0]     lane_vld_delay;
  logic [7:0][44:0]    lane_shift;
  logic [7:0][17:0]    lane_group;
  logic [7:0]          lane_cfg_toggle;
  logic [7:0][31:0]    illegal_count;
  logic [7:0][31:0]    crc_count;

  // byte and device state
  logic [7:0]          lane_en_change;
  logic [7:0]          overrun_sticky;
  logic [7:0]          underrun_sticky;
  logic [7:0][26:0]    slice_errors;
  logic [1:0]          deliver;
  logic [1:0]          force_error;
  logic [1:0]          released;
  logic [1:0]          report_overrun;
  logic [7:0]          overrun_report;
  logic [1:0]          aligned;
  logic [1:0]          ref_valid;
  logic [1:0]          align_error;
  logic [1:0]          release_error;
  logic [1:0]          running;
  logic [1:0][32:0]    pattern;
  logic [1:0]          step_clear;
  logic [1:0]          step_active;

  // ==========================================================================
  // Register file
  // ==========================================================================
  assign status = {core_reset_status, sts_cfg_busy, sts_lane_reset, running, ref_valid, aligned, released};
  assign sticky = {release_error, align_error, underrun_sticky, overrun_sticky};

  rdp_csr u_csr (
    .csr_clk          (csr_root_clk),
    .csr_rst_n        (csr_rst_n),
    .scan_en          (scan_en),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .csr_reset_n_q    (csr_reset_n_q),
    .lane_en          (lane_en),
    .train_pattern    (train_pattern),
    .train_length     (train_length),
    .train_entry      (train_entry),
    .cmd_toggle       (cmd_toggle),
    .sticky_toggle    (sticky_toggle),
    .ref_toggle       (ref_toggle),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .lane_write       (lane_write),
    .lane_write_index (lane_write_index),
    .read_lane        (read_lane),
    .lane_read_data   (lane_read),
    .read_address     (read_address),
    .capture_request  (capture_request),
    .capture_ack      (capture_ack),
    .capture_data     (capture_data),
    .core_reset_seen  (core_reset_seen),
    .status           (status),
    .sticky           (sticky),
    .align_ref        (align_ref),
    .word_count       (word_count)
  );

  rdp_cmd_pulse u_cmd (
    .clk               (core_root_clk),
    .core_rst_n        (core_rst_n),
    .csr_reset_n       (csr_reset_n_q),
    .cmd_toggle        (cmd_toggle),
    .sticky_toggle     (sticky_toggle),
    .ref_toggle        (ref_toggle),
    .write_data        (write_data[19:0]),
    .write_mask        (write_mask[19:0]),
    .release_cmd       (release_cmd),
    .save_cmd          (save_cmd),
    .clear_cmd         (clear_cmd),
    .train_start       (train_start),
    .slip_cmd          (slip_cmd),
    .clear_counters    (clear_counters),
    .sticky_clear      (sticky_clear),
    .ref_write         (ref_write),
    .core_reset_n      (core_reset_n),
    .core_reset_status (core_reset_status),
    .core_reset_seen   (core_reset_seen),
    .cfg_reset_n       (cfg_reset_n)
  );

  // ==========================================================================
  // Byte lanes
  // ==========================================================================
  rdp_lane u_lane0 (
    .lane_clk       (lane_clk[0]),
    .lane_rst_n     (lane_rst_n[0]),
    .phy_sym        (phy_sym_0),
    .phy_vld        (phy_vld[0]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[0]),
    .cfg_rst_n      (cfg_rst_n[0]),
    .cfg_shift      (cfg_shift[0]),
    .cfg_group      (cfg_group[0]),
    .cfg_vld_delay  (cfg_vld_delay[0]),
    .cfg_lane_en    (cfg_lane_en[0]),
    .cfg_offset     (cfg_offset[0]),
    .cfg_update     (cfg_update[0]),
    .fifo_release   (fifo_release[0]),
    .fifo_rd_en     (fifo_rd_en[0]),
    .fifo_level     (fifo_level[0]),
    .fifo_underrun  (fifo_underrun[0]),
    .fifo_overrun   (fifo_overrun[0]),
    .rd_data        (rd_data[0]),
    .rd_edc         (rd_edc[0]),
    .rd_illegal     (rd_illegal[0]),
    .rd_valid       (rd_valid[0]),
    .rd_tag         (rd_tag[0]),
    .rd_crc_err     (rd_crc_err[0]),
    .sts_lane_reset (sts_lane_reset[0]),
    .sts_cfg_busy   (sts_cfg_busy[0]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  rdp_lane u_lane1 (
    .lane_clk       (lane_clk[1]),
    .lane_rst_n     (lane_rst_n[1]),
    .phy_sym        (phy_sym_1),
    .phy_vld        (phy_vld[1]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[1]),
    .cfg_rst_n      (cfg_rst_n[1]),
    .cfg_shift      (cfg_shift[1]),
    .cfg_group      (cfg_group[1]),
    .cfg_vld_delay  (cfg_vld_delay[1]),
    .cfg_lane_en    (cfg_lane_en[1]),
    .cfg_offset     (cfg_offset[1]),
    .cfg_update     (cfg_update[1]),
    .fifo_release   (fifo_release[1]),
    .fifo_rd_en     (fifo_rd_en[1]),
    .fifo_level     (fifo_level[1]),
    .fifo_underrun  (fifo_underrun[1]),
    .fifo_overrun   (fifo_overrun[1]),
    .rd_data        (rd_data[1]),
    .rd_edc         (rd_edc[1]),
    .rd_illegal     (rd_illegal[1]),
    .rd_valid       (rd_valid[1]),
    .rd_tag         (rd_tag[1]),
    .rd_crc_err     (rd_crc_err[1]),
    .sts_lane_reset (sts_lane_reset[1]),
    .sts_cfg_busy   (sts_cfg_busy[1]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  rdp_lane u_lane2 (
    .lane_clk       (lane_clk[2]),
    .lane_rst_n     (lane_rst_n[2]),
    .phy_sym        (phy_sym_2),
    .phy_vld        (phy_vld[2]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[2]),
    .cfg_rst_n      (cfg_rst_n[2]),
    .cfg_shift      (cfg_shift[2]),
    .cfg_group      (cfg_group[2]),
    .cfg_vld_delay  (cfg_vld_delay[2]),
    .cfg_lane_en    (cfg_lane_en[2]),
    .cfg_offset     (cfg_offset[2]),
    .cfg_update     (cfg_update[2]),
    .fifo_release   (fifo_release[2]),
    .fifo_rd_en     (fifo_rd_en[2]),
    .fifo_level     (fifo_level[2]),
    .fifo_underrun  (fifo_underrun[2]),
    .fifo_overrun   (fifo_overrun[2]),
    .rd_data        (rd_data[2]),
    .rd_edc         (rd_edc[2]),
    .rd_illegal     (rd_illegal[2]),
    .rd_valid       (rd_valid[2]),
    .rd_tag         (rd_tag[2]),
    .rd_crc_err     (rd_crc_err[2]),
    .sts_lane_reset (sts_lane_reset[2]),
    .sts_cfg_busy   (sts_cfg_busy[2]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  rdp_lane u_lane3 (
    .lane_clk       (lane_clk[3]),
    .lane_rst_n     (lane_rst_n[3]),
    .phy_sym        (phy_sym_3),
    .phy_vld        (phy_vld[3]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[3]),
    .cfg_rst_n      (cfg_rst_n[3]),
    .cfg_shift      (cfg_shift[3]),
    .cfg_group      (cfg_group[3]),
    .cfg_vld_delay  (cfg_vld_delay[3]),
    .cfg_lane_en    (cfg_lane_en[3]),
    .cfg_offset     (cfg_offset[3]),
    .cfg_update     (cfg_update[3]),
    .fifo_release   (fifo_release[3]),
    .fifo_rd_en     (fifo_rd_en[3]),
    .fifo_level     (fifo_level[3]),
    .fifo_underrun  (fifo_underrun[3]),
    .fifo_overrun   (fifo_overrun[3]),
    .rd_data        (rd_data[3]),
    .rd_edc         (rd_edc[3]),
    .rd_illegal     (rd_illegal[3]),
    .rd_valid       (rd_valid[3]),
    .rd_tag         (rd_tag[3]),
    .rd_crc_err     (rd_crc_err[3]),
    .sts_lane_reset (sts_lane_reset[3]),
    .sts_cfg_busy   (sts_cfg_busy[3]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  rdp_lane u_lane4 (
    .lane_clk       (lane_clk[4]),
    .lane_rst_n     (lane_rst_n[4]),
    .phy_sym        (phy_sym_4),
    .phy_vld        (phy_vld[4]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[4]),
    .cfg_rst_n      (cfg_rst_n[4]),
    .cfg_shift      (cfg_shift[4]),
    .cfg_group      (cfg_group[4]),
    .cfg_vld_delay  (cfg_vld_delay[4]),
    .cfg_lane_en    (cfg_lane_en[4]),
    .cfg_offset     (cfg_offset[4]),
    .cfg_update     (cfg_update[4]),
    .fifo_release   (fifo_release[4]),
    .fifo_rd_en     (fifo_rd_en[4]),
    .fifo_level     (fifo_level[4]),
    .fifo_underrun  (fifo_underrun[4]),
    .fifo_overrun   (fifo_overrun[4]),
    .rd_data        (rd_data[4]),
    .rd_edc         (rd_edc[4]),
    .rd_illegal     (rd_illegal[4]),
    .rd_valid       (rd_valid[4]),
    .rd_tag         (rd_tag[4]),
    .rd_crc_err     (rd_crc_err[4]),
    .sts_lane_reset (sts_lane_reset[4]),
    .sts_cfg_busy   (sts_cfg_busy[4]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  rdp_lane u_lane5 (
    .lane_clk       (lane_clk[5]),
    .lane_rst_n     (lane_rst_n[5]),
    .phy_sym        (phy_sym_5),
    .phy_vld        (phy_vld[5]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[5]),
    .cfg_rst_n      (cfg_rst_n[5]),
    .cfg_shift      (cfg_shift[5]),
    .cfg_group      (cfg_group[5]),
    .cfg_vld_delay  (cfg_vld_delay[5]),
    .cfg_lane_en    (cfg_lane_en[5]),
    .cfg_offset     (cfg_offset[5]),
    .cfg_update     (cfg_update[5]),
    .fifo_release   (fifo_release[5]),
    .fifo_rd_en     (fifo_rd_en[5]),
    .fifo_level     (fifo_level[5]),
    .fifo_underrun  (fifo_underrun[5]),
    .fifo_overrun   (fifo_overrun[5]),
    .rd_data        (rd_data[5]),
    .rd_edc         (rd_edc[5]),
    .rd_illegal     (rd_illegal[5]),
    .rd_valid       (rd_valid[5]),
    .rd_tag         (rd_tag[5]),
    .rd_crc_err     (rd_crc_err[5]),
    .sts_lane_reset (sts_lane_reset[5]),
    .sts_cfg_busy   (sts_cfg_busy[5]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40])
  );

  rdp_lane u_lane6 (
    .lane_clk       (lane_clk[6]),
    .lane_rst_n     (lane_rst_n[6]),
    .phy_sym        (phy_sym_6),
    .phy_vld        (phy_vld[6]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[6]),
    .cfg_rst_n      (cfg_rst_n[6]),
    .cfg_shift      (cfg_shift[6]),
    .cfg_group      (cfg_group[6]),
    .cfg_vld_delay  (cfg_vld_delay[6]),
    .cfg_lane_en    (cfg_lane_en[6]),
    .cfg_offset     (cfg_offset[6]),
    .cfg_update     (cfg_update[6]),
    .fifo_release   (fifo_release[6]),
    .fifo_rd_en     (fifo_rd_en[6]),
    .fifo_level     (fifo_level[6]),
    .fifo_underrun  (fifo_underrun[6]),
    .fifo_overrun   (fifo_overrun[6]),
    .rd_data        (rd_data[6]),
    .rd_edc         (rd_edc[6]),
    .rd_illegal     (rd_illegal[6]),
    .rd_valid       (rd_valid[6]),
    .rd_tag         (rd_tag[6]),
    .rd_crc_err     (rd_crc_err[6]),
    .sts_lane_reset (sts_lane_reset[6]),
    .sts_cfg_busy   (sts_cfg_busy[6]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48])
  );

  rdp_lane u_lane7 (
    .lane_clk       (lane_clk[7]),
    .lane_rst_n     (lane_rst_n[7]),
    .phy_sym        (phy_sym_7),
    .phy_vld        (phy_vld[7]),
    .core_clk       (core_root_clk),
    .core_rst_n     (lane_core_rst_n[7]),
    .cfg_rst_n      (cfg_rst_n[7]),
    .cfg_shift      (cfg_shift[7]),
    .cfg_group      (cfg_group[7]),
    .cfg_vld_delay  (cfg_vld_delay[7]),
    .cfg_lane_en    (cfg_lane_en[7]),
    .cfg_offset     (cfg_offset[7]),
    .cfg_update     (cfg_update[7]),
    .fifo_release   (fifo_release[7]),
    .fifo_rd_en     (fifo_rd_en[7]),
    .fifo_level     (fifo_level[7]),
    .fifo_underrun  (fifo_underrun[7]),
    .fifo_overrun   (fifo_overrun[7]),
    .rd_data        (rd_data[7]),
    .rd_edc         (rd_edc[7]),
    .rd_illegal     (rd_illegal[7]),
    .rd_valid       (rd_valid[7]),
    .rd_tag         (rd_tag[7]),
    .rd_crc_err     (rd_crc_err[7]),
    .sts_lane_reset (sts_lane_reset[7]),
    .sts_cfg_busy   (sts_cfg_busy[7]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56])
  );

  assign scan_out[79:64] = '0;

  // registers, configuration, counters and sticky errors of each byte
  for (genvar b = 0; b < 8; b++) begin : g_byte
    // a byte's overrun counts only while its device reads (rdp_align)
    assign overrun_report[b] = fifo_overrun[b] & report_overrun[b / 4];

    rdp_lane_regs #(
      .BYTE (b)
    ) u_regs (
      .csr_clk         (csr_root_clk),
      .csr_rst_n       (csr_rst_n),
      .scan_en         (scan_en),
      .write_strobe    (lane_write[b]),
      .write_index     (lane_write_index),
      .write_data      (write_data),
      .write_mask      (write_mask),
      .read_lane       (read_lane),
      .read_number     (read_address[7:5]),
      .read_index      (read_address[4:2]),
      .fifo_level      (fifo_level[b]),
      .illegal_count   (illegal_count[b]),
      .crc_count       (crc_count[b]),
      .lane_offset     (lane_offset[b]),
      .lane_vld_delay  (lane_vld_delay[b]),
      .lane_shift      (lane_shift[b]),
      .lane_group      (lane_group[b]),
      .lane_cfg_toggle (lane_cfg_toggle[b]),
      .read_data       (lane_word[b])
    );

    rdp_lane_ctrl u_ctrl (
      .clk             (core_root_clk),
      .core_reset_n    (core_reset_n),
      .csr_reset_n     (cfg_reset_n),
      .scan_en         (scan_en),
      .lane_en         (lane_en[b]),
      .lane_offset     (lane_offset[b]),
      .lane_vld_delay  (lane_vld_delay[b]),
      .lane_shift      (lane_shift[b]),
      .lane_group      (lane_group[b]),
      .cfg_toggle      (lane_cfg_toggle[b]),
      .clear_counters  (clear_counters),
      .clear_overrun   (sticky_clear[b]),
      .clear_underrun  (sticky_clear[8 + b]),
      .fifo_overrun    (overrun_report[b]),
      .fifo_underrun   (fifo_underrun[b]),
      .rd_valid        (rd_valid[b]),
      .rd_illegal      (rd_illegal[b]),
      .rd_crc_err      (rd_crc_err[b]),
      .lane_core_rst_n (lane_core_rst_n[b]),
      .cfg_rst_n       (cfg_rst_n[b]),
      .cfg_shift       (cfg_shift[b]),
      .cfg_group       (cfg_group[b]),
      .cfg_vld_delay   (cfg_vld_delay[b]),
      .cfg_lane_en     (cfg_lane_en[b]),
      .cfg_offset      (cfg_offset[b]),
      .cfg_update      (cfg_update[b]),
      .lane_en_change  (lane_en_change[b]),
      .overrun_sticky  (overrun_sticky[b]),
      .underrun_sticky (underrun_sticky[b]),
      .illegal_count   (illegal_count[b]),
      .crc_count       (crc_count[b])
    );

    rdp_compare_slice u_compare (
      .clk          (core_root_clk),
      .core_reset_n (core_reset_n),
      .scan_en      (scan_en),
      .rd_data      (rd_data[b]),
      .rd_edc       (rd_edc[b]),
      .rd_illegal   (rd_illegal[b]),
      .rd_valid     (rd_valid[b]),
      .pattern      (pattern[b / 4]),
      .step_clear   (step_clear[b / 4]),
      .step_active  (step_active[b / 4]),
      .errors       (slice_errors[b])
    );
  end

  // ==========================================================================
  // Lane read tree
  // ==========================================================================
  // The bytes' read words are ORed in pairs, then in halves, so that byte 7's
  // word passes three ORs on its way to the register file at the west end,
  // where the chain along the strip had seven. Two chains of four bytes would
  // pass four ORs, and like the tree they carry a second word across byte 2,
  // the strip's densest cut. The tree costs one word more than two chains,
  // between bytes 5 and 4 and between bytes 1 and 0.
  for (genvar p = 0; p < 4; p++) begin : g_read_pair
    assign lane_pair[p] = lane_word[2*p + 1] | lane_word[2*p];
  end

  for (genvar h = 0; h < 2; h++) begin : g_read_half
    assign lane_half[h] = lane_pair[2*h + 1] | lane_pair[2*h];
  end

  assign lane_read = lane_half[1] | lane_half[0];

  // ==========================================================================
  // Devices
  // ==========================================================================
  for (genvar d = 0; d < 2; d++) begin : g_device
    rdp_align u_align (
      .clk                 (core_root_clk),
      .core_reset_n        (core_reset_n),
      .csr_reset_n         (csr_reset_n_q),
      .scan_en             (scan_en),
      .release_cmd         (release_cmd[d]),
      .save_cmd            (save_cmd[d]),
      .clear_cmd           (clear_cmd[d]),
      .slip_cmd            (slip_cmd[4*d +: 4]),
      .ref_write           (ref_write[d]),
      .ref_wdata           (write_data[11:0]),
      .ref_wvalid          (write_data[31]),
      .ref_wmask           (write_mask[11:0]),
      .ref_wvalid_mask     (write_mask[31]),
      .clear_align_error   (sticky_clear[16 + d]),
      .clear_release_error (sticky_clear[18 + d]),
      .clear_counters      (clear_counters),
      .lane_enabled        (cfg_lane_en[4*d +: 4]),
      .lane_en_change      (lane_en_change[4*d +: 4]),
      .lane_reset          (sts_lane_reset[4*d +: 4]),
      .rd_tag              (rd_tag[4*d +: 4]),
      .rd_valid            (rd_valid[4*d +: 4]),
      .fifo_release        (fifo_release[4*d +: 4]),
      .fifo_rd_en          (fifo_rd_en[4*d +: 4]),
      .deliver             (deliver[d]),
      .force_error         (force_error[d]),
      .released            (released[d]),
      .report_overrun      (report_overrun[d]),
      .aligned             (aligned[d]),
      .ref_valid           (ref_valid[d]),
      .align_error         (align_error[d]),
      .release_error       (release_error[d]),
      .align_ref           (align_ref[d]),
      .word_count          (word_count[d])
    );

    rdp_error_map u_error_map (
      .clk             (core_root_clk),
      .core_reset_n    (core_reset_n),
      .scan_en         (scan_en),
      .train_start     (train_start[d]),
      .train_pattern   (train_pattern[d]),
      .train_length    (train_length[d]),
      .train_entry     (train_entry[d]),
      .rd_valid        (rd_valid[4*d +: 4]),
      .errors          (slice_errors[4*d +: 4]),
      .pattern         (pattern[d]),
      .step_clear      (step_clear[d]),
      .step_active     (step_active[d]),
      .running         (running[d]),
      .capture_request (capture_request[d]),
      .read_address    (read_address[11:2]),
      .capture_ack     (capture_ack[d]),
      .capture_data    (capture_data[d])
    );
  end

  rdp_output_stage u_output_0 (
    .clk          (core_root_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .rd_data      (rd_data[3:0]),
    .rd_illegal   (rd_illegal[3:0]),
    .rd_crc_err   (rd_crc_err[3:0]),
    .deliver      (deliver[0]),
    .force_error  (force_error[0]),
    .mc_rdata     (mc_rdata_0),
    .mc_rvalid    (mc_rvalid_0),
    .mc_rcrc_err  (mc_rcrc_err_0)
  );

  rdp_output_stage u_output_1 (
    .clk          (core_root_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .rd_data      (rd_data[7:4]),
    .rd_illegal   (rd_illegal[7:4]),
    .rd_crc_err   (rd_crc_err[7:4]),
    .deliver      (deliver[1]),
    .force_error  (force_error[1]),
    .mc_rdata     (mc_rdata_1),
    .mc_rvalid    (mc_rvalid_1),
    .mc_rcrc_err  (mc_rcrc_err_1)
  );

endmodule
