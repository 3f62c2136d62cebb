#!/usr/bin/env python3
"""Usage: four_state.py WORK [--replace rtl/unit.sv=PATH ...]"""
import functools
import os
import re

import rtl_checks

abort = functools.partial(rtl_checks.abort, "four_state")


def main():
    arguments = rtl_checks.parser().parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    design = rtl_checks.read_design()
    sources = rtl_checks.sources("four_state", design, arguments.replace, ["tb/four_state_tb.sv"])

    image = os.path.join(work, "four_state.vvp")
    for stale in (image, os.path.join(work, "run.log")):
        if os.path.exists(stale):
            os.remove(stale)
    compile_log = os.path.join(work, "compile.log")
    code, compile_text = rtl_checks.logged(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb"] + sources,
                                           compile_log, work)
    if code or not os.path.isfile(image):
        print(compile_text)
        abort(f"iverilog could not compile the RTL (exit {code}), see {compile_log}")
    if compile_text.strip():
        print(f"four_state: iverilog messages, see {compile_log}:")
        print("\n".join(compile_text.splitlines()[:10]))

    run_log = os.path.join(work, "run.log")
    code, run_text = rtl_checks.logged(["vvp", "-n", image], run_log, work)
    lines = run_text.splitlines()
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
    rtl_checks.guarded("four_state", main)
