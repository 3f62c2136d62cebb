#!/usr/bin/env python3
"""Usage: scan_shift_bad.py GOOD_NETLIST BAD_NETLIST, with one register's SI moved to its own D net."""
import os
import re
import sys

PICK = 1000


def main():
    good, bad = sys.argv[1], sys.argv[2]
    with open(good) as handle:
        text = handle.read()
    block = re.compile(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
    # nets driven straight by a register, a buffer or an inverter
    outputs = set(re.findall(r"\.QN\(([^()]*?)\)", text))
    outputs.update(re.findall(r"^\s*(?:BUF|INV|HB)\w*\s+\S+\s*\(\.A\([^()]*?\),\s*\.Y\(([^()]*?)\)\)", text, re.M))
    count = 0
    for match in block.finditer(text):
        pins = match.group(2)
        si = re.search(r"\.SI\(([^()]*?)\)", pins)
        d = re.search(r"\.D\(([^()]*?)\)", pins)
        if not si or not d or "scan_in" in si.group(1) or "'" in d.group(1) or d.group(1) in outputs:
            continue
        count += 1
        if count < PICK:
            continue
        new_pins = pins[:si.start(1)] + d.group(1) + pins[si.end(1):]
        start, end = match.span(2)
        text = text[:start] + new_pins + text[end:]
        os.makedirs(os.path.dirname(os.path.abspath(bad)), exist_ok=True)
        with open(bad, "w") as handle:
            handle.write(text)
        print(f"scan_shift_bad: SI of {match.group(1).strip()} moved from {si.group(1).strip()} "
              f"to its D net {d.group(1).strip()}, written to {bad}")
        return 0
    sys.exit(f"scan_shift_bad: only {count} registers with SI from a register in {good}")


if __name__ == "__main__":
    sys.exit(main())
