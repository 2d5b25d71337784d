#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_leak_data.py : stitched netlist whose scan ports reach functional logic
# ----------------------------------------------------------------------------
# Writes scan_leak_data.v beside itself: two chains of four scan flops on
# clk, stitched QN to SI, with data_in on every D. scan_in[1] also enters the
# D of the third flop of chain 0 through an AND gate, so it changes that
# flop's next state while scan_en is 0, and scan_out[0] leaves through an OR
# gate with data_in, so it has a path from a functional input.

import argparse
import os

FLOP = "SDFHx1_ASAP7_75t_R"
CHAINS = 2
LENGTH = 4
LEAK = (0, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    rule = "// " + "-" * 76 + "\n"
    lines = [rule, "// scan_leak_data.v : scan ports that reach functional logic\n", rule,
             "// Written by tests/cases/scan_leak_data.py for the check's self-test.\n\n",
             "module scan_case (clk,\n    scan_en,\n    test_mode,\n    data_in,\n    scan_in,\n    scan_out);\n",
             " input clk;\n input scan_en;\n input test_mode;\n input data_in;\n input [1:0] scan_in;\n"
             " output [1:0] scan_out;\n\n",
             " wire leak;\n"]
    for chain in range(CHAINS):
        lines += [f" wire chain{chain}_q{index};\n" for index in range(LENGTH)]
    lines.append("\n AND2x2_ASAP7_75t_R u_leak (.A(scan_in[1]),\n    .B(data_in),\n    .Y(leak));\n")
    for chain in range(CHAINS):
        for index in range(LENGTH):
            scan_data = f"scan_in[{chain}]" if index == 0 else f"chain{chain}_q{index - 1}"
            data = "leak" if (chain, index) == LEAK else "data_in"
            lines.append(f" {FLOP} u_chain{chain}_flop{index} (.CLK(clk),\n    .D({data}),\n"
                         f"    .QN(chain{chain}_q{index}),\n    .SE(scan_en),\n    .SI({scan_data}));\n")
    lines.append(f" OR2x2_ASAP7_75t_R u_out0_mix (.A(chain0_q{LENGTH - 1}),\n    .B(data_in),\n"
                 f"    .Y(scan_out[0]));\n")
    lines.append(f" BUFx2_ASAP7_75t_R u_out1 (.A(chain1_q{LENGTH - 1}),\n    .Y(scan_out[1]));\n")
    lines.append("endmodule\n")
    with open(os.path.join(arguments.output, "scan_leak_data.v"), "w") as handle:
        handle.write("".join(lines))


if __name__ == "__main__":
    main()
