#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop.py : four-state reset runs of the top, judged
# ----------------------------------------------------------------------------

import argparse
import pathlib
import shlex
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the reset testbench on each source set and judge it.")
    parser.add_argument("--sim", required=True, help="simulator command; -f FILE and --top NAME are appended")
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--run", action="append", nargs="+", required=True, metavar=("NAME", "FILE"),
                        help="run name and its source files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="check-xprop")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    failures = 0
    for name, *files in arguments.run:
        missing = [path for path in files if not pathlib.Path(path).is_file()]
        if missing or not files:
            print(f"{arguments.label} {name}: missing {' '.join(missing) or 'sources'}")
            print(f"{arguments.label} {name}: FAIL (not run)")
            failures += 1
            continue

        (work / f"{name}.f").write_text("\n".join(str(pathlib.Path(path).resolve()) for path in files) + "\n")
        command = shlex.split(arguments.sim) + ["-f", str(work / f"{name}.f"), "--top", arguments.top]
        with open(work / f"{name}.log", "w") as log:
            status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode

        verdicts = [line for line in (work / f"{name}.log").read_text().splitlines() if line.startswith("XPROP")]
        for line in verdicts:
            print(f"{arguments.label} {name}: {line}")
        passed = status == 0 and any(line.startswith("XPROP PASS") for line in verdicts)
        if not passed:
            failures += 1
        print(f"{arguments.label} {name}: {'PASS' if passed else 'FAIL'} (simulator exit {status}, "
              f"log {work / f'{name}.log'})")

    if failures:
        print(f"{arguments.label}: FAIL ({failures} of {len(arguments.run)} runs)")
        return 1
    print(f"{arguments.label}: PASS ({len(arguments.run)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
