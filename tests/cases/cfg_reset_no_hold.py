#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cfg_reset_no_hold.py : command decoder without the configuration reset hold
# ----------------------------------------------------------------------------
# Writes cfg_reset_no_hold.sv beside itself from rtl/rdp_cmd_pulse.sv, with
# cfg_reset_n following csr_reset_n alone, as in the RTL of releases 1.0 and
# 1.1. It stands in for rtl/rdp_cmd_pulse.sv in the configuration reset run
# and in the equivalence self-test of the top.

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=HERE)
    parser.add_argument("--source", default=os.path.join(HERE, "..", "..", "rtl", "rdp_cmd_pulse.sv"))
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    text, holds = re.subn(r"assign cfg_reset_n = csr_reset_n & \(&cfg_hold_count\);",
                          "assign cfg_reset_n = csr_reset_n;", text, count=1)
    if holds != 1:
        raise SystemExit("the hold of cfg_reset_n was not found in " + arguments.source)
    text = re.sub(r"^// rdp_cmd_pulse\.sv : .*$", "// cfg_reset_no_hold.sv : command decoder, cfg_reset_n not held",
                  text, count=1, flags=re.MULTILINE)
    with open(os.path.join(arguments.output, "cfg_reset_no_hold.sv"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
