#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_handoff.py : hand-off clock report, CSR and scan clocks added
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import statistics
import sys
from collections import defaultdict

FUNCTIONAL_CLOCKS = re.compile(r"^(core_clk|csr_clk|lane_clk\d+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Join the clock and Gray report with the CSR and scan clocks.")
    parser.add_argument("--base", required=True, help="clock_report.txt of core_clk, the lane clocks and Gray buses")
    parser.add_argument("--base-label", required=True, help="label of the base report's verdict line")
    parser.add_argument("--func", action="append", nargs=2, required=True, metavar=("CORNER", "SESSION"),
                        help="functional-mode session with clock pin tables")
    parser.add_argument("--shift", required=True, help="shift-mode session with clock pin tables")
    parser.add_argument("--csr-limits", required=True, metavar="INSERTION:SKEW",
                        help="limits in ps of csr_clk's pins taken with core_clk's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="handoff-clocks")
    return parser.parse_args()


def read_pins(session):
    pins = defaultdict(dict)
    with open(pathlib.Path(session) / "clock_pins.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            pins[row["clock"]][row["pin"]] = (float(row["late_ps"]), row["kind"])
    return pins


def spread(pins):
    late = [time for time, _ in pins.values()]
    return min(late), max(late), statistics.mean(late)


def judge_csr(arguments, sessions, lines):
    insertion_limit, skew_limit = (float(value) for value in arguments.csr_limits.split(":"))
    lines += ["CSR clock against the core clock", "",
              "csr_clk runs at half the core rate with paths to and from core_clk timed, so its",
              "pins are held to core_clk's limits together with core_clk's own pins: the latest",
              "arrival at most the insertion limit, the joint spread at most the skew limit.",
              "Arrivals are late, from each clock's port, in ps.", ""]
    lines.append(f"{'corner':<8}{'clock':<10}{'sinks':>7}{'min':>9}{'max':>9}{'mean':>9}"
                 f"{'csr-core':>10}{'joint skew':>12}{'limit':>7}  result")
    failures = 0
    for corner, pins in sessions:
        core, csr = pins.get("core_clk", {}), pins.get("csr_clk", {})
        if not core or not csr:
            failures += 1
            lines.append(f"{corner:<8}FAIL core_clk or csr_clk has no pins")
            continue
        core_min, core_max, core_mean = spread(core)
        csr_min, csr_max, csr_mean = spread(csr)
        joint = max(core_max, csr_max) - min(core_min, csr_min)
        verdict = "PASS" if csr_max <= insertion_limit and joint <= skew_limit else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{corner:<8}{'core_clk':<10}{len(core):>7}{core_min:>9.1f}{core_max:>9.1f}{core_mean:>9.1f}")
        lines.append(f"{'':<8}{'csr_clk':<10}{len(csr):>7}{csr_min:>9.1f}{csr_max:>9.1f}{csr_mean:>9.1f}"
                     f"{csr_mean - core_mean:>+10.1f}{joint:>12.1f}{skew_limit:>7.0f}  {verdict}")
    return failures


def judge_scan(shift, functional, lines):
    lines += ["Scan clock in shift mode", "",
              "In shift mode every clock root selects scan_clk, so scan_clk must reach each",
              "register and SRAM clock pin that a functional clock reaches. The specification",
              "sets no insertion or skew limit for it; its figures are for the tester.", ""]
    scan = shift.get("scan_clk", {})
    wanted = {pin for clock, pins in functional.items() if FUNCTIONAL_CLOCKS.match(clock) for pin in pins}
    missing = sorted(wanted - set(scan))
    extra = sorted(set(scan) - wanted)
    lines.append(f"{'clock':<10}{'sinks':>7}{'memories':>10}{'min':>9}{'max':>9}{'skew':>8}{'unreached':>11}  result")
    if not scan:
        lines.append(f"{'scan_clk':<10}{0:>7}  FAIL no sinks found")
        return 1
    low, high, _ = spread(scan)
    memories = sum(1 for _, kind in scan.values() if kind == "memory")
    verdict = "FAIL" if missing or not wanted else "PASS"
    lines.append(f"{'scan_clk':<10}{len(scan):>7}{memories:>10}{low:>9.1f}{high:>9.1f}{high - low:>8.1f}"
                 f"{len(missing):>11}  {verdict}")
    latest = max(scan, key=lambda pin: scan[pin][0])
    earliest = min(scan, key=lambda pin: scan[pin][0])
    lines.append(f"  latest   {scan[latest][0]:8.1f}  {latest}")
    lines.append(f"  earliest {scan[earliest][0]:8.1f}  {earliest}")
    lines += [f"  unreached {pin}" for pin in missing[:10]]
    if extra:
        lines.append(f"  {len(extra)} pins on scan_clk alone, such as {extra[0]}")
    return verdict == "FAIL"


def main():
    arguments = parse_arguments()
    lines, failures = [], 0

    base = pathlib.Path(arguments.base)
    text = base.read_text() if base.is_file() else ""
    verdicts = re.findall(rf"^{re.escape(arguments.base_label)}: (PASS|FAIL)", text, re.M)
    lines += text.rstrip("\n").splitlines() if text else [f"{base} is missing"]
    if verdicts != ["PASS"]:
        failures += 1

    try:
        sessions = [(corner, read_pins(session)) for corner, session in arguments.func]
        shift = read_pins(arguments.shift)
    except (OSError, csv.Error, KeyError, ValueError) as error:
        lines += ["", f"cannot read the sessions' clock pin tables: {error}",
                  f"{arguments.label}: FAIL (CSR and scan clocks not judged)"]
        pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    lines += ["", ""]
    csr_failures = judge_csr(arguments, sessions, lines)
    lines += [""]
    scan_failures = judge_scan(shift, sessions[0][1], lines)
    failures += csr_failures + scan_failures

    lines += ["", f"{arguments.label}: {'FAIL' if failures else 'PASS'} (core, lane clocks and Gray buses: "
              f"{verdicts[-1] if verdicts else 'no verdict'}, csr_clk: {csr_failures} corners failing, "
              f"scan_clk: {'FAIL' if scan_failures else 'PASS'})"]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
