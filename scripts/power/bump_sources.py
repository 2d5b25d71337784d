#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py : sign-off feed points of the top's bump array
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import sys

NM = 1000

# pdngen draws the ground strap at the offset and the power strap one width
# and one spacing east of it, on every M9 pitch.
STRAP_NETS = ("VSS", "VDD")

# The west pad of the first row is VDD, and each row starts with the other
# net than the row below it.
ROW_NETS = ("VDD", "VSS")


def fail(message):
    sys.exit("bump_sources: " + message)


def nanometres(value):
    return int(round(float(value) * NM))


def microns(value):
    return "%.3f" % (value / NM)


def read_outline(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("can't read %s: %s" % (path, error.strerror))
    areas = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        found = re.search(r"^\s*export\s+%s\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$" % name, text, re.M)
        if not found:
            fail("no %s of four numbers in %s" % (name, path))
        try:
            areas[name] = [nanometres(value) for value in found.groups()]
        except ValueError:
            fail("%s in %s is not numeric" % (name, path))
    die_x0, die_y0, die_x1, die_y1 = areas["DIE_AREA"]
    if die_x0 or die_y0:
        fail("the die in %s does not start at the origin" % path)
    core_x0, _, core_x1, _ = areas["CORE_AREA"]
    return die_x1, die_y1, core_x0, core_x1


def strap_centres(core_x0, core_x1, pitch, offset, width, spacing):
    centres = {net: [] for net in STRAP_NETS}
    first = core_x0 + offset
    while first <= core_x1:
        for index, net in enumerate(STRAP_NETS):
            centre = first + index * (width + spacing)
            if centre <= core_x1:
                centres[net].append(centre)
        first += pitch
    return centres


def pad_rows(die_width, die_height, pad, step, row_pitch):
    # Rows share the die's height evenly, one for each row pitch that fits.
    rows = int(round(die_height / row_pitch))
    if rows < 1:
        fail("a die %s um high holds no row of bumps on a %s um pitch" % (microns(die_height), microns(row_pitch)))
    pads = []
    for row in range(rows):
        y = int(round((2 * row + 1) * die_height / (2 * rows)))
        x = step // 2
        column = 0
        while x + pad // 2 <= die_width:
            if x - pad // 2 >= 0 and y - pad // 2 >= 0 and y + pad // 2 <= die_height:
                pads.append((ROW_NETS[(row + column) % 2], x, y))
            x += step
            column += 1
    return pads


def feed_points(pads, straps, pad, width, points, point_step, layer):
    sources = {net: [] for net in ROW_NETS}
    for net, pad_x, pad_y in pads:
        covered = [x for x in straps[net] if x - width // 2 >= pad_x - pad // 2 and x + width // 2 <= pad_x + pad // 2]
        for strap_x in covered:
            for index in range(points):
                y = pad_y + (index - (points - 1) // 2) * point_step
                sources[net].append((layer, strap_x, y))
    return sources


def toml_list(points):
    lines = []
    for start in range(0, len(points), 5):
        row = ", ".join('["%s", %s, %s]' % (layer, microns(x), microns(y)) for layer, x, y in points[start:start + 5])
        lines.append("    " + row + ",")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write power.sources of a sign-off configuration for the bump array over a die.")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--outline", help="outline.mk of the level, giving DIE_AREA and CORE_AREA")
    outline.add_argument("--die", nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um, with --margin")
    parser.add_argument("--margin", type=float, help="core margin in x in um, with --die")
    parser.add_argument("--inside", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep only pads wholly inside this outline from the origin, in um")
    parser.add_argument("--strap-pitch", type=float, default=5.4)
    parser.add_argument("--strap-offset", type=float, default=4.32)
    parser.add_argument("--strap-width", type=float, default=1.6)
    parser.add_argument("--strap-spacing", type=float, default=1.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size in um")
    parser.add_argument("--pad-step", type=float, default=25.0, help="pad step along a row in um")
    parser.add_argument("--row-pitch", type=float, default=50.0, help="nominal row pitch in um")
    parser.add_argument("--points", type=int, default=5, help="feed points on each strap under a pad")
    parser.add_argument("--point-step", type=float, default=3.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Outline
    if args.outline:
        die_width, die_height, core_x0, core_x1 = read_outline(args.outline)
    else:
        if args.margin is None:
            fail("--die needs --margin")
        die_width, die_height = nanometres(args.die[0]), nanometres(args.die[1])
        core_x0, core_x1 = nanometres(args.margin), die_width - nanometres(args.margin)
    pad = nanometres(args.pad)
    width = nanometres(args.strap_width)
    pitch = nanometres(args.strap_pitch)
    if min(die_width, die_height, pad, width, pitch, nanometres(args.pad_step), nanometres(args.row_pitch)) <= 0:
        fail("sizes, steps and pitches must be positive")
    if die_width < pad or die_height < pad:
        fail("a die of %s x %s um holds no %s um pad" % (microns(die_width), microns(die_height), microns(pad)))
    if core_x1 <= core_x0:
        fail("the core has no width")
    if args.points < 1 or (args.points - 1) * nanometres(args.point_step) > pad:
        fail("%d feed points %s um apart don't fit along a pad" % (args.points, args.point_step))

    # Straps and pads
    straps = strap_centres(core_x0, core_x1, pitch, nanometres(args.strap_offset), width,
                           nanometres(args.strap_spacing))
    pads = pad_rows(die_width, die_height, pad, nanometres(args.pad_step), nanometres(args.row_pitch))
    if args.inside:
        inside_width, inside_height = nanometres(args.inside[0]), nanometres(args.inside[1])
        pads = [one for one in pads if one[1] + pad // 2 <= inside_width and one[2] + pad // 2 <= inside_height]
    sources = feed_points(pads, straps, pad, width, args.points, nanometres(args.point_step), args.layer)
    for net in ROW_NETS:
        if not sources[net]:
            fail("no %s pad covers a %s strap" % (net, net))

    # Output
    command = "python3 scripts/power/bump_sources.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    counts = ", ".join("%s %d pads" % (net, sum(1 for one in pads if one[0] == net)) for net in ROW_NETS)
    with open(args.output, "w") as out:
        out.write("# Generated by scripts/power/bump_sources.py; do not edit. Made by:\n")
        out.write("#   %s\n" % command)
        out.write("# %s x %s um die, %s\n" % (microns(die_width), microns(die_height), counts))
        out.write("[power]\n")
        for net in ROW_NETS:
            out.write("sources.%s = [\n%s\n]\n" % (net, toml_list(sources[net])))
    print("bump_sources: %s, %s" % (args.output, ", ".join("%s %d points" % (net, len(sources[net])) for net in ROW_NETS)))


if __name__ == "__main__":
    main()
