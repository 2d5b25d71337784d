#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_outline.py : die and core outline of each level
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# The block's corners stay on a grid common to the sites and the M3 and M5
# tracks in x, and to two rows in y, so that its pins and rows line up with
# the top's when it is placed there.
GRID_X = 0.432
GRID_Y = 0.54


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def lef_size(lef_file, macro):
    text = open(lef_file).read()
    found = re.search(r"^MACRO\s+%s\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S | re.M)
    if not found:
        sys.exit("flow_outline: no SIZE of %s in %s" % (macro, lef_file))
    return float(found.group(1)), float(found.group(2))


def synthesized_area(cells_report):
    for line in open(cells_report):
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            return int(fields[0]), float(fields[1])
    sys.exit("flow_outline: no cell total in %s" % cells_report)


def partition(args):
    cells, area = synthesized_area(args.cells)
    hold_width, hold_height = lef_size(args.cell_lef, args.hold_cell)
    hold_area = args.hold_cells * hold_width * hold_height
    core_area = (area + hold_area) / args.utilization

    core_height = snap_up(math.sqrt(core_area / args.aspect), GRID_Y)
    core_width = snap_up(core_area / core_height, GRID_X)

    # A kept outline replaces the sized one, up to a utilization limit
    if args.core_size:
        core_width, core_height = args.core_size
        core_area = core_width * core_height
        if (area + hold_area) / core_area > args.max_utilization:
            sys.exit("flow_outline: the kept core of %.3f x %.3f um would be %.1f%% used, over %.0f%%"
                     % (core_width, core_height, 100 * (area + hold_area) / core_area, 100 * args.max_utilization))
    margin_x = 2 * GRID_X
    margin_y = 2 * GRID_Y
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y

    return [
        "# %d cells and macros of %.1f um2, %d hold cells of %.1f um2" % (cells, area, args.hold_cells, hold_area),
        "# core %.1f um2 at %.1f%% utilization, %.3f x %.3f um"
        % (core_area, 100 * (area + hold_area) / core_area, core_width, core_height),
        "export DIE_AREA     = 0 0 %.3f %.3f" % (die_width, die_height),
        "export CORE_AREA    = %.3f %.3f %.3f %.3f" % (margin_x, margin_y, margin_x + core_width, margin_y + core_height),
        "export OUTLINE_AREA = %.1f" % (area + hold_area),
    ]


def top(args):
    block_width, block_height = lef_size(args.block_lef, args.block)
    buffer_width, buffer_height = lef_size(args.buffer_lef, args.buffer)
    channel = snap_up(args.channel, GRID_X)
    band = snap_up(args.band, GRID_Y)
    strip = snap_up(args.strip, GRID_Y)

    # Each capture buffer stands at a row end, its halo on the core's edge,
    # and the partitions start on the next grid line past its channel
    core_x = 4 * ROW_HEIGHT
    buffer_west = core_x + args.halo
    row_x = snap_up(buffer_west + buffer_width + args.buffer_channel, GRID_X)
    row_end = row_x + args.blocks * block_width + (args.blocks - 1) * channel
    buffer_east = snap_up(row_end + args.buffer_channel, GRID_X)
    die_width = buffer_east + buffer_width + args.halo + core_x
    die_height = band + block_height + strip
    core_y = 2 * ROW_HEIGHT

    return [
        "# %d blocks of %.3f x %.3f um, channels of %.3f um" % (args.blocks, block_width, block_height, channel),
        "# capture buffers of %.3f x %.3f um at the row ends, channels of %.3f and %.3f um"
        % (buffer_width, buffer_height, row_x - buffer_west - buffer_width, buffer_east - row_end),
        "# port band %.3f um below the blocks, strip %.3f um above, die %.1f um2"
        % (band, strip, die_width * die_height),
        "export DIE_AREA      = 0 0 %.3f %.3f" % (die_width, die_height),
        "export CORE_AREA     = %.3f %.3f %.3f %.3f" % (core_x, core_y, die_width - core_x, die_height - core_y),
        "export BLOCK_ROW_Y   = %.3f" % band,
        "export BLOCK_CHANNEL = %.3f" % channel,
        "export BLOCK_MARGIN  = %.3f" % row_x,
        "export BUFFER_X      = %.3f %.3f" % (buffer_west, buffer_east),
        "export BUFFER_Y      = %.3f" % args.buffer_y,
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)

    lane = levels.add_parser("partition")
    lane.add_argument("--cells", required=True)
    lane.add_argument("--cell-lef", required=True)
    lane.add_argument("--hold-cell", default="HB1xp67_ASAP7_75t_R")
    lane.add_argument("--hold-cells", type=int, default=2700)
    lane.add_argument("--utilization", type=float, default=0.5)
    lane.add_argument("--aspect", type=float, default=2.5)
    lane.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    lane.add_argument("--max-utilization", type=float, default=0.55)

    strip = levels.add_parser("top")
    strip.add_argument("--block-lef", required=True)
    strip.add_argument("--block", default="rdp_lane")
    strip.add_argument("--blocks", type=int, default=8)
    strip.add_argument("--buffer-lef", required=True)
    strip.add_argument("--buffer", default="fakeram_256x128")
    strip.add_argument("--channel", type=float, default=4.0)
    strip.add_argument("--buffer-channel", type=float, default=10.8)
    strip.add_argument("--buffer-y", type=float, default=2.16)
    strip.add_argument("--halo", type=float, default=1.08)
    strip.add_argument("--band", type=float, default=3.0)
    strip.add_argument("--strip", type=float, default=43.2)

    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = partition(args) if args.level == "partition" else top(args)
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
