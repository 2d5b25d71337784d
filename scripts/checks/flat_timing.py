#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py : setup and hold of the flat design
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

SESSION_SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
BUDGET_CALL = re.compile(r"\[\s*at_mean_arrival\s+([\w.-]+)\s*\]")
BUDGET_PROCS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat setup and hold, one session per mode and corner.")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, partitions first, the top's last")
    parser.add_argument("--spef", required=True, help="parasitics of the top level")
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="parasitics of one partition instance")
    parser.add_argument("--corner", action="append", nargs="+", required=True, metavar=("NAME", "LIB"),
                        help="corner name and its Liberty files")
    parser.add_argument("--level-lib", action="append", nargs="+", default=[], metavar=("CORNER", "LIB"),
                        help="timing views of the partitions at a corner, for the top read on its own")
    parser.add_argument("--mode", action="append", nargs="+", required=True, metavar=("NAME", "SDC"),
                        help="mode name and its SDC files")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--detail", default="", metavar="MODE:CORNER",
                        help="session that also writes clock pins and Gray bits")
    parser.add_argument("--tables-only", action="store_true",
                        help="judge only that every session ran, for a later report on its tables")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--label", default="flat-timing", help="name in the result lines")
    return parser.parse_args()


def missing_inputs(arguments):
    paths = list(arguments.netlist) + [arguments.spef]
    paths += [entry.split("=", 1)[1] for entry in arguments.block_spef if "=" in entry]
    for group in arguments.corner + arguments.mode + arguments.level_lib:
        paths += group[1:]
    problems = [f"missing input {path}" for path in paths if not os.path.isfile(path)]
    problems += [f"no --level-lib for corner {group[0]}" for group in arguments.corner
                 if not any(entry[0] == group[0] and len(entry) > 1 for entry in arguments.level_lib)]
    problems += [f"malformed --block-spef {entry}" for entry in arguments.block_spef if "=" not in entry]
    problems += [f"no files for corner or mode {group[0]}"
                 for group in arguments.corner + arguments.mode if len(group) < 2]
    return problems


def run_script(arguments, folder, log_name, settings, script=SESSION_SCRIPT):
    environment = dict(os.environ)
    environment.update({"CHECK_OUT": str(folder), "CHECK_TOP": arguments.top,
                        "CHECK_CLOCKS": arguments.clocks, "CHECK_DETAIL": "0"})
    environment.update(settings)
    command = shlex.split(arguments.sta) + [str(script)]
    with open(folder / log_name, "w") as log:
        return subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode


def read_references(path):
    rows = {}
    lines = path.read_text().splitlines() if path.exists() else []
    for line in lines[1:]:
        clock, corner, pin, arrival, words = line.split("\t")
        rows[clock] = {"corner": corner, "pin": pin, "arrival": arrival, "words": words}
    return rows


def resolve_constraints(sdcs, references, folder):
    copies, unresolved = [], []
    for index, sdc in enumerate(sdcs):
        text = BUDGET_CALL.sub(
            lambda call: references[call[1]]["words"] if call[1] in references else call[0],
            pathlib.Path(sdc).read_text())
        for number, line in enumerate(text.splitlines(), 1):
            if BUDGET_PROCS.search(line) and not line.lstrip().startswith("#"):
                unresolved.append(f"{sdc}:{number}")
        copy = folder / "sdc" / f"{index}_{pathlib.Path(sdc).name}"
        copy.write_text(text)
        copies.append(str(copy))
    return copies, unresolved


def flat_constraints(arguments, mode, corner, folder):
    (folder / "sdc").mkdir(parents=True, exist_ok=True)

    # The top alone, with each partition as its timing view, as sign-off reads
    # it. Its at_mean_arrival results replace the calls in the flat session's
    # SDC copies, where the mean would take in the partitions' registers.
    sdcs = mode[1:]
    clocks = []
    for sdc in sdcs:
        for line in pathlib.Path(sdc).read_text().splitlines():
            if not line.lstrip().startswith("#"):
                clocks += [name for name in BUDGET_CALL.findall(line) if name not in clocks]
    level_libs = [lib for entry in arguments.level_lib if entry[0] == corner[0] for lib in entry[1:]]
    status = run_script(arguments, folder, "level.log", {
        "CHECK_LIBS": " ".join(corner[1:] + level_libs),
        "CHECK_NETLISTS": arguments.netlist[-1],
        "CHECK_SPEFS": f"- {arguments.spef}",
        "CHECK_SDCS": " ".join(sdcs),
        "CHECK_CORNER": corner[0],
        "CHECK_REFERENCES": str(folder / "references.tsv"),
        "CHECK_REFERENCE_CLOCKS": " ".join(clocks),
    })
    references = read_references(folder / "references.tsv")
    if status != 0:
        return status, f"level session ended with {status}, see {folder}/level.log", sdcs, references
    sdcs, unresolved = resolve_constraints(sdcs, references, folder)
    if unresolved:
        return 1, f"budget left to the flat mean at {', '.join(unresolved)}", sdcs, references
    return 0, "", sdcs, references


def flat_spefs(arguments):
    spefs = ["-", arguments.spef]
    for entry in arguments.block_spef:
        instance, spef = entry.split("=", 1)
        spefs += [instance, spef]
    return spefs


def run_session(arguments, mode, corner):
    folder = pathlib.Path(arguments.out) / f"{mode[0]}_{corner[0]}"
    shutil.rmtree(folder, ignore_errors=True)
    status, note, sdcs, references = flat_constraints(arguments, mode, corner, folder)
    if status != 0:
        return folder, status, note, references

    spefs = flat_spefs(arguments)
    status = run_script(arguments, folder, "session.log", {
        "CHECK_LIBS": " ".join(corner[1:]),
        "CHECK_NETLISTS": " ".join(arguments.netlist),
        "CHECK_SPEFS": " ".join(spefs),
        "CHECK_SDCS": " ".join(sdcs),
        "CHECK_DETAIL": "1" if arguments.detail == f"{mode[0]}:{corner[0]}" else "0",
    })
    note = f"session ended with {status}, see {folder}/session.log" if status != 0 else ""
    return folder, status, note, references


def read_summary(folder):
    figures = {}
    path = folder / "summary.txt"
    if not path.exists():
        return figures
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                pass
    return figures


def main():
    arguments = parse_arguments()
    problems = missing_inputs(arguments)
    if problems:
        for problem in problems:
            print(f"{arguments.label}: {problem}")
        print(f"{arguments.label}: FAIL (inputs missing, nothing was timed)")
        return 1

    sessions = [(mode, corner) for mode in arguments.mode for corner in arguments.corner]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda pair: run_session(arguments, *pair), sessions))

    rows = []
    failures = 0
    for (mode, corner), (folder, status, note, references) in zip(sessions, results):
        figures = read_summary(folder)
        verdict = "PASS"
        if status != 0 or any(name not in figures for name in FIGURES):
            verdict, note = "FAIL", note or f"session ended with {status}, see {folder}/session.log"
        elif arguments.tables_only:
            verdict = "RAN"
        elif any(math.isinf(figures[name]) or abs(figures[name]) > 1e20 for name in ("setup_wns", "hold_wns")):
            verdict, note = "FAIL", "no timed paths"
        elif figures["setup_wns"] < 0 or figures["hold_wns"] < 0:
            verdict = "FAIL"
        if verdict == "FAIL":
            failures += 1
        rows.append((mode[0], corner[0], figures, verdict, note, references))

    lines = [f"{arguments.label}: {arguments.top}, clocks {arguments.clocks}, "
             f"{len(arguments.block_spef)} partition parasitics, times in ps"]
    lines.append(f"{'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>13}{'hold WNS':>11}{'hold TNS':>13}  result")
    for mode, corner, figures, verdict, note, _ in rows:
        values = [figures.get(name, float("nan")) for name in FIGURES]
        lines.append(f"{mode:<7}{corner:<8}{values[0]:>11.1f}{values[1]:>13.1f}{values[2]:>11.1f}{values[3]:>13.1f}  "
                     f"{verdict} {note}".rstrip())
    for mode, corner, _, _, _, references in rows:
        used = [f"{clock} at {row['pin']} ({row['arrival']} ps)" if row["pin"] else f"{clock} without reference pin"
                for clock, row in references.items()]
        lines.append(f"{arguments.label}: {mode} {corner} top-level references: {', '.join(used) or 'none'}")

    with open(pathlib.Path(arguments.out) / "summary.csv", "w") as csv:
        csv.write("mode,corner," + ",".join(f"{name}_ps" for name in FIGURES) + ",result\n")
        for mode, corner, figures, verdict, _, _ in rows:
            csv.write(f"{mode},{corner}," + ",".join(f"{figures.get(name, float('nan')):.1f}" for name in FIGURES)
                      + f",{verdict}\n")

    for line in lines:
        print(line)
    if failures:
        print(f"{arguments.label}: FAIL ({failures} of {len(rows)} sessions miss or did not run)")
        return 1
    print(f"{arguments.label}: {'RAN' if arguments.tables_only else 'PASS'} ({len(rows)} sessions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
