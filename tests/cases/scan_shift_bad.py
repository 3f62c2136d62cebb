#!/usr/bin/env python3
"""Writes a netlist with one scan chain broken, for `make scan-shift-bad`.

python3 tests/cases/scan_shift_bad.py GOOD_NETLIST BAD_NETLIST

The scan input of one register in the middle of a chain (the 1000th scan flop of the file whose
SI does not come from a scan_in buffer and whose D is driven by logic, not straight by a
register, buffer or inverter) is reconnected to the register's own functional D net, a
stitching fault: the registers before it fall off their chain and the chain shifts the output
of functional logic instead of the pattern. The check must fail on the result.
"""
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
