// ----------------------------------------------------------------------------
// scan_leak_data.v : scan ports that reach functional logic
// ----------------------------------------------------------------------------
// Written by tests/cases/scan_leak_data.py for the check's self-test.

module scan_case (clk,
    scan_en,
    test_mode,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire leak;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain0_q3;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain1_q3;

 AND2x2_ASAP7_75t_R u_leak (.A(scan_in[1]),
    .B(data_in),
    .Y(leak));
 SDFHx1_ASAP7_75t_R u_chain0_flop0 (.CLK(clk),
    .D(data_in),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_chain0_flop1 (.CLK(clk),
    .D(data_in),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_R u_chain0_flop2 (.CLK(clk),
    .D(leak),
    .QN(chain0_q2),
    .SE(scan_en),
    .SI(chain0_q1));
 SDFHx1_ASAP7_75t_R u_chain0_flop3 (.CLK(clk),
    .D(data_in),
    .QN(chain0_q3),
    .SE(scan_en),
    .SI(chain0_q2));
 SDFHx1_ASAP7_75t_R u_chain1_flop0 (.CLK(clk),
    .D(data_in),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R u_chain1_flop1 (.CLK(clk),
    .D(data_in),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_R u_chain1_flop2 (.CLK(clk),
    .D(data_in),
    .QN(chain1_q2),
    .SE(scan_en),
    .SI(chain1_q1));
 SDFHx1_ASAP7_75t_R u_chain1_flop3 (.CLK(clk),
    .D(data_in),
    .QN(chain1_q3),
    .SE(scan_en),
    .SI(chain1_q2));
 OR2x2_ASAP7_75t_R u_out0_mix (.A(chain0_q3),
    .B(data_in),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R u_out1 (.A(chain1_q3),
    .Y(scan_out[1]));
endmodule
