#!/usr/bin/env python3
"""Usage: power_table.py SIGNOFF_OUT [--units]

Workload power of a sign-off run by kind of cell and by unit, as reStructuredText tables, from the run's
power/instances.tsv and the power figures of its report.json."""
import argparse
import collections
import csv
import json
import os
import re
import sys

MACRO = re.compile(r"^fake(ram|regfile)")
REGISTER = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
CLOCK = re.compile(r"^(clkbuf|clkload|clkinv)")
HOLD = re.compile(r"(^|_)hold\d+$")


def kind(instance, cell):
    name = instance.rsplit("/", 1)[-1] if "/" in instance else instance
    if MACRO.match(cell):
        return "macro Liberty power"
    if PHYSICAL.match(instance):
        return "taps and fill"
    if GATE.match(cell):
        return "clock gates"
    if CLOCK.match(name) or CLOCK.match(instance):
        return "clock tree buffers"
    if REGISTER.match(cell):
        return "registers"
    if HOLD.search(name):
        return "hold buffers"
    if "/" not in instance and re.match(r"^(bus_stage\d+_|bus_repeater_)?(place|wire|input|output|load_slew|rebuffer|split)\d+$", instance):
        return "repair and port buffers"
    if re.match(r"^(scan_in|scan_out)_\d+_buffer$", instance):
        return "repair and port buffers"
    return "logic"


def unit(instance, cell_kind):
    if cell_kind in ("clock tree buffers", "clock gates") and not instance.startswith("u_"):
        return "clock tree"
    if instance.startswith("bus_stage") or instance.startswith("bus_repeater"):
        return "u_bus_pipeline"
    if "/" in instance:
        return instance.split("/", 1)[0]
    return "buffers outside the units"


def fail(message):
    print(f"power_table: ERROR {message}", file=sys.stderr)
    sys.exit(2)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    arguments = parser.parse_args()
    tsv = os.path.join(arguments.out, "power", "instances.tsv")
    report = os.path.join(arguments.out, "report.json")
    for path in (tsv, report):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(report) as handle:
        figures = json.load(handle)["checks"]["power"]["figures"]
    total = figures["power_mw"]["value"]

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    with open(tsv) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            fail(f"{tsv} lacks the columns {sorted(expected)}")
        for row in reader:
            try:
                internal, switching, leakage, whole = (float(row[key]) * 1e3 for key in
                                                       ("internal_w", "switching_w", "leakage_w", "total_w"))
            except ValueError:
                fail(f"unparsed line in {tsv}: {row}")
            cell_kind = kind(row["instance"], row["cell"])
            entry = by_kind[cell_kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += whole
            if not PHYSICAL.match(row["instance"]):
                part = by_unit[unit(row["instance"], cell_kind)]
                part[0] += 1
                part[1] += whole - leakage
                part[2] += leakage
                part[3] += whole
                if cell_kind == "macro Liberty power":
                    part[4] += whole

    listed = sum(entry[4] for entry in by_kind.values())
    added = total - listed
    order = ["macro Liberty power", "registers", "logic", "clock tree buffers", "clock gates", "hold buffers",
             "repair and port buffers", "taps and fill"]
    rows = []
    for name in order + sorted(set(by_kind) - set(order)):
        if name not in by_kind:
            continue
        cells, internal, switching, leakage, whole = by_kind[name]
        rows.append([name, f"{cells:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.2f}", f"{whole:.2f}"])
    rows.append(["macro_mw of the specification", "", "", "", "", f"{added:.2f}"])
    rows.append(["total", "", f"{sum(e[1] for e in by_kind.values()):.2f}",
                 f"{sum(e[2] for e in by_kind.values()):.2f}", f"{sum(e[3] for e in by_kind.values()):.2f}",
                 f"{total:.2f}"])
    print(table(["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], rows))
    print()
    rows = []
    for name, (cells, dynamic, leakage, whole, macros) in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        rows.append([name, f"{cells:,}", f"{macros:.2f}" if macros else "", f"{dynamic:.2f}", f"{leakage:.2f}",
                     f"{whole:.2f}"])
    rows.append(["macro_mw of the specification", "", "", "", "", f"{added:.2f}"])
    rows.append(["total", "", "", "", "", f"{total:.2f}"])
    print(table(["Unit", "Cells", "Of it macros (mW)", "Dynamic (mW)", "Leakage (mW)", "Total (mW)"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
