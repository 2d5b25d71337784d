# ----------------------------------------------------------------------------
# correlate.py : layout slacks against sign-off's, end by end
# ----------------------------------------------------------------------------
"""Compares the slack that the layout tool reads on a layout's own
parasitics with sign-off's slack at the same ends, over sign-off's worst
ends and over the paths of each flow-only margin."""

import argparse
import re
import statistics
import sys
from pathlib import Path

# Records of sign-off's timing facts that carry no slack
SIGNOFF_KINDS = {
    "sdc", "call", "cell", "cell_arc", "no_view", "loaded", "unannotated", "worst", "clock", "sink",
    "register", "width", "nearest", "reference", "origin", "derived", "port", "macro_pin", "pad", "diode",
    "warning", "included", "pin_latency",
}

# Mode, corner and side of each comparison
CASES = [
    ("setup, func, SS", "func", "SS", "max"),
    ("hold, func, FF", "func", "FF", "min"),
    ("hold, shift, FF", "shift", "FF", "min"),
]

PHY_INPUT = re.compile(r"^(phy_sym_\d+\[\d+\]|phy_sym\[\d+\]|phy_vld\[\d+\]|phy_vld|lane_rst_n\[\d+\]|lane_rst_n)$")
CHAIN_INPUT = re.compile(r"^scan_in\[(\d+)\]$")


class Failure(Exception):
    pass


def read_signoff(path):
    """Worst slack of each end by side, in ps, and the startpoint."""
    if not path.is_file():
        raise Failure(f"{path}: no such report")
    ends = {"max": {}, "min": {}}
    finished = False
    with path.open() as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                finished = True
                continue
            if kind in SIGNOFF_KINDS:
                continue
            if kind != "slack" or len(fields) != 7 or fields[1] not in ends:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed slack: {fields[4]}")
            side, end, start = fields[1], fields[5], fields[6]
            if end not in ends[side] or slack < ends[side][end][0]:
                ends[side][end] = (slack, start)
    if not finished:
        raise Failure(f"{path}: cut short, no end record")
    if not ends["max"] or not ends["min"]:
        raise Failure(f"{path}: no slack of one side")
    return ends


def read_layout(path):
    """Worst slack of each end by side, with its startpoint and clocks."""
    if not path.is_file():
        raise Failure(f"{path}: no such report")
    ends = {"max": {}, "min": {}}
    with path.open() as report:
        header = report.readline().rstrip("\n")
        if header != "side\tslack_ps\tendpoint\tstartpoint\tlaunch\tcapture":
            raise Failure(f"{path}:1: unparsed header: {header[:120]}")
        for number, line in enumerate(report, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ends:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            try:
                slack = float(fields[1])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed slack: {fields[1]}")
            side, end = fields[0], fields[2]
            if end not in ends[side] or slack < ends[side][end][0]:
                ends[side][end] = (slack, fields[3], fields[4], fields[5])
    if not ends["max"] or not ends["min"]:
        raise Failure(f"{path}: no slack of one side")
    return ends


def margin_subsets(level):
    """Name, case and test of each flow-only margin's own paths."""
    subsets = [
        ("PHY inputs", "hold, shift, FF", lambda start, launch, capture: PHY_INPUT.match(start) is not None),
    ]
    if level == "vostok_rdp":
        subsets.insert(0, ("CSR to core", "hold, func, FF",
                           lambda start, launch, capture: launch == "csr_clk" and capture == "core_clk"))
        subsets.insert(1, ("partition chain inputs", "hold, shift, FF",
                           lambda start, launch, capture: chain_input(start, 64)))
    else:
        subsets.insert(0, ("chain inputs", "hold, shift, FF",
                           lambda start, launch, capture: chain_input(start, None)))
    return subsets


def chain_input(start, below):
    match = CHAIN_INPUT.match(start)
    return match is not None and (below is None or int(match.group(1)) < below)


def pair(ends, signoff, layout, source):
    rows = []
    missing = [end for end in ends if end not in layout]
    if missing:
        raise Failure(f"{source}: {len(missing)} of sign-off's ends are not timed there, first {missing[0]}")
    for end in ends:
        rows.append((end, signoff[end][0], layout[end][0], layout[end][0] - signoff[end][0]))
    return rows


def summary(rows):
    differences = [row[3] for row in rows]
    largest = max(differences, key=abs)
    return (len(rows), statistics.fmean(differences), largest, min(differences), max(differences))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rdp_lane", "vostok_rdp"])
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--layout", required=True, type=Path, help="folder of the layout's end slacks")
    parser.add_argument("--label", required=True, help="what the layout's parasitics are")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--pairs", type=Path, help="per-end slacks written here")
    args = parser.parse_args()

    table = []
    pairs = []
    subsets = margin_subsets(args.level)
    for case, mode, corner, side in CASES:
        signoff = read_signoff(args.signoff / "timing" / mode / corner / "sta.tsv")[side]
        source = args.layout / f"{mode}_{corner}.tsv"
        layout = read_layout(source)[side]

        worst = sorted(signoff, key=lambda end: (signoff[end][0], end))[:args.count]
        rows = pair(worst, signoff, layout, source)
        table.append((case, f"{len(rows)} worst", summary(rows)))
        pairs += [(case, "worst") + row for row in rows]

        for name, subset_case, test in subsets:
            if subset_case != case:
                continue
            chosen = [end for end in signoff if end in layout and test(*layout[end][1:])]
            if not chosen:
                raise Failure(f"{source}: no end of the {name}")
            rows = pair(chosen, signoff, layout, source)
            table.append((case, name, summary(rows)))
            pairs += [(case, name) + row for row in rows]
            worst_rows = sorted(rows, key=lambda row: row[1])[:args.count]
            if len(worst_rows) < len(rows):
                table.append((case, f"{name}, {len(worst_rows)} worst", summary(worst_rows)))

    print(f"{args.level}: {args.label} against sign-off ({args.signoff})")
    print("difference = layout slack - sign-off slack, ps; positive where the layout reads the end kinder")
    print(f"{'check':<18} {'ends':<30} {'count':>6} {'mean':>8} {'largest':>8} {'least':>8} {'most':>8}")
    for case, name, (count, mean, largest, least, most) in table:
        print(f"{case:<18} {name:<30} {count:>6} {mean:>8.1f} {largest:>8.1f} {least:>8.1f} {most:>8.1f}")

    if args.pairs:
        with args.pairs.open("w") as out:
            out.write("check\tends\tendpoint\tsignoff_ps\tlayout_ps\tdifference_ps\n")
            for case, name, end, signoff_slack, layout_slack, difference in pairs:
                out.write(f"{case}\t{name}\t{end}\t{signoff_slack:.2f}\t{layout_slack:.2f}\t{difference:.2f}\n")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"correlation: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
