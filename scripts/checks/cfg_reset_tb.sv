// ----------------------------------------------------------------------------
// cfg_reset_tb.sv : short CSR resets against partition configuration loads
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module cfg_reset_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // csr_clk is core_clk divided by two with the same rising edge. Each lane
  // clock has its own phase, so the load handshake meets every alignment.
  logic       core_clk = 1'b0;
  logic       csr_clk = 1'b0;
  logic [7:0] lane_clk = '0;
  longint     core_cycle = 0;
  int         fail_count = 0;

  initial begin
    #1;
    forever begin
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #0.5 core_clk = 1'b0;
      #0.5;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lane_clock
    initial begin
      #(1.0 + 0.125 * b + 0.03);
      forever begin
        lane_clk[b] = 1'b1;
        #0.5 lane_clk[b] = 1'b0;
        #0.5;
      end
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  function automatic void fail(input string text);
    fail_count++;
    $display("CFG_RESET FAIL %0.3f ns %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [7:0]   lane_rst_n = '0;
  logic [377:0] phy_sym [8];
  logic [7:0]   phy_vld = '0;

  logic [15:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic [15:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;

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
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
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
  // PHY traffic
  // ==========================================================================
  // Random symbols with a burst start every fourth word keep every FIFO
  // written while its lane is enabled.
  for (genvar b = 0; b < 8; b++) begin : g_phy
    initial begin
      int word;
      phy_sym[b] = '0;
      word = 0;
      forever begin
        @(posedge lane_clk[b]);
        #0.1;
        for (int i = 0; i < 378; i += 2)
          phy_sym[b][i +: 2] = ($urandom % 3 == 0) ? 2'b00 : (($urandom % 2) ? 2'b01 : 2'b11);
        phy_vld[b] = (word % 4 == 0);
        word++;
      end
    end
  end

  // ==========================================================================
  // Partition ports, probed at each instance
  // ==========================================================================
  wire [7:0] part_cfg_rst_n  = {dut.u_lane7.cfg_rst_n, dut.u_lane6.cfg_rst_n, dut.u_lane5.cfg_rst_n,
                                dut.u_lane4.cfg_rst_n, dut.u_lane3.cfg_rst_n, dut.u_lane2.cfg_rst_n,
                                dut.u_lane1.cfg_rst_n, dut.u_lane0.cfg_rst_n};
  wire [7:0] part_cfg_update = {dut.u_lane7.cfg_update, dut.u_lane6.cfg_update, dut.u_lane5.cfg_update,
                                dut.u_lane4.cfg_update, dut.u_lane3.cfg_update, dut.u_lane2.cfg_update,
                                dut.u_lane1.cfg_update, dut.u_lane0.cfg_update};
  wire [7:0] part_busy       = {dut.u_lane7.sts_cfg_busy, dut.u_lane6.sts_cfg_busy, dut.u_lane5.sts_cfg_busy,
                                dut.u_lane4.sts_cfg_busy, dut.u_lane3.sts_cfg_busy, dut.u_lane2.sts_cfg_busy,
                                dut.u_lane1.sts_cfg_busy, dut.u_lane0.sts_cfg_busy};

  // Lane copies of the symbol delays and the enable, and the lane's run
  logic [44:0] lane_shift [8];
  logic [7:0]  lane_enabled;
  logic [7:0]  lane_run;

  `define LANE_PROBES(B) \
    assign lane_shift[B]   = dut.u_lane``B``.u_config.shift_q; \
    assign lane_enabled[B] = dut.u_lane``B``.u_config.lane_en_q; \
    assign lane_run[B]     = dut.u_lane``B``.run;

  `LANE_PROBES(0)
  `LANE_PROBES(1)
  `LANE_PROBES(2)
  `LANE_PROBES(3)
  `LANE_PROBES(4)
  `LANE_PROBES(5)
  `LANE_PROBES(6)
  `LANE_PROBES(7)

  // Two loads on consecutive lane edges can leave run low for a single
  // edge, the pattern that the lane pipeline's clock gate assumes never
  // comes. Loads a full round trip apart cannot make it.
  int run_dips = 0;

  for (genvar b = 0; b < 8; b++) begin : g_run
    logic [1:0] history = 2'b00;
    always @(posedge lane_clk[b]) begin
      #0.05;
      if (judging && history == 2'b10 && lane_run[b] === 1'b1) begin
        run_dips++;
        fail($sformatf("u_lane%0d: run low for a single lane edge", b));
      end
      history = {history[0], lane_run[b]};
    end
  end

  // ==========================================================================
  // Rules at the partition ports
  // ==========================================================================
  // cfg_rst_n must stay low for eight core cycles or more. After a
  // cfg_update, or after cfg_rst_n rises from such a low run, sts_cfg_busy
  // must be high in each of the next three cycles. Sampled in the middle of
  // each core cycle, once the power-up reset is over.
  bit     judging = 0;
  int     low_run [8];
  int     busy_owed [8];
  longint busy_from [8];
  string  busy_cause [8];
  int     short_pulses = 0;
  int     busy_faults = 0;
  longint rise_cycle [8];
  longint update_after [8];

  initial
    for (int b = 0; b < 8; b++) begin
      low_run[b] = 0;
      busy_owed[b] = 0;
      update_after[b] = -1;
    end

  always @(negedge core_clk)
    if (judging)
      for (int b = 0; b < 8; b++) begin
        if (busy_owed[b] > 0) begin
          if (part_busy[b] !== 1'b1) begin
            busy_faults++;
            fail($sformatf("u_lane%0d: sts_cfg_busy is %b in cycle %0d after the %s of cycle %0d", b, part_busy[b],
                           core_cycle - busy_from[b], busy_cause[b], busy_from[b]));
            busy_owed[b] = 0;
          end else begin
            busy_owed[b]--;
          end
        end
        if ($isunknown(part_cfg_rst_n[b]) || $isunknown(part_cfg_update[b]))
          fail($sformatf("u_lane%0d: cfg_rst_n or cfg_update is unknown", b));
        if (part_cfg_rst_n[b] === 1'b1 && low_run[b] > 0) begin
          if (low_run[b] < 8) begin
            short_pulses++;
            fail($sformatf("u_lane%0d: cfg_rst_n low for %0d core cycles, the partition needs 8", b, low_run[b]));
          end else begin
            busy_owed[b] = 3;
            busy_from[b] = core_cycle;
            busy_cause[b] = "end of cfg_rst_n";
          end
          rise_cycle[b] = core_cycle;
          update_after[b] = -1;
        end
        if (part_cfg_rst_n[b] === 1'b1 && part_cfg_update[b] === 1'b1 && update_after[b] < 0)
          update_after[b] = core_cycle - rise_cycle[b];
        if (part_cfg_rst_n[b] === 1'b1 && part_cfg_update[b] === 1'b1) begin
          busy_owed[b] = 3;
          busy_from[b] = core_cycle;
          busy_cause[b] = "cfg_update";
        end
        low_run[b] = (part_cfg_rst_n[b] === 1'b0) ? low_run[b] + 1 : 0;
      end

  // ==========================================================================
  // AXI writes
  // ==========================================================================
  task automatic csr_step();
    @(posedge csr_clk);
    #0.2;
  endtask

  // Address and data are offered together in the current csr_clk cycle.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge csr_clk);
      address_taken |= (axi_awready === 1'b1);
      data_taken |= (axi_wready === 1'b1);
      #0.2;
      if (address_taken)
        axi_awvalid = 1'b0;
      if (data_taken)
        axi_wvalid = 1'b0;
      if (++waited > 100) begin
        fail($sformatf("AXI write 0x%04h not accepted", addr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    while (axi_bvalid !== 1'b1) begin
      csr_step();
      if (++waited > 100) begin
        fail($sformatf("AXI write 0x%04h has no response", addr));
        return;
      end
    end
    if (axi_bresp !== 2'b00)
      fail($sformatf("AXI write 0x%04h: BRESP %b", addr, axi_bresp));
    csr_step();
  endtask

  function automatic logic [15:0] shift_lo(input int b);
    return 16'h0104 + 16'(32 * b);
  endfunction

  task automatic wait_loads_done();
    int waited;
    waited = 0;
    while (part_busy !== 8'h00) begin
      @(posedge core_clk);
      if (++waited > 200) begin
        fail($sformatf("sts_cfg_busy still %b 200 cycles after the last write", part_busy));
        return;
      end
    end
    repeat (8) @(posedge core_clk);
  endtask

  // ==========================================================================
  // One case
  // ==========================================================================
  // Every lane runs, and a SHIFT_LO write to lane b starts a load. The CSR
  // reset of length csr_clk cycles begins delay core cycles after that
  // load's cfg_update reaches the partition. In the first csr_clk cycle
  // after csr_rst_n ends, a second SHIFT_LO write to lane b is offered, or
  // with enable set a LANE_EN write that enables every lane again. Each lane
  // must end with the registers' values: the second delays or the reset
  // value 0, and the enable of LANE_EN.
  task automatic reset_case(input int b, input int length, input int delay, input bit enable);
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [44:0] expect_shift;
    int          waited;
    first_value = {2'b00, 30'($urandom)} | 32'h0084_2108;
    second_value = {2'b00, 30'($urandom)} | 32'h0084_2108;
    $display("CFG_RESET case lane %0d, CSR reset of %0d csr_clk cycles %0d core cycles after a cfg_update, then %s",
             b, length, delay, enable ? "LANE_EN" : "SHIFT_LO");
    axi_write(16'h0004, 32'h0000_00FF);
    wait_loads_done();
    fork
      axi_write(shift_lo(b), first_value);
      begin
        waited = 0;
        while (part_cfg_update[b] !== 1'b1 && waited < 200) begin
          @(negedge core_clk);
          waited++;
        end
        if (waited >= 200)
          fail($sformatf("u_lane%0d: no cfg_update after a SHIFT_LO write", b));
        repeat (delay) @(posedge core_clk);
        csr_step();
        csr_rst_n = 1'b0;
        repeat (length) @(posedge csr_clk);
        #0.2;
        csr_rst_n = 1'b1;
      end
    join
    if (enable)
      axi_write(16'h0004, 32'h0000_00FF);
    else
      axi_write(shift_lo(b), second_value);
    wait_loads_done();
    $display("CFG_RESET u_lane%0d: the write after the reset gives cfg_update %0d core cycles after cfg_rst_n rises", b,
             update_after[b]);

    expect_shift = '0;
    if (!enable)
      for (int p = 0; p < 6; p++)
        expect_shift[5 * p +: 5] = (second_value[5 * p +: 5] > 5'd27) ? 5'd27 : second_value[5 * p +: 5];
    if (lane_shift[b] !== expect_shift)
      fail($sformatf("u_lane%0d: lane copy of the symbol delays is 0x%h, the registers give 0x%h", b, lane_shift[b],
                     expect_shift));
    for (int c = 0; c < 8; c++) begin
      if (c != b && lane_shift[c] !== '0)
        fail($sformatf("u_lane%0d: lane copy of the symbol delays is 0x%h after the CSR reset, not 0", c,
                       lane_shift[c]));
      if (lane_enabled[c] !== enable)
        fail($sformatf("u_lane%0d: lane copy of the enable is %b, LANE_EN gives %b", c, lane_enabled[c], enable));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    int lane;
    repeat (16) @(posedge csr_clk);
    #0.2;
    lane_rst_n = '1;
    repeat (3) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    csr_step();
    csr_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    judging = 1;

    lane = 0;
    for (int enable = 0; enable <= 1; enable++)
      for (int length = 1; length <= 3; length++)
        for (int delay = 0; delay <= 3; delay++) begin
          reset_case(lane, length, delay, enable[0]);
          lane = (lane + 3) % 8;
        end

    $display("CFG_RESET short cfg_rst_n pulses %0d, sts_cfg_busy faults %0d, single-edge run dips %0d", short_pulses,
             busy_faults, run_dips);
    if (fail_count == 0) begin
      $display("CFG_RESET PASS");
    end else begin
      $display("CFG_RESET FAIL %0d errors", fail_count);
      $error("configuration reset check failed with %0d errors", fail_count);
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog: the run did not finish in 20 us");
    $display("CFG_RESET FAIL watchdog");
    $finish;
  end

endmodule
