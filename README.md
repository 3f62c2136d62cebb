# Ashburton-MIMO

Ashburton-MIMO is the DP-QPSK polarization demultiplexer and carrier-recovery
tile of a subcarrier coherent receiver, on ASAP7 at 1.125 GHz. Each cycle it
takes two symbols of each polarization (6-bit I and Q), separates the
polarizations with a 2x2 butterfly FIR that adapts by CMA and then DD-LMS,
recovers the carrier phase with one fourth-power estimator shared by both
polarizations, and sends 48 bits of soft decisions to the FEC. A 256-bit
through-bus of other tiles crosses it with two register stages. Eight SRAM
macros hold the input history, 64 tap sets, four constellation captures and a
trace, and each is clocked only in the cycles that read or write it.

<img src="runs/release_1_1/layout.png" width="400" alt="routed layout of the base, cells coloured by unit">

The picture is the routed base of release 1.1 (run `release_1_1`), with the
gated memory clocks, the cells coloured by unit, the SRAMs named, the two
bus register bands outlined in black and the ECO columns, which the base
keeps free, in red.

The tile is delivered in two revisions of one layout: the base
(`signoff/ashburton_mimo.toml`) and the ECO revision for the revised top-level
floorplan (`signoff/ashburton_mimo_eco.toml`), which moves the through-bus
pins and bus cells 40 um west and takes the revised sample and soft-decision
budgets.

## Releases

Release 1.0 is commit 41e0363, and it still builds from that commit. Run
`release_1_0b` built every result of both revisions with one `make signoff`
there, from a clone with `build/` empty, and `signoff run --record` and then
`signoff run --release` gave `SIGNOFF PASS` for `ashburton_mimo` and
`ashburton_mimo_eco` (`runs/release_1_0b.rst`). One step did not go as
written: the two recording sign-offs ran side by side, and the kernel stopped
the ECO revision's for want of memory, so that run was made again alone at
the same commit on the same build.

Release 1.1 is commit f1f63cb, a drop-in replacement of release 1.0 that
recovers power on the workload: the same function, ports, pin positions,
outline, port budgets, throughput and ECO rules, with the specification's goal
of at most 80.0 mW at the typical corner for both revisions, met at 75.21 mW
for the base and 75.34 mW for the ECO revision. Run `release_1_1`
(`runs/release_1_1.rst`) built every result of both revisions with one `make
signoff` at commit 432ade2, from a clone with `build/` empty, on 10 threads
for the flow: `signoff run --record` gave `SIGNOFF PASS` for `ashburton_mimo`
(28 passed) and `ashburton_mimo_eco` (29 passed), one after the other on 12
cores, the own checks passed and `make views` built the views of both
revisions. `make release` then gave `SIGNOFF PASS` for both with `--release`
on the same build. Commit f1f63cb adds to commit 432ade2 only the run's
record, its pictures and the `runs/signoff.csv` that the recording runs wrote,
so it builds the same results and its record is the one that `make release`
compared against. The run repeated the development run `gates_1_1` figure
for figure.

Release 2.0 is in progress. It is an area recovery that the top level takes
as a derivative of release 1.1, with a smaller outline, new pin positions and
a new row pitch, against the specification's goal of a die of at most 35,000
um2 for both revisions. Its RTL and outline are frozen (below), and every
other target of release 1.1 stays. It is not yet signed off, and the goal
stays listed in `tb/pending` until a release run meets it.

## RTL freeze

The RTL of release 2.0 is frozen at commit e49f32e. Run `area_1_1`
(`runs/area_1_1.rst`), which rebuilt release 1.1 and broke its area down by
unit and kind, called for it: the carry-save trees and Booth rows took 47% of
the routed standard-cell area, each full adder as three cells of 0.465 um2
where the kit's full-adder cell takes 0.204 um2. The new RTL reduces the trees
by columns of occupied bits, folds their sign extensions and constants into
one word, trims each sum to its reach, writes the adders in alternating
polarity for the kit's inverting adder cells, weights the phase estimator's
X + Y sum once, and holds the second bus stage as the complement
(specification, Sizing). After the review of the outline (review cases R31 to
R40 in `doc/design_review.rst`) it went through the bench, coverage and
mutants, the four-state check, the DD loop and the memory clock checker; the
equivalence, RTL comparison, gate-level runs and the scan shift follow on the
first layout. Its synthesis, 8,978 um2 of standard cells with scan twins and
3,867 um2 of SRAM at 46%, fixes the outline at 119.88 um by 239.76 um. The
RTL of release 1.1 stays frozen at commit 149d5b4, and that of release 1.0 at
commit 11c9a50. A later change to `rtl/` or `macros/` must go through the same
checks and the whole flow again.

## Targets and results

Release 1.1, as released:

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Core clock | 0.889 ns at SS with 5% OCV | setup +28.7 ps at SS | +17.3 ps at SS | sign-off |
| Hold | SS and FF | +5.5 ps at FF, +12.1 ps at SS | +9.6 ps at FF, +23.6 ps at SS | sign-off |
| Slew, capacitance, fanout | 320 ps, Liberty, 32 loads | all pass | all pass | sign-off |
| Clock slew | 60 ps at TT | 42.47 ps | 41.53 ps | sign-off |
| Port budgets | samples 320 ps (ECO 420), soft decisions 440 ps (ECO 485), bus 400 ps, management 1.3 ns | met | met | sign-off |
| Scan shift | every chain | 32 chains, 7,791 registers pass | same scan netlist | `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | same RTL | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | same RTL | `make dd-loop` |
| Instances | 52,000 (plan's estimate); 101,000 within 10% (planned size) | 99,944 routed | 100,224 | `make measure` |
| Utilization | 46% | 45.85% | 45.85% | `make measure` |
| Outline | exactly 2:1 | die 139.86 x 279.72 um, core 137.70 x 277.56 um | kept by the script | sign-off |
| SLVT share | at most 35% of cells | 32.4% | 32.3% | `make measure` |
| core_clk skew | at most 80 ps | 62.2 ps at SS, 50.1 ps at FF | 67.1 ps at SS, 48.5 ps at FF | `make measure` |
| Bus flops | within 25 ps of the mean arrival | 11.8 ps at SS, 23.0 ps at FF | 9.2 ps at SS, 21.5 ps at FF | `make measure` |
| Static drop | 2.5% per rail | 1.70% | 1.70% | sign-off |
| Power | at most 80.0 mW on the workload at TT | 75.21 mW | 75.34 mW | sign-off |
| ECO disturbance | at most 4% of the base's instances | | 3,778 cells (3.78% of 99,944): 3,498 bus cells moved, 280 buffers added | sign-off goal |
| Clock cells | unchanged by the ECO | | the same 1,505 cells, masters, places and orientations | sign-off frozen, `make views` |
| Testbench | every run passes | 11 of 11 | same RTL | bench |
| Memory clocks | no read or write with the gate closed | 11 of 11 runs | same RTL | `make memory-gates` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.7% of branches | | coverage |

All figures of this table come from run `release_1_1`
(`runs/release_1_1.rst`), which built both revisions at commit 432ade2. The
flow repeats exactly at 10 threads: run `power_1_0` rebuilt release 1.0 to the
last digit of run `release_1_0b`, and run `release_1_1` gave every figure of
the development run `gates_1_1`.

Release 1.1 against release 1.0 (runs `release_1_1` and `release_1_0b`; the
power by kind of release 1.0 is from run `power_1_0`, which rebuilt it to the
same 96.07 mW). Each cell gives the base, and the ECO revision after the slash
where it was measured:

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Workload power at TT | 96.07 / 96.20 mW | 75.21 / 75.34 mW |
| of it macro Liberty power | 31.30 mW | 10.90 / 10.90 mW |
| of it registers | 13.89 mW | 13.88 / 13.89 mW |
| of it logic | 19.99 mW | 19.85 / 19.92 mW |
| of it clock tree buffers and clock gates | 9.76 mW | 9.53 / 9.53 mW |
| of it hold buffers | 1.34 mW | 1.27 / 1.30 mW |
| of it repair and port buffers | 3.79 mW | 3.78 / 3.79 mW |
| of it the specification's macro_mw | 16.00 mW | 16.00 / 16.00 mW |
| leakage, within the rows above | 1.48 mW | 1.48 / 1.48 mW |
| Instances | 100,951 / 101,245 | 99,944 / 100,224 |
| SLVT share | 32.5% / 32.4% | 32.4% / 32.3% |
| Setup slack at SS | +32.9 / +20.6 ps | +28.7 / +17.3 ps |
| Hold slack at FF | +3.2 / +12.2 ps | +5.5 / +9.6 ps |
| Hold slack at SS | +13.9 / +36.4 ps | +12.1 / +23.6 ps |
| core_clk skew at SS | 56.1 / 64.8 ps | 62.2 / 67.1 ps |
| core_clk skew at FF | 47.5 / 51.3 ps | 50.1 / 48.5 ps |
| Bus flops from the mean arrival, SS | 8.4 / 8.7 ps | 11.8 / 9.2 ps |
| Bus flops from the mean arrival, FF | 19.2 / 17.5 ps | 23.0 / 21.5 ps |
| Macro clocks from their data registers, SS | +3.8 to +41.5 ps | -4.5 to +25.6 ps |
| Static drop | 2.01% / 2.01% | 1.70% / 1.70% |
| Clock slew at TT | 43.35 / 44.24 ps | 42.47 / 41.53 ps |
| ECO disturbance (at most 4%) | 3,798 cells | 3,778 cells (3.78%) |

The full table of release 1.0 as released is in the README of commit 41e0363,
and its run record in `runs/release_1_0b.rst`.

## What is closed and what is open

Closed in release 1.0 and kept: the specification with the ECO plan
(`doc/specification.rst`), the interface (`doc/interface.rst`), the
integration notes (`doc/integration.rst`), the review table
(`doc/design_review.rst`), the bit-exact model and its vectors, the
testbench, the constraints of both modes and of the ECO revision, the flow
from RTL to GDS, the ECO script and the repair stage of the routed revision,
and the hand-off views with the clock-cell and pin comparisons.

Closed for release 1.1:

- The power breakdown of release 1.0 by kind and unit (run `power_1_0`).
- The gated memory clocks in the specification, reviewed before the RTL, and
  in the RTL, with the memory clock checker bound into the locked bench
  (`make memory-gates`, seen failing on a capture gate opened for writes
  only). Bench, coverage and mutants pass on the locked bench; two mutants
  survive and are listed in `runs/function_checks.rst`.
- The tree's handling of the gated clocks: each gate hangs with a leaf buffer
  of its own at the level that brings its macro nearest its data registers.
- Release 1.1 itself (run `release_1_1`): one `make signoff` from a clean
  checkout with `build/` empty gave `SIGNOFF PASS` for both revisions with
  `--record`, the own checks passed (the scan shift through 32 chains and
  7,791 registers, four-state, the memory clock checker, wide nets, the
  measurements of both revisions, the DD loop, and each bad case failing),
  `make views` built the views of both revisions with the clock cells and
  pins compared, and `make release` gave `SIGNOFF PASS` for both with
  `--release`. The power goal is met by both revisions, and `tb/pending` is
  empty.
- The integration notes state the routing channel that the pins need between
  tiles (5.676 um, 104 M5 and 80 M7 tracks), in place of abutment, which
  would short the soft decisions of one tile to the samples of the next.
- The ECO revision's repair stage is timed at both corners after its last
  routing, and a miss stops `make eco` (`eco/eco_check.tcl`,
  `make eco-check-bad`).
- One copy of the repair stages' shared procedures, in `flow/reroute.tcl`.

Release 2.0, in progress:

- Done: the area analysis of release 1.1 (run `area_1_1`), the arithmetic
  in the RTL and the adder cells in synthesis, the review of the outline
  (R31 to R40), the RTL freeze with its function checks
  (`runs/function_checks.rst`), the outline frozen at 119.88 x 239.76 um, the
  routed stages reading the constraints after each extraction, the base's
  timing check after its last routing, and the views' constraints per corner
  on the routed parasitics.
- The first layout (run `dev_2_0`) routed the base with setup +32.2 ps and
  hold +3.9 ps, 66,959 instances and 9,601.7 um2 of standard cells, and every
  measurement passed, but the timing check stopped it on one pin at 320.5 ps
  against the 320 ps slew limit. The repair stage now runs a second round when
  its own routing leaves a miss, and that round, run by hand on the same
  database, left no miss (setup +32.3 ps, hold +3.9 ps at fast).
- Not yet run at the new outline: the ECO revision, the sign-off command on
  either revision (timing, power, static drop, equivalence, gate-level runs),
  the scan shift, the views and the release.
- The ECO's budget is 4% of the new base (2,678 cells for the base of run
  `dev_2_0`, where the bus cells take 1,936). The locked limit still allows
  3,997, 4% of release 1.1's base, which is looser than the requirement; the
  ECO script stops at 4% of the base it reads.
- The review of the outline estimates the static drop at the smaller core at
  about 2.3% against 2.5%, so the drop check of the first signed-off run may
  call for a denser grid.

Open:

- The base's repair stage on the routed database reads its last hold at
  -1.0 ps at fast in runs `gates_1_1` and `release_1_1` (the path from
  `scan_in[25]`), where the sign-off reads +5.5 ps on the same path, and does
  not act on it. The two sessions place that input's external delay 6.5 ps
  apart.
- The mutant that holds a history memory's `ren_in` at 1 survives: the read
  clock is gated by the same enable, so no test can tell it apart.
- The mutant that holds the old fan-out valid reset survives
  (`runs/function_checks.rst`).
- The CMA error is computed in DD mode and thrown away (5.05 mW in release
  1.0). Stopping it would change the error of the pairs in flight when a
  configuration write returns the tile to CMA, so it is left running.

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors, lock, design, bench, coverage and mutants, the four-state and memory clock checks with their bad inputs and the DD loop measurement, side by side with synthesis, floorplan and global placement with their checks (the floorplan check with its bad database) and `signoff run --early` |
| `make signoff` | every result from a clean checkout: the base and the ECO revision to GDS, then `signoff run --record` on each, one after the other, the scan shift, four-state, fanout and measurement checks with their bad cases, and the hand-off views of both revisions (4 hours 5 minutes in run `release_1_1`) |
| `make release` | `signoff run --release` on both revisions, one after the other, on what `make signoff` built and recorded (the release bars compare figures with the record, so they run after it) |
| `make cases` | writes the test vectors from the model |
| `make bench` | the testbench through the sign-off command |
| `make place`, `cts`, `global-route`, `detail-route`, `fill`, `route-repair`, `final`, `gds` | the base flow up to that stage; each stage restarts only when the content of its inputs changed; from `route-repair` on, the repaired base is timed after its last routing (`flow/route_check.tcl`) and a miss stops the flow |
| `make eco` | the ECO revision from the routed base, to GDS (`eco/eco.tcl` on a copy of the base database, then the repair of the routed revision, `eco/eco_repair.tcl`, and its timing after the last routing, `eco/eco_check.tcl`) |
| `make scan-shift`, `four-state`, `memory-gates`, `wide-nets`, `measure`, `measure-eco`, `dd-loop` | the project's own checks (`doc/own_checks.rst`, `doc/measurements.rst`); each has a `-bad` target that passes only when the check fails on its bad input (`measure-bad` covers both measurements, `route-check-bad` the base's timing check after its routed repair, and `eco-check-bad` the ECO's) |
| `make area-synthesis`, `area` | standard-cell area and instance count by unit and by kind, of the synthesized netlist and, with `make area`, of the routed database beside it (`scripts/area_table.py`, run `area_1_1`); `area-bad` passes only when the table fails on a missing netlist, an unknown master and an instance of no kind |
| `make views` | the hand-off views of both revisions (abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order and clock cells) and their comparison (`doc/integration.rst`) |
| `make picture`, `picture-eco` | the layout picture of each final database |

`.ci/run` installs what CI needs and calls `make ci`. The function checks
(8 threads) and the flow to global placement (6 threads) run side by side,
and the whole took 19 minutes (1,137 s) on the 15 cores of the build machine
with nothing else running, 21 minutes while a layout run used 10 of them, and
19 minutes (1,136 s) at commit 37e683c, with the memory clock checks, beside a
detailed routing on 10 threads.
The flow stages of the OpenROAD
flow scripts run one at a time, whatever `-j` make is given, because they do
not name each other as prerequisites.
