#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# standalone_sdc.py : hand-off constraints with port budget references resolved
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import sys

BUDGET_CALL = re.compile(r"\[\s*at_mean_arrival\s+([\w.-]+)\s*\]")
HELPER_NAME = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODE_NAMES  = {"func": "functional mode", "shift": "scan shift mode"}
RULE        = "# " + "-" * 76


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a level's SDC without the sign-off helper.")
    parser.add_argument("--sdc", required=True, help="the project's SDC of the level and mode")
    parser.add_argument("--references", required=True, help="table of mean_arrival.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_references(path):
    references = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            entry = references.setdefault(row["clock"], {"pin": row["reference_pin"], "means": {}})
            if entry["pin"] != row["reference_pin"]:
                raise ValueError(f"{row['clock']} has two reference pins in {path}")
            entry["means"][row["corner"]] = (float(row["mean_ps"]), float(row["pin_ps"]))
    return references


def header(arguments, references):
    name = pathlib.Path(arguments.out).name
    lines = [RULE, f"# {name} : {arguments.level} hand-off, {MODE_NAMES.get(arguments.mode, arguments.mode)}",
             RULE, "# Units are ps and fF.", "#"]
    if not references:
        return lines[:-1] + [""]
    lines += ["# Port budgets count from the mean clock arrival at this level's registers in",
              "# the routed layout. Each clock's budgets refer to the register clock pin",
              "# nearest that mean at every corner. The mean and that pin's arrival, midway",
              "# between early and late, are listed below in ps."]
    for clock, entry in references.items():
        corners = list(entry["means"])
        lines += ["#", f"#   {clock} at {entry['pin']}",
                  "#   " + " " * 8 + "".join(f"{CORNER_TAGS.get(corner, corner):>8}" for corner in corners),
                  "#   " + f"{'mean':<8}" + "".join(f"{entry['means'][corner][0]:>8.1f}" for corner in corners),
                  "#   " + f"{'pin':<8}" + "".join(f"{entry['means'][corner][1]:>8.1f}" for corner in corners)]
    return lines + [""]


def main():
    arguments = parse_arguments()
    try:
        references = read_references(arguments.references)
    except (OSError, KeyError, ValueError) as error:
        print(f"standalone_sdc: cannot read the references: {error}")
        return 1

    source_lines = pathlib.Path(arguments.sdc).read_text().splitlines()
    start = 0
    while start < len(source_lines) and (not source_lines[start].strip()
                                         or source_lines[start].lstrip().startswith("#")):
        start += 1

    # The helper is sourced from a machine path; its calls become the pins
    # that it chose on the routed layout
    problems, body = [], []
    for number, line in enumerate(source_lines[start:], start + 1):
        if line.lstrip().startswith("#"):
            body.append(line)
            continue
        sourced = SOURCE_LINE.match(line)
        if sourced:
            if pathlib.Path(sourced[1]).name != "sdc.tcl":
                problems.append(f"{arguments.sdc}:{number}: sources {sourced[1]}")
            continue

        def resolve(call):
            clock = call[1]
            if clock not in references:
                problems.append(f"{arguments.sdc}:{number}: no reference pin for {clock}")
                return call[0]
            pin = references[clock]["pin"]
            if "{" in pin or "}" in pin:
                problems.append(f"{arguments.sdc}:{number}: pin name {pin} needs quoting")
            return f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"

        line = BUDGET_CALL.sub(resolve, line)
        if HELPER_NAME.search(line):
            problems.append(f"{arguments.sdc}:{number}: helper call left")
        body.append(line)

    while body and not body[0].strip():
        body.pop(0)
    text = "\n".join(header(arguments, references) + body) + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)

    if problems:
        for problem in problems:
            print(f"standalone_sdc: {problem}")
        print(f"standalone_sdc: FAIL ({arguments.out} not written)")
        return 1
    pathlib.Path(arguments.out).write_text(text)
    print(f"standalone_sdc: {arguments.out}, {len(references)} reference pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
