#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py : cells and wires changed between two DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def sections(path):
    """Statements of COMPONENTS, NETS and SPECIALNETS, by name."""
    found = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}}
    current = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in found:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                found[current][name] = text
    if not found["COMPONENTS"] or not found["NETS"]:
        sys.exit(f"compare.py: {path} has no components or nets")
    return found


def component(text):
    words = text.split()
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED) (\( \S+ \S+ \) \S+)?", text)
    return words[2], (match.group(2) if match else "")


def wiring(text):
    at = text.find("+ ROUTED")
    return text[at:] if at >= 0 else ""


def connections(text):
    return text.split("+")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)

    rows = []
    figures = {key: 0 for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved",
                                  "fillers_added", "fillers_removed", "fillers_moved",
                                  "nets_added", "nets_removed", "nets_reconnected", "nets_rerouted",
                                  "special_nets_changed")}

    for name in sorted(set(start["COMPONENTS"]) | set(final["COMPONENTS"])):
        old = start["COMPONENTS"].get(name)
        new = final["COMPONENTS"].get(name)
        master = component(new or old)[0]
        kind = "fillers" if FILL.match(master) else "cells"
        if old is None:
            figures[f"{kind}_added"] += 1
            if kind == "cells":
                rows.append(f"cell added      {name} {master} {component(new)[1]}")
            continue
        if new is None:
            figures[f"{kind}_removed"] += 1
            if kind == "cells":
                rows.append(f"cell removed    {name} {master}")
            continue
        old_master, old_place = component(old)
        new_master, new_place = component(new)
        if old_master != new_master and kind == "cells":
            figures["cells_resized"] += 1
            rows.append(f"cell resized    {name} {old_master} -> {new_master}")
        if old_place != new_place:
            figures[f"{kind}_moved"] += 1
            if kind == "cells":
                rows.append(f"cell moved      {name} {old_place} -> {new_place}")

    for name in sorted(set(start["NETS"]) | set(final["NETS"])):
        old = start["NETS"].get(name)
        new = final["NETS"].get(name)
        if old is None:
            figures["nets_added"] += 1
            rows.append(f"net added       {name}")
            continue
        if new is None:
            figures["nets_removed"] += 1
            rows.append(f"net removed     {name}")
            continue
        if connections(old) != connections(new):
            figures["nets_reconnected"] += 1
            rows.append(f"net reconnected {name}")
        if wiring(old) != wiring(new):
            figures["nets_rerouted"] += 1
            rows.append(f"net rerouted    {name}")

    for name in sorted(set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])):
        if wiring(start["SPECIALNETS"].get(name, "")) != wiring(final["SPECIALNETS"].get(name, "")):
            figures["special_nets_changed"] += 1
            rows.append(f"special changed {name}")

    with open(args.out, "w") as out:
        for key, value in figures.items():
            out.write(f"{key:<24} {value:6d}\n")
        out.write("\n")
        for row in rows:
            out.write(row + "\n")


if __name__ == "__main__":
    main()
