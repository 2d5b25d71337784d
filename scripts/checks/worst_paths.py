#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py : worst setup and hold paths of each level
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import csv
import os
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import flat_timing  # noqa: E402

SESSION_SCRIPT = pathlib.Path(__file__).with_name("worst_paths.tcl")
CHECKS = ("setup", "hold")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a partition alone and of the flat top.")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, partitions first, the top's last")
    parser.add_argument("--spef", required=True, help="parasitics of the top level")
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="parasitics of one partition instance")
    parser.add_argument("--level-lib", action="append", nargs="+", default=[], metavar=("CORNER", "LIB"),
                        help="timing views of the partitions at a corner, for the top read on its own")
    parser.add_argument("--mode", action="append", nargs="+", required=True, metavar=("NAME", "SDC"),
                        help="mode name and the top's SDC files")
    parser.add_argument("--block", nargs=3, required=True, metavar=("MODULE", "NETLIST", "SPEF"),
                        help="the partition timed alone")
    parser.add_argument("--block-mode", action="append", nargs="+", required=True, metavar=("NAME", "SDC"),
                        help="mode name and the partition's SDC files")
    parser.add_argument("--corner", action="append", nargs="+", required=True, metavar=("NAME", "LIB"),
                        help="corner name and its Liberty files")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--count", type=int, default=10, help="paths in each list")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--label", default="worst-paths", help="name in the result lines")
    return parser.parse_args()


def missing_inputs(arguments):
    problems = flat_timing.missing_inputs(arguments)
    paths = arguments.block[1:] + [sdc for group in arguments.block_mode for sdc in group[1:]]
    problems += [f"missing input {path}" for path in paths if not os.path.isfile(path)]
    problems += [f"no files for mode {group[0]}" for group in arguments.block_mode if len(group) < 2]
    return problems


# ============================================================================
# Sessions
# ============================================================================

def block_session(arguments, mode, corner):
    module, netlist, spef = arguments.block
    folder = pathlib.Path(arguments.out) / module / f"{mode[0]}_{corner[0]}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    status = flat_timing.run_script(arguments, folder, "session.log", {
        "CHECK_TOP": module,
        "CHECK_LIBS": " ".join(corner[1:]),
        "CHECK_NETLISTS": netlist,
        "CHECK_SPEFS": f"- {spef}",
        "CHECK_SDCS": " ".join(mode[1:]),
        "CHECK_COUNT": str(arguments.count),
    }, SESSION_SCRIPT)
    return module, folder, status


# The top's port budgets are resolved on the top alone first, as flat timing
# does, so both checks read the same constraints
def flat_session(arguments, mode, corner):
    folder = pathlib.Path(arguments.out) / arguments.top / f"{mode[0]}_{corner[0]}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    status, _, sdcs, _ = flat_timing.flat_constraints(arguments, mode, corner, folder)
    if status != 0:
        return arguments.top, folder, status
    status = flat_timing.run_script(arguments, folder, "session.log", {
        "CHECK_LIBS": " ".join(corner[1:]),
        "CHECK_NETLISTS": " ".join(arguments.netlist),
        "CHECK_SPEFS": " ".join(flat_timing.flat_spefs(arguments)),
        "CHECK_SDCS": " ".join(sdcs),
        "CHECK_COUNT": str(arguments.count),
    }, SESSION_SCRIPT)
    return arguments.top, folder, status


def read_paths(folder):
    path = folder / "worst_paths.tsv"
    if not path.exists():
        return None
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


# ============================================================================
# Report
# ============================================================================

def main():
    arguments = parse_arguments()
    problems = missing_inputs(arguments)
    if problems:
        for problem in problems:
            print(f"{arguments.label}: {problem}")
        print(f"{arguments.label}: FAIL (inputs missing, nothing was timed)")
        return 1

    jobs = [(block_session, mode, corner) for mode in arguments.block_mode for corner in arguments.corner]
    jobs += [(flat_session, mode, corner) for mode in arguments.mode for corner in arguments.corner]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda job: job[0](arguments, job[1], job[2]), jobs))

    lines, rows, failures = [], [], []
    for (_, mode, corner), (level, folder, status) in zip(jobs, results):
        paths = read_paths(folder)
        if status != 0 or paths is None:
            failures.append(f"{level} {mode[0]} {corner[0]}: session ended with {status}, see {folder}")
            continue
        for check in CHECKS:
            listed = [path for path in paths if path["check"] == check]
            if not listed:
                failures.append(f"{level} {mode[0]} {corner[0]}: no {check} path, see {folder}/session.log")
                continue
            lines.append(f"{level}, {mode[0]}, {corner[0]}: worst {len(listed)} {check} paths")
            lines.append(f"  {'slack ps':>9}  {'clock':<10} {'startpoint':<60} endpoint")
            for path in listed:
                lines.append(f"  {float(path['slack_ps']):>9.2f}  {path['clock']:<10} {path['startpoint']:<60} "
                             f"{path['endpoint']}")
                rows.append([level, mode[0], corner[0], check, path["rank"], path["slack_ps"], path["clock"],
                             path["startpoint"], path["endpoint"]])
            lines.append("")

    out = pathlib.Path(arguments.out)
    with open(out / "worst_paths.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["level", "mode", "corner", "check", "rank", "slack_ps", "clock", "startpoint", "endpoint"])
        writer.writerows(rows)
    (out / "worst_paths.txt").write_text("\n".join(lines) + "\n")

    for line in lines:
        print(line)
    if failures:
        for failure in failures:
            print(f"{arguments.label}: {failure}")
        print(f"{arguments.label}: FAIL ({len(failures)} sessions or lists missing)")
        return 1
    print(f"{arguments.label}: RAN ({len(jobs)} sessions, {len(rows)} paths)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
