#!/usr/bin/env python3
"""Whether the Y start separates the polarizations from the reset configuration."""

import argparse
import collections
import json
import math
import os
import random
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel
from core import DEFAULT_REGISTERS
import generate_cases

ROTATIONS = (0, 15, 30, 45, 60, 75, 90)
PHASE_DIFFERENCES = (0.0, 0.9)
FIRST_WINDOW = 12000
WINDOW = 1000
WRONG_LIMIT = 0.01


def acquisition(job):
    register, value, degrees, phi, seed, pairs, switch_count = job
    started = time.time()
    draw = random.Random(seed * 7919 + degrees * 31 + int(phi * 10))
    channel = Channel(seed, amplitude=12.0, theta=math.radians(degrees), phi=phi,
                      phase=draw.uniform(0, 2 * math.pi), frequency=0.0005, noise=0.6)
    registers = {}
    if register == "switch_count":
        registers["switch_count"] = value
    else:
        registers["control"] = (DEFAULT_REGISTERS["control"] & ~0x1C) | (value << 2)
        if switch_count is not None:
            registers["switch_count"] = switch_count
    case = generate_cases.Case("sweep", registers, channel, pairs + generate_cases.DRAIN, seed)
    words, tx = generate_cases.stimulus(case, 2)
    _, responses = generate_cases.simulate(case, 2, words)

    # share of decisions wrong up to a swap and rotation, in each window
    windows = []
    for start in range(FIRST_WINDOW, pairs, WINDOW):
        decided, _, ambiguous = generate_cases.errors(case, responses, tx, (start, min(start + WINDOW, pairs)))
        windows.append(round(ambiguous / decided if decided else 1.0, 5))
    worst = max(windows, default=1.0)
    return dict(register=register, value=value, switch_count=case.registers["switch_count"],
                mu=(case.registers["control"] >> 2) & 7, degrees=degrees, phi=phi, seed=seed,
                pairs=pairs, worst=worst, separated=worst < WRONG_LIMIT, windows=windows,
                seconds=round(time.time() - started, 1))


def table(paths):
    rows = [json.loads(line) for path in paths for line in open(path)]
    counts = collections.defaultdict(lambda: [0, 0])
    failures = collections.defaultdict(list)
    for row in rows:
        key = (row["switch_count"], row["mu"])
        counts[key + (row["degrees"],)][0] += row["separated"]
        counts[key + (row["degrees"],)][1] += 1
        if not row["separated"]:
            failures[key].append(f"{row['degrees']} degrees, phase difference {row['phi']}, "
                                 f"seed {row['seed']}, worst window {row['worst']:.3f}")
    settings = sorted({key[:2] for key in counts})
    rotations = sorted({key[2] for key in counts})
    print("switch_count  mu  " + "  ".join(f"{degrees:>7}" for degrees in rotations) + "    total")
    for setting in settings:
        cells = []
        total = [0, 0]
        for degrees in rotations:
            separated, runs = counts.get(setting + (degrees,), [0, 0])
            total[0] += separated
            total[1] += runs
            cells.append(f"{separated}/{runs}" if runs else "-")
        print(f"{setting[0]:>12}  {setting[1]:>2}  " + "  ".join(f"{cell:>7}" for cell in cells)
              + f"  {total[0]:>3}/{total[1]}")
    for setting in sorted(failures):
        for text in failures[setting]:
            print(f"not separated at switch_count {setting[0]}, mu {setting[1]}: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("register", nargs="?", choices=("switch_count", "mu"))
    parser.add_argument("values", type=int, nargs="*")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--pairs", type=int, default=20000)
    parser.add_argument("--rotations", type=int, nargs="+", default=list(ROTATIONS))
    parser.add_argument("--phase-differences", type=float, nargs="+", default=list(PHASE_DIFFERENCES))
    parser.add_argument("--switch-count", type=int, help="switch count of a sweep of mu, the reset value by default")
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--out", help="results, one line a run, appended")
    parser.add_argument("--table", nargs="+", metavar="RESULTS", help="count the runs of these files")
    args = parser.parse_args()
    if args.table:
        table(args.table)
        return
    if not args.register or not args.values or not args.out:
        parser.error("a sweep needs a register, its values and --out")

    jobs = [(args.register, value, degrees, phi, seed, args.pairs, args.switch_count)
            for value in args.values for degrees in args.rotations
            for phi in args.phase_differences for seed in args.seeds]
    with Pool(args.processes) as pool, open(args.out, "a") as out:
        for result in pool.imap_unordered(acquisition, jobs):
            out.write(json.dumps(result) + "\n")
            out.flush()


if __name__ == "__main__":
    main()
