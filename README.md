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

<img src="runs/route_release/layout.png" width="400" alt="routed layout of the base, cells coloured by unit">

The picture is the routed base of run `route_release`, with the cells coloured
by unit, the SRAMs named, the two bus register bands outlined in black and the
ECO columns, which the base keeps free, in red.

The tile is delivered in two revisions of one layout: the base
(`signoff/ashburton_mimo.toml`) and the ECO revision for the revised top-level
floorplan (`signoff/ashburton_mimo_eco.toml`), which moves the through-bus
pins and bus cells 40 um west and takes the revised sample and soft-decision
budgets. Neither revision is signed off yet: one leaf net of the clock tree
misses the clock slew limit at TT, and the run of the ECO revision did not
finish (below), so release 1.0 is not made.

## RTL freeze

The RTL is frozen at commit 11c9a50. After the first routed layout the RTL
took two changes: a reset on the tap unit's read response (commit 4e25d35,
`runs/route_base.rst`), and the start of the Y filters from the orthogonal
counterpart of the X filters, without which a 45 degree polarization rotation
could put both outputs on the same polarization (commit 11c9a50, review case
R15 in `doc/design_review.rst`). Both went through the bench, coverage,
mutants and the whole flow again, and the routed run `route_final` is built
from the frozen RTL. A later change to `rtl/` or `macros/` must do the same.

## Targets and results

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Core clock | 0.889 ns at SS with 5% OCV | setup +26.3 ps at SS | not run | sign-off |
| Hold | SS and FF | +0.5 ps at FF, +23.0 ps at SS | not run | sign-off |
| Slew, capacitance, fanout | 320 ps, Liberty, 32 loads | all pass | not run | sign-off |
| Clock slew | 60 ps at TT | 72.25 ps on 5 pins of one leaf (open) | not run | sign-off |
| Port budgets | samples 320 ps (ECO 420), soft decisions 440 ps (ECO 485), bus 400 ps, management 1.3 ns | met | not run | sign-off |
| Scan shift | every chain | 32 chains of 200 to 247 registers pass | | `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | same RTL | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | | `make dd-loop` |
| Instances | 52,000 (plan's estimate); 101,000 within 10% (planned size) | 101,371 routed | not run | `make measure` |
| Utilization | 46% | 45.98% | | `make measure` |
| Outline | exactly 2:1 | die 139.86 x 279.72 um, core 137.70 x 277.56 um | kept by the script | sign-off |
| SLVT share | at most 35% of cells | 32.5% | | `make measure` |
| core_clk skew | at most 80 ps | 63.8 ps at SS, 48.3 ps at FF | not run | `make measure` |
| Bus flops | within 25 ps of the mean arrival | 10.1 ps at SS, 20.2 ps at FF | not run | `make measure` |
| Static drop | 2.5% per rail | 2.01% | not run | sign-off |
| Power | | 96.0 mW on the workload at TT | not run | sign-off |
| ECO disturbance | at most 4% of the base's instances | | 2,656 moved, 0 added or resized (2.62%), from the script | sign-off goal |
| Testbench | every run passes | 11 of 11 | same RTL | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.7% of branches | | coverage |

The base figures come from run `route_release` (`runs/route_release.rst`),
built in one checkout that started empty at commit eff8069, with the repair
stage and the later stages made again at commits 0018bd6 to 012a0f2 (the
record gives the sequence), and `runs/signoff.csv` holds its recorded
figures. The ECO revision of run `eco_release` (`runs/eco_release.rst`) moved
the bus cells and reached detailed routing, which had not finished when the
run was stopped, so the ECO column has only the figures of the script. The
runs are listed in `runs/runs.rst`.

## What is closed and what is open

Closed: the specification with the ECO plan (`doc/specification.rst`), the
interface (`doc/interface.rst`), the integration notes for both revisions
(`doc/integration.rst`), the review table with all three reviews
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL at
full size, the testbench with its mutant answers, the constraints of both
modes and of the ECO revision, the flow from RTL to GDS with scan, clock tree,
routing and the repair stage on the routed database, the ECO script with its
sign-off configuration, and the hand-off views with the pin order and the
clock-cell listing (built for the base). Every sign-off check of the base
passes except the clock slew below.

Open, in `signoff/pending`: one leaf net, `clknet_leaf_122_core_clk_regs`,
drives 11 flops and the clock pin of the history memory `u_hist_x`, which the
tree step hangs on the nearest register leaf after the tree is built, and 5
of its flops read up to 72.25 ps of clock slew at TT against 60 ps. The fix
belongs to the tree step and needs the tree, routing and the ECO revision
again, which has not been run. The ECO revision keeps the base's clock tree
cell for cell, so it carries the same miss.

Also open: the ECO revision has not been signed off, because its run stopped
in detailed routing (`runs/eco_release.rst`), and `make signoff` has not yet
given SIGNOFF PASS in one run from a clean checkout at one commit. Release
1.0 is therefore not made. The hand-off views of the base are built by
`make views-base`, those of the ECO revision and the comparison of both need
the ECO database.

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors, lock, design, bench, coverage and mutants, the four-state check and the DD loop measurement, side by side with synthesis, floorplan and global placement with their checks (the floorplan check with its bad database) and `signoff run --early` |
| `make signoff` | every result from a clean checkout: the base and the ECO revision to GDS, `signoff run --record` on both, the scan shift, four-state, fanout and measurement checks with their bad cases, and the hand-off views of both revisions (about four hours) |
| `make cases` | writes the test vectors from the model |
| `make bench` | the testbench through the sign-off command |
| `make place`, `cts`, `global-route`, `detail-route`, `fill`, `route-repair`, `final`, `gds` | the base flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make eco` | the ECO revision from the routed base, to GDS (`eco/eco.tcl` on a copy of the base database) |
| `make scan-shift`, `four-state`, `wide-nets`, `measure`, `measure-eco`, `dd-loop` | the project's own checks (`doc/own_checks.rst`, `doc/measurements.rst`); each has a `-bad` target that passes only when the check fails on its bad input (`measure-bad` covers both measurements) |
| `make views` | the hand-off views of both revisions (abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order and clock cells) and their comparison (`doc/integration.rst`) |
| `make picture`, `picture-eco` | the layout picture of each final database |

`.ci/run` installs what CI needs and calls `make ci`. The function checks
(8 threads) and the flow to global placement (6 threads) run side by side,
and the whole took 19 minutes (1,137 s) on the 15 cores of the build machine
with nothing else running, and 21 minutes while a layout run used 10 of them. The flow stages of the OpenROAD
flow scripts run one at a time, whatever `-j` make is given, because they do
not name each other as prerequisites.
