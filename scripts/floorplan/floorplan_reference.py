#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_reference.py : outline and signal pins of a released layout
# ----------------------------------------------------------------------------

import argparse
import os
import shlex
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import core_of, edge_of, read_def, signal_pins  # noqa: E402


def extract(def_file):
    design = read_def(def_file)
    dbu = design["dbu"]
    core = core_of(design)
    if core is None:
        sys.exit("floorplan_reference: %s has no rows" % def_file)

    lines = ["design\t%s" % design["name"],
             "die\t%s" % "\t".join("%.3f" % (value / dbu) for value in design["die"]),
             "core\t%s" % "\t".join("%.3f" % (value / dbu) for value in core)]
    for name, (x, y, layer) in sorted(signal_pins(design).items()):
        if x is None:
            sys.exit("floorplan_reference: %s: pin %s is not placed" % (def_file, name))
        edge = edge_of(design["pins"][name], design["die"])
        lines.append("pin\t%s\t%.3f\t%.3f\t%s\t%s" % (name, x / dbu, y / dbu, layer, edge))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a layout's die, core and signal pins as a reference")
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="placed and final DEFs of one level, which must agree")
    parser.add_argument("--release", required=True, help="release name, such as 1.2")
    parser.add_argument("--origin", required=True, help="commit and run of the release's build")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Every DEF given must hold the same outline and pins
    lines = extract(args.def_files[0])
    for def_file in args.def_files[1:]:
        other = extract(def_file)
        if other != lines:
            differing = [pair for pair in zip(lines, other) if pair[0] != pair[1]][:3]
            sys.exit("floorplan_reference: %s differs from %s: %d and %d lines, first %s"
                     % (def_file, args.def_files[0], len(lines), len(other), differing))

    level = lines[0].split("\t")[1]
    command = shlex.join(["python3", "scripts/floorplan/floorplan_reference.py"] + sys.argv[1:])
    header = [
        "# " + "-" * 76,
        "# %s : release %s outline and signal pins of %s" % (os.path.basename(args.output), args.release, level),
        "# " + "-" * 76,
        "# Generated file, not edited. Written from release %s's DEFs (%s) by" % (args.release, args.origin),
        "#   " + command,
        "# which agree on every line. Die and core (the rows' bounding box) as x0 y0",
        "# x1 y1, pins at their placement point, all in um.",
    ]
    with open(args.output, "w") as out:
        out.write("\n".join(header + lines) + "\n")
    print("floorplan_reference: %s, %d pins from %d DEFs" % (args.output, len(lines) - 3, len(args.def_files)))


if __name__ == "__main__":
    main()
