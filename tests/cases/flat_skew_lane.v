// ----------------------------------------------------------------------------
// flat_skew_lane.v : partition of the flat skew case
// ----------------------------------------------------------------------------

module rdp_lane (core_clk,
    lane_clk,
    scan_en);
 input core_clk;
 input lane_clk;
 input scan_en;

 wire lane_clk_late;
 wire write_gray_slow;
 wire slow_q;
 wire slow_d;
 wire slow_net;
 wire slow_end;
 wire lane_clk_tap0;
 wire lane_clk_tap1;
 wire lane_clk_tap2;
 wire lane_clk_tap3;
 wire lane_clk_tap4;
 wire lane_clk_tap5;
 wire lane_clk_tap6;
 wire write_gray_q0;
 wire read_gray_q0;
 wire write_sync_q0;
 wire read_sync_q0;
 wire write_gray_q1;
 wire read_gray_q1;
 wire write_sync_q1;
 wire read_sync_q1;
 wire write_gray_q2;
 wire read_gray_q2;
 wire write_sync_q2;
 wire read_sync_q2;
 wire write_gray_q3;
 wire read_gray_q3;
 wire write_sync_q3;
 wire read_sync_q3;
 wire write_gray_q4;
 wire read_gray_q4;
 wire write_sync_q4;
 wire read_sync_q4;
 wire write_gray_q5;
 wire read_gray_q5;
 wire write_sync_q5;
 wire read_sync_q5;
 wire write_gray_q6;
 wire read_gray_q6;
 wire write_sync_q6;
 wire read_sync_q6;
 wire write_gray_delay0;
 wire write_gray_delay1;
 wire write_gray_delay2;

  BUFx2_ASAP7_75t_R clock_buffer0 (.A(lane_clk),
    .Y(lane_clk_tap0));
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(lane_clk_tap0),
    .Y(lane_clk_tap1));
  BUFx2_ASAP7_75t_R clock_buffer2 (.A(lane_clk_tap1),
    .Y(lane_clk_tap2));
  BUFx2_ASAP7_75t_R clock_buffer3 (.A(lane_clk_tap2),
    .Y(lane_clk_tap3));
  BUFx2_ASAP7_75t_R clock_buffer4 (.A(lane_clk_tap3),
    .Y(lane_clk_tap4));
  BUFx2_ASAP7_75t_R clock_buffer5 (.A(lane_clk_tap4),
    .Y(lane_clk_tap5));
  BUFx2_ASAP7_75t_R clock_buffer6 (.A(lane_clk_tap5),
    .Y(lane_clk_tap6));
  BUFx2_ASAP7_75t_R clock_buffer7 (.A(lane_clk_tap6),
    .Y(lane_clk_late));
  SDFHx1_ASAP7_75t_R \u_write.write_gray_q[0]$_DFF_P_  (.CLK(lane_clk),
    .D(write_gray_q0),
    .QN(write_gray_q0),
    .SE(scan_en),
    .SI(write_gray_q0));
  SDFHx1_ASAP7_75t_R \u_read.read_gray_q[0]$_DFF_P_  (.CLK(core_clk),
    .D(read_gray_q0),
    .QN(read_gray_q0),
    .SE(scan_en),
    .SI(read_gray_q0));
  SDFHx1_ASAP7_75t_R \u_read.u_sync_write_gray.stage1_q[0]$_DFF_P_  (.CLK(core_clk),
    .D(write_gray_q0),
    .QN(write_sync_q0),
    .SE(scan_en),
    .SI(write_gray_q0));
  SDFHx1_ASAP7_75t_R \u_write.u_sync_read_gray.stage1_q[0]$_DFF_P_  (.CLK(lane_clk_late),
    .D(read_gray_q0),
    .QN(read_sync_q0),
    .SE(scan_en),
    .SI(read_gray_q0));
  SDFHx1_ASAP7_75t_R \u_write.write_gray_q[1]$_DFF_P_  (.CLK(lane_clk),
    .D(write_gray_q1),
    .QN(write_gray_q1),
    .SE(scan_en),
    .SI(write_gray_q1));
  SDFHx1_ASAP7_75t_R \u_read.read_gray_q[1]$_DFF_P_  (.CLK(core_clk),
    .D(read_gray_q1),
    .QN(read_gray_q1),
    .SE(scan_en),
    .SI(read_gray_q1));
  SDFHx1_ASAP7_75t_R \u_read.u_sync_write_gray.stage1_q[1]$_DFF_P_  (.CLK(core_clk),
    .D(write_gray_q1),
    .QN(write_sync_q1),
    .SE(scan_en),
    .SI(write_gray_q1));
  SDFHx1_ASAP7_75t_R \u_write.u_sync_read_gray.stage1_q[1]$_DFF_P_  (.CLK(lane_clk_late),
    .D(read_gray_q1),
    .QN(read_sync_q1),
    .SE(scan_en),
    .SI(read_gray_q1));
  SDFHx1_ASAP7_75t_R \u_write.write_gray_q[2]$_DFF_P_  (.CLK(lane_clk),
    .D(write_gray_q2),
    .QN(write_gray_q2),
    .SE(scan_en),
    .SI(write_gray_q2));
  SDFHx1_ASAP7_75t_R \u_read.read_gray_q[2]$_DFF_P_  (.CLK(core_clk),
    .D(read_gray_q2),
    .QN(read_gray_q2),
    .SE(scan_en),
    .SI(read_gray_q2));
  SDFHx1_ASAP7_75t_R \u_read.u_sync_write_gray.stage1_q[2]$_DFF_P_  (.CLK(core_clk),
    .D(write_gray_q2),
    .QN(write_sync_q2),
    .SE(scan_en),
    .SI(write_gray_q2));
  SDFHx1_ASAP7_75t_R \u_write.u_sync_read_gray.stage1_q[2]$_DFF_P_  (.CLK(lane_clk_late),
    .D(read_gray_q2),
    .QN(read_sync_q2),
    .SE(scan_en),
    .SI(read_gray_q2));
  SDFHx1_ASAP7_75t_R \u_write.write_gray_q[3]$_DFF_P_  (.CLK(lane_clk),
    .D(write_gray_q3),
    .QN(write_gray_q3),
    .SE(scan_en),
    .SI(write_gray_q3));
  SDFHx1_ASAP7_75t_R \u_read.read_gray_q[3]$_DFF_P_  (.CLK(core_clk),
    .D(read_gray_q3),
    .QN(read_gray_q3),
    .SE(scan_en),
    .SI(read_gray_q3));
  SDFHx1_ASAP7_75t_R \u_read.u_sync_write_gray.stage1_q[3]$_DFF_P_  (.CLK(core_clk),
    .D(write_gray_q3),
    .QN(write_sync_q3),
    .SE(scan_en),
    .SI(write_gray_q3));
  SDFHx1_ASAP7_75t_R \u_write.u_sync_read_gray.stage1_q[3]$_DFF_P_  (.CLK(lane_clk_late),
    .D(read_gray_q3),
    .QN(read_sync_q3),
    .SE(scan_en),
    .SI(read_gray_q3));
  SDFHx1_ASAP7_75t_R \u_write.write_gray_q[4]$_DFF_P_  (.CLK(lane_clk),
    .D(write_gray_q4),
    .QN(write_gray_q4),
    .SE(scan_en),
    .SI(write_gray_q4));
  SDFHx1_ASAP7_75t_R \u_read.read_gray_q[4]$_DFF_P_  (.CLK(core_clk),
    .D(read_gray_q4),
    .QN(read_gray_q4),
    .SE(scan_en),
    .SI(read_gray_q4));
  SDFHx1_ASAP7_75t_R \u_read.u_sync_write_gray.stage1_q[4]$_DFF_P_  (.CLK(core_clk),
    .D(write_gray_q4),
    .QN(write_sync_q4),
    .SE(scan_en),
    .SI(write_gray_q4));
  SDFHx1_ASAP7_75t_R \u_write.u_sync_read_gray.stage1_q[4]$_DFF_P_  (.CLK(lane_clk_late),
    .D(read_gray_q4),
    .QN(read_sync_q4),
    .SE(scan_en),
    .SI(read_gray_q4));
  SDFHx1_ASAP7_75t_R \u_write.write_gray_q[5]$_DFF_P_  (.CLK(lane_clk),
    .D(write_gray_q5),
    .QN(write_gray_q5),
    .SE(scan_en),
    .SI(write_gray_q5));
  SDFHx1_ASAP7_75t_R \u_read.read_gray_q[5]$_DFF_P_  (.CLK(core_clk),
    .D(read_gray_q5),
    .QN(read_gray_q5),
    .SE(scan_en),
    .SI(read_gray_q5));
  SDFHx1_ASAP7_75t_R \u_read.u_sync_write_gray.stage1_q[5]$_DFF_P_  (.CLK(core_clk),
    .D(write_gray_q5),
    .QN(write_sync_q5),
    .SE(scan_en),
    .SI(write_gray_q5));
  SDFHx1_ASAP7_75t_R \u_write.u_sync_read_gray.stage1_q[5]$_DFF_P_  (.CLK(lane_clk_late),
    .D(read_gray_q5),
    .QN(read_sync_q5),
    .SE(scan_en),
    .SI(read_gray_q5));
  SDFHx1_ASAP7_75t_R \u_write.write_gray_q[6]$_DFF_P_  (.CLK(lane_clk),
    .D(write_gray_q6),
    .QN(write_gray_q6),
    .SE(scan_en),
    .SI(write_gray_q6));
  SDFHx1_ASAP7_75t_R \u_read.read_gray_q[6]$_DFF_P_  (.CLK(core_clk),
    .D(read_gray_q6),
    .QN(read_gray_q6),
    .SE(scan_en),
    .SI(read_gray_q6));
  SDFHx1_ASAP7_75t_R \u_read.u_sync_write_gray.stage1_q[6]$_DFF_P_  (.CLK(core_clk),
    .D(write_gray_slow),
    .QN(write_sync_q6),
    .SE(scan_en),
    .SI(write_gray_slow));
  SDFHx1_ASAP7_75t_R \u_write.u_sync_read_gray.stage1_q[6]$_DFF_P_  (.CLK(lane_clk_late),
    .D(read_gray_q6),
    .QN(read_sync_q6),
    .SE(scan_en),
    .SI(read_gray_q6));
  HB4xp67_ASAP7_75t_R gray_delay0 (.A(write_gray_q6),
    .Y(write_gray_delay0));
  HB4xp67_ASAP7_75t_R gray_delay1 (.A(write_gray_delay0),
    .Y(write_gray_delay1));
  HB4xp67_ASAP7_75t_R gray_delay2 (.A(write_gray_delay1),
    .Y(write_gray_delay2));
  HB4xp67_ASAP7_75t_R gray_delay3 (.A(write_gray_delay2),
    .Y(write_gray_slow));
  SDFHx1_ASAP7_75t_R \slow_src  (.CLK(core_clk),
    .D(slow_q),
    .QN(slow_q),
    .SE(scan_en),
    .SI(slow_q));
  BUFx2_ASAP7_75t_R slow_buf (.A(slow_q),
    .Y(slow_net));
  SDFHx1_ASAP7_75t_R \slow_dst  (.CLK(core_clk),
    .D(slow_net),
    .QN(slow_end),
    .SE(scan_en),
    .SI(slow_net));
endmodule
