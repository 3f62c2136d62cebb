#!/usr/bin/env python3
"""Usage: memory_gates_bad.py BAD_COPY, a capture wrapper whose clock gate opens for writes only."""
import os
import sys

SOURCE = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "sram_capture.sv")
LINE = "    .enable      (ce),\n"


def main():
    with open(SOURCE) as handle:
        lines = handle.readlines()
    hits = [index for index, line in enumerate(lines) if line == LINE]
    if len(hits) != 1 or "clock_gate u_clock_gate" not in lines[hits[0] - 2]:
        sys.exit(f"memory_gates_bad: the enable of the clock gate is not where expected in {SOURCE}")
    lines[hits[0]] = LINE.replace("(ce)", "(we)")
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
    with open(sys.argv[1], "w") as handle:
        handle.writelines(lines)
    print(f"memory_gates_bad: clock gate enabled by we at line {hits[0] + 1}, written to {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
