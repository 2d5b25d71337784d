#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cfg_reset.py : short CSR resets against configuration loads, judged
# ----------------------------------------------------------------------------

import argparse
import pathlib
import shlex
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run the configuration reset testbench on the top's RTL.")
    parser.add_argument("--sim", required=True, help="simulator command; -f FILE and --top NAME are appended")
    parser.add_argument("--top", default="cfg_reset_tb", help="testbench module")
    parser.add_argument("--rtl", required=True, nargs="+",
                        help="the top's RTL: folders (every .sv in them), lists of files (.f) or files")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, read before the RTL")
    parser.add_argument("--bench", required=True, help="testbench file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--label", default="check-cfg-reset")
    return parser.parse_args()


def rtl_files(sources):
    files = []
    for source in sources:
        path = pathlib.Path(source)
        if path.is_dir():
            files += sorted(str(name) for name in path.glob("*.sv"))
        elif path.suffix == ".f" and path.is_file():
            names = [line.split("#")[0].strip() for line in path.read_text().splitlines()]
            files += [str(name if pathlib.Path(name).is_absolute() else path.parent / name) for name in names if name]
        else:
            files.append(source)
    return files


def main():
    arguments = parse_arguments()
    label = arguments.label
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    rtl = rtl_files(arguments.rtl)
    files = arguments.model + rtl + [arguments.bench]
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if not rtl or missing:
        print(f"{label}: no RTL in {' '.join(arguments.rtl)}" if not rtl else f"{label}: missing {' '.join(missing)}")
        print(f"{label}: FAIL (not run)")
        return 1
    print(f"{label}: {len(rtl)} RTL files from {' '.join(arguments.rtl)}")

    # Run
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(pathlib.Path(name).resolve()) for name in files) + "\n")
    command = shlex.split(arguments.sim) + ["-f", str(file_list), "--top", arguments.top]
    log_path = work / "sim.log"
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"{label}: FAIL (simulator stopped after {arguments.timeout} s, log {log_path})")
        return 1
    except OSError as error:
        print(f"{label}: FAIL (simulator did not start: {error})")
        return 1

    # Verdict
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith("CFG_RESET")]
    faults = [line for line in lines if line.startswith("CFG_RESET FAIL")]
    for line in lines:
        if not line.startswith("CFG_RESET case") or faults:
            print(f"{label}: {line}")
    passed = status == 0 and not faults and "CFG_RESET PASS" in lines
    print(f"{label}: {'PASS' if passed else 'FAIL'} (simulator exit {status}, log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
