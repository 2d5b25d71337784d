#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py : read-back of a level's GDS against its abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read a GDS and compare its top cell with the LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the same level")
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=LEF",
                        help="hardened block that the GDS must hold in full, with its abstract")
    return parser.parse_args()


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S)
    if not found:
        raise ValueError(f"no SIZE of {macro} in {path}")
    return float(found[1]), float(found[2])


def compare(name, cell, size, problems):
    box = cell.dbbox()
    print(f"check_gds: {name} {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
          f"LEF {size[0]:.3f} x {size[1]:.3f} um")
    if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001 or box.left != 0 or box.bottom != 0:
        problems.append(f"{name} outline differs from its LEF")


def main():
    arguments = parse_arguments()
    problems = []
    layout = klayout.db.Layout()
    try:
        layout.read(arguments.gds)
        tops = [cell.name for cell in layout.top_cells()]
        print(f"check_gds: {arguments.gds}: top cells {', '.join(tops)}, {layout.cells()} cells")
        if tops != [arguments.top]:
            problems.append(f"top cells {tops}, expected {arguments.top} alone")
        else:
            compare(arguments.top, layout.top_cell(), lef_size(arguments.lef, arguments.top), problems)

        # A merged block must be the full layout, not an empty stand-in
        for entry in arguments.block:
            name, lef = entry.split("=", 1)
            cell = layout.cell(name)
            if cell is None:
                problems.append(f"no cell {name}")
                continue
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            print(f"check_gds: {name} holds {len(list(cell.each_child_cell()))} child cells and {shapes} shapes")
            if cell.is_empty() or not shapes:
                problems.append(f"{name} is empty")
            compare(name, cell, lef_size(lef, name), problems)
    except (RuntimeError, OSError, ValueError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"check_gds: FAIL {problem}")
    if problems:
        return 1
    print("check_gds: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
