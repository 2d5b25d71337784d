#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_in_paths.py : scan input paths, top on views against flat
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

SESSION_SCRIPT = pathlib.Path(__file__).with_name("scan_in_paths.tcl")
CHECKS = ("hold", "setup")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Worst setup and hold from each scan input port into the partitions, "
                                                 "timed by the top on the partitions' views and flat.")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, partitions first, the top's last")
    parser.add_argument("--spef", required=True, help="parasitics of the top level")
    parser.add_argument("--block-spef", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="parasitics of one partition instance")
    parser.add_argument("--level-lib", action="append", nargs="+", default=[], metavar=("CORNER", "LIB"),
                        help="partition views that resolve the flat session's port budgets, as flat timing does")
    parser.add_argument("--view-lib", action="append", nargs="+", required=True, metavar=("CORNER", "LIB"),
                        help="partition views of the mode, for the top's own session")
    parser.add_argument("--mode", nargs="+", required=True, metavar=("NAME", "SDC"), help="mode name and the top's SDC")
    parser.add_argument("--corner", action="append", nargs="+", required=True, metavar=("NAME", "LIB"),
                        help="corner name and its Liberty files")
    parser.add_argument("--ports", default="scan_in[*]", help="input ports to trace")
    parser.add_argument("--into", default="u_lane", help="instance prefix of the partitions")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--count", type=int, default=10, help="paths in each table")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--label", default="scan-in-paths", help="name in the result lines")
    return parser.parse_args()


def missing_inputs(arguments):
    arguments.mode = [arguments.mode]
    problems = flat_timing.missing_inputs(arguments)
    problems += [f"missing input {lib}" for entry in arguments.view_lib for lib in entry[1:] if not os.path.isfile(lib)]
    problems += [f"no --view-lib for corner {group[0]}" for group in arguments.corner
                 if not any(entry[0] == group[0] and len(entry) > 1 for entry in arguments.view_lib)]
    return problems


# ============================================================================
# Sessions
# ============================================================================

def session_settings(arguments):
    return {"CHECK_PORTS": arguments.ports}


# The top alone, each partition its timing view of the mode, on the same
# netlist, parasitics and constraints as the flat session
def view_session(arguments, mode, corner):
    folder = pathlib.Path(arguments.out) / f"views_{corner[0]}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    view_libs = [lib for entry in arguments.view_lib if entry[0] == corner[0] for lib in entry[1:]]
    status = flat_timing.run_script(arguments, folder, "session.log", {
        **session_settings(arguments),
        "CHECK_LIBS": " ".join(corner[1:] + view_libs),
        "CHECK_NETLISTS": arguments.netlist[-1],
        "CHECK_SPEFS": f"- {arguments.spef}",
        "CHECK_SDCS": " ".join(mode[1:]),
    }, SESSION_SCRIPT)
    return folder, status


# The port budgets are resolved on the top alone first, as flat timing does
def flat_session(arguments, mode, corner):
    folder = pathlib.Path(arguments.out) / f"flat_{corner[0]}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    status, _, sdcs, _ = flat_timing.flat_constraints(arguments, mode, corner, folder)
    if status != 0:
        return folder, status
    status = flat_timing.run_script(arguments, folder, "session.log", {
        **session_settings(arguments),
        "CHECK_LIBS": " ".join(corner[1:]),
        "CHECK_NETLISTS": " ".join(arguments.netlist),
        "CHECK_SPEFS": " ".join(flat_timing.flat_spefs(arguments)),
        "CHECK_SDCS": " ".join(sdcs),
    }, SESSION_SCRIPT)
    return folder, status


def read_ports(folder):
    path = folder / "port_paths.tsv"
    if not path.exists():
        return None
    with open(path) as table:
        return {(row["check"], row["port"]): row for row in csv.DictReader(table, delimiter="\t")}


# ============================================================================
# Report
# ============================================================================

def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def main():
    arguments = parse_arguments()
    problems = missing_inputs(arguments)
    if problems:
        for problem in problems:
            print(f"{arguments.label}: {problem}")
        print(f"{arguments.label}: FAIL (inputs missing, nothing was timed)")
        return 1

    mode = arguments.mode[0]
    jobs = [(session, corner) for corner in arguments.corner for session in (view_session, flat_session)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda job: job[0](arguments, mode, job[1]), jobs))

    failures, tables = [], {}
    for (session, corner), (folder, status) in zip(jobs, results):
        ports = read_ports(folder)
        if status != 0 or ports is None:
            failures.append(f"{folder.name}: session ended with {status}, see {folder}")
        tables[(session.__name__, corner[0])] = ports or {}

    lines, rows = [], []
    for corner in arguments.corner:
        views, flat = tables[("view_session", corner[0])], tables[("flat_session", corner[0])]
        for check in CHECKS:
            # A port counts when flat timing ends its worst path inside a
            # partition, and each is ranked by its flat slack
            pairs = []
            for (kind, port), flat_row in flat.items():
                if kind != check or not flat_row["endpoint"].startswith(arguments.into):
                    continue
                view_row = views.get((check, port), {})
                pairs.append((number(flat_row["slack_ps"]), port, view_row, flat_row))
            timed = sorted((pair for pair in pairs if pair[0] is not None), key=lambda pair: (pair[0], pair[1]))
            if not timed:
                failures.append(f"{corner[0]} {check}: no {arguments.ports} path into {arguments.into}*")
                continue
            unmatched = [port for _, port, view_row, _ in timed if number(view_row.get("slack_ps")) is None]
            if unmatched:
                failures.append(f"{corner[0]} {check}: the top on views times no path from {', '.join(unmatched[:5])}")

            differences = [number(view_row.get("slack_ps")) - slack for slack, _, view_row, _ in timed
                           if number(view_row.get("slack_ps")) is not None]
            lines.append(f"{mode[0]}, {corner[0]}, {check}: {len(timed)} ports into {arguments.into}*, "
                         f"views minus flat from {min(differences):+.2f} to {max(differences):+.2f} ps, "
                         f"mean {sum(differences) / len(differences):+.2f} ps")
            lines.append(f"  {'port':<14}{'views ps':>10}{'flat ps':>10}{'diff ps':>10}  {'views endpoint':<24} "
                         f"flat endpoint")
            for rank, (slack, port, view_row, flat_row) in enumerate(timed[:arguments.count], 1):
                view_slack = number(view_row.get("slack_ps"))
                difference = f"{view_slack - slack:+.2f}" if view_slack is not None else "-"
                lines.append(f"  {port:<14}{view_row.get('slack_ps', '-'):>10}{slack:>10.2f}{difference:>10}  "
                             f"{view_row.get('endpoint', '-'):<24} {flat_row['endpoint']}")
                rows.append([mode[0], corner[0], check, rank, port, view_row.get("slack_ps", ""), f"{slack:.2f}",
                             difference, view_row.get("endpoint", ""), flat_row["endpoint"],
                             view_row.get("clock_ps", ""), flat_row["clock_ps"]])
            lines.append("")

    out = pathlib.Path(arguments.out)
    with open(out / "scan_in_paths.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["mode", "corner", "check", "rank", "port", "views_slack_ps", "flat_slack_ps", "difference_ps",
                         "views_endpoint", "flat_endpoint", "views_clock_ps", "flat_clock_ps"])
        writer.writerows(rows)
    (out / "scan_in_paths.txt").write_text("\n".join(lines) + "\n")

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
