#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_table.py : counterexample trace as a table of steps
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_vcd(path):
    codes = {}
    scope = []
    steps = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = ".".join(scope[1:] + [fields[4]])
                codes.setdefault(fields[3], []).append(name)
            elif line.startswith("#"):
                if time is not None:
                    steps.append((time, dict(values)))
                time = int(line[1:])
            elif line.startswith(("b", "B")):
                value, code = line[1:].split()
                for name in codes.get(code, []):
                    values[name] = value
            elif line and line[0] in "01xXzZ":
                for name in codes.get(line[1:], []):
                    values[name] = line[0]
    if time is not None:
        steps.append((time, dict(values)))
    return sorted({name for names in codes.values() for name in names}), steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("signals", nargs="+", help="full names or regular expressions")
    args = parser.parse_args()

    names, steps = read_vcd(args.vcd)

    # Yosys writes each step at a multiple of ten, with the global clock
    # edge between them
    steps = [(time, values) for time, values in steps if time % 10 == 0]

    columns = []
    for pattern in args.signals:
        found = [name for name in names if re.fullmatch(pattern, name)]
        if not found:
            sys.exit(f"trace_table: no signal matches '{pattern}'")
        columns += [name for name in found if name not in columns]

    widths = [max(len(name), 1) for name in columns]
    print("step  " + "  ".join(name.rjust(width) for name, width in zip(columns, widths)))
    for index, (_, values) in enumerate(steps):
        cells = []
        for name, width in zip(columns, widths):
            value = values.get(name, "?")
            if len(value) > 1 and set(value) <= {"0", "1"}:
                value = str(int(value, 2))
            cells.append(value.rjust(width))
        print(f"{index:4d}  " + "  ".join(cells))


if __name__ == "__main__":
    main()
