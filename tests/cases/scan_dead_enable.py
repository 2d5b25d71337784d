#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_dead_enable.py : stitched netlist with one flop off scan_en
# ----------------------------------------------------------------------------
# Writes scan_dead_enable.v beside itself: two chains of six scan flops on
# scan_clk, stitched QN to SI. The third flop of chain 1 has its scan enable
# tied low, as when a scan_en buffer is lost, so it loads D while shifting
# and the pattern never reaches scan_out[1].

import argparse
import os

FLOP = "SDFHx1_ASAP7_75t_R"
CHAINS = 2
LENGTH = 6
DEAD = (1, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    rule = "// " + "-" * 76 + "\n"
    lines = [rule, "// scan_dead_enable.v : two scan chains, one flop off scan_en\n", rule, "\n",
             "module scan_case (scan_clk,\n    scan_en,\n    test_mode,\n    scan_in,\n    scan_out);\n",
             " input scan_clk;\n input scan_en;\n input test_mode;\n input [1:0] scan_in;\n output [1:0] scan_out;\n\n",
             " wire low;\n"]
    for chain in range(CHAINS):
        lines += [f" wire chain{chain}_q{index};\n" for index in range(LENGTH)]
    lines.append("\n TIELOx1_ASAP7_75t_R u_tie (.L(low));\n")
    for chain in range(CHAINS):
        for index in range(LENGTH):
            scan_data = f"scan_in[{chain}]" if index == 0 else f"chain{chain}_q{index - 1}"
            enable = "low" if (chain, index) == DEAD else "scan_en"
            lines.append(f" {FLOP} u_chain{chain}_flop{index} (.CLK(scan_clk),\n    .D(low),\n"
                         f"    .QN(chain{chain}_q{index}),\n    .SE({enable}),\n    .SI({scan_data}));\n")
        lines.append(f" BUFx2_ASAP7_75t_R u_out{chain} (.A(chain{chain}_q{LENGTH - 1}),\n"
                     f"    .Y(scan_out[{chain}]));\n")
    lines.append("endmodule\n")
    with open(os.path.join(arguments.output, "scan_dead_enable.v"), "w") as handle:
        handle.write("".join(lines))


if __name__ == "__main__":
    main()
