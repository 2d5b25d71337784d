#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# widen_straps.py : copy of a DEF with wider supply straps
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with its supply straps on some layers drawn wider in place.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--layers", nargs="+", default=["M8", "M9"])
parser.add_argument("--from-width", type=float, default=1.6, help="strap width to replace, in um")
parser.add_argument("--width", type=float, required=True, help="new strap width, in um")
args = parser.parse_args()

units = None
old = None
new = None
changed = {layer: 0 for layer in args.layers}
inside = False
stripe = None

with open(args.source) as source, open(args.output, "w") as output:
    for line in source:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            old = int(round(args.from_width * units))
            new = int(round(args.width * units))
            stripe = re.compile(r"\b(%s) %d \+ SHAPE STRIPE " % ("|".join(args.layers), old))
        elif line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            inside = False
        elif inside and stripe is not None:
            found = stripe.search(line)
            if found:
                changed[found.group(1)] += 1
                line = line[:found.start()] + "%s %d + SHAPE STRIPE " % (found.group(1), new) + line[found.end():]
        output.write(line)

if units is None:
    sys.exit("widen_straps: no UNITS line in %s" % args.source)
missing = [layer for layer, count in changed.items() if count == 0]
if missing:
    sys.exit("widen_straps: no %g um strap on %s in %s" % (args.from_width, " ".join(missing), args.source))
print("widen_straps: %s, %s" % (args.output, ", ".join("%s %d straps" % item for item in changed.items())))
