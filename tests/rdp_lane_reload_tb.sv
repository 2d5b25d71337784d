// ----------------------------------------------------------------------------
// rdp_lane_reload_tb.sv : partition bench of configuration reloads around resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module rdp_lane_reload_tb;

  // ==========================================================================
  // Run control
  // ==========================================================================
  real   period_ns = 1.0;
  string rows_file = "tests/cases/reload_rows.txt";
  int    fail_count = 0;
  bit    started = 0;

  function automatic void fail(input string text);
    fail_count++;
    $display("BENCH FAIL %0.3f ns %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns  %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // One rate. The lane edge follows the core edge by lag quarter periods,
  // as in the trace that the rows come from.
  logic core_clk = 0;
  logic lane_clk = 0;
  int   lag = 1;
  int   lane_edges = 0;

  initial begin
    wait (started);
    #(period_ns);
    forever begin
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    wait (started);
    #(period_ns * (1.0 + lag / 4.0));
    forever begin
      lane_clk = 1;
      #(period_ns / 2.0);
      lane_clk = 0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge lane_clk)
    lane_edges <= lane_edges + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [377:0] phy_sym = '0;
  logic         phy_vld = 0;
  logic         lane_rst_n = 0;
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         cfg_lane_en = 0;
  logic         cfg_update = 0;
  logic         fifo_release = 0;
  logic         fifo_rd_en = 0;

  wire  [6:0]   fifo_level;
  wire          fifo_underrun;
  wire          fifo_overrun;
  wire  [263:0] rd_data;
  wire  [32:0]  rd_edc;
  wire  [8:0]   rd_illegal;
  wire          rd_valid;
  wire  [3:0]   rd_tag;
  wire          rd_crc_err;
  wire          sts_lane_reset;
  wire          sts_cfg_busy;
  wire  [7:0]   scan_out;

  // Every pin at symbol delay 0 and group 0, so each word is framed alone
  rdp_lane dut (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .phy_sym        (phy_sym),
    .phy_vld        (phy_vld),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_shift      (45'd0),
    .cfg_group      (18'd0),
    .cfg_vld_delay  (2'd0),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_offset     (6'd16),
    .cfg_update     (cfg_update),
    .fifo_release   (fifo_release),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_level     (fifo_level),
    .fifo_underrun  (fifo_underrun),
    .fifo_overrun   (fifo_overrun),
    .rd_data        (rd_data),
    .rd_edc         (rd_edc),
    .rd_illegal     (rd_illegal),
    .rd_valid       (rd_valid),
    .rd_tag         (rd_tag),
    .rd_crc_err     (rd_crc_err),
    .sts_lane_reset (sts_lane_reset),
    .sts_cfg_busy   (sts_cfg_busy),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // PHY words
  // ==========================================================================
  // Every word holds a burst. Pin p has a slicer error in symbol 0 when bit
  // p of the sampling edge's number (modulo 512) is set, so rd_illegal
  // names the lane edge at which the word was sampled.
  function automatic logic [377:0] word_of(input int edge_number);
    logic [377:0] word;
    word = '0;
    for (int p = 0; p < 9; p++)
      if ((edge_number >> p) & 1)
        word[42 * p +: 2] = 2'b10;
    return word;
  endfunction

  always @(posedge lane_clk) begin
    #(0.1 * period_ns);
    phy_vld = 1;
    phy_sym = word_of(lane_edges + 1);
  end

  // ==========================================================================
  // Rows
  // ==========================================================================
  typedef struct {
    bit core_rst_n;
    bit cfg_rst_n;
    bit cfg_update;
    bit cfg_lane_en;
    bit lane_rst_n;
  } row_t;

  row_t rows [$];

  task automatic read_rows();
    string text;
    string word;
    int    handle;
    int    number;
    int    values [5];
    int    count;
    handle = $fopen(rows_file, "r");
    if (handle == 0) begin
      fail($sformatf("rows file %s is missing", rows_file));
      return;
    end
    number = 0;
    while ($fgets(text, handle) > 0) begin
      number++;
      word = "";
      count = $sscanf(text, "%s", word);
      if (count < 1 || word.len() == 0 || word[0] == "#")
        continue;
      if (word == "lag") begin
        if ($sscanf(text, "%s %d", word, lag) != 2 || lag < 0 || lag > 3)
          fail($sformatf("%s line %0d: unread lag", rows_file, number));
      end else if (word == "row") begin
        count = $sscanf(text, "%s %d %d %d %d %d", word, values[0], values[1], values[2], values[3], values[4]);
        if (count != 6)
          fail($sformatf("%s line %0d: unread row", rows_file, number));
        else
          rows.push_back('{values[0] != 0, values[1] != 0, values[2] != 0, values[3] != 0, values[4] != 0});
      end else begin
        fail($sformatf("%s line %0d: unread line", rows_file, number));
      end
    end
    $fclose(handle);
    if (rows.size() == 0)
      fail($sformatf("%s has no rows", rows_file));
  endtask

  // The core inputs of a row are sampled at the next core edge, its
  // lane_rst_n at the lane edge after that
  task automatic drive_row(input row_t row);
    @(posedge core_clk);
    #(0.1 * period_ns);
    core_rst_n = row.core_rst_n;
    cfg_rst_n = row.cfg_rst_n;
    cfg_update = row.cfg_update;
    cfg_lane_en = row.cfg_lane_en;
    @(posedge lane_clk);
    #(0.1 * period_ns);
    lane_rst_n = row.lane_rst_n;
  endtask

  task automatic next_cycle();
    @(posedge core_clk);
    #(0.1 * period_ns);
  endtask

  // ==========================================================================
  // Read stream
  // ==========================================================================
  // A word sampled at lane edge n is written at edge n + 3 (specification,
  // section 2.1) and carries the tag of its write (section 2.9), so every
  // valid word read after a release has the same tag less sampling edge,
  // modulo 16, until the next lane reset.
  bit judging = 0;
  int valid_words = 0;
  int words_at [16];
  int first_at [16];

  function automatic int sampled_at(input logic [8:0] name);
    return lane_edges - ((lane_edges - int'(name)) & 511);
  endfunction

  always @(negedge core_clk)
    if (judging) begin
      if (rd_valid !== 1'b0 && rd_valid !== 1'b1) begin
        fail("rd_valid is unknown");
      end else if (rd_valid) begin
        int number;
        int spacing;
        number = sampled_at(rd_illegal);
        spacing = (int'(rd_tag) - number) & 15;
        if (words_at[spacing] == 0)
          first_at[spacing] = number;
        words_at[spacing]++;
        valid_words++;
      end
    end

  task automatic judge_tags();
    int spacings;
    spacings = 0;
    foreach (words_at[spacing])
      if (words_at[spacing] > 0) begin
        spacings++;
        note($sformatf("%0d valid words tagged %0d lane edges after their sampling, the first sampled at edge %0d",
                       words_at[spacing], spacing, first_at[spacing]));
      end
    if (spacings > 1)
      fail($sformatf("the valid words read carry %0d different tag spacings", spacings));
    if (valid_words < 24)
      fail($sformatf("only %0d valid words read after the release", valid_words));
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    wait (started);
    #(2000.0 * period_ns);
    fail("watchdog: run did not finish within 2000 core cycles");
    $error("bench stopped by its watchdog");
    $finish;
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  // Every reset is held for 16 cycles. The rows then replay the formal
  // trace's resets and loads, after which the lane runs on with every
  // reset high, and the read side is released and reads in every cycle.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rows=%s", rows_file));
    read_rows();
    started = 1;
    note($sformatf("core period %0.3f ns, lane edge %0d quarter periods after the core edge, %0d rows", period_ns,
                   lag, rows.size()));

    repeat (16)
      next_cycle();
    foreach (rows[i])
      drive_row(rows[i]);
    next_cycle();
    core_rst_n = 1;
    cfg_rst_n = 1;
    cfg_update = 0;
    lane_rst_n = 1;

    repeat (4)
      next_cycle();
    if (sts_lane_reset !== 1'b0)
      fail("the lane reset status is still set after the rows");
    fifo_release = 1;
    next_cycle();
    fifo_release = 0;
    fifo_rd_en = 1;
    judging = 1;
    repeat (48)
      next_cycle();
    judging = 0;
    fifo_rd_en = 0;
    judge_tags();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", fail_count);
      $error("bench failed with %0d errors", fail_count);
    end
    $finish;
  end

endmodule
