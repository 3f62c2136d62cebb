#!/usr/bin/env python3
"""Usage: memory_gates.py WORK [--replace rtl/unit.sv=PATH ...] [--run PLUSARGS ...]"""
import functools
import os
import re

import rtl_checks

abort = functools.partial(rtl_checks.abort, "memory_gates")

RUN_SECONDS = 120
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|[Aa]ssertion failed")


def verdict(code, text):
    lines = text.splitlines()
    failures = [line for line in lines if FAILURE.search(line)]
    if code is None:
        return "ERROR", f"no end within {RUN_SECONDS} s"
    if failures:
        return "FAIL", f"{failures[0].strip()} ({len(failures)} lines of failure)"
    if code < 0:
        return "ERROR", f"stopped by signal {-code}"

    # verilator adds its own notes after the bench's last line ("- tb.sv:1897: Verilog $finish")
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if code == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS":
        return "PASS", ""
    return "ERROR", f"no BENCH PASS at the end (exit {code})"


def main():
    parser = rtl_checks.parser()
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    design = rtl_checks.read_design()
    bench = design["bench"]
    sources = rtl_checks.sources("memory_gates", design, arguments.replace,
                                 bench["files"] + ["tb/memory_clock_checker.sv"])
    includes = [f"-I{os.path.join(rtl_checks.ROOT, name)}" for name in design["inc"] + bench["inc"]]

    binary = os.path.join(work, "obj", "bench")
    for name in os.listdir(work):
        if name.startswith("run."):
            os.remove(os.path.join(work, name))
    if os.path.exists(binary):
        os.remove(binary)

    # the bench's test tasks become one C++ function of about 19 MB, which takes minutes to compile with
    # optimization, so the model is built at -O0 and runs a few times slower
    build_log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"], "-Wno-fatal",
               "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O0", "--top-module", bench["top"],
               "--Mdir", os.path.join(work, "obj"), "-o", "bench"] + includes + sources
    code, build_text = rtl_checks.logged(command, build_log, work, timeout=600)
    if code or not os.path.isfile(binary):
        print("\n".join(build_text.splitlines()[-20:]))
        abort(f"verilator could not build the bench (exit {code}), see {build_log}")
    warnings = len(re.findall(r"^%Warning", build_text, re.MULTILINE))
    print(f"memory_gates: bench built with {warnings} warnings, see {build_log}")

    runs = arguments.run or bench["plusargs"]
    if not runs:
        abort("no runs")
    period = design["clocks"][0]["period_ns"]
    verdicts = []
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        run_log = os.path.join(work, f"run.{name}.log")
        command = [binary, "+verilator+quiet"] + plusargs.split() + [f"+period_ns={period}"]
        code, run_text = rtl_checks.logged(command, run_log, rtl_checks.ROOT, timeout=RUN_SECONDS)
        result, reason = verdict(code, run_text)
        verdicts.append(result)
        print(f"{result} {name}" + (f": {reason}, see {run_log}" if reason else ""), flush=True)

    if "ERROR" in verdicts:
        abort(f"{verdicts.count('ERROR')} of {len(verdicts)} runs gave no verdict")
    if "FAIL" in verdicts:
        print(f"memory_gates: FAILED, {verdicts.count('FAIL')} of {len(verdicts)} runs failed")
        return 1
    print(f"memory_gates: passed, {len(verdicts)} runs")
    return 0


if __name__ == "__main__":
    rtl_checks.guarded("memory_gates", main)
