#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_block_pins.py : partition pins that the top's audit leaves untimed
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Show that the partition pins that the top's timing audit lists "
                                                 "as unconstrained are timed at the top and inside the partition.")
    parser.add_argument("--top", required=True, help="sign-off's run of the top")
    parser.add_argument("--block", required=True, help="sign-off's run of the partition")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def rows(path, kind):
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == kind:
                yield fields[1:]


# The kind of a pin for the report: its port with bit numbers dropped
def kind(pin):
    port = pin.split("/", 1)[1]
    return port.split("[", 1)[0] + ("[*]" if "[" in port else "")


def judge_mode(arguments, mode, lines):
    faults = []
    top = pathlib.Path(arguments.top) / "timing" / mode
    block = pathlib.Path(arguments.block) / "timing" / mode

    # The audit runs at SS only
    listed = sorted(fields[1] for fields in rows(top / "SS" / "audit.tsv", "unconstrained")
                    if fields[0] == "endpoints" and "/" in fields[1])
    if not listed:
        faults.append(f"{mode}: the top's audit lists no partition pin")

    # The top's side: each pin ends a setup and a hold path at every corner
    timed = {}
    for corner in CORNERS:
        sides = collections.defaultdict(set)
        for fields in rows(top / corner / "sta.tsv", "slack"):
            sides[fields[4]].add(fields[0])
        timed[corner] = sum(1 for pin in listed if sides[pin] >= {"max", "min"})
        for pin in [pin for pin in listed if not sides[pin] >= {"max", "min"}][:5]:
            faults.append(f"{mode} {corner}: {pin} has no {' or '.join(sorted({'max', 'min'} - sides[pin]))} "
                          f"path at the top")

    # The partition's side: each port has a clocked budget and the audit
    # finds nothing unconstrained
    audit = block / "SS" / "audit.tsv"
    budgets = {fields[0]: fields[2:] for fields in rows(audit, "before-port")}
    unconstrained = sum(1 for _ in rows(audit, "unconstrained"))
    ports = sorted({pin.split("/", 1)[1] for pin in listed})
    clocked = [port for port in ports if budgets.get(port, ["", ""])[0] == "clocked"]
    if unconstrained:
        faults.append(f"{mode}: the partition's audit lists {unconstrained} unconstrained")
    for port in [port for port in ports if port not in clocked][:5]:
        faults.append(f"{mode}: the partition's port {port} has no clocked budget")
    clocks = collections.Counter(budgets[port][1] for port in clocked)

    kinds = collections.Counter(kind(pin) for pin in listed)
    lines.append(f"{mode}: {len(listed)} partition pins unconstrained in the top's audit: "
                 + ", ".join(f"{count} {name}" for name, count in sorted(kinds.items())))
    lines.append(f"  top, setup and hold at each: " + ", ".join(f"{corner} {timed[corner]}" for corner in CORNERS))
    lines.append(f"  partition, {len(ports)} ports: {len(clocked)} clocked ("
                 + ", ".join(f"{count} by {clock}" for clock, count in sorted(clocks.items()))
                 + f"), {unconstrained} unconstrained in its audit")
    lines += [f"  FAIL {fault}" for fault in faults]
    return len(faults)


def main():
    arguments = parse_arguments()
    lines, failures = [], 0
    for mode in arguments.modes:
        try:
            failures += judge_mode(arguments, mode, lines)
        except (OSError, IndexError, ValueError) as error:
            failures += 1
            lines.append(f"{mode}: FAIL cannot read sign-off's runs: {error}")
    lines.append(f"handoff-block-pins: {'FAIL' if failures else 'PASS'} ({len(arguments.modes)} modes, "
                 f"{failures} faults)")
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
