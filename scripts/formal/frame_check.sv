// ----------------------------------------------------------------------------
// frame_check.sv : lane pipeline against its mutant, outputs compared
// ----------------------------------------------------------------------------

module frame_check #(
  // data_q is compared only with valid_q high
  parameter bit DATA_WITH_VALID   = 1'b0,
  // outputs are compared only at the lane edges that write the FIFO
  parameter bit WRITES_ONLY       = 1'b0,
  // state lemmas that make the comparison inductive
  parameter bit LEMMAS            = 1'b0,
  // a data_q bit of one pin that may differ while valid_q is low
  parameter int FREE_PIN          = -1,
  parameter int FREE_BIT          = 0,
  // the mutant reads run_last_q inverted
  parameter bit RUN_LAST_INVERTED = 1'b0
) (
  input logic         lane_clk,
  input logic         scan_en,
  input logic         run,
  input logic         hold,
  input logic [377:0] phy_sym,
  input logic         phy_vld,
  input logic [44:0]  shift,
  input logic [17:0]  group_back,
  input logic [1:0]   valid_delay
);

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  logic [296:0] gold_data;
  logic [8:0]   gold_illegal;
  logic         gold_valid;
  logic [296:0] mutant_data;
  logic [8:0]   mutant_illegal;
  logic         mutant_valid;

  rdp_lane_frame #(
    .FRAME_WINDOW (28)
  ) u_gold (
    .lane_clk    (lane_clk),
    .scan_en     (scan_en),
    .run         (run),
    .hold        (hold),
    .phy_sym     (phy_sym),
    .phy_vld     (phy_vld),
    .shift       (shift),
    .group_back  (group_back),
    .valid_delay (valid_delay),
    .data_q      (gold_data),
    .illegal_q   (gold_illegal),
    .valid_q     (gold_valid)
  );

  rdp_lane_frame #(
    .FRAME_WINDOW (28)
  ) u_mutant (
    .lane_clk    (lane_clk),
    .scan_en     (scan_en),
    .run         (run),
    .hold        (hold),
    .phy_sym     (phy_sym),
    .phy_vld     (phy_vld),
    .shift       (shift),
    .group_back  (group_back),
    .valid_delay (valid_delay),
    .data_q      (mutant_data),
    .illegal_q   (mutant_illegal),
    .valid_q     (mutant_valid)
  );

  // ==========================================================================
  // Reset status at the first lane edges
  // ==========================================================================

  // Both copies start from unknown flops and latches. The clock gates pass
  // the second edge for certain, since the model has seen a low phase
  // before it, so comparison starts after that edge.
  logic [1:0] edges_q = '0;
  logic       started;

  always_ff @(posedge lane_clk)
    if (edges_q != 2'd2)
      edges_q <= edges_q + 2'd1;

  assign started = (edges_q == 2'd2);

  always_comb
    if (!started)
      assume (hold && !run);

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Data without its valid marker goes only into FIFO entries that are read
  // with rd_valid low, and rd_data is meaningful only with rd_valid
  // (interface specification, section 2).
  logic match;

  assign match = (gold_valid == mutant_valid) && (gold_illegal == mutant_illegal) &&
                 ((gold_data == mutant_data) || (DATA_WITH_VALID && !gold_valid));

  // Run and hold at the last two edges
  logic run_1_q  = 1'b0;
  logic run_2_q  = 1'b0;
  logic hold_1_q = 1'b0;

  always_ff @(posedge lane_clk) begin
    run_1_q  <= run;
    run_2_q  <= run_1_q;
    hold_1_q <= hold;
  end

  // One copy's gate may have missed the edge that clears the pipeline
  logic missed;

  if (WRITES_ONLY) begin : g_writes

    // Run pattern
    // Once run falls with hold low, run stays low at the next edge as well.
    // The partition keeps to this only while no reset cuts a configuration
    // load short (run_pattern_check.sv).
    always_comb
      assume (!(run_2_q && !run_1_q && !hold_1_q && run));

    assign missed = run_2_q && !run_1_q && !hold_1_q;

    // FIFO write
    logic write_mismatch_q = 1'b0;

    always_ff @(posedge lane_clk)
      write_mismatch_q <= started && run && !match;

    always_comb
      assert (!write_mismatch_q);

  end else begin : g_always

    assign missed = 1'b0;

    always_comb
      if (started)
        assert (match);

  end

  // ==========================================================================
  // State lemmas
  // ==========================================================================

  if (LEMMAS) begin : g_lemmas

    // Gated registers of each copy, pin by pin and then the word
    logic [8:0][153:0] gold_pins;
    logic [8:0][153:0] mutant_pins;
    logic [1768:0]     gold_state;
    logic [1768:0]     mutant_state;

    for (genvar p = 0; p < 9; p++) begin : g_pin
      logic [32:0] mutant_pin_data;

      assign mutant_pin_data = u_mutant.g_group[p].u_group.data_q;

      assign gold_pins[p] = {
        u_gold.g_shift[p].u_shift.shifted_q,
        u_gold.g_shift[p].u_shift.history_q,
        u_gold.g_group[p].u_group.data_q,
        u_gold.g_group[p].u_group.illegal_q,
        u_gold.g_group[p].u_group.value_history_q,
        u_gold.g_group[p].u_group.illegal_history_q
      };

      // The free bit is left to the comparison of the outputs
      assign mutant_pins[p] = {
        u_mutant.g_shift[p].u_shift.shifted_q,
        u_mutant.g_shift[p].u_shift.history_q,
        (p == FREE_PIN) ? (mutant_pin_data & ~(33'd1 << FREE_BIT)) |
                          (u_gold.g_group[p].u_group.data_q & (33'd1 << FREE_BIT))
                        : mutant_pin_data,
        u_mutant.g_group[p].u_group.illegal_q,
        u_mutant.g_group[p].u_group.value_history_q,
        u_mutant.g_group[p].u_group.illegal_history_q
      };
    end

    assign gold_state = {gold_pins, u_gold.l1_sym_q, u_gold.l1_vld_q, u_gold.l2_vld_q,
                         u_gold.valid_q, u_gold.vld_history_q};
    assign mutant_state = {mutant_pins, u_mutant.l1_sym_q, u_mutant.l1_vld_q, u_mutant.l2_vld_q,
                           u_mutant.valid_q, u_mutant.vld_history_q};

    // The original clears its pipeline at the edge after run falls and then
    // stops its clock, so its pipeline is empty while run_last_q is low.
    always_comb
      if (started) begin
        assert (u_gold.run_last_q == run_1_q);
        assert (u_mutant.run_last_q == (run_1_q ^ RUN_LAST_INVERTED));
        assert (u_gold.run_last_q || (gold_state == '0));
        if (!missed)
          assert (gold_state == mutant_state);
      end

  end

endmodule
