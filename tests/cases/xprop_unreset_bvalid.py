#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop_unreset_bvalid.py : register file whose write response is unreset
# ----------------------------------------------------------------------------
# Writes xprop_unreset_bvalid.sv beside itself from rtl/rdp_csr.sv, with the
# reset of b_valid_q taken out, so axi_bvalid stays unknown after csr_rst_n.
# It stands in for rtl/rdp_csr.sv in the four-state reset run.

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=HERE)
    parser.add_argument("--source", default=os.path.join(HERE, "..", "..", "rtl", "rdp_csr.sv"))
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    text, resets = re.subn(r"\n\s*b_valid_q\s*<=\s*1'b0;", "", text, count=1)
    if resets != 1:
        raise SystemExit("the reset of b_valid_q was not found in " + arguments.source)
    text = re.sub(r"^// rdp_csr\.sv : .*$", "// xprop_unreset_bvalid.sv : register file with an unreset write response",
                  text, count=1, flags=re.MULTILINE)
    with open(os.path.join(arguments.output, "xprop_unreset_bvalid.sv"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
