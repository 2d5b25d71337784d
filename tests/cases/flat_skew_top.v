// ----------------------------------------------------------------------------
// flat_skew_top.v : top of the flat skew case
// ----------------------------------------------------------------------------

module vostok_rdp (core_clk,
    scan_en,
    lane_clk);
 input core_clk;
 input scan_en;
 input [7:0] lane_clk;

 wire core_clk_root;

  BUFx4_ASAP7_75t_R core_root (.A(core_clk),
    .Y(core_clk_root));
  rdp_lane u_lane0 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[0]),
    .scan_en(scan_en));
  rdp_lane u_lane1 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[1]),
    .scan_en(scan_en));
  rdp_lane u_lane2 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[2]),
    .scan_en(scan_en));
  rdp_lane u_lane3 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[3]),
    .scan_en(scan_en));
  rdp_lane u_lane4 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[4]),
    .scan_en(scan_en));
  rdp_lane u_lane5 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[5]),
    .scan_en(scan_en));
  rdp_lane u_lane6 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[6]),
    .scan_en(scan_en));
  rdp_lane u_lane7 (.core_clk(core_clk_root),
    .lane_clk(lane_clk[7]),
    .scan_en(scan_en));
endmodule
