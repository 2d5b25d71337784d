#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summarise_repair.py : tables of the routed top's repair cells
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

CLASSES = ["read_stream", "rd_partition", "config", "capture", "scan", "clock", "other"]
REASONS = ["wire_length", "fanout", "slew_cap", "slew_cure", "setup", "hold", "port_buffer", "clock_tree"]
STAGES = ["3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route"]

# Repair summaries in the stage logs, as the resizer prints them
LOG_LINES = {
    "port_buffer": re.compile(r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers"),
    "hold": re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers"),
    "design": re.compile(r"RSZ-0038\] Inserted (\d+) buffers in \d+ nets"),
    "setup": re.compile(r"RSZ-0040\] Inserted (\d+) buffers\."),
    "removed": re.compile(r"RSZ-0059\] Removed (\d+) buffers"),
}


def fail(message):
    print(f"summarise_repair: FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    return rows


def quantiles(values):
    if not values:
        return "-"
    values = sorted(values)
    return "/".join(f"{values[int(len(values) * share)]:.0f}" for share in (0.1, 0.5, 0.9)) + f" max {values[-1]:.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--margin", type=float, default=20.0, help="hold margin of repair, ps")
    args = parser.parse_args()

    cells = read_table(args.folder / "cells.tsv")
    trees = read_table(args.folder / "trees.tsv")
    ends = read_table(args.folder / "ends.tsv")
    # The worse of the two modes at each end
    hold_paths = {}
    for mode in ("func", "shift"):
        for path in read_table(args.folder / f"hold_paths_{mode}.tsv"):
            path["mode"] = mode
            if path["end"] not in hold_paths or float(path["slack_ps"]) < float(hold_paths[path["end"]]["slack_ps"]):
                hold_paths[path["end"]] = path
    if not hold_paths:
        fail("no hold path was timed")
    hold_paths = list(hold_paths.values())
    if not cells:
        fail("no repair cells were listed")

    unknown = [cell["cell"] for cell in cells if cell["reason"] not in REASONS]
    if unknown:
        fail(f"{len(unknown)} cells have no reason, first {unknown[0]}")
    unknown = [cell["cell"] for cell in cells if cell["class"] not in CLASSES]
    if unknown:
        fail(f"{len(unknown)} cells have no net class, first {unknown[0]}")

    out = []

    # ========================================================================
    # Class by reason
    # ========================================================================

    count = collections.Counter((cell["class"], cell["reason"]) for cell in cells)
    area = collections.defaultdict(float)
    for cell in cells:
        area[(cell["class"], cell["reason"])] += float(cell["area_um2"])

    def table(title, value, fmt):
        out.append(title)
        out.append(f"{'class':<14}" + "".join(f"{reason:>12}" for reason in REASONS) + f"{'total':>12}")
        for name in CLASSES + ["total"]:
            row = []
            for reason in REASONS:
                row.append(sum(value[(c, reason)] for c in CLASSES) if name == "total" else value[(name, reason)])
            out.append(f"{name:<14}" + "".join(f"{fmt(v):>12}" for v in row) + f"{fmt(sum(row)):>12}")
        out.append("")

    table("cells by net class and reason", count, lambda v: f"{v:,}")
    table("cell area by net class and reason, um2", area, lambda v: f"{v:,.1f}")

    # ========================================================================
    # Trees, chains and wire of each class
    # ========================================================================

    # An end takes the class of the repair cell next to it, since a branch
    # of a net (a scan input, say) can serve another class than its driver
    tree_class = {tree["tree"]: tree["class"] for tree in trees}
    cell_class = {cell["cell"]: cell["class"] for cell in cells}
    end_class = {}
    for end in ends:
        chain = end["chain"].split(",") if end["chain"] else []
        end_class[end["end"]] = cell_class[chain[0]] if chain else tree_class[end["tree"]]
    by_class = collections.defaultdict(list)
    for tree in trees:
        by_class[tree["class"]].append(tree)
    depth_by_class = collections.defaultdict(list)
    hold_by_class = collections.defaultdict(list)
    for end in ends:
        depth_by_class[end_class[end["end"]]].append(int(end["depth"]))
        if int(end["hold_cells"]):
            hold_by_class[end_class[end["end"]]].append(int(end["hold_cells"]))

    out.append("buffered nets by the class of their driver and loads, and ends by the class of their branch")
    out.append(f"{'class':<14}{'nets':>8}{'cells':>8}{'wire um':>12}{'ends':>8}  cells in series to an end (10%/50%/90%)")
    for name in CLASSES:
        group = by_class.get(name, [])
        out.append(f"{name:<14}{len(group):>8,}{sum(int(t['cells']) for t in group):>8,}"
                   f"{sum(float(t['wire_um']) for t in group):>12,.0f}{len(depth_by_class[name]):>8,}"
                   f"  {quantiles(depth_by_class[name])}")
    out.append("")

    out.append("ends behind hold cells, by the number of hold cells in series")
    out.append(f"{'class':<14}" + "".join(f"{n:>7}" for n in range(1, 7)) + f"{'ends':>8}{'cells':>8}")
    for name in CLASSES:
        histogram = collections.Counter(hold_by_class[name])
        out.append(f"{name:<14}" + "".join(f"{histogram[n]:>7,}" for n in range(1, 7))
                   + f"{len(hold_by_class[name]):>8,}{sum(hold_by_class[name]):>8,}")
    out.append("")

    # ========================================================================
    # Hold paths at the fast corner
    # ========================================================================

    out.append(f"hold paths at FF behind hold cells, worse mode of each end (ps, 10%/50%/90%); "
               f"repair aims at +{args.margin:.0f} ps")
    out.append(f"{'class':<14}{'paths':>7}{'shift':>7}  {'hold cell delay':<22}{'slack':<22}{'slack without them':<22}"
               "capture - launch clock")
    for name in CLASSES:
        group = [path for path in hold_paths if end_class.get(path["end"]) == name]
        if not group:
            continue
        shift = sum(1 for path in group if path["mode"] == "shift")
        delay = [float(path["hold_delay_ps"]) for path in group]
        slack = [float(path["slack_ps"]) for path in group]
        bare = [s - d for s, d in zip(slack, delay)]
        failing = sum(1 for b in bare if b < 0)
        margin_only = sum(1 for b in bare if 0 <= b < args.margin)
        padded = sum(1 for b in bare if b >= args.margin)
        skew = [float(path["capture_clock_ps"]) - float(path["launch_clock_ps"])
                for path in group if path["capture_clock_ps"] != "-"]
        out.append(f"{name:<14}{len(group):>7,}{shift:>7,}  {quantiles(delay):<22}{quantiles(slack):<22}{quantiles(bare):<22}"
                   f"{quantiles(skew)}")
        out.append(f"{'':<14}without the cells: {failing:,} fail hold, {margin_only:,} meet it within the margin, "
                   f"{padded:,} meet the margin too")
    out.append("")

    out.append("startpoints of those hold paths")
    starts = collections.Counter()
    for path in hold_paths:
        start = path["startpoint"]
        if "/" in start:
            kind = "partition " + start.split("/")[1].split("[")[0] if start.startswith("u_lane") else "register"
        else:
            kind = "port " + start.split("[")[0]
        pin = path["end"].rsplit("/", 1)[-1]
        starts[(end_class.get(path["end"], "?"), f"{kind} to {pin.split('[')[0]}")] += 1
    for (name, kind), number in sorted(starts.items(), key=lambda item: -item[1])[:16]:
        out.append(f"  {name:<14}{kind:<28}{number:>7,}")
    out.append("")

    # ========================================================================
    # The rest, stages and masters
    # ========================================================================

    out.append("configuration and other cells by what the net carries")
    for (name, kind), number in sorted(collections.Counter((c["class"], c["kind"]) for c in cells
                                                           if c["kind"] != "-").items()):
        out.append(f"  {name:<14}{kind:<20}{number:>7,}")
    out.append("")

    out.append("cells by stage of first appearance and reason")
    stages = sorted({cell["stage"] for cell in cells})
    out.append(f"{'stage':<22}" + "".join(f"{reason:>12}" for reason in REASONS))
    for stage in stages:
        out.append(f"{stage:<22}" + "".join(f"{count_stage:>12,}" for count_stage in
                   (sum(1 for c in cells if c["stage"] == stage and c["reason"] == r) for r in REASONS)))
    out.append("")

    out.append("repair summaries in the stage logs (cells inserted, before later removals)")
    for stage in STAGES:
        log = args.logs / f"{stage}.log"
        if not log.is_file():
            fail(f"{log} is missing")
        text = log.read_text(errors="replace")
        found = {key: sum(int(n) for n in pattern.findall(text)) for key, pattern in LOG_LINES.items()}
        out.append(f"  {stage:<22}" + "  ".join(f"{key} {value:,}" for key, value in found.items()))
    out.append("")

    out.append("masters of repair cells")
    masters = collections.Counter()
    for cell in cells:
        family = re.sub(r"x.*", "", cell["master"])
        threshold = cell["master"].rsplit("_", 1)[-1]
        masters[(cell["reason"], family, threshold)] += 1
    for (reason, family, threshold), number in sorted(masters.items(), key=lambda item: -item[1])[:24]:
        out.append(f"  {reason:<14}{family:<10}{threshold:<6}{number:>7,}")
    out.append("")

    total_area = sum(float(cell["area_um2"]) for cell in cells)
    out.append(f"summarise_repair: PASS {len(cells):,} cells, {total_area:,.1f} um2, every cell classed")
    text = "\n".join(out) + "\n"
    (args.folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
