#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : share of SLVT cells in each level's netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Taps, fill and decap hold no logic and are left out of both counts
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def cells_of_verilog(path):
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def cells_of_def(path):
    counts = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                inside = False
            elif inside and words[0] == "-" and len(words) > 2:
                counts[words[2]] += 1
    return counts


def parse_arguments():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in each netlist.")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE",
                        help="Verilog netlist or DEF of one level")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    parser.add_argument("--out", help="CSV of the figures")
    parser.add_argument("--label", default="check-slvt")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    rows = []
    failures = 0
    for entry in arguments.netlist:
        level, _, path = entry.rpartition("=")
        level = level or path
        try:
            counts = cells_of_def(path) if path.endswith(".def") else cells_of_verilog(path)
        except OSError as error:
            print(f"{arguments.label}: {level}: cannot read {path}: {error}")
            failures += 1
            continue

        flavours = Counter()
        others = 0
        for cell, count in counts.items():
            match = CELL.search(cell)
            if PHYSICAL.match(cell):
                continue
            if match:
                flavours[FLAVOURS[match.group(1)]] += count
            else:
                others += count
        total = sum(flavours.values())
        if total == 0:
            print(f"{arguments.label}: {level}: no standard cells found in {path}")
            failures += 1
            continue
        share = 100.0 * flavours["SLVT"] / total
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        rows.append((level, total, flavours["LVT"], flavours["RVT"], flavours["SLVT"], share, others, verdict))

    print(f"{'level':<12}{'cells':>8}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'SLVT %':>9}{'limit':>7}{'others':>8}  result")
    for level, total, lvt, rvt, slvt, share, others, verdict in rows:
        print(f"{level:<12}{total:>8}{lvt:>8}{rvt:>8}{slvt:>8}{share:>9.1f}{arguments.limit:>7.0f}{others:>8}  {verdict}")
    print("cells: standard cells without taps, fill and decap; others: macros and partitions, not counted")

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("level,cells,lvt,rvt,slvt,slvt_pct,limit_pct,others,result\n")
            for level, total, lvt, rvt, slvt, share, others, verdict in rows:
                handle.write(f"{level},{total},{lvt},{rvt},{slvt},{share:.2f},{arguments.limit:g},{others},{verdict}\n")

    if failures:
        print(f"{arguments.label}: FAIL ({failures} of {len(arguments.netlist)} levels over the limit or unread)")
        return 1
    print(f"{arguments.label}: PASS ({len(rows)} levels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
