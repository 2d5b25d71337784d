#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report.py : clock insertion, skew and Gray bus report
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import sys
from collections import defaultdict


def parse_arguments():
    parser = argparse.ArgumentParser(description="Judge clock arrival and Gray buses of a flat timing session.")
    parser.add_argument("--session", required=True, help="folder of the flat session at the slow corner")
    parser.add_argument("--clock", action="append", required=True, metavar="NAME:INSERTION:SKEW",
                        help="clock and its limits in ps")
    parser.add_argument("--gray-buses", type=int, required=True, help="number of Gray buses expected")
    parser.add_argument("--gray-width", type=int, required=True, help="bits of each Gray bus")
    parser.add_argument("--gray-delay", type=float, required=True, help="data-path limit in ps")
    parser.add_argument("--gray-spread", type=float, required=True, help="arrival spread limit in ps")
    parser.add_argument("--out", required=True, help="report folder")
    parser.add_argument("--label", default="check-clocks")
    return parser.parse_args()


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def judge_clocks(arguments, rows, lines, table):
    sinks = defaultdict(list)
    for row in rows:
        sinks[row["clock"]].append((float(row["late_ps"]), float(row["early_ps"]), row["kind"], row["pin"]))

    failures = 0
    lines.append("Clock insertion is the late arrival from the clock port to each register and memory clock")
    lines.append("pin, propagated and derated. Skew is the latest less the earliest of those arrivals.")
    lines.append("")
    lines.append(f"{'clock':<11}{'sinks':>7}{'memories':>10}{'min':>9}{'max':>9}{'limit':>7}{'skew':>8}{'limit':>7}  result")
    for entry in arguments.clock:
        name, insertion_limit, skew_limit = entry.split(":")
        insertion_limit, skew_limit = float(insertion_limit), float(skew_limit)
        pins = sinks.get(name, [])
        if not pins:
            failures += 1
            lines.append(f"{name:<11}{0:>7}{'':>10}{'':>9}{'':>9}{insertion_limit:>7.0f}{'':>8}{skew_limit:>7.0f}  FAIL no sinks found")
            table.append([name, 0, 0, "", "", insertion_limit, "", skew_limit, "FAIL"])
            continue
        latest = max(pins)
        earliest = min(pins)
        skew = latest[0] - earliest[0]
        memories = sum(1 for pin in pins if pin[2] == "memory")
        verdict = "PASS" if latest[0] <= insertion_limit and skew <= skew_limit else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{name:<11}{len(pins):>7}{memories:>10}{earliest[0]:>9.1f}{latest[0]:>9.1f}"
                     f"{insertion_limit:>7.0f}{skew:>8.1f}{skew_limit:>7.0f}  {verdict}")
        table.append([name, len(pins), memories, f"{earliest[0]:.1f}", f"{latest[0]:.1f}", insertion_limit,
                      f"{skew:.1f}", skew_limit, verdict])
    lines.append("")
    lines.append("Latest and earliest pin of each clock:")
    for entry in arguments.clock:
        name = entry.split(":")[0]
        pins = sinks.get(name, [])
        if pins:
            lines.append(f"  {name:<11} latest   {max(pins)[0]:8.1f}  {max(pins)[3]}")
            lines.append(f"  {'':<11} earliest {min(pins)[0]:8.1f}  {min(pins)[3]}")
    return failures


def judge_gray(arguments, rows, lines, table):
    buses = defaultdict(list)
    failures = 0
    unmatched = [row for row in rows if not row["data_late_ps"]]
    for row in rows:
        if row["data_late_ps"]:
            delay = float(row["data_late_ps"]) - float(row["clock_late_ps"])
            buses[(row["partition"], row["bus"])].append((int(row["bit"]), delay, float(row["data_late_ps"])))

    lines.append("")
    lines.append("Each Gray bit is timed from its pointer register to the first synchronizer stage. The data")
    lines.append("path is the late arrival at D less the late clock arrival at the pointer register, and the")
    lines.append("spread is the latest less the earliest late arrival at D over the bits of a bus.")
    lines.append("")
    lines.append(f"{'partition':<11}{'bus':<7}{'bits':>5}{'worst path':>12}{'limit':>7}{'spread':>8}{'limit':>7}  result")
    for (partition, bus), bits in sorted(buses.items()):
        worst = max(bit[1] for bit in bits)
        spread = max(bit[2] for bit in bits) - min(bit[2] for bit in bits)
        complete = len({bit[0] for bit in bits}) == arguments.gray_width
        verdict = "PASS" if complete and worst <= arguments.gray_delay and spread <= arguments.gray_spread else "FAIL"
        failures += verdict == "FAIL"
        note = "" if complete else f" {len(bits)} of {arguments.gray_width} bits"
        lines.append(f"{partition or '-':<11}{bus:<7}{len(bits):>5}{worst:>12.1f}{arguments.gray_delay:>7.0f}"
                     f"{spread:>8.1f}{arguments.gray_spread:>7.0f}  {verdict}{note}")
        table.append([partition, bus, len(bits), f"{worst:.1f}", arguments.gray_delay, f"{spread:.1f}",
                      arguments.gray_spread, verdict])
    for row in unmatched:
        failures += 1
        lines.append(f"  FAIL no first stage {row['capture']} for {row['launch']}")
    if len(buses) != arguments.gray_buses:
        failures += 1
        lines.append(f"  FAIL {len(buses)} Gray buses found, {arguments.gray_buses} expected")
    return failures, buses


def main():
    arguments = parse_arguments()
    session = pathlib.Path(arguments.session)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        clock_rows = read_rows(session / "clock_pins.csv")
        gray_rows = read_rows(session / "gray_bits.csv")
    except (OSError, csv.Error) as error:
        print(f"{arguments.label}: cannot read the session's tables: {error}")
        print(f"{arguments.label}: FAIL (nothing judged)")
        return 1
    if not clock_rows:
        print(f"{arguments.label}: the session found no clock pins")
        print(f"{arguments.label}: FAIL (nothing judged)")
        return 1

    lines = [f"Clock and Gray report of {session}", ""]
    clock_table, gray_table = [], []
    clock_failures = judge_clocks(arguments, clock_rows, lines, clock_table)
    gray_failures, buses = judge_gray(arguments, gray_rows, lines, gray_table)

    with open(out / "clocks.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["clock", "sinks", "memories", "min_ps", "max_ps", "insertion_limit_ps", "skew_ps",
                         "skew_limit_ps", "result"])
        writer.writerows(clock_table)
    with open(out / "gray_buses.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["partition", "bus", "bits", "worst_path_ps", "path_limit_ps", "spread_ps",
                         "spread_limit_ps", "result"])
        writer.writerows(gray_table)
    with open(out / "gray_bits.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["partition", "bus", "bit", "path_ps", "arrival_ps"])
        for (partition, bus), bits in sorted(buses.items()):
            for bit, delay, arrival in sorted(bits):
                writer.writerow([partition, bus, bit, f"{delay:.1f}", f"{arrival:.1f}"])

    verdict = "FAIL" if clock_failures or gray_failures else "PASS"
    lines.append("")
    lines.append(f"{arguments.label}: {verdict} (clocks: {clock_failures} failing, "
                 f"Gray buses: {gray_failures} failing of {len(buses)})")
    (out / "clock_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"report: {out / 'clock_report.txt'}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
