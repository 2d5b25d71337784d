#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : trace and shift every scan chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import random
import re
import shlex
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDC)")
OUTPUT_LINE = re.compile(r"^SCAN (\d+) ([01xzXZ]+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Trace each scan chain and shift a pattern through it.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="stitched Verilog netlist, partitions first")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--model", action="append", default=[], help="simulation models of cells and macros")
    parser.add_argument("--sim", required=True, help="simulator command; -f FILE and --top NAME are appended")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-clock", action="append", default=[],
                        help="input toggled as the shift clock; default scan_clk")
    parser.add_argument("--hold-high", action="append", default=["scan_en", "test_mode"],
                        help="input held at 1 while shifting")
    parser.add_argument("--max-length", type=int, default=320)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--label", default="check-scan-shift")
    return parser.parse_args()


def fail(label, message):
    print(f"{label}: {message}")
    print(f"{label}: FAIL (nothing shifted)")
    return 1


# ============================================================================
# Netlist
# ============================================================================

def read_design(arguments, work):
    script = []
    for liberty in arguments.liberty:
        script.append(f"read_liberty -lib -ignore_miss_func {liberty}")
    for netlist in arguments.netlist:
        script.append(f"read_verilog {netlist}")
    script.append(f"hierarchy -check -top {arguments.top}")
    script.append("opt_clean")
    script.append(f"write_json {work / 'design.json'}")
    (work / "design.ys").write_text("\n".join(script) + "\n")
    with open(work / "design.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", str(work / "design.ys")], stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"the netlist was not read, see {work / 'design.log'}")
    return json.loads((work / "design.json").read_text())["modules"]


class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data.get("ports", {})
        self.cells = data.get("cells", {})
        self.loads = {}
        self.output_bits = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                if directions.get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))
        for port, entry in self.ports.items():
            if entry["direction"] == "output":
                for index, bit in enumerate(entry["bits"]):
                    self.output_bits.setdefault(bit, []).append((port, index))


def trace_chains(modules, arguments):
    designs = {name: Module(name, data) for name, data in modules.items()
               if not data.get("attributes", {}).get("blackbox")}
    top = designs[arguments.top]

    def instance_path(stack, cell_name):
        return "/".join([entry[1] for entry in stack] + [cell_name])

    def successors(stack, module, bit, parity):
        # Scan-path steps from one net: buffers and inverters, into and out
        # of partitions, to a flop's scan input or to a scan output
        found = []
        for cell_name, pin, index in module.loads.get(bit, []):
            cell = module.cells[cell_name]
            kind = cell["type"]
            if kind in designs:
                inner = designs[kind]
                inner_bit = inner.ports[pin]["bits"][index]
                found.append(("net", stack + [(module, cell_name)], inner, inner_bit, parity))
            elif SCAN_FLOP.match(kind) and pin == "SI":
                found.append(("flop", stack, module, cell_name, parity))
            elif BUFFER.match(kind) and pin == "A":
                found.append(("net", stack, module, cell["connections"]["Y"][0], parity))
            elif INVERTER.match(kind) and pin == "A":
                found.append(("net", stack, module, cell["connections"]["Y"][0], parity ^ 1))
        for port, index in module.output_bits.get(bit, []):
            if stack:
                parent, cell_name = stack[-1]
                outer_bit = parent.cells[cell_name]["connections"][port][index]
                found.append(("net", stack[:-1], parent, outer_bit, parity))
            elif port == arguments.scan_out:
                found.append(("out", stack, module, index, parity))
        return found

    def next_stop(stack, module, bit, parity):
        # Walks the nets from one flop output to the next flop or port
        stops = []
        pending = [(stack, module, bit, parity)]
        seen = set()
        while pending:
            state = pending.pop()
            key = (tuple(entry[1] for entry in state[0]), state[1].name, state[2])
            if key in seen:
                continue
            seen.add(key)
            for step in successors(*state):
                if step[0] == "net":
                    pending.append(step[1:])
                else:
                    stops.append(step)
        return stops

    chains = {}
    for index, bit in enumerate(top.ports[arguments.scan_in]["bits"]):
        flops = []
        parity = 0
        stops = next_stop([], top, bit, 0)
        problem = ""
        while True:
            if len(stops) != 1:
                problem = "no scan path onward" if not stops else f"{len(stops)} scan paths onward"
                break
            kind, stack, module, target, parity = stops[0]
            if kind == "out":
                if target != index:
                    problem = f"reaches {arguments.scan_out}[{target}]"
                break
            flops.append(instance_path(stack, target))
            if len(flops) > 100000:
                problem = "loops"
                break
            # QN of ASAP7 scan flops: every stage inverts
            stops = next_stop(stack, module, module.cells[target]["connections"]["QN"][0], parity ^ 1)
        chains[index] = {"flops": flops, "parity": parity, "problem": problem}
    return chains


# ============================================================================
# Simulation
# ============================================================================

def write_bench(modules, arguments, chains, work):
    ports = modules[arguments.top]["ports"]
    width = len(ports[arguments.scan_in]["bits"])
    cycles = max(len(chain["flops"]) for chain in chains.values()) + 64

    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(work / "pattern.mem", "w") as handle:
        for row in pattern:
            handle.write("".join(str(value) for value in reversed(row)) + "\n")

    connections = []
    for name, entry in ports.items():
        size = len(entry["bits"])
        if name == arguments.scan_in:
            connections.append(f"    .{name}(scan_in)")
        elif name == arguments.scan_out:
            connections.append(f"    .{name}(scan_out)")
        elif name in arguments.scan_clock:
            connections.append(f"    .{name}(scan_clk)")
        elif entry["direction"] == "input":
            value = "1" if name in arguments.hold_high else "0"
            connections.append(f"    .{name}({{{size}{{1'b{value}}}}})")
    port_list = ",\n".join(connections)
    bench = f"""// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift of {arguments.top}, written by scan_shift.py
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  logic [{width - 1}:0] scan_in;
  wire  [{width - 1}:0] scan_out;
  logic scan_clk = 1'b0;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];

  {arguments.top} dut (
{port_list}
  );

  // Scan-in changes after each falling edge, scan-out is sampled ahead of
  // each rising edge
  initial begin
    $readmemb("{work / 'pattern.mem'}", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $display("SCAN %0d %b", cycle, scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $finish;
  end

endmodule
"""
    (work / "scan_shift_tb.sv").write_text(bench)
    sources = list(arguments.model) + list(arguments.netlist)
    files = [str(pathlib.Path(path).resolve()) for path in sources] + [str(work / "scan_shift_tb.sv")]
    (work / "sim.f").write_text("\n".join(files) + "\n")
    return pattern


def run_bench(arguments, work):
    command = shlex.split(arguments.sim) + ["-f", str(work / "sim.f"), "--top", "scan_shift_tb"]
    with open(work / "sim.log", "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    samples = {}
    for line in (work / "sim.log").read_text().splitlines():
        match = OUTPUT_LINE.match(line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
    return status, samples


def measured_lag(pattern, samples, index, parity):
    # The first lag at which every later sample is the pattern shifted by it
    cycles = len(pattern)
    for lag in range(cycles - 32):
        good = True
        for cycle in range(lag, cycles):
            value = samples.get(cycle, "")
            if len(value) <= index or value[index] not in "01":
                good = False
                break
            if int(value[index]) != pattern[cycle - lag][index] ^ parity:
                good = False
                break
        if good:
            return lag
    return None


def main():
    arguments = parse_arguments()
    arguments.scan_clock = arguments.scan_clock or ["scan_clk"]
    label = arguments.label
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.liberty + arguments.model:
        if not pathlib.Path(path).is_file():
            return fail(label, f"missing input {path}")

    try:
        modules = read_design(arguments, work)
    except RuntimeError as error:
        return fail(label, str(error))
    if arguments.top not in modules or arguments.scan_in not in modules[arguments.top]["ports"]:
        return fail(label, f"{arguments.top} has no port {arguments.scan_in}")

    chains = trace_chains(modules, arguments)
    pattern = write_bench(modules, arguments, chains, work)
    status, samples = run_bench(arguments, work)

    failures = 0
    lines = [f"{'chain':>5}{'flops':>7}{'inverts':>9}{'shifted':>9}  result  first and last flop"]
    with open(work / "chains.csv", "w") as handle:
        handle.write("chain,flops,inverts,shifted,result,first,last\n")
        for index, chain in sorted(chains.items()):
            length = len(chain["flops"])
            lag = measured_lag(pattern, samples, index, chain["parity"]) if samples else None
            problem = chain["problem"]
            if not problem and lag != length:
                problem = "pattern did not arrive" if lag is None else f"arrived after {lag} cycles"
            if not problem and length > arguments.max_length:
                problem = f"over {arguments.max_length} flops"
            if not problem and length == 0:
                problem = "no flops"
            verdict = "FAIL" if problem else "PASS"
            failures += verdict == "FAIL"
            first = chain["flops"][0] if chain["flops"] else "-"
            last = chain["flops"][-1] if chain["flops"] else "-"
            shifted = "-" if lag is None else str(lag)
            lines.append(f"{index:>5}{length:>7}{'yes' if chain['parity'] else 'no':>9}{shifted:>9}  {verdict}"
                         f"  {first} .. {last}{'  ' + problem if problem else ''}")
            handle.write(f"{index},{length},{chain['parity']},{shifted},{verdict},{first},{last}\n")

    print("\n".join(lines))
    total = sum(len(chain["flops"]) for chain in chains.values())
    print(f"{len(chains)} chains, {total} flops, {len(pattern)} shift cycles, simulator exit {status}")
    if status != 0 or not samples:
        print(f"{label}: FAIL (the simulation did not run through, see {work / 'sim.log'})")
        return 1
    if failures:
        print(f"{label}: FAIL ({failures} of {len(chains)} chains)")
        return 1
    print(f"{label}: PASS ({len(chains)} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
