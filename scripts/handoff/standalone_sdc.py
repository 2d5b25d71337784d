#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# standalone_sdc.py : hand-off constraints of one corner, references resolved
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import sys

BUDGET_CALL = re.compile(r"\[\s*at_mean_arrival\s+([\w.-]+)\s*\]")
HELPER_NAME = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")
PERIOD_READ = re.compile(r"\$(::)?env\(CORE_PERIOD_PS\)")
ENVIRONMENT = re.compile(r"\benv\(")
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODE_NAMES  = {"func": "functional mode", "shift": "scan shift mode"}
RULE        = "# " + "-" * 76


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a level's SDC of one corner without the sign-off helper.")
    parser.add_argument("--sdc", required=True, help="the project's SDC of the level and mode")
    parser.add_argument("--references", required=True, help="table of mean_arrival.tcl for this corner")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period", required=True, type=int, help="core clock period of the grade, in ps")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_references(path, corner):
    references = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["corner"] != corner:
                raise ValueError(f"{path} holds corner {row['corner']}, not {corner}")
            if row["clock"] in references:
                raise ValueError(f"{row['clock']} has two reference pins in {path}")
            references[row["clock"]] = {"pin": row["reference_pin"], "mean": float(row["mean_ps"]),
                                        "arrival": float(row["pin_ps"])}
    return references


def header(arguments, references):
    name = pathlib.Path(arguments.out).name
    tag = CORNER_TAGS.get(arguments.corner, arguments.corner)
    lines = [RULE, f"# {name} : {arguments.level} hand-off, {MODE_NAMES.get(arguments.mode, arguments.mode)}, "
                   f"{tag}, {arguments.period} ps", RULE, "# Units are ps and fF.", "#",
             f"# For the {arguments.period} ps grade and the {tag} corner ({arguments.corner}) alone."]
    if not references:
        return lines + [""]
    lines += ["# Each clock's port budgets refer to the register clock pin that sign-off's",
              "# reference takes at this corner, in a session of this corner alone: the",
              "# register on the port paths nearest the mean clock arrival of the routed",
              "# layout. The mean and that pin's arrival, midway between early and late, are",
              "# listed in ps.",
              "#",
              f"#   {'clock':<10}{'mean':>8}{'pin':>8}  reference pin"]
    for clock, entry in references.items():
        lines.append(f"#   {clock:<10}{entry['mean']:>8.1f}{entry['arrival']:>8.1f}  {entry['pin']}")
    return lines + [""]


def main():
    arguments = parse_arguments()
    try:
        references = read_references(arguments.references, arguments.corner)
    except (OSError, KeyError, ValueError) as error:
        print(f"standalone_sdc: cannot read the references: {error}")
        return 1

    source_lines = pathlib.Path(arguments.sdc).read_text().splitlines()
    start = 0
    while start < len(source_lines) and (not source_lines[start].strip()
                                         or source_lines[start].lstrip().startswith("#")):
        start += 1

    # The helper is sourced from a machine path; its calls become the pins
    # that it chose on the routed layout. The grade's period, which the
    # project's SDC takes from the environment, is written in.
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
        line = PERIOD_READ.sub(str(arguments.period), line)
        if HELPER_NAME.search(line):
            problems.append(f"{arguments.sdc}:{number}: helper call left")
        if ENVIRONMENT.search(line):
            problems.append(f"{arguments.sdc}:{number}: reads the environment")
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
