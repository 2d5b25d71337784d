#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# class_ends.py : failing ends by the repair tables' net classes
# ----------------------------------------------------------------------------
"""Sorts the failing ends that grade_ends.tcl lists into the net classes of
make repair-classes, by the pins where each path starts and ends, and prints
count, worst and total negative slack for each class, check and session."""

import argparse
import collections
import fnmatch
import os
import sys

PARTITION_TAGS = [("rd_*", "RD"), ("cfg_*", "CFG"), ("sts_*", "STS"), ("fifo_level*", "STS"),
                  ("fifo_underrun", "STS"), ("fifo_overrun", "STS"), ("fifo_release", "RDCTL"),
                  ("fifo_rd_en", "RDCTL"), ("scan_*", "SCAN"), ("test_mode", "SCAN"), ("core_clk", "CLK"),
                  ("lane_clk", "CLK"), ("*rst_n", "RST"), ("phy_*", "PHY")]
PORT_TAGS = [("mc_*", "MC"), ("axi_*", "AXI"), ("scan_*", "SCAN"), ("test_mode", "SCAN"), ("*_clk*", "CLK"),
             ("phy_*", "PHY"), ("*rst_n*", "RST")]
REGISTER_TAGS = [("u_output_*", "OUT"), ("*.u_compare.*", "CMP"), ("u_csr.*", "CSR"), ("u_cmd.*", "CMD"),
                 ("*.u_ctrl.*", "CTRL"), ("*.u_align.*", "ALIGN"), ("*.u_error_map.*", "EMAP")]


def match(name, table, default):
    for pattern, tag in table:
        if fnmatch.fnmatchcase(name, pattern):
            return tag
    return default


def tag(point):
    point = point.replace("\\", "")
    if "/" not in point:
        return match(point, PORT_TAGS, "PORT")
    instance, pin = point.rsplit("/", 1)
    if instance.startswith("u_lane") and "." not in instance and "/" not in instance:
        return match(pin, PARTITION_TAGS, "PARTITION")
    if "u_capture" in instance or "sram" in instance.lower():
        return "CAP"
    if pin in ("SI", "SE"):
        return "SCAN"
    return match(instance, REGISTER_TAGS, "REG")


def net_class(start, end):
    tags = {start, end}
    if "CLK" in tags:
        return "clock"
    if "SCAN" in tags:
        return "scan"
    if "CAP" in tags:
        return "capture"
    if end == "MC":
        return "read_stream"
    if start == "RD":
        return "rd_partition"
    if tags & {"CFG", "STS", "AXI", "CSR", "CMD"}:
        return "config"
    return "other"


def detail(cls, start, end, launch, capture):
    if cls == "config":
        if end == "CFG":
            return "partition_config"
        if start == "STS":
            return "partition_status"
        if "AXI" in (start, end):
            return "axi"
        return "registers"
    if cls == "other":
        for wanted, label in (("PHY", "phy"), ("RST", "reset"), ("EMAP", "training_pattern"),
                              ("RDCTL", "fifo_control"), ("ALIGN", "alignment"), ("CTRL", "lane_control")):
            if wanted in (start, end):
                return label
        return "unknown"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", required=True)
    parser.add_argument("ends", nargs="+", help="MODE_CORNER.tsv files of grade_ends.tcl")
    args = parser.parse_args()

    rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    examples = {}
    for path in args.ends:
        session = os.path.basename(path)[:-len(".tsv")]
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["check", "slack_ps", "startpoint", "endpoint", "launch", "capture"]:
                sys.exit(f"class_ends: {path} has an unknown header")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    sys.exit(f"class_ends: {path}:{number} cannot be read: {line.strip()}")
                check, slack, start, end, launch, capture = fields
                slack = float(slack)
                start_tag, end_tag = tag(start), tag(end)
                cls = net_class(start_tag, end_tag)
                key = (session, check, cls, detail(cls, start_tag, end_tag, launch, capture), f"{launch}>{capture}")
                row = rows[key]
                row[0] += 1
                row[1] = min(row[1], slack)
                row[2] += slack
                if key not in examples or slack < examples[key][0]:
                    examples[key] = (slack, start, end)

    print(f"failing ends at {args.period} ps by net class (sessions read: {len(args.ends)})")
    print(f"{'session':10} {'check':6} {'class':13} {'detail':17} {'clocks':22} {'ends':>6} {'worst ps':>9} {'TNS ps':>10}  worst path")
    if not rows:
        print("none")
    for key in sorted(rows, key=lambda k: (k[0], k[1], rows[k][1])):
        count, worst, total = rows[key]
        slack, start, end = examples[key]
        print(f"{key[0]:10} {key[1]:6} {key[2]:13} {key[3] or '-':17} {key[4]:22} {count:6d} {worst:9.1f} {total:10.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
