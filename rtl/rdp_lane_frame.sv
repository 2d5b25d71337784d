// ----------------------------------------------------------------------------
// rdp_lane_frame.sv : lane pipeline from input register to decoded word
// ----------------------------------------------------------------------------

module rdp_lane_frame #(
  parameter int FRAME_WINDOW = 21,
  parameter int SHIFT_BITS   = (FRAME_WINDOW > 16) ? 5 : 4
) (
  input  logic                    lane_clk,
  input  logic                    scan_en,
  input  logic                    run,
  input  logic                    hold,
  input  logic [377:0]            phy_sym,
  input  logic                    phy_vld,
  input  logic [9*SHIFT_BITS-1:0] shift,
  input  logic [17:0]             group_back,
  input  logic [1:0]              valid_delay,
  output logic [296:0]            data_q,
  output logic [8:0]              illegal_q,
  output logic                    valid_q
);

  logic run_last_q;
  logic gate_enable;
  logic l1_clk;
  logic l2_clk;
  logic l3_clk;

  logic [377:0] l1_sym_q;
  logic         l1_vld_q;
  logic [377:0] l2_digit_q;
  logic         l2_vld_q;
  logic [1:0]   vld_history_q;

  // Clock gates
  // The clock runs during the reset status and for one edge after the lane
  // stops, so that the pipeline is cleared before its clock is held.
  always_ff @(posedge lane_clk) begin
    run_last_q <= run;
  end

  assign gate_enable = run | run_last_q | hold;

  rdp_clock_gate u_gate_l1 (
    .clk       (lane_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (l1_clk)
  );

  rdp_clock_gate u_gate_l2 (
    .clk       (lane_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  rdp_clock_gate u_gate_l3 (
    .clk       (lane_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (l3_clk)
  );

  // L1 input register
  always_ff @(posedge l1_clk) begin
    if (!run) begin
      l1_sym_q <= '0;
      l1_vld_q <= 1'b0;
    end else begin
      l1_sym_q <= phy_sym;
      l1_vld_q <= phy_vld;
    end
  end

  // L2 symbol shifters and digit codes
  for (genvar p = 0; p < 9; p++) begin : g_shift
    rdp_symbol_shift #(
      .FRAME_WINDOW (FRAME_WINDOW),
      .SHIFT_BITS   (SHIFT_BITS)
    ) u_shift (
      .clk       (l2_clk),
      .run       (run),
      .symbols   (l1_sym_q[42*p +: 42]),
      .shift     (shift[SHIFT_BITS*p +: SHIFT_BITS]),
      .shifted_q (l2_digit_q[42*p +: 42])
    );
  end

  always_ff @(posedge l2_clk) begin
    if (!run)
      l2_vld_q <= 1'b0;
    else
      l2_vld_q <= l1_vld_q;
  end

  // L3 decoders and group select
  for (genvar p = 0; p < 9; p++) begin : g_group
    rdp_group_select u_group (
      .clk        (l3_clk),
      .run        (run),
      .digits     (l2_digit_q[42*p +: 42]),
      .group_back (group_back[2*p +: 2]),
      .data_q     (data_q[33*p +: 33]),
      .illegal_q  (illegal_q[p])
    );
  end

  // L3 valid delay
  always_ff @(posedge l3_clk) begin
    if (!run) begin
      valid_q       <= 1'b0;
      vld_history_q <= '0;
    end else begin
      case (valid_delay)
        2'd0:    valid_q <= l2_vld_q;
        2'd1:    valid_q <= vld_history_q[0];
        default: valid_q <= vld_history_q[1];
      endcase
      vld_history_q <= {vld_history_q[0], l2_vld_q};
    end
  end

endmodule
