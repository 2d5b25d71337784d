#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_references.py : hand-off budget references against sign-off's
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.eE+-]+) -clock \[get_clocks \{([^}]+)\}\]"
                   r"(?: -clock_fall)? -(min|max)(?: -add_delay)?"
                   r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare a hand-off SDC's references with sign-off's at one corner.")
    parser.add_argument("--signoff", required=True, help="mean_arrival.tcl table of the project's SDC")
    parser.add_argument("--handoff", required=True, help="mean_arrival.tcl table of the hand-off SDC")
    parser.add_argument("--name", required=True, help="the hand-off SDC, for the report")
    parser.add_argument("--signoff-run", help="sta.tsv of sign-off's run at this mode and corner, whose means "
                        "the project's SDC must meet here")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--baseline", action="append", default=[], metavar="CLOCK=PS",
                        help="a clock's mean arrival in an earlier release, which the mean here must keep")
    parser.add_argument("--baseline-name", default="the baseline", help="the earlier release, for the report")
    parser.add_argument("--baseline-tolerance-ps", type=float, default=10.0)
    return parser.parse_args()


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    arrivals = {(row["clock"], row["reference_pin"]): float(row["pin_ps"]) for row in rows}
    means = {row["clock"]: float(row["mean_ps"]) for row in rows if row["mean_ps"] != "-"}
    corners = {row["corner"] for row in rows}
    return arrivals, means, corners, rows


# Each clock's mean arrival in sign-off's run, in ps, over the registers that
# its facts list as the clock's sinks: {clock: (mean, sinks)}
def read_run_means(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) < 4:
                    raise ValueError(f"{path}: cannot parse: {line.strip()[:120]}")
                arrivals.setdefault(fields[1], []).append(float(fields[3]) * 1000)
    return {clock: (sum(times) / len(times), len(times)) for clock, times in arrivals.items()}


# Input and output delays as the timer wrote them back: {(direction, port,
# clock, side): (value, reference pin)}
def read_delays(path):
    delays = {}
    text = re.sub(r"\\\n\s*", " ", pathlib.Path(path).read_text())
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = DELAY.match(re.sub(r"\s+", " ", line.strip()))
        if not found:
            raise ValueError(f"{path}: cannot parse: {line.strip()[:120]}")
        direction, value, clock, side, pin, port = found.groups()
        delays[(direction, port, clock, side)] = (float(value), pin)
    return delays


def main():
    arguments = parse_arguments()
    faults, figures = [], []
    try:
        _, means, signoff_corners, signoff_rows = read_table(arguments.signoff)
        handoff_arrivals, _, handoff_corners, _ = read_table(arguments.handoff)
        signoff = read_delays(arguments.signoff + ".sdc")
        handoff = read_delays(arguments.handoff + ".sdc")
    except (OSError, KeyError, ValueError) as error:
        print(f"check_references: FAIL cannot read the tables: {error}")
        print("check_references: done")
        return 1
    if signoff_corners != handoff_corners or len(signoff_corners) != 1:
        faults.append(f"corners {sorted(signoff_corners)} and {sorted(handoff_corners)} differ")

    # Budgets that count from the pin must be copied unchanged
    for key in sorted(set(signoff) | set(handoff)):
        if key not in handoff or key not in signoff:
            faults.append(f"{key[0]} delay of {key[1]} on {key[2]} -{key[3]} only in the "
                          f"{'project' if key in signoff else 'hand-off'} constraints")
        elif signoff[key][1] is None and handoff[key] != signoff[key]:
            faults.append(f"{key[0]} delay of {key[1]} on {key[2]} -{key[3]} changed")
        elif (signoff[key][1] is None) != (handoff[key][1] is None):
            faults.append(f"{key[0]} delay of {key[1]} on {key[2]} -{key[3]} lost or gained a reference pin")

    # The reference that each budget counts from: its pin's arrival, moved by
    # the change of value against the project's budget
    references = {}
    for key, (value, pin) in handoff.items():
        if pin is None or key not in signoff or signoff[key][1] is None:
            continue
        direction, port, clock, side = key
        if (clock, pin) not in handoff_arrivals:
            faults.append(f"no arrival of {clock} at {pin}")
            continue
        offset = (value - signoff[key][0]) * (1 if direction == "input" else -1)
        references.setdefault((clock, pin), []).append(handoff_arrivals[(clock, pin)] + offset)

    # Sign-off's reference of each clock: the pin that its helper took at this
    # corner for the project's constraints, and that pin's arrival
    chosen = {}
    for row in signoff_rows:
        if row["clock"] in chosen and chosen[row["clock"]][0] != row["reference_pin"]:
            faults.append(f"{row['clock']} has two reference pins in sign-off's table")
        chosen[row["clock"]] = (row["reference_pin"], float(row["pin_ps"]))

    corner = next(iter(handoff_corners), "?")
    for (clock, pin), values in sorted(references.items()):
        if clock not in chosen or clock not in means:
            faults.append(f"no reference of {clock} from sign-off's helper")
            continue
        target_pin, target = chosen[clock]
        mean = means[clock]
        worst = max(values, key=lambda value: abs(value - target))
        verdict = "ok" if abs(worst - target) <= arguments.tolerance_ps else "FAIL"
        line = (f"{arguments.name} {corner} {clock}: sign-off's reference {target:.2f} at {target_pin} "
                f"(mean {mean:.2f}), here {worst:.2f} at {pin}, off by {worst - target:+.2f} ps "
                f"in {len(values)} budgets")
        if verdict == "ok":
            figures.append(line)
        else:
            faults.append(f"{line}, over {arguments.tolerance_ps} ps")
    for clock in sorted(set(means) - {clock for clock, _ in references}):
        faults.append(f"{clock} has budgets in the project's constraints and none with a reference here")

    # The parasitics here against sign-off's: each clock's mean arrival, as
    # the helper takes it for the project's constraints, against sign-off's
    # run on the same layout
    if arguments.signoff_run:
        try:
            run_means = read_run_means(arguments.signoff_run)
        except (OSError, ValueError) as error:
            run_means = {}
            faults.append(f"cannot read sign-off's run: {error}")
        else:
            if not run_means:
                faults.append(f"{arguments.signoff_run} lists no clock sinks")
        clocks = sorted(set(means) | set(run_means)) if run_means else []
        for clock in clocks:
            if clock not in means or clock not in run_means:
                faults.append(f"{clock}: a mean arrival {'here' if clock in means else 'in sign-off'} only")
                continue
            run_mean, sinks = run_means[clock]
            offset = means[clock] - run_mean
            line = (f"{arguments.name} {corner} {clock}: mean arrival {means[clock]:.2f} here, {run_mean:.2f} "
                    f"in sign-off's run over {sinks} sinks, off by {offset:+.2f} ps")
            if abs(offset) <= arguments.tolerance_ps:
                figures.append(line)
            else:
                faults.append(f"{line}, over {arguments.tolerance_ps} ps")

    # Each mean against the earlier release's, so that a hand-off whose clock
    # tree has moved is seen before integration times it
    for entry in arguments.baseline:
        clock, _, value = entry.partition("=")
        try:
            baseline = float(value)
        except ValueError:
            faults.append(f"malformed --baseline {entry}")
            continue
        if clock not in means:
            faults.append(f"{clock}: no mean arrival here to compare with {arguments.baseline_name}")
            continue
        offset = means[clock] - baseline
        line = (f"{arguments.name} {corner} {clock}: mean arrival {means[clock]:.2f} here, {baseline:.1f} in "
                f"{arguments.baseline_name}, off by {offset:+.2f} ps")
        if abs(offset) <= arguments.baseline_tolerance_ps:
            figures.append(line)
        else:
            faults.append(f"{line}, over {arguments.baseline_tolerance_ps:g} ps")

    for figure in figures:
        print(f"check_references: {figure}")
    for fault in faults:
        print(f"check_references: FAIL {fault}")
    print("check_references: done")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
