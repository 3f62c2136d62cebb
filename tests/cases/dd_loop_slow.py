#!/usr/bin/env python3
"""Copy of the RTL with four more register stages before the accumulators, a loop of 29 cycles."""

import shutil
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
target = Path(sys.argv[1])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(root / "rtl", target)

source = target / "tap_filter.sv"
text = source.read_text()
original = "        step_stage <= step;\n"
if text.count(original) != 1:
    sys.exit(f"{source}: the step register was not found once")
delayed = ("        step_delay[0] <= step;\n"
           "        for (int stage = 1; stage < 4; stage++) step_delay[stage] <= step_delay[stage-1];\n"
           "        step_stage <= step_delay[3];\n")
text = text.replace(original, delayed)
text = text.replace("      logic [14:0] step_stage;\n", "      logic [14:0] step_stage;\n      logic [14:0] step_delay [4];\n")
source.write_text(text)
print(f"dd_loop_slow: {target} has four more stages before the accumulators")
