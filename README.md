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

<img src="runs/release_1_0b/layout.png" width="400" alt="routed layout of the base, cells coloured by unit">

The picture is the routed base of run `release_1_0b`, with the cells coloured
by unit, the SRAMs named, the two bus register bands outlined in black and
the ECO columns, which the base keeps free, in red.

The tile is delivered in two revisions of one layout: the base
(`signoff/ashburton_mimo.toml`) and the ECO revision for the revised top-level
floorplan (`signoff/ashburton_mimo_eco.toml`), which moves the through-bus
pins and bus cells 40 um west and takes the revised sample and soft-decision
budgets.

Release 1.0 is commit 41e0363. Run `release_1_0b` built every result of both
revisions with one `make signoff` at that commit, from a clone with `build/`
empty, and `signoff run --record` gave `SIGNOFF PASS` for both
`ashburton_mimo` and `ashburton_mimo_eco`; `signoff run --release` then gave
`SIGNOFF PASS` for both. Nothing is left in `signoff/pending`. One step did
not go as written: the two recording sign-offs ran side by side in `make
signoff`, and the kernel stopped the ECO revision's for want of memory, so
that run was made again alone at the same commit on the same build (below).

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
| Core clock | 0.889 ns at SS with 5% OCV | setup +32.9 ps at SS | +20.6 ps at SS | sign-off |
| Hold | SS and FF | +3.2 ps at FF, +13.9 ps at SS | +12.2 ps at FF, +36.4 ps at SS | sign-off |
| Slew, capacitance, fanout | 320 ps, Liberty, 32 loads | all pass | all pass | sign-off |
| Clock slew | 60 ps at TT | 43.35 ps | 44.24 ps | sign-off |
| Port budgets | samples 320 ps (ECO 420), soft decisions 440 ps (ECO 485), bus 400 ps, management 1.3 ns | met | met | sign-off |
| Scan shift | every chain | 32 chains, 7,791 registers pass | same scan netlist | `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | same RTL | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | same RTL | `make dd-loop` |
| Instances | 52,000 (plan's estimate); 101,000 within 10% (planned size) | 100,951 routed | 101,245 | `make measure` |
| Utilization | 46% | 45.98% | 45.98% | `make measure` |
| Outline | exactly 2:1 | die 139.86 x 279.72 um, core 137.70 x 277.56 um | kept by the script | sign-off |
| SLVT share | at most 35% of cells | 32.5% | 32.4% | `make measure` |
| core_clk skew | at most 80 ps | 56.1 ps at SS, 47.5 ps at FF | 64.8 ps at SS, 51.3 ps at FF | `make measure` |
| Bus flops | within 25 ps of the mean arrival | 8.4 ps at SS, 19.2 ps at FF | 8.7 ps at SS, 17.5 ps at FF | `make measure` |
| Static drop | 2.5% per rail | 2.01% | 2.01% | sign-off |
| Power | | 96.1 mW on the workload at TT | 96.2 mW | sign-off |
| ECO disturbance | at most 4% of the base's instances | | 3,798 cells (3.76%): 3,503 bus cells moved, 294 buffers added, 1 cell resized | sign-off goal |
| Clock cells | unchanged by the ECO | | the same 1,501 cells, masters, places and orientations | sign-off frozen, `make views` |
| Testbench | every run passes | 11 of 11 | same RTL | bench |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.7% of branches | | coverage |

All figures come from run `release_1_0b` (`runs/release_1_0b.rst`). Its
`make signoff` started at commit 41e0363 in a clone with `build/` empty, and
no commit was pulled into it. It built both revisions to GDS, ran the two
recording sign-offs side by side on 7 cores each, then the own checks and
the views. The base's sign-off passed there. The kernel stopped the ECO
revision's about eight minutes in, for want of memory, and `make signoff`
ended failed on that step alone; the own checks and views all passed. The
ECO revision's recording run was then made alone, `make eco-signoff-run`, at
the same commit on the same build, and passed. `make release-run` and then
`make eco-release-run`, the two halves of `make release`, ran `signoff run
--release` on each at the same commit on the same build, and both passed.
Commit 83f7caf, after the run, makes `make signoff` and `make release` run
the two sign-offs one after the other; that order has not yet been run in a
whole `make signoff`. The flow repeats exactly at 10
threads: the logs of `release_1_0b` and of the earlier run `release_1_0` have the same figures
line for line, and the base's sign-off figures are the same to the last
digit. The runs are listed in `runs/runs.rst`.

## What is closed and what is open

Closed: the specification with the ECO plan (`doc/specification.rst`), the
interface (`doc/interface.rst`), the integration notes for both revisions
(`doc/integration.rst`), the review table with all three reviews
(`doc/design_review.rst`), the bit-exact model and its vectors, the RTL at
full size, the testbench with its mutant answers, the constraints of both
modes and of the ECO revision, the flow from RTL to GDS with scan, clock tree,
routing and the repair stage on the routed database, the ECO script and the
repair stage of the routed revision with their sign-off configuration, both
revisions signed off (`SIGNOFF PASS` with `--record` and with `--release`),
the project's own checks passing (scan shift, four-state, wide nets and the
DD loop on the base, whose scan netlist and RTL the ECO revision keeps, and
the measurements on both databases, each with its bad case), and the hand-off
views of both revisions with the clock-cell and pin comparisons (`make
views`).

Open:

- `make signoff` did not end in both sign-offs at 41e0363: the ECO
  revision's recording run was stopped for want of memory and made again by
  hand at the same commit (above).
- The ECO revision's hold at FF is met by 12.2 ps at a one-stage register
  path; the repair stage's last routing of the whole design is not timed
  before sign-off, and moved single memory paths by up to 37 ps in run
  `release_1_0`. The trace memory's inputs keep 40 ps of margin for that
  reason (`doc/specification.rst`, ECO plan).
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
| `make signoff` | every result from a clean checkout: the base and the ECO revision to GDS, then `signoff run --record` on each, one after the other, the scan shift, four-state, fanout and measurement checks with their bad cases, and the hand-off views of both revisions (about five hours) |
| `make release` | `signoff run --release` on both revisions, one after the other, on what `make signoff` built and recorded (the release bars compare figures with the record, so they run after it) |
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
