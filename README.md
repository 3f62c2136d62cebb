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

<img src="runs/route_base/layout.png" width="220" alt="routed layout">

The layout is not signed off. The picture is the routed design of run
`route_base`: standard cells in blue, the SRAM macros hatched.

## RTL freeze

The RTL is frozen at commit 4e25d35. The sign-off run on the first routed
layout called for one change, a reset on the tap unit's read response
(`runs/route_base.rst`), and that commit makes it. The routed run `route_base`
was built from the RTL before it, so its netlist still has the fault; the next
`make signoff` rebuilds the layout from the frozen RTL. A later change to
`rtl/` or `macros/` must go through the bench, mutants, coverage and the whole
flow again.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.889 ns at SS with 5% OCV | worst setup slack +28.3 ps at SS, extracted | `route_base`, sign-off run |
| Hold | SS and FF | worst hold slack +2.1 ps at FF, +2.4 ps at SS | `route_base`, sign-off run |
| Scan shift | every chain | 32 chains of 200 to 247 registers pass | `route_base`, `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | `make dd-loop` |
| Instances | about 52,000 | 99,252 routed, without taps and fill (open) | `route_base` |
| Utilization | 46% | 45.89% at the floorplan | `route_base`, `make measure` |
| Outline | north-south twice east-west | core 138.24 x 276.48 um, die 140.40 x 278.64 um | `route_base` |
| SLVT share | at most 35% of cells | 32.4% | `route_base`, `make measure` |
| core_clk skew | at most 80 ps | 73.3 ps at SS, 52.6 ps at FF | `route_base`, `make measure` |
| Bus flops | within 25 ps of the mean arrival | 29.0 ps at SS (open), 21.5 ps at FF | `route_base`, `make measure` |
| Static drop | 2.5% | 2.84% on VSS (open) | `route_base`, sign-off run |
| Testbench | every run passes | 9 of 9 | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.1% of branches | coverage |

The layout figures come from run `route_base` (the flow at commit c154a0c on
the RTL of commit 2ac269b), the bench, coverage and mutant figures from the RTL
of commit 4e25d35. The
runs are listed in `runs/runs.rst`, each with its record.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact model and its vectors, the RTL of every unit at full size, the
testbench with its mutant answers, the constraints of both modes, and the flow
from RTL to GDS with scan, clock tree and routing.

Open: the layout is not yet rebuilt from the frozen RTL. The sign-off run on
`route_base` left the crossing entries, the slew of the unbuffered bus inputs,
one clock pin 1.5 ps over its slew limit at TT, the gate-level capture run
(the RTL fault since fixed) and the static drop on VSS (2.84%) open. The
instance count is about twice the 52,000 of the plan at the smallest `TAPS`,
and the bus flops reach 29.0 ps from the mean arrival at SS after extraction.
Every open sign-off item and every known miss of the project's
own measurements stands in `signoff/pending` with its figure and cause.

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors, lock, design, bench, coverage and mutants, the four-state check and the DD loop measurement, then synthesis, floorplan and global placement with their checks and `signoff run --early` |
| `make signoff` | every result from a clean checkout: the flow to GDS, the full `signoff run`, then the scan shift, four-state and measurement checks with their bad cases (several hours) |
| `make cases` | writes the test vectors from the model |
| `make bench` | the testbench through the sign-off command |
| `make place`, `cts`, `global-route`, `detail-route`, `fill`, `final`, `gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make scan-shift`, `four-state`, `measure`, `dd-loop` | the project's own checks (`doc/own_checks.rst`, `doc/measurements.rst`); each has a `-bad` target that passes only when the check fails on its bad input |
| `make picture` | the layout picture of the final database |

`.ci/run` installs what CI needs and calls `make ci`, which takes about 45
minutes on 15 cores. The flow stages of the OpenROAD flow scripts run one at a
time, whatever `-j` make is given, because they do not name each other as
prerequisites.
