#!/usr/bin/env python3
"""Usage: scan_shift.py NETLIST WORK [--sim verilator|icarus] [--cycles N] [--jobs N]"""
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
OWN_CELLS = os.path.join(ROOT, "scripts/cell_models.v")
MACROS = sorted(glob.glob(os.path.join(ROOT, "macros/*.sv")))
TOP = "ashburton_mimo"
CHAINS = 32
LIMIT = 500
WINDOW = 256          # cycles compared after the flush, at the longest measurable delay
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

failures = []


def abort(message):
    # exit 2: the check could not run, which is not a verdict on the netlist
    print("scan_shift: ERROR " + message, flush=True)
    sys.exit(2)


def fail(message):
    failures.append(message)
    print("FAIL " + message, flush=True)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


# --- netlist -------------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\\?\S+)", text, re.M)
    if modules != [TOP]:
        abort(f"{path} must hold the flat module {TOP} only, found {modules[:5]}")
    header, body = text.split(";", 1)
    ports = {}   # name -> (direction, width)
    for direction, msb, lsb, names in re.findall(
            r"(?:^|;)\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+)(?=;)", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[net_name(name)] = (direction, width)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[net_name(left)] = net_name(right)
    instances = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for master, name, pins in re.findall(
            r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$", body, re.M | re.S):
        if master in keywords:
            continue
        connections = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S*)*?)\)\s*(?:,|$)", pins, re.S):
            connections[pin] = expr.strip()
        instances.append((master, net_name(name), connections))
    return ports, aliases, instances


# --- cell library --------------------------------------------------------------------------

def module_texts(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*`(celldefine|endcelldefine|timescale)[^\n]*", "", text, flags=re.M)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    found = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def module_pins(text):
    pins = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            pins[name.strip()] = direction
    return pins


def write_library(masters, path):
    own = module_texts(OWN_CELLS)
    kit = {}
    for name in KIT_FILES:
        kit.update(module_texts(os.path.join(KIT, name)))
    macros = {}
    for name in MACROS:
        with open(name) as handle:
            text = handle.read()
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            macros[module] = name
    cells = []
    pins = {}
    macro_files = set()
    missing = []
    for master in sorted(masters):
        if master in macros:
            macro_files.add(macros[master])
            continue
        match = FLAVOUR.match(master)
        rvt = f"{match.group(1)}_ASAP7_75t_R" if match else master
        text = own.get(rvt) or kit.get(rvt)
        if text is None:
            missing.append(master)
            continue
        text = re.sub(r"\bmodule\s+" + rvt + r"\b", "module " + master, text, count=1)
        cells.append(text)
        pins[master] = module_pins(text)
    if missing:
        abort("no model for " + " ".join(missing))
    with open(path, "w") as handle:
        handle.write("// written by scripts/scan_shift.py from the asap7 kit models and scripts/cell_models.v\n")
        handle.write("`timescale 1ns/10ps\n/* verilator lint_off LATCH */\n/* verilator lint_off DECLFILENAME */\n")
        handle.write("\n\n".join(cells) + "\n")
    return pins, sorted(macro_files)


# --- chain trace ---------------------------------------------------------------------------

def trace_chains(ports, aliases, instances, pins):
    drivers = {}
    for net, source in aliases.items():
        drivers[net] = ("assign", None, source)
    for master, name, connections in instances:
        for pin, expr in connections.items():
            if pins.get(master, {}).get(pin) == "output" and expr:
                drivers[net_name(expr)] = (master, name, connections)
    registers = {name for master, name, _ in instances if master.startswith("SDFH")}
    flops = {name for master, name, _ in instances if re.match(r"(DFF|SDF|DHL|DLL)", master)}
    for name in sorted(flops - registers)[:20]:
        fail(f"register {name} is not a scan flop")

    def through(net, inversions):
        # back through assigns, buffers and inverters; returns the net at a register or port
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None:
                return net, inversions, None
            master, name, connections = driver
            if master == "assign":
                net = connections
                continue
            if re.match(r"(BUF|HB\d|CKBUF)", master) and "A" in connections:
                net = net_name(connections["A"])
                continue
            if re.match(r"(INV|CKINV)", master) and "A" in connections:
                net = net_name(connections["A"])
                inversions += 1
                continue
            return net, inversions, driver
        return net, inversions, None

    chains = {}
    on_chain = set()
    for index in range(CHAINS):
        start = f"scan_in[{index}]"
        net, inversions, driver = through(f"scan_out[{index}]", 0)
        members = []
        problem = None
        while True:
            if net == start:
                break
            if driver is None:
                problem = f"net {net} has no driver" if net not in ports else f"reaches port {net}"
                break
            master, name, connections = driver
            if not master.startswith("SDFH") or net_name(connections.get("QN", "")) != net:
                problem = f"net {net} is driven by {master} {name}, not by a register's QN"
                break
            if name in members:
                problem = f"register {name} is reached twice, a loop"
                break
            if name in on_chain:
                problem = f"register {name} is already on another chain"
                break
            members.append(name)
            net, inversions, driver = through(net_name(connections.get("SI", "")), inversions)
        on_chain.update(members)
        chains[index] = (len(members), inversions, problem, members[::-1])
    left = registers - on_chain
    if left:
        fail(f"{len(left)} scan registers are on no chain from scan_in to scan_out, e.g. {sorted(left)[0]}")
    # the scan enable of every register must come from the port
    for master, name, connections in instances:
        if master.startswith("SDFH"):
            net, inversions, driver = through(net_name(connections.get("SE", "")), 0)
            if net != "scan_en" or inversions % 2:
                fail(f"SE of {name} comes from {net} through {inversions} inverters, not from scan_en")
                break
    return chains, len(registers)


# --- simulation ----------------------------------------------------------------------------

def write_bench(ports, path, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle, result;",
        f"  {TOP} dut ({', '.join(connections)});",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    result = $fopen("shift.txt", "w");',
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    core_rst_n = 1'b1;",
        "    mgmt_rst_n = 1'b1;",
        # a slow shift clock: 100 ns, both clocks in phase; scan_out is taken just before each edge
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      #40;",
        '      $fdisplay(result, "%b", scan_out);',
        "      #10 core_clk = 1'b1; mgmt_clk = 1'b1;",
        "      #50 core_clk = 1'b0; mgmt_clk = 1'b0;",
        "    end",
        "    $fclose(result);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd):
    print("scan_shift: " + " ".join(command[:3]) + " ... > " + log, flush=True)
    start = time.time()
    with open(os.path.join(cwd, log), "w") as handle:
        code = subprocess.call(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    print(f"scan_shift: {command[0]} took {time.time() - start:.0f} s, exit {code}", flush=True)
    if code:
        with open(os.path.join(cwd, log)) as handle:
            print("".join(handle.readlines()[-30:]))
        abort(f"{command[0]} failed, see {os.path.join(cwd, log)}")


def simulate(sim, work, sources, cycles, runs, jobs):
    """Runs the bench; returns one list of scan_out lines per run."""
    results = []
    for stale in ("shift.txt", "scan_shift.vvp", "obj/scan_shift"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    if sim == "icarus":
        run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
            "compile.log", work)
        run(["vvp", "-n", "scan_shift.vvp"], "run.log", work)
        results.append(read_lines(os.path.join(work, "shift.txt")))
    else:
        jobs = str(jobs)
        run(["verilator", "--binary", "--timing", "-j", jobs, "--build-jobs", jobs, "-O1",
             "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-Mdir", "obj", "-o", "scan_shift"] + sources,
            "compile.log", work)
        # two runs from different random initial states stand in for X: after the flush the
        # outputs must not depend on the state the registers started in
        for seed in range(1, runs + 1):
            if os.path.exists(os.path.join(work, "shift.txt")):
                os.remove(os.path.join(work, "shift.txt"))
            run([os.path.join(work, "obj/scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                f"run_{seed}.log", work)
            results.append(read_lines(os.path.join(work, "shift.txt")))
    for lines in results:
        if len(lines) != cycles:
            abort(f"the simulation wrote {len(lines)} cycles, not {cycles}")
    return results


def read_lines(path):
    with open(path) as handle:
        return [line.strip().lower() for line in handle if line.strip()]


# --- comparison ----------------------------------------------------------------------------

def measure(stimulus, outputs, bit, cycles):
    """(delay, inverted, unknown bits) at which scan_out[bit] repeats scan_in[bit] with no
    wrong known bit, unknown bits counting as neither; else (None, nearest delay, errors,
    unknown bits)."""
    column = [line[CHAINS - 1 - bit] for line in outputs]
    given = [line[CHAINS - 1 - bit] for line in stimulus]
    best = None
    for delay in range(1, cycles - WINDOW + 1):
        same = inverse = unknown = 0
        for cycle in range(delay, cycles):
            value = column[cycle]
            if value not in "01":
                unknown += 1
            elif value == given[cycle - delay]:
                same += 1
            else:
                inverse += 1
        if min(same, inverse) == 0 and max(same, inverse) >= WINDOW // 2:
            return delay, inverse > same, unknown
        errors = min(same, inverse) + unknown
        if best is None or errors < best[2]:
            best = (None, delay, errors, unknown)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--sim", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--cycles", type=int, default=LIMIT + 300)
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    cycles = arguments.cycles
    if not os.path.isfile(arguments.netlist):
        abort(f"no netlist {arguments.netlist}")
    if cycles < LIMIT + WINDOW:
        abort(f"--cycles must be at least {LIMIT + WINDOW}")

    ports, aliases, instances = read_netlist(arguments.netlist)
    print(f"scan_shift: {arguments.netlist}: {len(instances)} instances, {len(ports)} ports", flush=True)
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if ports.get(name) != (direction, CHAINS):
            abort(f"port {name} is {ports.get(name)}, not a {CHAINS}-bit {direction}")
    for name in ("test_mode", "scan_en", "core_clk", "mgmt_clk", "core_rst_n", "mgmt_rst_n"):
        if ports.get(name) != ("input", 1):
            abort(f"no input port {name}")

    library = os.path.join(work, "cells.v")
    pins, macro_files = write_library({master for master, _, _ in instances}, library)
    chains, register_count = trace_chains(ports, aliases, instances, pins)

    random.seed(2718)
    stimulus = ["".join(random.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    with open(os.path.join(work, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    bench = os.path.join(work, "scan_shift_tb.v")
    write_bench(ports, bench, cycles)
    sources = [bench, library, os.path.abspath(arguments.netlist)] + macro_files
    results = simulate(arguments.sim, work, sources, cycles, 2, arguments.jobs)

    # scan_out lines are printed msb first
    total = 0
    table = []
    header = f"{'chain':>6} {'traced':>7} {'measured':>9} {'inverts':>8}  first register ... last register"
    print(header)
    for index in range(CHAINS):
        length, inversions, problem, members = chains[index]
        found = measure(stimulus, results[0], index, cycles)
        delay = found[0]
        ends = f"{members[0]} ... {members[-1]}" if members else "-"
        line = (f"{index:>6} {length if problem is None else '-':>7} {delay if delay else '-':>9} "
                f"{('yes' if found[1] else 'no') if delay else '-':>8}  {ends}")
        print(line)
        table.append(line)
        total += length
        if problem:
            fail(f"chain {index}: the trace from scan_out[{index}] breaks after {length} registers: {problem}")
        if delay is None:
            _, near, errors, unknown = found
            if unknown == cycles - near:
                fail(f"chain {index}: scan_out[{index}] stays unknown")
                continue
            fail(f"chain {index}: scan_out[{index}] never repeats scan_in[{index}]; nearest at delay {near} "
                 f"with {errors} of {cycles - near} cycles wrong ({unknown} unknown)")
            continue
        if problem is None and delay != length:
            fail(f"chain {index}: the shift takes {delay} cycles but the chain holds {length} registers")
        if found[2]:
            fail(f"chain {index}: {found[2]} bits of scan_out[{index}] unknown after the flush of {delay} cycles")
        expected = (delay + inversions) % 2 == 1
        if found[1] != expected:
            fail(f"chain {index}: scan_out[{index}] is {'inverted' if found[1] else 'not inverted'} "
                 f"after {delay} registers and {inversions} inverters")
        if delay > LIMIT:
            fail(f"chain {index}: {delay} registers, over the limit of {LIMIT}")
        for other in results[1:]:
            differing = [cycle for cycle in range(delay, cycles)
                         if other[cycle][CHAINS - 1 - index] != results[0][cycle][CHAINS - 1 - index]]
            if differing:
                fail(f"chain {index}: scan_out[{index}] depends on the initial state (unknown) in cycle {differing[0]}")
    summary = (f"scan_shift: {CHAINS} chains, {total} registers traced of {register_count} scan registers, "
               f"{cycles} shift cycles with {arguments.sim}")
    print(summary)
    with open(os.path.join(work, "chains.txt"), "w") as handle:
        handle.write(f"{arguments.netlist}\n{header}\n" + "\n".join(table + [summary] + failures) + "\n")
    if failures:
        print(f"scan_shift: FAILED, {len(failures)} failures")
        return 1
    print("scan_shift: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        # an unexpected error is no verdict either
        abort(f"{type(error).__name__}: {error}")
