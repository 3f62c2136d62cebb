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

<img src="runs/route_final/layout.png" width="220" alt="routed layout">

The layout is not signed off: one net misses the slew limit (see below). The
picture is the routed design of run `route_final`: standard cells in blue,
the SRAM macros hatched.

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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.889 ns at SS with 5% OCV | worst setup slack +21.7 ps at SS, extracted | `route_final`, sign-off run |
| Hold | SS and FF | worst hold slack +7.7 ps at FF, +29.2 ps at SS | `route_final`, sign-off run |
| Slew | 320 ps | 21 pins of one net over at SS, worst 326.3 ps (open) | `route_final`, sign-off run |
| Scan shift | every chain | 32 chains of 200 to 247 registers pass | `route_final`, `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | `make dd-loop` |
| Instances | about 52,000 | 101,031 routed, without taps and fill (open) | `route_final`, `make measure` |
| Utilization | 46% | 45.98% at the floorplan | `route_final`, `make measure` |
| Outline | north-south twice east-west | core 138.24 x 276.48 um, die 140.40 x 278.64 um | `route_final` |
| SLVT share | at most 35% of cells | 32.4% | `route_final`, `make measure` |
| core_clk skew | at most 80 ps | 68.7 ps at SS, 54.9 ps at FF | `route_final`, `make measure` |
| Bus flops | within 25 ps of the mean arrival | 10.4 ps at SS, 19.4 ps at FF | `route_final`, `make measure` |
| Static drop | 2.5% per rail | 2.06% on VSS, 1.64% on VDD | `route_final`, sign-off run |
| Power | | 96.2 mW on the workload at TT | `route_final`, sign-off run |
| Testbench | every run passes | 11 of 11 | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.7% of branches | coverage |

The layout figures come from run `route_final` (the flow at commit 675ba9a
on the RTL of commit 11c9a50), the bench, coverage and mutant figures from
the same RTL. The runs are listed in `runs/runs.rst`, each with its record.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the integration notes (`doc/integration.rst`), the
review table with both reviews (`doc/design_review.rst`), the bit-exact model
and its vectors, the RTL of every unit at full size, the testbench with its
mutant answers, the constraints of both modes, the flow from RTL to GDS with
scan, clock tree and routing, and the hand-off views. In the sign-off run on
`route_final` every check passed but one.

Open: 21 pins of one net in the phase estimator (a BUFx10 driving 98 pins)
read up to 326.3 ps at SS and 340 ps at FF against the 320 ps slew limit. A
repair stage on the routed database was tried and halted (`runs/route_repair.rst`),
so the fix of the last violations on the routed database is not yet
scripted. The instance count is about twice the 52,000 of the plan at the
smallest `TAPS`. Every open sign-off item and every known miss of the
project's own measurements stands in `signoff/pending` with its figure and
cause.

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors, lock, design, bench, coverage and mutants, the four-state check and the DD loop measurement, then synthesis, floorplan and global placement with their checks and `signoff run --early` |
| `make signoff` | every result from a clean checkout: the flow to GDS, the full `signoff run`, the scan shift, four-state and measurement checks with their bad cases, and the hand-off views (several hours) |
| `make cases` | writes the test vectors from the model |
| `make bench` | the testbench through the sign-off command |
| `make place`, `cts`, `global-route`, `detail-route`, `fill`, `final`, `gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make scan-shift`, `four-state`, `measure`, `dd-loop` | the project's own checks (`doc/own_checks.rst`, `doc/measurements.rst`); each has a `-bad` target that passes only when the check fails on its bad input |
| `make views` | the hand-off views of the final database: abstract LEF, Liberty at SS and FF, netlist, SPEF and SDC (`doc/integration.rst`) |
| `make picture` | the layout picture of the final database |

`.ci/run` installs what CI needs and calls `make ci`, which takes about 45
minutes on 15 cores. The flow stages of the OpenROAD flow scripts run one at a
time, whatever `-j` make is given, because they do not name each other as
prerequisites.
