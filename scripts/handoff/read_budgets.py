#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_budgets.py : read stream budget of each output port register
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import statistics
import sys

CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
PERIOD = re.compile(r"^create_clock -name (\S+) -period ([\d.]+) ")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup ([\d.]+) (\S+)$")
OUTPUT_MAX = re.compile(r"^set_output_delay ([\d.]+) -clock \[get_clocks \{([^}]+)\}\] -max .*\[get_ports \{([^}]+)\}\]$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Budget of each register that drives an output port, from the "
                                                 "hand-off's tables of the project's constraints.")
    parser.add_argument("--grade", action="append", nargs="+", required=True, metavar=("PERIOD", "TABLE"),
                        help="core period in ps and the mean_arrival.tcl tables of its corners")
    parser.add_argument("--csv", required=True, help="per-register table, with PERIOD for the grade's period")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="handoff-budgets")
    return parser.parse_args()


# The corner, means, port registers and constraints of one table
def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    corners = {row["corner"] for row in rows}
    if len(corners) != 1:
        raise ValueError(f"{path} holds corners {sorted(corners)}")
    means = {row["clock"]: float(row["mean_ps"]) for row in rows if row["mean_ps"] != "-"}
    with open(path + ".ports", newline="") as handle:
        registers = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
    periods, uncertainty, outside = {}, {}, {}
    for line in pathlib.Path(path + ".sdc").read_text().splitlines():
        line = re.sub(r"\s+", " ", line.strip())
        if found := PERIOD.match(line):
            periods[found[1]] = float(found[2])
        elif found := UNCERTAINTY.match(line):
            uncertainty[found[2]] = float(found[1])
        elif found := OUTPUT_MAX.match(line):
            outside[found[3]] = (found[2], float(found[1]))
    return corners.pop(), means, registers, periods, uncertainty, outside


def judge_grade(period, tables, lines, csv_path):
    faults, columns = [], {}
    for table in tables:
        corner, means, registers, periods, uncertainty, outside = read_table(table)
        if not registers:
            faults.append(f"{table}.ports lists no port")
        for port, row in registers.items():
            clock = row["clock"]
            if port not in outside or outside[port][0] != clock:
                faults.append(f"{port}: no output budget on {clock} in {table}.sdc")
                continue
            if clock not in means or clock not in periods or clock not in uncertainty:
                faults.append(f"{port}: {clock} lacks a mean, period or setup uncertainty in {table}")
                continue
            if abs(periods[clock] - period) > 0.001:
                faults.append(f"{table}: {clock} has a period of {periods[clock]:g} ps, not {period:g}")
                continue
            past = float(row["arrival_ps"]) - means[clock]
            budget = period - outside[port][1] - uncertainty[clock] - past
            columns.setdefault(port, {"register": row["register_pin"], "clock": clock})[corner] = (past, budget)
        if faults:
            break

    corners = [CORNER_TAGS.get(corner, corner) for corner in ("slow", "typical", "fast")]
    order = ("slow", "typical", "fast")
    incomplete = [port for port, entry in columns.items() if not all(corner in entry for corner in order)]
    faults += [f"{port}: not in every corner's table" for port in incomplete[:5]]
    if faults:
        return faults

    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "register_pin", "clock"] + [f"past_mean_{tag}_ps" for tag in corners]
                        + [f"budget_{tag}_ps" for tag in corners])
        for port in sorted(columns):
            entry = columns[port]
            writer.writerow([port, entry["register"], entry["clock"]]
                            + [f"{entry[corner][0]:.2f}" for corner in order]
                            + [f"{entry[corner][1]:.2f}" for corner in order])

    # One row a device and corner
    lines.append(f"Core period {period:g} ps, {len(columns)} ports ({csv_path})")
    lines.append(f"{'ports':<12}{'corner':<8}{'registers':>10}{'past mean, min':>16}{'max':>8}"
                 f"{'budget, min':>13}{'max':>8}{'mean':>8}")
    groups = sorted({re.sub(r"^mc_\w+?_(\d+).*$", r"mc_*_\1", port) for port in columns})
    for group in groups:
        members = [entry for port, entry in columns.items() if re.sub(r"^mc_\w+?_(\d+).*$", r"mc_*_\1", port) == group]
        for corner, tag in zip(order, corners):
            past = [entry[corner][0] for entry in members]
            budget = [entry[corner][1] for entry in members]
            lines.append(f"{group:<12}{tag:<8}{len(members):>10}{min(past):>16.1f}{max(past):>8.1f}"
                         f"{min(budget):>13.1f}{max(budget):>8.1f}{statistics.mean(budget):>8.1f}")
    lines.append("")
    return []


def main():
    arguments = parse_arguments()
    lines = ["Read stream budgets", "",
             "Each output port's budget inside the block is the core period less its output",
             "budget outside, the setup uncertainty and the clock arrival of the register that",
             "launches it past the mean arrival that the budget counts from. Times in ps.", ""]
    faults = []
    for grade in arguments.grade:
        try:
            period = float(grade[0])
            faults += judge_grade(period, grade[1:], lines, arguments.csv.replace("PERIOD", grade[0]))
        except (OSError, KeyError, ValueError) as error:
            faults.append(f"grade {grade[0]}: cannot read the tables: {error}")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"{arguments.label}: {'FAIL' if faults else 'RAN'} ({len(arguments.grade)} grades)")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
