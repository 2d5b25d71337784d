#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_strip_ports.py : turn output ports of a netlist into wires
# ----------------------------------------------------------------------------

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="Drops output ports from a flat netlist's top module")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        raise SystemExit("flow_strip_ports: no module %s in %s" % (args.top, args.netlist))

    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in args.port]
    if len(kept) + len(args.port) != len(ports):
        raise SystemExit("flow_strip_ports: %s not all ports of %s" % (args.port, args.top))
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port keeps its name as a wire, so the cells that drive it stay
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            raise SystemExit("flow_strip_ports: no output declaration of %s" % port)

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
