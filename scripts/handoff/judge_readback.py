#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# judge_readback.py : verdict on the hand-off views and their read-back logs
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Warnings that the kit gives on every read, each with its reason. Any other
# warning fails the read-back.
EXPECTED_WARNINGS = [
    (re.compile(r"^\[WARNING STA-1140\] \S+/fake(ram|regfile)_\w+\.lib: a library named fake"),
     "the SRAMs have a typical view only, read once for each corner"),
    (re.compile(r"^\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_\d+/X(N)?OR2\w+_ASAP7_75t_R A to Y: "),
     "the kit's FF library lacks some XOR and XNOR timing groups"),
    (re.compile(r"^\[WARNING STA-3792\] a model cannot know that these pins switch as one: "
                r"(u_lane\d/(core|scan)_clk(, | and \d+ more\.$|\.$))+$"),
     "in shift mode scan_clk reaches each partition's scan_clk and core_clk pins, which its shift view keeps apart"),
]
FAULT = re.compile(r"^(\[ERROR |Error: |Traceback |\w+: FAIL)")
WARNING = re.compile(r"^\[WARNING ")
FINISHED = re.compile(r"^[a-z_]+: done$")
FIGURES = re.compile(r"^(read_views|read_netlist|check_gds|check_references): (?!done$|FAIL)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Judge the hand-off views and the logs that read them back.")
    parser.add_argument("--view", action="append", default=[], help="view that must exist and not be empty")
    parser.add_argument("--log", action="append", default=[], help="read-back log, which must end its script")
    parser.add_argument("--views-table", help="list of the views with their sizes")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def judge_log(path):
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        return ["cannot read the log: " + str(error)], [], []
    faults, expected, figures = [], {}, []
    for line in lines:
        if FAULT.match(line):
            faults.append(line)
        elif WARNING.match(line):
            reason = next((reason for pattern, reason in EXPECTED_WARNINGS if pattern.match(line)), None)
            if reason is None:
                faults.append(line)
            else:
                expected[reason] = expected.get(reason, 0) + 1
        elif FIGURES.match(line):
            figures.append(line)
    if not any(FINISHED.match(line) for line in lines):
        faults.append("the script did not reach its end")
    return faults, [f"{count} x {reason}" for reason, count in expected.items()], figures


def main():
    arguments = parse_arguments()
    lines, failures = [], 0

    lines.append(f"{'view':<44}{'bytes':>14}  result")
    for view in arguments.view:
        path = pathlib.Path(view)
        size = path.stat().st_size if path.is_file() else None
        verdict = "ok" if size else ("FAIL empty" if size == 0 else "FAIL missing")
        failures += verdict != "ok"
        lines.append(f"{path.parent.name + '/' + path.name:<44}{size if size is not None else '-':>14}  {verdict}")
    if arguments.views_table:
        pathlib.Path(arguments.views_table).write_text("\n".join(lines) + "\n")

    lines.append("")
    for log in arguments.log:
        faults, expected, figures = judge_log(log)
        failures += bool(faults)
        lines.append(f"{pathlib.Path(log).name}: {'FAIL' if faults else 'ok'}")
        lines += [f"  {figure}" for figure in figures]
        lines += [f"  expected: {note}" for note in expected]
        lines += [f"  {fault}" for fault in faults[:8]]
        if len(faults) > 8:
            lines.append(f"  ... and {len(faults) - 8} more")
    if not arguments.log:
        failures += 1
        lines.append("no read-back log given")

    verdict = "FAIL" if failures else "PASS"
    lines += ["", f"handoff-readback: {verdict} ({len(arguments.view)} views, {len(arguments.log)} logs, "
              f"{failures} failing)"]
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
