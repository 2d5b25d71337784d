#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py : setup and hold of the flat design
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import math
import os
import pathlib
import shlex
import subprocess
import sys

SESSION_SCRIPT = pathlib.Path(__file__).with_name("flat_timing.tcl")
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat setup and hold, one session per mode and corner.")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, partitions first")
    parser.add_argument("--spef", required=True, help="parasitics of the top level")
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="parasitics of one partition instance")
    parser.add_argument("--corner", action="append", nargs="+", required=True, metavar=("NAME", "LIB"),
                        help="corner name and its Liberty files")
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
    for group in arguments.corner + arguments.mode:
        paths += group[1:]
    problems = [f"missing input {path}" for path in paths if not os.path.isfile(path)]
    problems += [f"malformed --block-spef {entry}" for entry in arguments.block_spef if "=" not in entry]
    problems += [f"no files for corner or mode {group[0]}"
                 for group in arguments.corner + arguments.mode if len(group) < 2]
    return problems


def run_session(arguments, mode, corner):
    folder = pathlib.Path(arguments.out) / f"{mode[0]}_{corner[0]}"
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.txt"
    if summary.exists():
        summary.unlink()

    spefs = ["-", arguments.spef]
    for entry in arguments.block_spef:
        instance, spef = entry.split("=", 1)
        spefs += [instance, spef]

    environment = dict(os.environ)
    environment.update({
        "CHECK_OUT": str(folder),
        "CHECK_LIBS": " ".join(corner[1:]),
        "CHECK_NETLISTS": " ".join(arguments.netlist),
        "CHECK_TOP": arguments.top,
        "CHECK_SPEFS": " ".join(spefs),
        "CHECK_SDCS": " ".join(mode[1:]),
        "CHECK_CLOCKS": arguments.clocks,
        "CHECK_DETAIL": "1" if arguments.detail == f"{mode[0]}:{corner[0]}" else "0",
    })
    command = shlex.split(arguments.sta) + [str(SESSION_SCRIPT)]
    with open(folder / "session.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    return folder, status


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
    for (mode, corner), (folder, status) in zip(sessions, results):
        figures = read_summary(folder)
        verdict = "PASS"
        note = ""
        if status != 0 or any(name not in figures for name in FIGURES):
            verdict, note = "FAIL", f"session ended with {status}, see {folder}/session.log"
        elif arguments.tables_only:
            verdict = "RAN"
        elif any(math.isinf(figures[name]) or abs(figures[name]) > 1e20 for name in ("setup_wns", "hold_wns")):
            verdict, note = "FAIL", "no timed paths"
        elif figures["setup_wns"] < 0 or figures["hold_wns"] < 0:
            verdict = "FAIL"
        if verdict == "FAIL":
            failures += 1
        rows.append((mode[0], corner[0], figures, verdict, note))

    lines = [f"{arguments.label}: {arguments.top}, clocks {arguments.clocks}, "
             f"{len(arguments.block_spef)} partition parasitics, times in ps"]
    lines.append(f"{'mode':<7}{'corner':<8}{'setup WNS':>11}{'setup TNS':>13}{'hold WNS':>11}{'hold TNS':>13}  result")
    for mode, corner, figures, verdict, note in rows:
        values = [figures.get(name, float("nan")) for name in FIGURES]
        lines.append(f"{mode:<7}{corner:<8}{values[0]:>11.1f}{values[1]:>13.1f}{values[2]:>11.1f}{values[3]:>13.1f}  "
                     f"{verdict} {note}".rstrip())

    with open(pathlib.Path(arguments.out) / "summary.csv", "w") as csv:
        csv.write("mode,corner," + ",".join(f"{name}_ps" for name in FIGURES) + ",result\n")
        for mode, corner, figures, verdict, _ in rows:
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
