#!/usr/bin/env python3
"""Usage: area_table.py --netlist V --stat TXT --lef LEF... [--instances TSV] [--out FILE]

Standard-cell area and instance count of the synthesized netlist by unit and by kind, as reStructuredText
tables, and of a routed database beside it when its instance list (scripts/area_instances.tcl) is given."""
import argparse
import collections
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
MAJORITY = re.compile(r"^MAJ")
PARITY = re.compile(r"^X(N)?OR2")
PAIR = re.compile(r"^(AND2|NAND2|OR2|NOR2)x")
FULL_ADDER = re.compile(r"^FAx")
HALF_ADDER = re.compile(r"^HAxp")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")

# outputs of the phase estimator's constant tables; yosys moves the address register of the quarter
# table behind the table, so those registers are named after its data
TABLE_MODULE = "phase_estimator"
TABLE_REGISTERS = re.compile(r"^(gen_polarization\[\d\]\.gen_slot\[\d\]\.fourth|unit|gen_argument\[\d\]\.quarter|"
                             r"out_cosine|out_sine)\[")
TABLE_REGISTER_COUNT = 122

# names that the flow gives the cells it adds; the routed repair prefixes those of the bus
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)(_|\d)")
# the bus inputs' delay cells before their flops (flow/bus_bands.tcl) are hold delay too
HOLD_NAME = re.compile(r"^(hold\d+|input_delay_\d+)$")
REPAIR_NAME = re.compile(r"^(place|wire|input|output|load_slew|rebuffer|split|max_length|clone)\d+$|"
                         r"^scan_(in|out)_\d+_buffer$")
BUS_NAME = re.compile(r"^(bus_stage[12]|bus_repeater)_(.*)$")

KINDS = ["full-adder groups, carry-save trees", "full-adder groups, other adders", "half adders", "table logic",
         "other logic", "registers", "clock gates", "buffers and inverters of synthesis", "tie cells",
         "clock tree buffers", "hold buffers", "repair, port and scan buffers"]
PHYSICAL = ["SRAM macros", "taps", "fill and decap"]
BROKEN_DOWN = 0.04
LISTED = 0.005


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def family(master):
    return re.sub(r"(x\d+[a-z0-9]*)?_ASAP7_75t_\w+$", "", master)


# LEF masters
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF file {path} is missing")
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if line.startswith("MACRO "):
                    name = words[1]
                    masters[name] = {"area": None, "class": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1] == name:
                    name = None
    if not masters or any(entry["area"] is None for entry in masters.values()):
        fail("the LEF files give no size for some masters")
    return masters


# hierarchical netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.base = name.lstrip("\\").split("$")[0]
        self.cells = []
        self.children = []
        self.outputs = set()


def read_netlist(path, masters):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    modules = {}
    module = None
    cell = None
    header = re.compile(r"^  (\S+)\s+(\S+)\s*\($")
    pin = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                name = line.split()[1]
                module = modules.setdefault(name, Module(name))
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            if line.startswith("  output "):
                module.outputs.add(unescape(line.split()[-1].rstrip(";")))
                continue
            match = header.match(line)
            if match:
                master, name = match.groups()
                cell = {"master": master, "name": unescape(name), "pins": {}}
                if master.startswith("\\") or "$" in master:
                    module.children.append(cell)
                else:
                    module.cells.append(cell)
                continue
            if cell is not None:
                match = pin.match(line)
                if match:
                    cell["pins"][match.group(1)] = match.group(2).strip()
                elif line.strip() == ");":
                    cell = None
    if not modules:
        fail(f"no module in {path}")
    used = {child["master"] for module in modules.values() for child in module.children}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    for module in modules.values():
        for child in module.children:
            if child["master"] not in modules:
                fail(f"module {child['master']} of {module.name}/{child['name']} is not in the netlist")
        for one in module.cells:
            if one["master"] not in masters:
                fail(f"unknown master {one['master']} of {one['name']} in {module.name.lstrip(chr(92))}")
    return modules, modules[tops[0]]


def read_stat(path):
    if not os.path.isfile(path):
        fail(f"synthesis statistics {path} are missing")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"=== design hierarchy ===.*?\n\s+(\d+)\s+\S+\s+\S+\n", text, re.S)
    if not match:
        fail(f"no design hierarchy in {path}")

    # the last listing counts every master below the top
    counts = collections.Counter()
    for line in text[match.end():].splitlines():
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and ("_ASAP7_" in words[2] or words[2].startswith("fake")):
            counts[words[2]] += int(words[0])
    if not counts:
        fail(f"no cell counts below the design hierarchy of {path}")
    return int(match.group(1)), counts


def bits(expression):
    return {re.sub(r"\\|\s", "", token) for token in re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w$.]+(?:\[\d+\])?", expression)}


# full-adder groups, half adders and table logic of one module
def structure(module):
    driver = {}
    loads = collections.defaultdict(list)
    for cell in module.cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = cell
            else:
                loads[net].append(cell)
    leaving = set(module.outputs)
    for child in module.children:
        for expression in child["pins"].values():
            leaving |= bits(expression)
    kind = {}

    # table logic: every path forward ends at a table register
    if module.base == TABLE_MODULE:
        ends = {id(cell) for cell in module.cells
                if REGISTER.match(cell["master"]) and TABLE_REGISTERS.match(cell["name"])}
        if len(ends) != TABLE_REGISTER_COUNT:
            fail(f"{module.name} has {len(ends)} table registers, not {TABLE_REGISTER_COUNT}")
        exclusive = {}

        def only_tables(cell):
            key = id(cell)
            if REGISTER.match(cell["master"]):
                return key in ends
            if key not in exclusive:
                exclusive[key] = False
                outputs = [net for pin, net in cell["pins"].items() if pin in OUTPUT_PINS]
                result = bool(outputs)
                for net in outputs:
                    plain = re.sub(r"\\|\s", "", net)
                    if not loads[net] or plain in leaving or re.sub(r"\[\d+\]$", "", plain) in leaving:
                        result = False
                    result = result and all(only_tables(load) for load in loads[net])
                exclusive[key] = result
            return exclusive[key]

        for cell in module.cells:
            if not REGISTER.match(cell["master"]) and only_tables(cell):
                kind[id(cell)] = "table"

    # signals are followed through buffers and inverters, and XOR and XNOR of one pair are one signal
    roots = {}

    def root(net):
        if net not in roots:
            source = driver.get(net)
            roots[net] = net
            if source is not None and REPEATER.match(source["master"]) and "A" in source["pins"]:
                roots[net] = root(source["pins"]["A"])
            elif source is not None and PARITY.match(source["master"]):
                roots[net] = ("parity", frozenset(root(source["pins"][pin]) for pin in ("A", "B")))
        return roots[net]

    def inputs(cell):
        return frozenset(root(net) for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS)

    parities = collections.defaultdict(list)
    pairs = collections.defaultdict(list)
    for cell in module.cells:
        if id(cell) in kind:
            continue
        if PARITY.match(cell["master"]):
            parities[inputs(cell)].append(cell)
        elif PAIR.match(cell["master"]):
            pairs[inputs(cell)].append(cell)

    def take(candidates):
        for one in candidates:
            if id(one) not in kind:
                return one
        return None

    # a full adder: a majority cell and two parity cells over the same three signals
    for cell in module.cells:
        if not MAJORITY.match(cell["master"]) or id(cell) in kind:
            continue
        signals = inputs(cell)
        if len(signals) != 3:
            continue
        for third in signals:
            first = take(parities[signals - {third}])
            if first is None:
                continue
            second = take(parities[frozenset({root(first["pins"]["Y"]), third})])
            if second is None:
                continue
            for member in (cell, first, second):
                kind[id(member)] = "full adder"
            break

    # a half adder: a parity cell and a two-input and or or cell over the same two signals
    for signals, candidates in parities.items():
        for cell in candidates:
            if id(cell) in kind or len(signals) != 2:
                continue
            partner = take(pairs[signals])
            if partner is not None:
                kind[id(cell)] = kind[id(partner)] = "half adder"
    return kind


def cell_kind(cell, structural, module):
    master = cell["master"]
    shape = structural.get(id(cell))
    tree = module.base == "carry_save_tree"
    if REGISTER.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if TIE.match(master):
        return "tie cells"
    if shape == "table":
        return "table logic"
    if REPEATER.match(master):
        return "buffers and inverters of synthesis"
    if FULL_ADDER.match(master) or shape == "full adder":
        return "full-adder groups, carry-save trees" if tree else "full-adder groups, other adders"
    if HALF_ADDER.match(master) or shape == "half adder":
        return "half adders"
    return "other logic"


def scan_twin(master, masters):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return master
    twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    if twin not in masters:
        fail(f"no scan twin {twin} for {master}")
    return twin


# the synthesized cells, each with its unit, sub-block and kind
def synthesis(arguments, masters):
    modules, top = read_netlist(arguments.netlist, masters)
    stat_cells, stat_counts = read_stat(arguments.stat)
    cells = {}
    scopes = {}
    notes = collections.Counter()

    def walk(module, path, chain):
        chain = chain + (module.base,)
        unit = path[0] if path else "top level"
        block = " / ".join(chain[2:])
        scopes["/".join(path)] = (unit, block)
        structural = structure(module)
        for cell in module.cells:
            master = cell["master"]
            kind = "SRAM macros" if masters[master]["class"] == "BLOCK" else cell_kind(cell, structural, module)
            area = masters[master]["area"]
            cells["/".join(path + (cell["name"],))] = {
                "master": master, "unit": unit, "block": block, "kind": kind, "area": area,
                "scan": masters[scan_twin(master, masters)]["area"], "path": "/".join(path)}
            if MAJORITY.match(master):
                notes["majority"] += 1
                notes["grouped" if structural.get(id(cell)) == "full adder" else "alone"] += 1
            if structural.get(id(cell)) == "half adder" and PARITY.match(master):
                notes["halves"] += 1
        for child in module.children:
            walk(modules[child["master"]], path + (child["name"],), chain)

    walk(top, (), ())
    counts = collections.Counter(cell["master"] for cell in cells.values())
    if counts != stat_counts:
        differing = sorted(master for master in set(counts) | set(stat_counts) if counts[master] != stat_counts[master])
        fail(f"the netlist and the statistics count different cells of {', '.join(differing[:5])}")
    if len(cells) != stat_cells:
        fail(f"the netlist has {len(cells)} cells and the statistics {stat_cells}")
    return cells, scopes, notes


# the routed instances, each with its unit, sub-block and kind
def routed(arguments, masters, cells, scopes):
    if not os.path.isfile(arguments.instances):
        fail(f"instance list {arguments.instances} is missing")
    with open(arguments.instances) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("units "):
        fail(f"{arguments.instances} does not begin with its database units")
    units = float(lines[0].split()[1])
    instances = {}
    notes = collections.Counter()
    unknown = []
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 5:
            fail(f"unread line in {arguments.instances}: {line}")
        name, master, master_type, width, height = words
        name = unescape(name)
        if master not in masters:
            fail(f"unknown master {master} of {name}")
        entry = {"master": master, "area": int(width) * int(height) / units / units}
        instances[name] = entry
        if master_type == "BLOCK" or masters[master]["class"] == "BLOCK":
            entry["kind"] = "SRAM macros"
            continue
        if TAP.match(master):
            entry["kind"] = "taps"
            continue
        if FILL.match(master):
            entry["kind"] = "fill and decap"
            continue

        bus = BUS_NAME.match(name)
        synthesized = cells.get(bus.group(2) if bus else name)
        if synthesized:
            if family(synthesized["master"]) != family(master) and not (
                    REGISTER.match(master) and REGISTER.match(synthesized["master"])):
                fail(f"{name} is {synthesized['master']} in the netlist and {master} in the database")
            entry.update(kind=synthesized["kind"], unit=synthesized["unit"], block=synthesized["block"])
            if bus:
                entry.update(unit="u_bus_pipeline", block="bus band and repeater buffers")
            notes["kept"] += 1
            notes["changed"] += synthesized["master"] != master and not REGISTER.match(master)
            continue

        path = name.rpartition("/")[0]
        base = (bus.group(2) if bus else name).rpartition("/")[2]
        if TIE.match(master):
            kind = "tie cells"
        elif (CLOCK_NAME.match(name) or CLOCK_NAME.match(base)) and REPEATER.match(master):
            kind = "clock tree buffers"
        elif HOLD_NAME.match(base) and REPEATER.match(master):
            kind = "hold buffers"
        elif REPAIR_NAME.match(base) and REPEATER.match(master):
            kind = "repair, port and scan buffers"
        else:
            unknown.append(f"{name} ({master})")
            continue
        notes["added"] += 1
        if kind == "clock tree buffers":
            unit, block = "clock tree", ""
        elif bus:
            unit, block = "u_bus_pipeline", "bus band and repeater buffers"
        elif path:
            if path not in scopes:
                fail(f"{name} lies in {path}, which the netlist does not hold")
            unit, block = scopes[path]
        elif kind == "hold buffers":
            unit, block = "top-level hold buffers", ""
        elif kind == "repair, port and scan buffers":
            unit, block = "top-level repair, port and scan buffers", ""
        else:
            unit, block = "top level", ""
        entry.update(kind=kind, unit=unit, block=block)
    if unknown:
        for entry in unknown[:20]:
            print(f"area: unclassified {entry}")
        fail(f"{len(unknown):,} database instances fit no kind")
    return instances, notes


# tables
class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.scan = 0.0


def tally(entries, key, scan):
    sums = collections.defaultdict(Tally)
    for entry in entries:
        for name in key(entry) if callable(key) else [entry[key]]:
            sums[name].cells += 1
            sums[name].area += entry["area"]
            sums[name].scan += entry["scan"] if scan else entry["area"]
    return sums


def render(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def columns(views, name):
    row = []
    for _, sums, scan in views:
        entry = sums.get(name)
        if entry is None:
            row += ["", "", ""] if scan else ["", ""]
            continue
        row += [f"{entry.cells:,}", f"{entry.area:,.1f}"] + ([f"{entry.scan:,.1f}"] if scan else [])
    return row


def headers(views):
    header = []
    for label, _, scan in views:
        header += [f"{label} cells", f"{label} (um2)"] + (["With scan (um2)"] if scan else [])
    return header


def report(synthesized, instances):
    standard = [cell for cell in synthesized.values() if cell["kind"] in KINDS]
    views_unit = [("Synthesis", tally(standard, "unit", True), True)]
    views_block = [("Synthesis", tally(standard, lambda cell: [(cell["unit"], cell["block"])], True), True)]
    views_kind = [("Synthesis", tally(synthesized.values(), "kind", True), True)]
    if instances is not None:
        placed = [entry for entry in instances.values() if entry["kind"] in KINDS]
        views_unit.append(("Routed", tally(placed, "unit", False), False))
        views_block.append(("Routed", tally(placed, lambda entry: [(entry["unit"], entry["block"])], False), False))
        views_kind.append(("Routed", tally(instances.values(), "kind", False), False))
    totals = [sum(entry.area for name, entry in view[1].items() if name in KINDS) for view in views_kind]
    last = views_unit[-1][1]
    total = totals[-1]

    # units, and the sub-blocks of the large ones
    counts = collections.defaultdict(set)
    for cell in synthesized.values():
        counts[cell["unit"], cell["block"]].add(cell["path"])
    rows = []
    units = set().union(*(view[1] for view in views_unit))
    for unit in sorted(units, key=lambda name: [-(view[1][name].area if name in view[1] else 0)
                                                for view in reversed(views_unit)]):
        rows.append([unit.replace("top level", "top-level glue")] + columns(views_unit, unit)
                    + [f"{100 * last[unit].area / total:.1f}%" if unit in last else ""])
        blocks = sorted({block for view in views_block for (name, block) in view[1] if name == unit},
                        key=lambda block: [-(view[1][unit, block].area if (unit, block) in view[1] else 0)
                                           for view in reversed(views_block)])
        if not any(view[1][unit].area >= BROKEN_DOWN * share for view, share in zip(views_unit, totals)
                   if unit in view[1]) or len(blocks) < 2:
            continue
        rest = [Tally() for _ in views_block]
        for block in blocks:
            size = [view[1][unit, block] if (unit, block) in view[1] else Tally() for view in views_block]
            if all(entry.area < LISTED * share for entry, share in zip(size, totals)):
                for summed, entry in zip(rest, size):
                    summed.cells += entry.cells
                    summed.area += entry.area
                    summed.scan += entry.scan
                continue
            paths = len(counts[unit, block])
            label = "of it " + (block or "own logic") + (f" ({paths})" if paths > 1 else "")
            rows.append(["  " + label] + columns(views_block, (unit, block))
                        + [f"{100 * size[-1].area / total:.1f}%"])
        if any(entry.cells for entry in rest):
            folded = [(label, {"rest": entry}, scan) for (label, _, scan), entry in zip(views_block, rest)]
            rows.append(["  of it smaller sub-blocks"] + columns(folded, "rest") + [f"{100 * rest[-1].area / total:.1f}%"])
    summed = [(label, {"all": sum_tally(view)}, scan) for label, view, scan in views_unit]
    rows.append(["standard cells"] + columns(summed, "all") + ["100.0%"])
    by_unit = render(["Unit"] + headers(views_unit) + ["Share"], rows)

    # kinds
    rows = []
    for kind in KINDS:
        if any(kind in view[1] for view in views_kind):
            last_kind = views_kind[-1][1]
            rows.append([kind] + columns(views_kind, kind)
                        + [f"{100 * last_kind[kind].area / total:.1f}%" if kind in last_kind else ""])
    summed = [(label, {"all": sum_tally({name: entry for name, entry in view.items() if name in KINDS})}, scan)
              for label, view, scan in views_kind]
    rows.append(["standard cells"] + columns(summed, "all") + ["100.0%"])
    for kind in PHYSICAL:
        if any(kind in view[1] for view in views_kind):
            rows.append([kind] + columns(views_kind, kind) + [""])
    by_kind = render(["Kind"] + headers(views_kind) + ["Share"], rows)
    return by_unit, by_kind, [view[1] for view in views_kind]


def sum_tally(sums):
    whole = Tally()
    for entry in sums.values():
        whole.cells += entry.cells
        whole.area += entry.area
        whole.scan += entry.scan
    return whole


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        masters = read_lef(arguments.lef)
        cells, scopes, synthesis_notes = synthesis(arguments, masters)
        instances = routed_notes = None
        if arguments.instances:
            instances, routed_notes = routed(arguments, masters, cells, scopes)
    except Failure as failure:
        print(f"area: FAIL {failure}")
        return 1

    by_unit, by_kind, kinds = report(cells, instances)
    registers = kinds[0]["registers"]
    lines = [by_unit, "", by_kind, "",
             f"synthesis: {len(cells):,} cells with the macros, as the statistics count them",
             f"synthesis: {synthesis_notes['grouped']:,} full-adder groups, {synthesis_notes['halves']:,} half adders; "
             f"{synthesis_notes['alone']:,} of {synthesis_notes['majority']:,} majority cells in no group",
             f"synthesis: {registers.cells:,} registers, {registers.area:,.1f} um2 as synthesized and "
             f"{registers.scan:,.1f} um2 at the size of their scan twins"]
    if instances is not None:
        standard = sum(entry.cells for name, entry in kinds[1].items() if name in KINDS)
        macros = kinds[1]["SRAM macros"].cells if "SRAM macros" in kinds[1] else 0
        everything = sum(entry.cells for entry in kinds[1].values())
        lines += [f"routed: {everything:,} instances of the database, each in one row of the kinds",
                  f"routed: {routed_notes['kept']:,} cells named as in the netlist, {routed_notes['changed']:,} of them "
                  f"resized or of another threshold; {routed_notes['added']:,} cells added by the flow",
                  f"routed: {standard:,} standard cells and {macros} macros make {standard + macros:,} instances"]
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
