#!/usr/bin/env python3
"""Five worst setup paths at SS and hold paths at FF of func, from a sign-off run's timing reports, as tables for
the run records: python3 scripts/worst_paths.py build/signoff/NAME [MODE]"""
import re
import sys
from pathlib import Path

COUNT = 5
STAGE = re.compile(r"^\s+\d+\s+\S+\s+\S+\s+\S+\s+\S+\s+[v^]\s+(\S+)\s+\((\S+)\)$")
PIN = re.compile(r"^\s+\S+\s+\S+\s+\S+\s+[v^]\s+\S+\s+\(\S+\)$")
LAUNCH = re.compile(r"(/CLK \(|input external delay)")


def paths(report):
    if not report.is_file():
        sys.exit(f"worst_paths: {report} is missing")
    blocks = report.read_text().split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"worst_paths: {report} has no paths")
    found = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split(" (")[0]
        end = next((line.split("Endpoint: ")[1].split(" (")[0] for line in lines if line.startswith("Endpoint: ")), None)
        slack = next((float(line.split()[0]) for line in lines if line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        if end is None or slack is None:
            sys.exit(f"worst_paths: a path in {report} has no endpoint or slack")
        launched = False
        stages = 0
        for line in lines:
            if "data arrival time" in line:
                break
            if LAUNCH.search(line):
                launched = True
                if "input external delay" in line:
                    continue
                if STAGE.match(line):
                    continue
            if launched and STAGE.match(line) and not line.rstrip().endswith("(in)"):
                stages += 1
        if not launched:
            sys.exit(f"worst_paths: the launch of a path in {report} was not found")
        found.append((slack, start, end, stages))
    return sorted(found)[:COUNT]


def table(title, rows):
    print(title)
    print()
    header = ("Slack (ps)", "Stages", "Startpoint", "Endpoint")
    cells = [(f"{slack * 1000:+.1f}", str(stages), f"``{start}``", f"``{end}``") for slack, start, end, stages in rows]
    widths = [max(len(header[i]), *(len(row[i]) for row in cells)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[i].ljust(widths[i]) for i in range(4)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(row[i].ljust(widths[i]) for i in range(4)).rstrip())
    print(rule)
    print()


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    run = Path(sys.argv[1])
    mode = sys.argv[2] if len(sys.argv) == 3 else "func"
    table(f"Setup, {mode}, SS", paths(run / "timing" / mode / "SS" / "setup.rpt"))
    table(f"Hold, {mode}, FF", paths(run / "timing" / mode / "FF" / "hold.rpt"))


if __name__ == "__main__":
    main()
