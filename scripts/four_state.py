#!/usr/bin/env python3
"""Usage: four_state.py WORK [--replace rtl/unit.sv=PATH ...]"""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def abort(message):
    # exit 2: the check could not run, which is not a verdict on the RTL
    print("four_state: ERROR " + message, flush=True)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, name) for name in design["files"]]
    for entry in arguments.replace:
        name, copy = entry.split("=", 1)
        target = os.path.join(ROOT, name)
        if target not in files:
            abort(f"{name} is not a design file")
        if not os.path.isfile(copy):
            abort(f"no file {copy}")
        files[files.index(target)] = os.path.abspath(copy)
        print(f"four_state: {name} replaced by {copy}")
    models = [os.path.join(ROOT, "macros", f"{macro}.sv") for macro in design["macros"]]
    sources = files + models + [os.path.join(ROOT, "scripts/cell_models.v"),
                                os.path.join(ROOT, "tb/four_state_tb.sv")]
    for source in sources:
        if not os.path.isfile(source):
            abort(f"missing {source}")

    image = os.path.join(work, "four_state.vvp")
    for stale in (image, os.path.join(work, "run.log")):
        if os.path.exists(stale):
            os.remove(stale)
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as handle:
        code = subprocess.call(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb"] + sources,
                               stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(compile_log) as handle:
        compile_text = handle.read()
    if code or not os.path.isfile(image):
        print(compile_text)
        abort(f"iverilog could not compile the RTL (exit {code}), see {compile_log}")
    if compile_text.strip():
        print(f"four_state: iverilog messages, see {compile_log}:")
        print("\n".join(compile_text.splitlines()[:10]))

    run_log = os.path.join(work, "run.log")
    with open(run_log, "w") as handle:
        code = subprocess.call(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if re.match(r"(FAIL|INFO|four_state:)", line):
            print(line)
    if code or "four_state: end" not in lines:
        abort(f"the simulation did not finish (exit {code}), see {run_log}")
    failures = [line for line in lines if line.startswith("FAIL")]
    if failures:
        print(f"four_state: FAILED, outputs unknown after reset (see {run_log})")
        return 1
    print("four_state: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        # an unexpected error is no verdict either
        abort(f"{type(error).__name__}: {error}")
