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

<img src="runs/release/layout.png" width="400" alt="routed layout of the base, cells coloured by unit">

The picture is the routed base of run `release`, with the cells coloured by
unit, the SRAMs named, the two bus register bands outlined in black and the
ECO columns, which the base keeps free, in red.

The tile is delivered in two revisions of one layout: the base
(`signoff/ashburton_mimo.toml`) and the ECO revision for the revised top-level
floorplan (`signoff/ashburton_mimo_eco.toml`), which moves the through-bus
pins and bus cells 40 um west and takes the revised sample and soft-decision
budgets. The base is signed off: `signoff run --release` gave `SIGNOFF PASS`
on the database that `make signoff` built in run `release` (below). The ECO
revision is not signed off: after its move and routing it missed hold at 4
endpoints (up to 13.4 ps at FF) and slew at 4 pins (up to 379 ps against 320
at SS), both listed in `signoff/pending`. Release 1.0 is therefore not made.

## RTL freeze

The RTL is frozen at commit 11c9a50. After the first routed layout the RTL
took two changes: a reset on the tap unit's read response (commit 4e25d35,
`runs/route_base.rst`), and the start of the Y filters from the orthogonal
counterpart of the X filters, without which a 45 degree polarization rotation
could put both outputs on the same polarization (commit 11c9a50, review case
R15 in `doc/design_review.rst`). Both went through the bench, coverage,
mutants and the whole flow again, and the routed runs since `route_final` are
built from the frozen RTL. A later change to `rtl/` or `macros/` must do the
same.

## Targets and results

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Core clock | 0.889 ns at SS with 5% OCV | setup +32.9 ps at SS | +20.1 ps at SS | sign-off |
| Hold | SS and FF | +3.2 ps at FF, +13.9 ps at SS | -13.4 ps at FF, -8.0 ps at SS (open) | sign-off |
| Slew, capacitance, fanout | 320 ps, Liberty, 32 loads | all pass | 4 pins up to 379 ps at SS (open) | sign-off |
| Clock slew | 60 ps at TT | 43.35 ps | passes | sign-off |
| Port budgets | samples 320 ps (ECO 420), soft decisions 440 ps (ECO 485), bus 400 ps, management 1.3 ns | met | met | sign-off |
| Scan shift | every chain | 32 chains, 7,791 registers pass | same scan netlist | `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | same RTL | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | same RTL | `make dd-loop` |
| Instances | 52,000 (plan's estimate); 101,000 within 10% (planned size) | 100,951 routed | 100,953 | `make measure` |
| Utilization | 46% | 45.98% | | `make measure` |
| Outline | exactly 2:1 | die 139.86 x 279.72 um, core 137.70 x 277.56 um | kept by the script | sign-off |
| SLVT share | at most 35% of cells | 32.5% | 32.5% | `make measure` |
| core_clk skew | at most 80 ps | 56.1 ps at SS, 47.5 ps at FF | 65.7 ps at SS, 52.1 ps at FF | `make measure` |
| Bus flops | within 25 ps of the mean arrival | 8.4 ps at SS, 19.2 ps at FF | 7.8 ps at SS, 16.7 ps at FF | `make measure` |
| Static drop | 2.5% per rail | 2.01% | passes | sign-off |
| Power | | 96.1 mW on the workload at TT | 96.2 mW | sign-off |
| ECO disturbance | at most 4% of the base's instances | | 3,505 cells (3.47%): 3,503 bus cells moved, 2 hold buffers added | sign-off goal |
| Clock cells | unchanged by the ECO | | frozen `clock_tree` passes | sign-off |
| Testbench | every run passes | 11 of 11 | same RTL | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.7% of branches | | coverage |

All figures come from run `release` (`runs/release.rst`), which built both
revisions with one `make signoff` from a clone with `build/` empty, started at
commit f99c107. Two later commits were pulled into the clone before the first
stage that reads what they changed: 413478a (the naming of the bus's repeaters
in the repair stage, the ECO script and the ECO's frozen exceptions) before
the repair stage, and 86dfc46 (the emptied `signoff/pending`) before the ECO
revision's sign-off. The base's sign-off inside `make signoff` had read the
old pending file, and failed `clocks` only on its own stale row, with every
clock item passing. `signoff run signoff/ashburton_mimo.toml --release` at
commit 7fd2809, which adds only the ECO revision's repair stage to 86dfc46,
then gave `SIGNOFF PASS ashburton_mimo: 28 passed` on the same build; a first
such run beside other runs had lost its routing check to the memory limit (a
rules tile was killed) and was run again alone. So the figures are those of a
build at 86dfc46, but not of one `make signoff` started at one commit.
`runs/signoff.csv` holds the recorded figures of both revisions. The runs are
listed in `runs/runs.rst`.

## What is closed and what is open

Closed: the specification with the ECO plan (`doc/specification.rst`), the
interface (`doc/interface.rst`), the integration notes for both revisions
(`doc/integration.rst`), the review table with all three reviews
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL at
full size, the testbench with its mutant answers, the constraints of both
modes and of the ECO revision, the flow from RTL to GDS with scan, clock tree,
routing and the repair stage on the routed database, the ECO script with its
sign-off configuration, and the base: `SIGNOFF PASS` with `--release`, and
the project's own checks (scan shift, four-state, wide nets, measurements,
DD loop, each with its bad case) passing on its database. The clock slew of `route_release` is fixed at the
tree step: each SRAM clock pin has a leaf buffer of its own. The ECO's slow
detailed routing is fixed: the bus's repeaters now move with the bus
(`runs/eco_release.rst`), and the revision routed clean in 48 minutes.

Open:

- The ECO revision misses hold and slew (`signoff/pending`). Its script
  repairs before it routes every wire again, on the base's parasitics, so it
  does not see what the new routing changes. A repair stage on the routed
  revision (`eco/eco_repair.tcl`, `make eco`) extracts it in a session of its
  own, repairs with a hold margin of 15 ps and routes the design again.
  Its first run on this build added 245 cells (2 slew and 243 hold buffers,
  3.71% of the base's instances with the move) and was routing the revision
  again when the work stopped, so it has no result or sign-off yet. Its own
  timing still read 4 slew misses after its repair.
- Release 1.0 is not made, and `signoff run --release` was run on the base
  only (above).
- The hand-off views: `make views-base` built those of the base in run
  `release`; the ECO revision's views and the clock-cell and pin comparisons
  of both wait for its repaired database.
- `make signoff` has not run start to end at one commit (above).
- Known weakness: `eco/eco_repair.tcl` repeats the net signature and report
  procedures of `flow/route_repair.tcl`, and its last lines those of
  `eco/eco.tcl` (found by `duplicates`).

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors, lock, design, bench, coverage and mutants, the four-state check and the DD loop measurement, side by side with synthesis, floorplan and global placement with their checks (the floorplan check with its bad database) and `signoff run --early` |
| `make signoff` | every result from a clean checkout: the base and the ECO revision to GDS, then `signoff run --record` on both side by side, the scan shift, four-state, fanout and measurement checks with their bad cases, and the hand-off views of both revisions (about four hours) |
| `make release` | `signoff run --release` on both revisions side by side, on what `make signoff` built and recorded (the release bars compare figures with the record, so they run after it) |
| `make cases` | writes the test vectors from the model |
| `make bench` | the testbench through the sign-off command |
| `make place`, `cts`, `global-route`, `detail-route`, `fill`, `route-repair`, `final`, `gds` | the base flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make eco` | the ECO revision from the routed base, to GDS (`eco/eco.tcl` on a copy of the base database, then the repair of the routed revision, `eco/eco_repair.tcl`) |
| `make scan-shift`, `four-state`, `wide-nets`, `measure`, `measure-eco`, `dd-loop` | the project's own checks (`doc/own_checks.rst`, `doc/measurements.rst`); each has a `-bad` target that passes only when the check fails on its bad input (`measure-bad` covers both measurements) |
| `make views` | the hand-off views of both revisions (abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order and clock cells) and their comparison (`doc/integration.rst`) |
| `make picture`, `picture-eco` | the layout picture of each final database |

`.ci/run` installs what CI needs and calls `make ci`. The function checks
(8 threads) and the flow to global placement (6 threads) run side by side,
and the whole took 19 minutes (1,137 s) on the 15 cores of the build machine
with nothing else running, and 21 minutes while a layout run used 10 of them.
The flow stages of the OpenROAD
flow scripts run one at a time, whatever `-j` make is given, because they do
not name each other as prerequisites.
