#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_reference_case.py : layout DEF written from a floorplan reference
# ----------------------------------------------------------------------------

import argparse

ROW_HEIGHT = 270
SITE_WIDTH = 54


def read_reference(name):
    reference = {"pins": []}
    for line in open(name):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or not line.strip():
            continue
        if fields[0] == "design":
            reference["design"] = fields[1]
        elif fields[0] in ("die", "core"):
            reference[fields[0]] = [round(float(value) * 1000) for value in fields[1:5]]
        elif fields[0] == "pin":
            reference["pins"].append([fields[1], round(float(fields[2]) * 1000), round(float(fields[3]) * 1000), fields[4]])
    return reference


def main():
    parser = argparse.ArgumentParser(description="Writes a DEF with a reference's die, core and pins, edited if asked")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--move", nargs=3, metavar=("PIN", "DX", "DY"), help="move one pin by DX, DY um")
    parser.add_argument("--widen", type=float, default=0.0, help="move the die's and core's east edge out by um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    reference = read_reference(args.reference)
    die, core, pins = reference["die"], reference["core"], reference["pins"]
    widen = round(args.widen * 1000)
    die[2] += widen
    core[2] += widen

    if args.move:
        moved = [pin for pin in pins if pin[0] == args.move[0]]
        if not moved:
            raise SystemExit("floorplan_reference_case: no pin %s in %s" % (args.move[0], args.reference))
        moved[0][1] += round(float(args.move[1]) * 1000)
        moved[0][2] += round(float(args.move[2]) * 1000)

    # Two one-site rows at opposite corners span the core
    rows = ["ROW ROW_0 asap7sc7p5t %d %d N DO 1 BY 1 STEP %d 0 ;" % (core[0], core[1], SITE_WIDTH),
            "ROW ROW_1 asap7sc7p5t %d %d FS DO 1 BY 1 STEP %d 0 ;" % (core[2] - SITE_WIDTH, core[3] - ROW_HEIGHT, SITE_WIDTH)]

    with open(args.output, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN %s ;\n" % reference["design"])
        out.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( %d %d ) ( %d %d ) ;\n" % tuple(die))
        out.write("\n".join(rows) + "\n")
        out.write("COMPONENTS 0 ;\nEND COMPONENTS\n")
        out.write("PINS %d ;\n" % len(pins))
        for name, x, y, layer in pins:
            out.write("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n"
                      "      + PORT\n        + LAYER %s ( -12 -42 ) ( 12 42 )\n"
                      "        + FIXED ( %d %d ) N ;\n" % (name, name, layer, x, y))
        out.write("END PINS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
