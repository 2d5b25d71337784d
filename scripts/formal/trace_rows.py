#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_rows.py : partition inputs of a formal trace, one row per cycle
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from trace_table import read_vcd  # noqa: E402

CORE_INPUTS = ["core_rst_n", "cfg_rst_n", "cfg_update", "cfg_lane_en"]
LANE_INPUTS = ["lane_rst_n"]


def main():
    parser = argparse.ArgumentParser(description="Write the inputs that each clock edge of a trace samples.")
    parser.add_argument("vcd")
    parser.add_argument("--task", required=True, help="the formal task, named in the header")
    parser.add_argument("--until", type=int, required=True,
                        help="the step of the failed assertion; later lane edges are left out")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    _, steps = read_vcd(arguments.vcd)
    steps = [values for time, values in steps if time % 10 == 0]
    if len(steps) < 8:
        sys.exit(f"trace_rows: {arguments.vcd} has {len(steps)} steps")

    def rising(step, clock):
        return steps[step - 1].get(clock) == "0" and steps[step].get(clock) == "1"

    # A flop takes the value of the step before its edge
    core_edges = [step for step in range(1, len(steps)) if rising(step, "core_clk")]
    lane_edges = [step for step in range(1, len(steps)) if rising(step, "lane_clk")]
    if not core_edges or not lane_edges:
        sys.exit("trace_rows: the trace has no clock edges")
    lag = (lane_edges[0] - core_edges[0]) % 4
    rows = []
    for core_edge in core_edges:
        lane_edge = core_edge + lag
        if lane_edge > arguments.until:
            break
        if lane_edge not in lane_edges:
            sys.exit(f"trace_rows: no lane edge {lag} steps after the core edge of step {core_edge}")
        values = [steps[core_edge - 1].get(name) for name in CORE_INPUTS]
        values += [steps[lane_edge - 1].get(name) for name in LANE_INPUTS]
        if any(value not in ("0", "1") for value in values):
            sys.exit(f"trace_rows: an input is not 0 or 1 before step {core_edge}")
        rows.append((core_edge, lane_edge, values))
    if not rows or rows[-1][1] != arguments.until:
        sys.exit(f"trace_rows: no lane edge at step {arguments.until}")

    # The lane reset sampled at the failing edge acts only after it
    rows[-1][2][-1] = "1"

    lines = [
        "# " + "-" * 76,
        f"# {pathlib.Path(arguments.output).name} : inputs of the formal trace {arguments.task}, one row a cycle",
        "# " + "-" * 76,
        f"# Written by scripts/formal/trace_rows.py from build/formal/cfg_hold/{arguments.task}/engine_0/trace.vcd.",
        "#",
        "# Each row holds the inputs that one core edge and the lane edge after it",
        "# sample. Columns: core_rst_n, cfg_rst_n, cfg_update, cfg_lane_en,",
        "# lane_rst_n. The 'lag' line gives the lane edge's delay after the core",
        "# edge in quarter periods. The comment after each row names the trace's",
        f"# steps of the two edges. The rows end with the lane edge at which the",
        f"# assertion failed (step {arguments.until}), whose lane_rst_n is set to 1: a",
        "# reset sampled there acts only after the failure.",
        "",
        f"lag {lag}",
    ]
    for core_edge, lane_edge, values in rows:
        lines.append("row " + " ".join(values) + f"  # steps {core_edge} {lane_edge}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"trace_rows: {len(rows)} rows, lane lag {lag} quarter periods, to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
