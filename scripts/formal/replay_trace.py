#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# replay_trace.py : formal trace replayed in the simulator, step by step
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from trace_table import read_vcd  # noqa: E402

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dffsr", "$dffsre", "$aldff",
         "$aldffe", "$ff", "$dlatch", "$adlatch", "$dlatchsr"}

# Simulated time of one model step, in ns
STEP_NS = 10


def parse_arguments():
    parser = argparse.ArgumentParser(description="Replay a formal trace of one instance in the simulator and "
                                                 "compare every register at every step.")
    parser.add_argument("--vcd", required=True, help="the trace that sby wrote")
    parser.add_argument("--model", required=True, help="the RTLIL model of the formal run")
    parser.add_argument("--top", default="rdp_lane", help="module of the replayed instance")
    parser.add_argument("--parameter", action="append", default=["FRAME_WINDOW=28"], help="NAME=VALUE")
    parser.add_argument("--prefix", default="u_lane.", help="path of the instance in the model, with its dot")
    parser.add_argument("--source", action="append", default=[], help="model or RTL file (.v read as Verilog)")
    parser.add_argument("--sim", required=True, help="simulator command; -f FILE and --top NAME are appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--inverted", nargs="*", default=[],
                        help="registers whose trace value is the complement of the simulated one (a mutant)")
    parser.add_argument("--watch", nargs="*", default=[], help="signals of the instance printed at every step")
    parser.add_argument("--unknown-from", type=int, default=None, metavar="STEP",
                        help="start every register unknown and compare from STEP on")
    parser.add_argument("--expect", choices=["match", "differ"], default="match",
                        help="whether the replay must follow the trace or leave it")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    return parser.parse_args()


# ============================================================================
# Ports and state of the RTL
# ============================================================================

def elaborate(arguments, work):
    """Ports, flops, latches and memories of the top as the formal runs read it."""
    verilog = [str(pathlib.Path(name).resolve()) for name in arguments.source if name.endswith(".v")]
    slang = [str(pathlib.Path(name).resolve()) for name in arguments.source if not name.endswith(".v")]
    parameters = " ".join(f"-G {value}" for value in arguments.parameter)
    reference = work / "reference.il"
    reference.unlink(missing_ok=True)
    log = work / "reference.log"
    script = (f"read_verilog {' '.join(verilog)}; read_slang --top {arguments.top} {parameters} {' '.join(slang)}; "
              f"hierarchy -top {arguments.top}; proc; flatten; write_rtlil {reference}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0 or not reference.is_file():
        sys.exit(f"replay: FAIL, the RTL does not elaborate (see {log})")
    text = reference.read_text()

    widths = {}
    ports = []
    for match in re.finditer(r"^ *wire (?:width (\d+) )?(?:(input|output) \d+ )?(?:.*? )?\\(\S+)$", text, re.M):
        width, direction, name = int(match.group(1) or 1), match.group(2), match.group(3)
        widths[name] = width
        if direction:
            ports.append((name, direction, width))

    # Each cell's Q names the variable that the RTL assigns
    registers = {}
    for cell_type, body in re.findall(r"^ *cell (\$\S+) \S+\n(.*?)^ *end$", text, re.M | re.S):
        if cell_type not in FLOPS:
            continue
        found = re.search(r"^ *connect \\Q (.*)$", body, re.M)
        if not found:
            continue
        for name, select in re.findall(r"\\(\S+)(?: \[(\d+(?::\d+)?)\])?", found.group(1)):
            if name not in widths:
                continue
            if select:
                high, _, low = select.partition(":")
                indices = range(int(low or high), int(high) + 1)
            else:
                indices = range(widths[name])
            registers.setdefault(name, (widths[name], []))[1].extend(indices)

    memories = {}
    for width, size, name in re.findall(r"^ *memory (?:width (\d+) )?(?:.*?size (\d+) )?.*?\\(\S+)$", text, re.M):
        memories[name] = (int(width or 1), int(size or 1))
    return ports, registers, memories


def model_registers(model):
    """Wires of the formal model that a flop or latch drives, with their aliases."""
    text = pathlib.Path(model).read_text()
    driven = set()
    for cell_type, body in re.findall(r"^ *cell (\$\S+) \S+\n(.*?)^ *end$", text, re.M | re.S):
        found = re.search(r"^ *connect \\Q (.*)$", body, re.M) if cell_type in FLOPS else None
        if found:
            driven.update(re.findall(r"\\(\S+)", found.group(1)))

    # Merged flops and port connections leave whole-wire aliases
    aliases = {}
    for left, right in re.findall(r"^  connect \\(\S+) \\(\S+)$", text, re.M):
        aliases.setdefault(left, set()).add(right)
        aliases.setdefault(right, set()).add(left)
    found = set()
    pending = list(driven)
    while pending:
        name = pending.pop()
        if name not in found:
            found.add(name)
            pending.extend(aliases.get(name, ()))
    return found


# ============================================================================
# Trace
# ============================================================================

def vcd_name(name):
    return name.replace("[", "<").replace("]", ">")


def trace_steps(vcd, prefix, inverted):
    names, steps = read_vcd(vcd)
    # Yosys writes each step at a multiple of ten; the last one repeats
    steps = [values for time, values in steps if time % 10 == 0]
    if len(steps) > 1 and steps[-1] == steps[-2]:
        steps = steps[:-1]

    # A mutant made at a flop's output inverts the wire that the trace shows
    for name in inverted:
        key = prefix + vcd_name(name)
        for values in steps:
            if key in values:
                values[key] = "".join({"0": "1", "1": "0"}.get(bit, bit) for bit in values[key])
    return set(names), steps


def sv_path(name):
    parts = []
    for part in name.split("."):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return ".".join(parts)


def literal(value, width):
    value = value.lower()
    fill = value[0] if value[0] in "xz" else "0"
    return f"{width}'b{value.rjust(width, fill)[-width:]}"


# ============================================================================
# Testbench
# ============================================================================

def write_bench(path, arguments, steps, trace_names, design, modelled):
    ports, registers, memories = design
    prefix = arguments.prefix

    # Registers that the model dropped show no value in the trace
    registers = {name: entry for name, entry in registers.items()
                 if prefix + name in modelled and prefix + vcd_name(name) in trace_names}
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    clocks = [name for name, width in inputs if name.endswith("clk")]
    missing = [name for name, width in inputs if prefix + name not in trace_names]
    if any(name in clocks for name in missing):
        sys.exit(f"replay: FAIL, the trace has no {' '.join(name for name in missing if name in clocks)}")

    def value(step, name, width):
        return literal(steps[step].get(prefix + vcd_name(name), "0"), width)

    def declared(width):
        return f"logic [{width - 1}:0]" if width > 1 else "logic"

    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module replay_tb;")
    add("")
    for name, width in inputs:
        add(f"  {declared(width)} {name} = {value(0, name, width)};")
    for name, width in outputs:
        add(f"  {declared(width)} {name};")
    add("")
    parameters = ", ".join(f".{name}({value})" for name, _, value in
                           (setting.partition("=") for setting in arguments.parameter))
    add(f"  {arguments.top} #({parameters}) dut (")
    add(",\n".join(f"    .{name} ({name})" for name, width in inputs + outputs))
    add("  );")
    add("")

    # The inputs take their step-0 values in their declarations, and the
    # registers theirs just after time 0, whose settling gives a clock that
    # starts high a rising edge in the simulator but none in the model.
    add("  // Start state")
    add("  initial begin")
    add("    #1;")
    for name, (width, indices) in sorted(registers.items()) if arguments.unknown_from is None else []:
        start = steps[0].get(prefix + vcd_name(name))
        if start is None:
            continue
        start = start.rjust(width, "0")
        if len(indices) == width:
            add(f"    dut.{sv_path(name)} = {literal(start, width)};")
        else:
            for index in indices:
                add(f"    dut.{sv_path(name)}[{index}] = 1'b{start[width - 1 - index]};")
    for name, (width, size) in sorted(memories.items()) if arguments.unknown_from is None else []:
        for word in range(size):
            start = steps[0].get(prefix + vcd_name(f"{name}[{word}]"))
            if start is not None:
                add(f"    dut.{sv_path(name)}[{word}] = {literal(start, width)};")
    add("  end")
    add("")

    compared = [(name, width) for name, (width, indices) in sorted(registers.items()) if len(indices) == width]

    add("  int mismatches = 0;")
    add("  int first_step = -1;")
    add("")
    add("  task automatic compare(input int step, input string name, input logic [511:0] seen,")
    add("                         input logic [511:0] expected);")
    add("    if (seen !== expected) begin")
    add("      mismatches++;")
    add("      if (first_step < 0)")
    add("        first_step = step;")
    add("      if (step == first_step)")
    add("        $display(\"replay: step %0d %s simulated %0h, trace %0h\", step, name, seen, expected);")
    add("    end")
    add("  endtask")
    add("")

    # Clocks change at each step, the other inputs a quarter step later, so
    # that an edge at step n samples the inputs of step n - 1 as in the
    # model. Registers are compared half a step after the clocks.
    quarter = STEP_NS / 4
    add("  // Steps")
    add("  initial begin")
    for step, values in enumerate(steps):
        if step > 0:
            add(f"    #{quarter}; " + " ".join(f"{name} = {value(step, name, 1)};" for name in clocks))
        else:
            add(f"    #{quarter};")
        add(f"    #{quarter}; " + " ".join(f"{name} = {value(step, name, width)};"
                                         for name, width in inputs if name not in clocks))
        add(f"    #{quarter};")
        for name, width in compared if step >= (arguments.unknown_from or 0) else []:
            add(f"    compare({step}, \"{name}\", 512'(dut.{sv_path(name)}), "
                f"512'({literal(values[prefix + vcd_name(name)], width)}));")
        if arguments.watch:
            fields = " ".join(f"{name}=%b" for name in arguments.watch)
            add(f"    $display(\"step {step:3d} {fields}\", "
                + ", ".join(f"dut.{sv_path(name)}" for name in arguments.watch) + ");")
        add(f"    #{quarter};")
    add("    if (mismatches == 0)")
    add(f"      $display(\"replay: {len(steps)} steps, {len(compared)} signals compared, 0 mismatches\");")
    add("    else")
    add(f"      $display(\"replay: {len(steps)} steps, {len(compared)} signals compared, %0d mismatches, "
        "first at step %0d\", mismatches, first_step);")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(compared), missing


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name in arguments.source:
        if not pathlib.Path(name).is_file():
            print(f"replay: FAIL, missing {name}")
            return 1
    if not pathlib.Path(arguments.vcd).is_file():
        print(f"replay: FAIL, missing {arguments.vcd}")
        return 1

    trace_names, steps = trace_steps(arguments.vcd, arguments.prefix, arguments.inverted)
    if not steps:
        print(f"replay: FAIL, no steps in {arguments.vcd}")
        return 1
    design = elaborate(arguments, work)
    bench = work / "replay_tb.sv"
    if not pathlib.Path(arguments.model).is_file():
        print(f"replay: FAIL, missing {arguments.model}")
        return 1
    modelled = model_registers(arguments.model)
    compared, missing = write_bench(bench, arguments, steps, trace_names, design, modelled)
    print(f"replay: {arguments.vcd}, {arguments.prefix or 'top'} as {arguments.top}")
    print(f"replay: {len(design[1])} registers and {len(design[2])} memories in the RTL, {compared} registers "
          f"in the model")
    if missing:
        print(f"replay: inputs not in the trace, held at 0: {' '.join(missing)}")

    file_list = work / "files.f"
    file_list.write_text("\n".join(str(pathlib.Path(name).resolve()) for name in arguments.source + [str(bench)])
                         + "\n")
    command = shlex.split(arguments.sim) + ["-f", str(file_list), "--top", "replay_tb"]
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"replay: FAIL, the simulator did not finish in {arguments.timeout} s")
        return 1
    (work / "sim.log").write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(("replay:", "step ")):
            print(line)
    summary = re.search(r"^replay: \d+ steps, (\d+) signals compared, (\d+) mismatches", result.stdout, re.M)
    if result.returncode != 0 or not summary:
        print(f"replay: FAIL, the simulator did not run the replay (see {work / 'sim.log'})")
        return 1
    if int(summary.group(1)) == 0:
        print("replay: FAIL, no register of the model was compared")
        return 1

    followed = int(summary.group(2)) == 0
    if followed == (arguments.expect == "match"):
        print(f"replay: PASS, the simulation {'follows the trace' if followed else 'leaves the trace'} as expected")
        return 0
    print(f"replay: FAIL, the simulation {'follows the trace' if followed else 'leaves the trace'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
