#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_exceptions.py : scan ports in functional mode, proved on a netlist
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import pathlib
import re
import subprocess
import sys
from collections import Counter, deque

COMBINATIONAL = {
    "$_BUF_": lambda a, full: a["A"],
    "$_NOT_": lambda a, full: full ^ a["A"],
    "$_AND_": lambda a, full: a["A"] & a["B"],
    "$_OR_": lambda a, full: a["A"] | a["B"],
    "$_XOR_": lambda a, full: a["A"] ^ a["B"],
    "$_NAND_": lambda a, full: full ^ (a["A"] & a["B"]),
    "$_NOR_": lambda a, full: full ^ (a["A"] | a["B"]),
    "$_XNOR_": lambda a, full: full ^ a["A"] ^ a["B"],
    "$_ANDNOT_": lambda a, full: a["A"] & (full ^ a["B"]),
    "$_ORNOT_": lambda a, full: a["A"] | (full ^ a["B"]),
    "$_MUX_": lambda a, full: (a["A"] & (full ^ a["S"])) | (a["B"] & a["S"]),
}
SEQUENTIAL = re.compile(r"^\$_(DFF|DFFE|DFFSR|DFFSRE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR)_")
STATE_PIN = {"D": "next state", "C": "clock", "E": "enable", "R": "reset", "S": "set", "AD": "load value",
             "L": "load"}
MAX_VARIABLES = 16


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove that scan_in reaches no register and no output, and that "
                                                 "each scan_out is a register's value, with scan held off.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="routed Verilog netlist, partitions first")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of a macro, read for its pins alone")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-data-pin", default="SI", help="scan input pin of a scan flop")
    parser.add_argument("--hold-low", action="append", default=[],
                        help="input held at 0 in functional mode; default scan_en and test_mode")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--label", default="check-scan-exceptions")
    return parser.parse_args()


def fail(label, message):
    print(f"{label}: {message}")
    print(f"{label}: FAIL (nothing proved)")
    return 1


def run_yosys(script, work, name):
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    with open(work / f"{name}.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", str(work / f"{name}.ys")], stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"yosys stopped, see {work / (name + '.log')}")
    return json.loads((work / f"{name}.json").read_text())["modules"]


# ============================================================================
# Cell functions from Liberty
# ============================================================================

# Each cell is read with its Liberty functions, and the flops and latches in
# it are cut so that their outputs become free state variables. A cell whose
# function is missing (clock gates, memories) or uses an unknown primitive is
# kept opaque: every input of it counts as a state input.
class CellModel:
    def __init__(self, name, data):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.problem = ""
        for port, entry in data.get("ports", {}).items():
            if len(entry["bits"]) != 1:
                self.problem = f"port {port} is {len(entry['bits'])} bits wide"
            elif entry["direction"] == "input":
                self.inputs.append((port, entry["bits"][0]))
            elif entry["direction"] == "output":
                self.outputs.append((port, entry["bits"][0]))
            else:
                self.problem = f"port {port} is {entry['direction']}"

        self.gates = []
        self.state_bits = []
        self.state_pins = []
        drivers = {}
        for cell_name, cell in data.get("cells", {}).items():
            kind = cell["type"]
            connections = cell["connections"]
            if SEQUENTIAL.match(kind):
                self.state_bits += connections.get("Q", [])
                for pin, bits in connections.items():
                    if pin != "Q":
                        self.state_pins += [(STATE_PIN.get(pin, pin), bit) for bit in bits]
            elif kind in COMBINATIONAL:
                self.gates.append((kind, {pin: bits[0] for pin, bits in connections.items() if pin != "Y"},
                                   connections["Y"][0]))
                drivers[connections["Y"][0]] = len(self.gates) - 1
            else:
                self.problem = f"primitive {kind}"

        # Gates in order of evaluation
        order = []
        placed = set()
        known = {bit for _, bit in self.inputs} | set(self.state_bits)

        def visit(index, path):
            if index in placed:
                return
            if index in path:
                raise ValueError("loop")
            path.add(index)
            for bit in self.gates[index][1].values():
                if bit not in known and bit in drivers:
                    visit(drivers[bit], path)
            placed.add(index)
            order.append(index)

        try:
            for index in range(len(self.gates)):
                visit(index, set())
        except ValueError:
            self.problem = "combinational loop"
        self.gates = [self.gates[index] for index in order]
        self.cache = {}

    @property
    def opaque(self):
        return bool(self.problem) or not self.outputs

    @property
    def sequential(self):
        return bool(self.state_bits)

    def analyse(self, constants):
        # constants: 0, 1 or None for each input in order. Returns the constant
        # value of each output (or None), the inputs each output depends on,
        # and the inputs each state input depends on.
        if constants in self.cache:
            return self.cache[constants]
        free = [port for (port, _), value in zip(self.inputs, constants) if value is None]
        variables = len(free) + len(self.state_bits)
        if variables > MAX_VARIABLES:
            raise RuntimeError(f"{self.name} has {variables} free variables")
        rows = 1 << variables
        full = (1 << rows) - 1
        masks = [variable_mask(index, rows) for index in range(variables)]

        values = {"0": 0, "1": full}
        slot = 0
        for (port, bit), value in zip(self.inputs, constants):
            if value is None:
                values[bit] = masks[slot]
                slot += 1
            else:
                values[bit] = full if value else 0
        for bit in self.state_bits:
            values[bit] = masks[slot]
            slot += 1
        for kind, pins, output in self.gates:
            arguments = {}
            for pin, bit in pins.items():
                if bit not in values:
                    raise RuntimeError(f"{self.name}: net {bit} has no driver")
                arguments[pin] = values[bit]
            values[output] = COMBINATIONAL[kind](arguments, full)

        def depends(table):
            return frozenset(port for index, port in enumerate(free)
                             if (table ^ (table >> (1 << index))) & ~masks[index] & full)

        def constant(table):
            return 0 if table == 0 else 1 if table == full else None

        outputs = {}
        for port, bit in self.outputs:
            table = values.get(bit)
            if table is None:
                raise RuntimeError(f"{self.name}: output {port} has no driver")
            outputs[port] = (constant(table), depends(table))
        state = [(label, depends(values[bit])) for label, bit in self.state_pins]
        result = (outputs, state)
        self.cache[constants] = result
        return result

    def follows_input(self):
        # 'buffer' or 'inverter' for a one-input gate without state
        if self.opaque or self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        port = self.outputs[0][0]
        low = self.analyse((0,))[0][port][0]
        high = self.analyse((1,))[0][port][0]
        return {(0, 1): "buffer", (1, 0): "inverter"}.get((low, high))

    def holds_state_only(self, port):
        # The output is a register's value, whatever its inputs are
        if self.opaque or not self.sequential:
            return False
        constants = tuple(None for _ in self.inputs)
        return not self.analyse(constants)[0][port][1]


def variable_mask(index, rows):
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    mask = 0
    for start in range(0, rows, 2 * block):
        mask |= pattern << start
    return mask


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, data, models):
        self.ports = data.get("ports", {})
        self.cells = {name: cell for name, cell in data.get("cells", {}).items() if cell["type"] != "$scopeinfo"}
        self.models = models
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise RuntimeError(f"{name} ({cell['type']}): pin {pin} has no direction")
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.input_bits = {}
        self.output_bits = {}
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if entry["direction"] == "input":
                    self.input_bits[bit] = (port, index)
                else:
                    self.output_bits.setdefault(bit, []).append((port, index))

    def model(self, name):
        model = self.models.get(self.cells[name]["type"])
        return None if model is None or model.opaque else model

    def pin_bit(self, name, pin):
        return self.cells[name]["connections"][pin][0]


def connected(connections, pin):
    # An open pin reads as an unknown net
    bits = connections.get(pin)
    return bits[0] if bits else "x"


def port_name(port, index, entry):
    return f"{port}[{index}]" if len(entry["bits"]) > 1 or entry.get("offset") else port


def propagate_constants(netlist, held):
    # Values that functional mode fixes: tie cells, literals and held ports
    constant = {}
    for port in held:
        for bit in netlist.ports[port]["bits"]:
            constant[bit] = 0

    def value(bit):
        if bit in ("0", "1"):
            return int(bit)
        return constant.get(bit) if isinstance(bit, int) else None

    pending = deque(name for name in netlist.cells if netlist.model(name))
    queued = set(pending)
    while pending:
        name = pending.popleft()
        queued.discard(name)
        model = netlist.model(name)
        connections = netlist.cells[name]["connections"]
        constants = tuple(value(connected(connections, port)) for port, _ in model.inputs)
        outputs, _ = model.analyse(constants)
        for port, (fixed, _) in outputs.items():
            bit = connected(connections, port)
            if fixed is None or not isinstance(bit, int) or bit in constant:
                continue
            constant[bit] = fixed
            for load, _ in netlist.loads.get(bit, []):
                if load not in queued and netlist.model(load):
                    queued.add(load)
                    pending.append(load)
    return value


def trace_scan_in(netlist, value, scan_in, data_pin):
    # Marks every net that a scan_in bit can change and records where the
    # marks stop: at a state input (a fault), at a scan input that the held
    # scan enable cuts off, at a cell without a function, or at an output.
    # Within a cell the dependence is exact, from its truth table under the
    # known constants. Between cells every path counts, so reconvergence can
    # only add marks and never hide one.
    marks = {}
    pending = deque()
    for index, bit in enumerate(netlist.ports[scan_in]["bits"]):
        if value(bit) is not None:
            continue
        marks.setdefault(bit, set()).add(index)
        pending.append(bit)

    faults = set()
    blocked = {}
    while pending:
        bit = pending.popleft()
        for port, index in netlist.output_bits.get(bit, []):
            entry = netlist.ports[port]
            for source in marks[bit]:
                faults.add((source, f"output {port_name(port, index, entry)}", "reached"))
        for name, pin in netlist.loads.get(bit, []):
            cell = netlist.cells[name]
            model = netlist.model(name)
            if model is None:
                for source in marks[bit]:
                    faults.add((source, f"{name} ({cell['type']})", f"pin {pin}, a cell without a function"))
                continue
            connections = cell["connections"]
            constants = tuple(value(connected(connections, port)) for port, _ in model.inputs)
            outputs, state = model.analyse(constants)
            pins = {port: marks.get(connected(connections, port), set()) for port, _ in model.inputs}
            for label, needs in state:
                reached = [port for port in needs if pins[port]]
                for source in set().union(*(pins[port] for port in reached)):
                    faults.add((source, f"{name} ({cell['type']})", f"{label} through {', '.join(sorted(reached))}"))
            if model.sequential and pin == data_pin and not any(pin in needs for _, needs in state):
                for source in marks[bit]:
                    blocked.setdefault(source, set()).add(name)
            for port, (_, needs) in outputs.items():
                sources = set().union(*(pins[input_port] for input_port in needs))
                target = connected(connections, port)
                if not isinstance(target, int) or value(target) is not None:
                    continue
                known = marks.setdefault(target, set())
                if not sources <= known:
                    known |= sources
                    pending.append(target)
    return marks, sorted(faults), blocked


def trace_scan_out(netlist, value, scan_out, data_pin):
    # Walks back from each scan_out bit through buffers and inverters to the
    # register that drives it
    rows = []
    entry = netlist.ports[scan_out]
    for index, bit in enumerate(entry["bits"]):
        port = port_name(scan_out, index, entry)
        buffers = inverters = 0
        register = ""
        problem = ""
        seen = set()
        while not problem and not register:
            if bit in seen:
                problem = "loops"
            elif value(bit) is not None:
                problem = f"tied to {value(bit)}"
            elif bit in netlist.input_bits:
                source, position = netlist.input_bits[bit]
                problem = f"driven by input {port_name(source, position, netlist.ports[source])}"
            elif bit not in netlist.drivers:
                problem = "undriven"
            else:
                seen.add(bit)
                name, pin = netlist.drivers[bit]
                cell = netlist.cells[name]
                model = netlist.model(name)
                kind = model.follows_input() if model else None
                if kind:
                    buffers += kind == "buffer"
                    inverters += kind == "inverter"
                    bit = netlist.pin_bit(name, model.inputs[0][0])
                elif model and model.holds_state_only(pin) and data_pin in dict(model.inputs):
                    register = f"{name} ({cell['type']} {pin})"
                elif model and model.holds_state_only(pin):
                    problem = f"driven by {name} ({cell['type']}), a register outside the chains"
                else:
                    problem = f"driven through {name} ({cell['type']} {pin}), which is neither buffer nor register"
        rows.append((port, register, buffers, inverters, problem))
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    arguments = parse_arguments()
    held = arguments.hold_low or ["scan_en", "test_mode"]
    label = arguments.label
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.liberty + arguments.macro_liberty:
        if not pathlib.Path(path).is_file():
            return fail(label, f"missing input {path}")

    try:
        cells = run_yosys([f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty] +
                          [f"write_json {work / 'cells.json'}"], work, "cells")
        libraries = arguments.liberty + arguments.macro_liberty
        design = run_yosys([f"read_liberty -lib -ignore_miss_func {path}" for path in libraries] +
                           [f"read_verilog {path}" for path in arguments.netlist] +
                           [f"hierarchy -check -top {arguments.top}", "flatten",
                            f"write_json {work / 'design.json'}"], work, "design")
    except RuntimeError as error:
        return fail(label, str(error))
    if arguments.top not in design:
        return fail(label, f"no module {arguments.top}")
    top = design[arguments.top]
    for port in [arguments.scan_in, arguments.scan_out] + held:
        if port not in top.get("ports", {}):
            return fail(label, f"{arguments.top} has no port {port}")

    try:
        models = {name: CellModel(name, data) for name, data in cells.items()}
        netlist = Netlist(top, models)
        types = Counter(cell["type"] for cell in netlist.cells.values())
        opaque = {kind: count for kind, count in types.items() if kind not in models or models[kind].opaque}
        registers = sum(count for kind, count in types.items() if kind not in opaque and models[kind].sequential)
        value = propagate_constants(netlist, held)
        scan_flops = cut_flops = 0
        for name, cell in netlist.cells.items():
            model = netlist.model(name)
            if model and model.sequential and arguments.scan_data_pin in dict(model.inputs):
                constants = tuple(value(connected(cell["connections"], port)) for port, _ in model.inputs)
                scan_flops += 1
                cut_flops += not any(arguments.scan_data_pin in needs for _, needs in model.analyse(constants)[1])
        marks, faults, blocked = trace_scan_in(netlist, value, arguments.scan_in, arguments.scan_data_pin)
        scan_out_rows = trace_scan_out(netlist, value, arguments.scan_out, arguments.scan_data_pin)
    except RuntimeError as error:
        return fail(label, str(error))

    # Report
    scan_in_entry = top["ports"][arguments.scan_in]
    lines = [f"{arguments.top}: {len(netlist.cells)} cells, {registers} registers, "
             f"{len(set(bit for bit in netlist.drivers if value(bit) is not None))} constant nets with "
             + " and ".join(f"{port} = 0" for port in held)]
    lines.append(f"scan flops that load D alone: {cut_flops} of {scan_flops}")
    lines.append("cells without a function (every input a state input): "
                 + (", ".join(f"{kind} {count}" for kind, count in sorted(opaque.items())) or "none"))
    if not registers:
        lines.append(f"{label}: no registers with a Liberty function")

    lines.append("")
    lines.append(f"{'scan input':<14}{'nets':>6}{'cut':>6}{'faults':>8}  scan flop reached, held off by scan_en")
    input_failures = 0
    for index, bit in enumerate(scan_in_entry["bits"]):
        name = port_name(arguments.scan_in, index, scan_in_entry)
        own = [fault for fault in faults if fault[0] == index]
        cut = sorted(blocked.get(index, set()))
        nets = sum(1 for sources in marks.values() if index in sources)
        problem = ""
        if value(bit) is not None:
            problem = f"tied to {value(bit)}"
        elif own:
            problem = f"{len(own)} fault{'s' if len(own) > 1 else ''}"
        elif not cut:
            problem = "reaches no scan flop"
        input_failures += bool(problem)
        lines.append(f"{name:<14}{nets:>6}{len(cut):>6}{len(own):>8}  "
                     f"{'FAIL ' + problem if problem else 'PASS'}  {cut[0] if cut else '-'}")
    for source, where, how in faults[:200]:
        name = port_name(arguments.scan_in, source, scan_in_entry)
        lines.append(f"{name} reaches {where}: {how}")
    if len(faults) > 200:
        lines.append(f"... and {len(faults) - 200} more")

    lines.append("")
    lines.append(f"{'scan output':<14}{'buffers':>8}{'inverters':>10}  driving register")
    output_failures = 0
    for port, register, buffers, inverters, problem in scan_out_rows:
        output_failures += bool(problem)
        lines.append(f"{port:<14}{buffers:>8}{inverters:>10}  "
                     + (f"FAIL {problem}" if problem else f"PASS  {register}"))
    with open(work / "scan_out.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "register", "buffers", "inverters", "problem"])
        writer.writerows(scan_out_rows)

    inputs = len(scan_in_entry["bits"])
    outputs = len(scan_out_rows)
    failed = input_failures or output_failures or not registers or not inputs or not outputs
    if failed:
        lines.append(f"{label}: FAIL ({input_failures} of {inputs} scan inputs, "
                     f"{output_failures} of {outputs} scan outputs)")
    else:
        lines.append(f"{label}: PASS ({inputs} scan inputs reach no register state and no output, "
                     f"{outputs} scan outputs each driven by one scan flop)")
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
