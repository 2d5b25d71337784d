#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_heavy.py : small netlist with too many SLVT cells
# ----------------------------------------------------------------------------
# Writes slvt_heavy.v beside itself: ten logic cells, four of them SLVT
# (40%, over the 28% limit), with a tap cell and a memory that the share
# leaves out.

import argparse
import os

CELLS = [
    ("INVx1_ASAP7_75t_L", "A", "Y"),
    ("BUFx2_ASAP7_75t_L", "A", "Y"),
    ("INVx2_ASAP7_75t_L", "A", "Y"),
    ("INVx1_ASAP7_75t_R", "A", "Y"),
    ("BUFx2_ASAP7_75t_R", "A", "Y"),
    ("INVx2_ASAP7_75t_R", "A", "Y"),
    ("INVx1_ASAP7_75t_SL", "A", "Y"),
    ("BUFx2_ASAP7_75t_SL", "A", "Y"),
    ("INVx2_ASAP7_75t_SL", "A", "Y"),
    ("BUFx4_ASAP7_75t_SL", "A", "Y"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    rule = "// " + "-" * 76 + "\n"
    lines = [rule, "// slvt_heavy.v : netlist with four SLVT cells in ten\n", rule, "\n",
             "module slvt_heavy (a,\n    y);\n", " input a;\n output y;\n\n"]
    lines += [f" wire n{index};\n" for index in range(1, len(CELLS))]
    lines.append("\n")
    for index, (cell, pin_in, pin_out) in enumerate(CELLS):
        source = "a" if index == 0 else f"n{index}"
        target = "y" if index == len(CELLS) - 1 else f"n{index + 1}"
        lines.append(f" {cell} u_cell{index} (.{pin_in}({source}),\n    .{pin_out}({target}));\n")
    lines.append(" TAPCELL_ASAP7_75t_R u_tap ();\n")
    lines.append(" fakeram_256x128 u_ram ();\n")
    lines.append("endmodule\n")
    with open(os.path.join(arguments.output, "slvt_heavy.v"), "w") as handle:
        handle.write("".join(lines))


if __name__ == "__main__":
    main()
