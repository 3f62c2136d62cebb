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

<img src="runs/release_1_0/layout.png" width="400" alt="routed layout of the base, cells coloured by unit">

The picture is the routed base of run `release_1_0`, with the cells coloured
by unit, the SRAMs named, the two bus register bands outlined in black and
the ECO columns, which the base keeps free, in red.

The tile is delivered in two revisions of one layout: the base
(`signoff/ashburton_mimo.toml`) and the ECO revision for the revised top-level
floorplan (`signoff/ashburton_mimo_eco.toml`), which moves the through-bus
pins and bus cells 40 um west and takes the revised sample and soft-decision
budgets. The base is signed off: in run `release_1_0`, built by `make signoff`
at commit 6312605 from a clone with `build/` empty, `signoff run --record`
and then `signoff run --release` (`make release-run`, the base's half of
`make release`) both gave `SIGNOFF PASS`
for `ashburton_mimo`. The ECO revision is not signed off: its slew misses are
repaired, and it misses hold at one endpoint by 11.9 ps at FF, listed in
`signoff/pending`. Release 1.0 is therefore not made.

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
| Core clock | 0.889 ns at SS with 5% OCV | setup +32.9 ps at SS | +20.7 ps at SS | sign-off |
| Hold | SS and FF | +3.2 ps at FF, +13.9 ps at SS | -11.9 ps at FF (one endpoint, open), +37.4 ps at SS | sign-off |
| Slew, capacitance, fanout | 320 ps, Liberty, 32 loads | all pass | all pass | sign-off |
| Clock slew | 60 ps at TT | 43.35 ps | 46.03 ps | sign-off |
| Port budgets | samples 320 ps (ECO 420), soft decisions 440 ps (ECO 485), bus 400 ps, management 1.3 ns | met | met | sign-off |
| Scan shift | every chain | 32 chains, 7,791 registers pass | same scan netlist | `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | same RTL | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | same RTL | `make dd-loop` |
| Instances | 52,000 (plan's estimate); 101,000 within 10% (planned size) | 100,951 routed | 101,197 | `make measure` |
| Utilization | 46% | 45.98% | 45.98% | `make measure` |
| Outline | exactly 2:1 | die 139.86 x 279.72 um, core 137.70 x 277.56 um | kept by the script | sign-off |
| SLVT share | at most 35% of cells | 32.5% | 32.4% | `make measure` |
| core_clk skew | at most 80 ps | 56.1 ps at SS, 47.5 ps at FF | 64.1 ps at SS, 50.8 ps at FF | `make measure` |
| Bus flops | within 25 ps of the mean arrival | 8.4 ps at SS, 19.2 ps at FF | 8.4 ps at SS, 17.8 ps at FF | `make measure` |
| Static drop | 2.5% per rail | 2.01% | 2.01% | sign-off |
| Power | | 96.1 mW on the workload at TT | 96.2 mW | sign-off |
| ECO disturbance | at most 4% of the base's instances | | 3,750 cells (3.71%): 3,503 bus cells moved, 246 buffers added, 1 cell resized | sign-off goal |
| Clock cells | unchanged by the ECO | | the same 1,501 cells, masters, places and orientations | sign-off frozen, `make views` |
| Testbench | every run passes | 11 of 11 | same RTL | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.7% of branches | | coverage |

All figures come from run `release_1_0` (`runs/release_1_0.rst`). Its `make
signoff` started at commit 6312605 in a clone with `build/` empty, and no
commit was pulled into it while the flow, the own checks and the views ran.
The databases are the same files as those of the earlier run `release` (the
same SHA-1 at synthesis, placement, the final base and the ECO script's
routing). Its two sign-off runs stopped at once with `SIGNOFF ERROR`, since
`signoff` refuses `--release` together with `--record`; the own checks and
views went on and passed. The recording runs were then started by hand in the
same build: the ECO revision's at 6312605, the base's at 8bbbeda (a first
base run, beside the ECO's and the own checks, was stopped by the kernel for
want of memory). 8bbbeda changes only the Makefile: `make signoff` records,
and `make release` applies the release bars after it. `signoff run --release`
on the base ran at 8bbbeda on the same build. So `make signoff` has built
every result from a clean checkout at one commit, but its own sign-off step
did not run; `runs/signoff.csv` holds the recorded figures of both
revisions. The runs are listed in `runs/runs.rst`.

## What is closed and what is open

Closed: the specification with the ECO plan (`doc/specification.rst`), the
interface (`doc/interface.rst`), the integration notes for both revisions
(`doc/integration.rst`), the review table with all three reviews
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL at
full size, the testbench with its mutant answers, the constraints of both
modes and of the ECO revision, the flow from RTL to GDS with scan, clock tree,
routing and the repair stage on the routed database, the ECO script and the
repair stage of the routed revision with their sign-off configuration, the
base (`SIGNOFF PASS` with `--record` and with `--release`, and the project's
own checks passing on its database: scan shift, four-state, wide nets,
measurements, DD loop, each with its bad case), and the hand-off views of
both revisions with the clock-cell and pin comparisons (`make views`).

Open:

- The ECO revision misses hold at one endpoint at FF: the trace memory's
  write data `wd_in[24]`, by 11.9 ps (`signoff/pending`). The trace memory's
  clock arrives 58 ps after that of its data registers, so these paths need
  about 115 ps of delay, and each routing of the whole revision moves their
  last long wire by tens of picoseconds. The repair stage read this path at
  +25.1 ps, over its 15 ps margin, before its own routing took 37 ps off it.
  Every other ECO check passes, the slew misses of run `release` included.
  A timing of all 568 SRAM input pins before and after that routing shows
  only this pin going below zero (median change 1.4 ps). The next
  step is a repair stage that repeats extraction, repair and routing until a
  round changes nothing: a second round, tried before its routing, added 59
  cells (3,809 in all, 3.77%), at about 45 minutes a round.
- Release 1.0 is not made, and `signoff run --release` was not run on the
  ECO revision, which has an open item.
- `make signoff` has not ended in its sign-off step at one commit (above).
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
