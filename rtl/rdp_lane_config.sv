// ----------------------------------------------------------------------------
// rdp_lane_config.sv : configuration copies and load handshake
// ----------------------------------------------------------------------------

module rdp_lane_config #(
  parameter int FRAME_WINDOW = 21,
  parameter int SHIFT_BITS   = (FRAME_WINDOW > 16) ? 5 : 4
) (
  // core side
  input  logic                    core_clk,
  input  logic                    cfg_rst_n,
  input  logic [44:0]             cfg_shift,
  input  logic [17:0]             cfg_group,
  input  logic [1:0]              cfg_vld_delay,
  input  logic                    cfg_lane_en,
  input  logic                    cfg_update,
  input  logic                    status_seen,
  output logic                    busy,
  output logic                    core_lane_en_q,
  // lane side
  input  logic                    lane_clk,
  input  logic                    lane_rst_n,
  input  logic                    hold,
  input  logic                    reload,
  output logic [9*SHIFT_BITS-1:0] shift_q,
  output logic [17:0]             group_q,
  output logic [1:0]              vld_delay_q,
  output logic                    lane_en_q
);

  localparam int SHIFT_MAX = FRAME_WINDOW - 1;

  logic [9*SHIFT_BITS-1:0] core_shift_q;
  logic [17:0]             core_group_q;
  logic [1:0]              core_vld_delay_q;

  logic [9*SHIFT_BITS-1:0] shift_limited;
  logic [17:0]             group_limited;
  logic [1:0]              vld_delay_limited;

  logic request_q;
  logic update_pending_q;
  logic load_pending_q;
  logic ack_q;
  logic ack_seen;
  logic request_seen;
  logic in_flight;
  logic start;
  logic capture;

  // Settings limited to their ranges
  always_comb begin
    for (int p = 0; p < 9; p++) begin
      if (cfg_shift[5*p +: 5] > 5'(SHIFT_MAX))
        shift_limited[SHIFT_BITS*p +: SHIFT_BITS] = SHIFT_BITS'(SHIFT_MAX);
      else
        shift_limited[SHIFT_BITS*p +: SHIFT_BITS] = SHIFT_BITS'(cfg_shift[5*p +: 5]);
      group_limited[2*p +: 2] = (cfg_group[2*p +: 2] == 2'd3) ? 2'd2 : cfg_group[2*p +: 2];
    end
  end

  assign vld_delay_limited = (cfg_vld_delay == 2'd3) ? 2'd2 : cfg_vld_delay;

  // Core side copy and request toggle
  rdp_sync u_sync_ack (
    .clk (core_clk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  assign in_flight = request_q ^ ack_seen;
  assign capture   = cfg_update | update_pending_q;
  assign start     = (capture | load_pending_q) & ~in_flight & ~status_seen;
  assign busy      = in_flight | update_pending_q | load_pending_q;

  always_ff @(posedge core_clk) begin
    if (!cfg_rst_n) begin
      core_shift_q     <= '0;
      core_group_q     <= '0;
      core_vld_delay_q <= '0;
      core_lane_en_q   <= 1'b0;
      request_q        <= 1'b0;
      update_pending_q <= 1'b0;
      load_pending_q   <= 1'b1;
    end else if (start) begin
      if (capture) begin
        core_shift_q     <= shift_limited;
        core_group_q     <= group_limited;
        core_vld_delay_q <= vld_delay_limited;
        core_lane_en_q   <= cfg_lane_en;
      end
      request_q        <= ~request_q;
      update_pending_q <= 1'b0;
      load_pending_q   <= 1'b0;
    end else if (cfg_update) begin
      update_pending_q <= 1'b1;
    end
  end

  // Lane side copy
  // The core side copy is held stable from the request toggle until the
  // acknowledge returns, and while the core side sees the reset status.
  rdp_sync u_sync_request (
    .clk (lane_clk),
    .d   (request_q),
    .q   (request_seen)
  );

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      shift_q     <= '0;
      group_q     <= '0;
      vld_delay_q <= '0;
      lane_en_q   <= 1'b0;
      ack_q       <= 1'b0;
    end else if (reload || (!hold && (request_seen != ack_q))) begin
      shift_q     <= core_shift_q;
      group_q     <= core_group_q;
      vld_delay_q <= core_vld_delay_q;
      lane_en_q   <= core_lane_en_q;
      ack_q       <= request_seen;
    end
  end

endmodule
