// ----------------------------------------------------------------------------
// scan_dead_enable.v : two scan chains, one flop off scan_en
// ----------------------------------------------------------------------------

module scan_case (scan_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input scan_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain0_q3;
 wire chain0_q4;
 wire chain0_q5;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain1_q3;
 wire chain1_q4;
 wire chain1_q5;

 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 SDFHx1_ASAP7_75t_R u_chain0_flop0 (.CLK(scan_clk),
    .D(low),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_chain0_flop1 (.CLK(scan_clk),
    .D(low),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_R u_chain0_flop2 (.CLK(scan_clk),
    .D(low),
    .QN(chain0_q2),
    .SE(scan_en),
    .SI(chain0_q1));
 SDFHx1_ASAP7_75t_R u_chain0_flop3 (.CLK(scan_clk),
    .D(low),
    .QN(chain0_q3),
    .SE(scan_en),
    .SI(chain0_q2));
 SDFHx1_ASAP7_75t_R u_chain0_flop4 (.CLK(scan_clk),
    .D(low),
    .QN(chain0_q4),
    .SE(scan_en),
    .SI(chain0_q3));
 SDFHx1_ASAP7_75t_R u_chain0_flop5 (.CLK(scan_clk),
    .D(low),
    .QN(chain0_q5),
    .SE(scan_en),
    .SI(chain0_q4));
 BUFx2_ASAP7_75t_R u_out0 (.A(chain0_q5),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_chain1_flop0 (.CLK(scan_clk),
    .D(low),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R u_chain1_flop1 (.CLK(scan_clk),
    .D(low),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_R u_chain1_flop2 (.CLK(scan_clk),
    .D(low),
    .QN(chain1_q2),
    .SE(low),
    .SI(chain1_q1));
 SDFHx1_ASAP7_75t_R u_chain1_flop3 (.CLK(scan_clk),
    .D(low),
    .QN(chain1_q3),
    .SE(scan_en),
    .SI(chain1_q2));
 SDFHx1_ASAP7_75t_R u_chain1_flop4 (.CLK(scan_clk),
    .D(low),
    .QN(chain1_q4),
    .SE(scan_en),
    .SI(chain1_q3));
 SDFHx1_ASAP7_75t_R u_chain1_flop5 (.CLK(scan_clk),
    .D(low),
    .QN(chain1_q5),
    .SE(scan_en),
    .SI(chain1_q4));
 BUFx2_ASAP7_75t_R u_out1 (.A(chain1_q5),
    .Y(scan_out[1]));
endmodule
