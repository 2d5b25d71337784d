#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py : fan-in cones of changed registers as a layout edit
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index("module " + top):]
    body = body[:body.index("endmodule")]
    ports = set()
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = statement[len(words[0]):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
            names = (width.group(3) if width else declaration).split(",")
            for name in (n.strip() for n in names):
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
            continue
        if words[0] in ("module", "wire", "assign"):
            if words[0] == "assign":
                sys.exit(f"cones.py: assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"cones.py: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            pins[pin] = net[1:] if net.startswith("\\") else net
        cells[name] = (master, pins)
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--register", action="append", default=[],
                        help="register name pattern without its suffix")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    ports, cells = read_netlist(args.netlist, args.top)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"cones.py: no LEF gives the pins of {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT" and net:
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in cells.items()
                       if SEQUENTIAL.match(master)
                       and any(fnmatch.fnmatchcase(register_base(name), pattern) for pattern in args.register))
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(register_base(name), pattern) for name in registers):
            sys.exit(f"cones.py: no register matches {pattern}")

    # Walk back from each data pin through combinational cells. Registers,
    # macros and ports end a cone and are named by instance and pin, since
    # the routed database keeps only their names from synthesis.
    cone = []
    seen = set()
    boundary = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return ["const", net[-1]]
        if net in ports:
            return ["port", net]
        if net not in drivers:
            sys.exit(f"cones.py: net {net} has no driver")
        driver, pin = drivers[net]
        master = cells[driver][0]
        if SEQUENTIAL.match(master) or not master.endswith(("_L", "_R", "_SL")):
            boundary[net] = ["pin", register_base(driver), pin]
            return boundary[net]
        if driver not in seen:
            seen.add(driver)
            for input_pin, input_net in cells[driver][1].items():
                if directions[master].get(input_pin) == "INPUT":
                    reference(input_net)
            cone.append(driver)
        return ["net", args.prefix + net.lstrip("_").rstrip("_")]

    targets = []
    for register in registers:
        master, pins = cells[register]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) == "INPUT" and pin not in ("CLK",):
                targets.append([register_base(register), register, master, pin, reference(net)])

    with open(args.out, "w") as out:
        out.write(f"# cones of {len(registers)} registers from {args.netlist}\n")
        out.write("set eco_registers {\n")
        for base, name, master, pin, ref in targets:
            out.write(f"    {{{{{base}}} {{{name}}} {master} {pin} {{{' '.join('{' + r + '}' for r in ref)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in cone:
            master, pins = cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "OUTPUT":
                    ref = ["net", args.prefix + net.lstrip("_").rstrip("_")]
                else:
                    ref = reference(net)
                connections.append(f"{{{pin} {{{' '.join('{' + r + '}' for r in ref)}}}}}")
            out.write(f"    {{{args.prefix}{name.strip('_')} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
    print(f"cones.py: {len(registers)} registers, {len(targets)} data pins, {len(cone)} cells, "
          f"{len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
