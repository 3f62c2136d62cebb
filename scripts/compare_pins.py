#!/usr/bin/env python3
"""Pin order of the ECO revision against the base's: every through-bus pin 833 M5 tracks (39.984 um) west on its
own edge and layer, every other pin unchanged. python3 scripts/compare_pins.py BASE_PINS ECO_PINS"""
import sys

SHIFT = 39.984
BUS = ("fec_bus_in[", "fec_bus_out[")


def read(path):
    pins = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"compare_pins: unreadable line in {path}: {line.rstrip()}")
            name, edge, layer, x, y = fields
            pins[name] = (edge, layer, float(x), float(y))
    if not pins:
        sys.exit(f"compare_pins: {path} lists no pins")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base = read(sys.argv[1])
    eco = read(sys.argv[2])
    faults = [f"FAIL {name} is missing from the ECO revision" for name in sorted(set(base) - set(eco))]
    faults += [f"FAIL {name} is new in the ECO revision" for name in sorted(set(eco) - set(base))]
    moved = 0
    for name in sorted(set(base) & set(eco)):
        edge, layer, x, y = base[name]
        shift = SHIFT if name.startswith(BUS) else 0.0
        expected = (edge, layer, round(x - shift, 3), round(y, 3))
        found = (eco[name][0], eco[name][1], round(eco[name][2], 3), round(eco[name][3], 3))
        if found != expected:
            faults.append(f"FAIL {name} is at {found}, not {expected}")
        elif shift:
            moved += 1
    for fault in faults[:20]:
        print(fault)
    if faults:
        sys.exit(f"compare_pins: {len(faults)} pins differ from the plan")
    print(f"compare_pins: {moved} through-bus pins {SHIFT} um west on their edge and layer, "
          f"{len(base) - moved} other pins unchanged")


if __name__ == "__main__":
    main()
