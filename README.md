# Ashburton-MIMO

Ashburton-MIMO is the DP-QPSK polarization demultiplexer and carrier-recovery
tile of a subcarrier coherent receiver, on ASAP7 at 1.125 GHz. Each cycle it
takes two symbols of each polarization (6-bit I and Q), separates the
polarizations with a 2x2 butterfly FIR that adapts by CMA and then DD-LMS,
recovers the carrier phase with one fourth-power estimator shared by both
polarizations, and sends 48 bits of soft decisions to the FEC. A 256-bit
through-bus of other tiles crosses it with two register stages. Eight SRAM
macros hold the input history, 64 tap sets, four constellation captures and a
trace.

<img src="runs/place_base/layout.png" width="220" alt="placed layout">

The layout is not signed off. The picture is the placed design of run
`place_base`: standard cells in blue, the SRAM macros hatched.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.889 ns at SS with 5% OCV | worst setup slack +23.8 ps after detailed placement, ideal clock | `place_base` |
| Throughput | 2 symbols a cycle | 2.0 | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles (26 stages) | model self-test, bit-exact bench |
| Instances | about 52,000 | 92,284 placed (open) | `place_base` |
| Utilization | 46% | 46% at synthesis with scan, 42.6% placed | `place_base` |
| Outline | north-south twice east-west | core 138.24 x 276.48 um, die 140.40 x 278.64 um | `place_base` |
| Testbench | every run passes | 9 of 9 | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.1% of branches | coverage |
| SLVT share | at most 35% of cells | 41% at synthesis (open) | synthesis |
| Hold at SS and FF, skew, IR drop, DRC, LVS | sign-off | not run yet | |

The layout figures come from commit ccc0cb1, and the bench, coverage and
mutant figures from commit 2ac269b (see `runs/function_checks.rst`). The runs
are listed in `runs/runs.rst`, each with its record.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact model and its vectors, the RTL of every unit at full size, the
testbench with its mutant answers, the constraints of both modes, and the flow
through placement at 0.889 ns.

Open: the clock tree, routing, GDS and the full sign-off run. The instance
count is about twice the 52,000 of the plan at the smallest `TAPS` (see
`runs/trial_synthesis.rst`). Every open sign-off item stands in
`signoff/pending` with its reason.

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors, lock, design, bench, coverage and mutants, then synthesis, floorplan and placement with their checks and `signoff run --early` |
| `make cases` | writes the test vectors from the model |
| `make bench` | the testbench through the sign-off command |
| `make place` | synthesis, floorplan and placement |

`.ci/run` installs what CI needs and calls `make ci`, which takes about an
hour on 15 cores (20 minutes of function checks, 35 of flow). The flow
stages of the OpenROAD flow scripts run one at a time, whatever `-j` make is
given, because they do not name each other as prerequisites.
