// ----------------------------------------------------------------------------
// rdp_xprop_tb.sv : unknown control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rdp_xprop_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       core_clk = 1'b0;
  logic       csr_clk = 1'b0;
  logic [7:0] lane_clk = '0;
  logic       judging = 1'b0;
  int         unknown_count = 0;
  int         unknown_by_name [string];
  realtime    first_unknown [string];
  longint     judged_cycles = 0;

  // csr_clk is core_clk divided by two with the same rising edge
  initial begin
    #1;
    forever begin
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #0.5 core_clk = 1'b0;
      #0.5;
    end
  end

  // Lane clocks run at slightly different rates and phases, as the PHY's do
  for (genvar b = 0; b < 8; b++) begin : g_lane_clock
    initial begin
      #(1.0 + 0.113 * b);
      forever begin
        lane_clk[b] = 1'b1;
        #(0.5 + 0.0013 * b);
        lane_clk[b] = 1'b0;
        #(0.5 + 0.0013 * b);
      end
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [7:0]   lane_rst_n = '0;
  logic [377:0] phy_sym [8];
  logic [7:0]   phy_vld = '0;

  wire [1055:0] mc_rdata_0;
  wire [1055:0] mc_rdata_1;
  wire          mc_rvalid_0;
  wire          mc_rvalid_1;
  wire [3:0]    mc_rcrc_err_0;
  wire [3:0]    mc_rcrc_err_1;
  wire          axi_awready;
  wire          axi_wready;
  wire [1:0]    axi_bresp;
  wire          axi_bvalid;
  wire          axi_arready;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire          axi_rvalid;
  wire [79:0]   scan_out;

  initial begin
    foreach (phy_sym[b])
      phy_sym[b] = '0;
  end

  vostok_rdp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .phy_sym_0     (phy_sym[0]),
    .phy_sym_1     (phy_sym[1]),
    .phy_sym_2     (phy_sym[2]),
    .phy_sym_3     (phy_sym[3]),
    .phy_sym_4     (phy_sym[4]),
    .phy_sym_5     (phy_sym[5]),
    .phy_sym_6     (phy_sym[6]),
    .phy_sym_7     (phy_sym[7]),
    .phy_vld       (phy_vld),
    .mc_rdata_0    (mc_rdata_0),
    .mc_rdata_1    (mc_rdata_1),
    .mc_rvalid_0   (mc_rvalid_0),
    .mc_rvalid_1   (mc_rvalid_1),
    .mc_rcrc_err_0 (mc_rcrc_err_0),
    .mc_rcrc_err_1 (mc_rcrc_err_1),
    .axi_awaddr    (16'h0000),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_wdata     (32'h0000_0000),
    .axi_wstrb     (4'h0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_araddr    (16'h0000),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (80'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  wire [22:0] top_controls = {mc_rvalid_0, mc_rvalid_1, mc_rcrc_err_0, mc_rcrc_err_1,
                              axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                              axi_bresp, axi_rresp};

  function automatic void report(input string name, input logic [15:0] value);
    unknown_count++;
    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
      first_unknown[name] = $realtime;
      $display("XPROP FAIL %0.3f ns %s = %b", $realtime, name, value);
    end
    unknown_by_name[name]++;
  endfunction

  // Judged just before each core edge, where every domain has settled
  always @(negedge core_clk) begin
    if (judging) begin
      judged_cycles++;
      if ($isunknown(mc_rvalid_0))   report("mc_rvalid_0", mc_rvalid_0);
      if ($isunknown(mc_rvalid_1))   report("mc_rvalid_1", mc_rvalid_1);
      if ($isunknown(mc_rcrc_err_0)) report("mc_rcrc_err_0", mc_rcrc_err_0);
      if ($isunknown(mc_rcrc_err_1)) report("mc_rcrc_err_1", mc_rcrc_err_1);
      if ($isunknown(axi_awready))   report("axi_awready", axi_awready);
      if ($isunknown(axi_wready))    report("axi_wready", axi_wready);
      if ($isunknown(axi_arready))   report("axi_arready", axi_arready);
      if ($isunknown(axi_bvalid))    report("axi_bvalid", axi_bvalid);
      if ($isunknown(axi_rvalid))    report("axi_rvalid", axi_rvalid);
      if ($isunknown(axi_bresp))     report("axi_bresp", axi_bresp);
      if ($isunknown(axi_rresp))     report("axi_rresp", axi_rresp);
    end
  end

  // Partition outputs as the top sees them
  `define CHECK_LANE(B) \
    always @(negedge core_clk) begin \
      if (judging) begin \
        if ($isunknown(dut.u_lane``B``.fifo_level))     report(`"u_lane``B``.fifo_level`", dut.u_lane``B``.fifo_level); \
        if ($isunknown(dut.u_lane``B``.fifo_underrun))  report(`"u_lane``B``.fifo_underrun`", dut.u_lane``B``.fifo_underrun); \
        if ($isunknown(dut.u_lane``B``.fifo_overrun))   report(`"u_lane``B``.fifo_overrun`", dut.u_lane``B``.fifo_overrun); \
        if ($isunknown(dut.u_lane``B``.rd_valid))       report(`"u_lane``B``.rd_valid`", dut.u_lane``B``.rd_valid); \
        if ($isunknown(dut.u_lane``B``.rd_crc_err))     report(`"u_lane``B``.rd_crc_err`", dut.u_lane``B``.rd_crc_err); \
        if ($isunknown(dut.u_lane``B``.rd_tag))         report(`"u_lane``B``.rd_tag`", dut.u_lane``B``.rd_tag); \
        if ($isunknown(dut.u_lane``B``.sts_lane_reset)) report(`"u_lane``B``.sts_lane_reset`", dut.u_lane``B``.sts_lane_reset); \
        if ($isunknown(dut.u_lane``B``.sts_cfg_busy))   report(`"u_lane``B``.sts_cfg_busy`", dut.u_lane``B``.sts_cfg_busy); \
      end \
    end

  `CHECK_LANE(0)
  `CHECK_LANE(1)
  `CHECK_LANE(2)
  `CHECK_LANE(3)
  `CHECK_LANE(4)
  `CHECK_LANE(5)
  `CHECK_LANE(6)
  `CHECK_LANE(7)

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset is held for at least 32 cycles of its clock, clocks running.
  // Judging starts once each has been seen for 16 cycles, still in reset, and
  // goes on for 2 us after the last release.
  initial begin
    repeat (16) @(posedge csr_clk);
    judging = 1'b1;
    repeat (16) @(posedge csr_clk);
    #0.2;
    lane_rst_n = '1;
    repeat (3) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    repeat (3) @(posedge csr_clk);
    #0.2;
    csr_rst_n = 1'b1;
    #2000;
    if (unknown_count > 0 || judged_cycles == 0) begin
      foreach (unknown_by_name[name])
        $display("XPROP FAIL %s unknown in %0d cycles from %0.3f ns", name, unknown_by_name[name],
                 first_unknown[name]);
      $display("XPROP FAIL %0d unknown samples in %0d judged core cycles", unknown_count, judged_cycles);
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS %0d core cycles judged, 23 top bits and 8 partitions' controls known",
               judged_cycles);
    end
    $finish;
  end

endmodule
