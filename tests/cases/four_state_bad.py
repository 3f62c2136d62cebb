#!/usr/bin/env python3
"""Usage: four_state_bad.py BAD_COPY, a derotator whose soft_valid has lost its reset."""
import os
import sys

SOURCE = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "derotator.sv")
LINE = "      soft_valid <= 1'b0;\n"


def main():
    with open(SOURCE) as handle:
        lines = handle.readlines()
    hits = [index for index, line in enumerate(lines) if line == LINE]
    if len(hits) != 1 or "if (rst)" not in lines[hits[0] - 1]:
        sys.exit(f"four_state_bad: the reset of soft_valid is not where expected in {SOURCE}")
    del lines[hits[0]]
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
    with open(sys.argv[1], "w") as handle:
        handle.writelines(lines)
    print(f"four_state_bad: reset of soft_valid removed from line {hits[0] + 1}, written to {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
