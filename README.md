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

<img src="runs/release_2_0c/layout.png" width="300" alt="routed layout of the base, cells coloured by unit">

The picture is the routed base of release 2.0 (run `release_2_0c`), with the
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

Release 2.0 is an area recovery that the top level takes as a derivative of
release 1.1, not as a drop-in replacement: the same function, ports, port
order, budgets, throughput and ECO rules on a smaller outline, with new pin
positions and a new row pitch (`doc/integration.rst`). The die is 119.88 x
239.76 um (28,742.4 um2), 26.5% smaller than release 1.1's 139.86 x 279.72
um (39,121.7 um2), against the specification's goal of at most 35,000 um2
for both revisions; the routed standard cells take 9,602.2 um2 against
13,303.1 um2. Release 2.0 is commit 7cead12. Run `release_2_0c`
(`runs/release_2_0c.rst`) built every result of both revisions with one
`make signoff` at commit eac2120, from a clone with `build/` empty, on 10
threads for the flow: `signoff run --record` gave `SIGNOFF PASS` for
`ashburton_mimo` (28 passed) and `ashburton_mimo_eco` (29 passed), one after
the other on 12 cores, every own check passed, and `make views` built the
views of both revisions with the clock cells and pins compared. `make
release` then gave `SIGNOFF PASS` for both with `--release` on the same
build. Commit 7cead12 adds to commit eac2120 only documents: the run's
record, its pictures, this README and the `runs/signoff.csv` that the
recording runs wrote, so it builds the same results and its record is the
one that `make release` compared against. The run repeated run
`release_2_0b`, whose base and ECO revision had come from two `make signoff`
runs on one build, figure for figure, and its layout pictures are identical
to that run's.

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
mutants, the four-state check, the DD loop and the memory clock checker
(`runs/function_checks.rst`), and on the layouts of runs `release_2_0b` and
`release_2_0c` through
the sign-off's equivalence, RTL comparison and gate-level runs and the scan
shift through every chain. Its synthesis, 8,978 um2 of standard cells with scan twins and
3,867 um2 of SRAM at 46%, fixes the outline at 119.88 um by 239.76 um. The
RTL of release 1.1 stays frozen at commit 149d5b4, and that of release 1.0 at
commit 11c9a50. A later change to `rtl/` or `macros/` must go through the same
checks and the whole flow again.

The RTL of the release 2.0 repairs is frozen at commit 5dbe809 and is the RTL
of this tree. It mends four faults of release 2.0's RTL. `SWITCH_COUNT`
resets to 8,192, so that from the reset configuration the Y filters start
from a separated X at every rotation (run `y_start_sweep`, specification,
Start of the Y filters). An arm, a tap command or a memory request written
while the management side sees a core reset is refused at the packet.
`capture_busy` clears within 16 management cycles of a core reset, whatever
arm the reset met. Each pair's gradient takes one `mu` for its rounding and
its shift. The RTL went through the bench, coverage and mutants, the model
with its planted faults, the four-state check, the DD loop (25 cycles) and
the memory clock checker (`runs/function_checks.rst`, Release 2.0 repairs),
and its synthesis keeps the frozen outline (run `repair_2_0`). Its layout has
not been made, so the sign-off's equivalence, RTL comparison and gate-level
runs, the scan shift through every chain and every layout figure of this RTL
are still to come from one `make signoff` from an empty build, for both
revisions. Until then `make signoff` on this tree builds a layout that no run
has checked, and release 2.0 is built from commit 7cead12.

## Targets and results

Release 2.0 (run `release_2_0c`, the RTL of commit e49f32e):

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Die area | at most 35,000 um2 | 28,742.4 um2, die 119.88 x 239.76 um, core 117.72 x 237.60 um | the same outline | sign-off goal |
| Core clock | 0.889 ns at SS with 5% OCV | setup +32.2 ps at SS | +23.8 ps at SS | sign-off |
| Hold | SS and FF | +3.7 ps at FF, +8.2 ps at SS | +12.4 ps at FF, +26.3 ps at SS | sign-off |
| Slew, capacitance, fanout | 320 ps, Liberty, 32 loads | all pass | all pass | sign-off |
| Clock slew | 60 ps at TT | 41.08 ps | 41.87 ps | sign-off |
| Port budgets | samples 320 ps (ECO 420), soft decisions 440 ps (ECO 485), bus 400 ps, management 1.3 ns | met | met | sign-off |
| Power | at most 80.0 mW on the workload at TT | 67.86 mW | 67.90 mW | sign-off |
| Static drop | 2.5% per rail | 1.76% | 1.76% | sign-off |
| Scan shift | every chain | 32 chains, 7,571 registers pass | same scan netlist | `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | same RTL | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | same RTL | `make dd-loop` |
| Instances | 52,000 (plan's estimate); 64,000 within 10% (planned size) | 66,965 routed | 67,280 | `make measure` |
| Utilization | 46% | 45.92% | 45.92% | `make measure` |
| SLVT share | at most 35% of cells | 32.9% | 32.7% | `make measure` |
| core_clk skew | at most 80 ps | 54.8 ps at SS, 43.8 ps at FF | 55.4 ps at SS, 45.8 ps at FF | `make measure` |
| Bus flops | within 25 ps of the mean arrival | 11.3 ps at SS, 18.1 ps at FF | 13.1 ps at SS, 17.7 ps at FF | `make measure` |
| ECO disturbance | at most 4% of the base's instances (2,678 of 66,965) | | 2,253 cells (3.36% of 66,965): 1,938 bus cells moved, 315 buffers added | sign-off goals |
| Clock cells | unchanged by the ECO | | no change to the clock tree, logic, outline, pin order or kept placement (frozen) | sign-off frozen, `make views` |
| Testbench | every run passes | 11 of 11 | same RTL | bench |
| Memory clocks | no read or write with the gate closed | 11 of 11 runs | same RTL | `make memory-gates` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 with the extra bench; 28 of 30 at a release, which counts the design's own bench alone | | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 97.7% of branches | | coverage |

All figures of this table come from run `release_2_0c`
(`runs/release_2_0c.rst`), which gave every figure of run `release_2_0b`
(`runs/release_2_0b.rst`). The flow repeats exactly at 10 threads: run
`release_2_0` gave every figure of the development run `dev_2_0` up to the
repaired base, run `release_2_0b` every figure of run `release_2_0` up to the
clock tree, whose script it changes, and run `release_2_0c` every figure of
run `release_2_0b` from an empty build.

Release 1.1 against release 2.0 (runs `release_1_1`, `area_1_1`,
`release_2_0b` and `release_2_0c`). Each cell gives the base, and the ECO revision after the
slash where it was measured; areas and instances by kind are those of the
routed base (`make area`):

| Figure | Release 1.1 | Release 2.0 |
|---|---|---|
| Die | 139.86 x 279.72 um, 39,121.7 um2 | 119.88 x 239.76 um, 28,742.4 um2 (-26.5%) |
| Core | 137.70 x 277.56 um, 38,220.0 um2 | 117.72 x 237.60 um, 27,970.3 um2 (-26.8%) |
| Standard cells, routed | 13,303.1 um2, 99,936 cells | 9,602.2 um2, 66,957 cells (-27.8%) |
| of it full-adder groups and half adders | 3,110.0 um2, 21,174 cells | 1,638.8 um2, 10,178 cells |
| of it table logic | 791.3 um2, 7,783 cells | 796.8 um2, 7,791 cells |
| of it other logic | 4,854.3 um2, 41,732 cells | 3,124.5 um2, 24,395 cells |
| of it registers, at scan size | 2,839.8 um2, 7,791 cells | 2,759.6 um2, 7,571 cells |
| of it clock gates and tie cells | 76.1 um2, 1,653 cells | 10.7 um2, 159 cells |
| of it buffers and inverters of synthesis | 362.1 um2, 7,881 cells | 349.3 um2, 6,795 cells |
| of it clock tree buffers | 254.2 um2, 1,488 cells | 242.1 um2, 1,397 cells |
| of it hold buffers | 414.2 um2, 5,682 cells | 360.0 um2, 4,836 cells |
| of it repair, port and scan buffers | 601.3 um2, 4,752 cells | 320.2 um2, 3,835 cells |
| Standard cells with scan at synthesis | 13,656.3 um2, 107,435 cells | 8,977.9 um2, 60,284 cells |
| SRAM macros | 3,867.1 um2 | 3,867.1 um2 |
| Instances (`make measure`; plan's estimate 52,000) | 99,944 / 100,224 | 66,965 / 67,280 |
| Workload power at TT | 75.21 / 75.34 mW | 67.86 / 67.90 mW |
| Setup slack at SS | +28.7 / +17.3 ps | +32.2 / +23.8 ps |
| Hold slack at FF | +5.5 / +9.6 ps | +3.7 / +12.4 ps |
| Hold slack at SS | +12.1 / +23.6 ps | +8.2 / +26.3 ps |
| core_clk skew at SS | 62.2 / 67.1 ps | 54.8 / 55.4 ps |
| core_clk skew at FF | 50.1 / 48.5 ps | 43.8 / 45.8 ps |
| SLVT share | 32.4% / 32.3% | 32.9% / 32.7% |
| Static drop | 1.70% / 1.70% | 1.76% / 1.76% |
| ECO disturbance (at most 4% of the base) | 3,778 cells (3.78%) | 2,253 cells (3.36%) |

The full table of release 1.1 as released is in the README of commit
f1f63cb, and its run record in `runs/release_1_1.rst`.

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

Closed for release 2.0:

- The area analysis of release 1.1 by unit and kind (run `area_1_1`,
  `make area`), and the same tables for release 2.0 in its run record.
- The arithmetic in the RTL: carry-save trees reduced by occupied columns,
  sign extensions and constants folded into one correction word, each sum
  trimmed to its reach, bit-exact against the unchanged model on the locked
  bench; and the kit's full- and half-adder cells in synthesis for the units
  whose placed timing allows them (specification, Sizing). Together they take
  the routed standard cells from 13,303.1 to 9,602.2 um2.
- The review of the outline before the RTL (R31 to R40 in
  `doc/design_review.rst`), the RTL freeze at commit e49f32e with its
  function checks, and the outline frozen at 119.88 x 239.76 um from 46% of
  the synthesized area with scan and the SRAMs. The planned size in the
  specification (Sizing) is corrected to 64,000 routed instances from the new
  trial synthesis; the base has 66,965 against the plan's estimate of 52,000.
- The die area goal: 28,742.4 um2 for both revisions, against at most 35,000.
- The routed stages read the project's constraints after each extraction:
  the base's repair stage, the ECO script, the ECO's repair and its check.
  The base's repair stage is timed after its last routing at both corners,
  each in a session of its own, and any setup, hold, slew or capacitance miss
  stops the build (`flow/route_check.tcl`, `make route-check-bad`). On the
  base of run `release_2_0b` that check reads setup +32.2 ps at SS and hold
  +3.7 ps at FF, the sign-off's figures; in release 1.1 the stage's own last
  figure was -1.0 ps of hold where the sign-off read +5.5 ps. The stage runs
  a second round on its own output when its routing leaves a miss, as it did
  once in run `release_2_0` (one slew pin, 0.5 ps over).
- The ECO script, its repair stage and its check on the new outline and pins,
  with the ECO's own stop at 4% of the base it reads, and a goal of the
  project's own in `signoff/ashburton_mimo_eco.toml` that holds the revision
  to 4% of this base (2,678 cells).
- The views' constraints for each corner on the routed parasitics, with each
  corner's Liberty written in a session of its own.
- The bus flops within 25 ps of the mean clock arrival in both revisions:
  every bus leaf buffer of a band now hangs on the one tree net above most of
  the band's flops (`flow/cts_post.tcl`). In run `release_2_0` one group of
  16 hung on another, earlier branch and the ECO revision read 27.8 ps at
  SS; run `release_2_0b` reads 11.3 and 13.1 ps at SS and 18.1 and 17.7 ps
  at FF, and `tb/pending` is empty.
- The mutant that holds a history memory's `ren_in` at 1 (mutant 26) is
  caught by an extra bench that binds the memory clock checker into the SRAM
  models (`tb/macro_clock_checker.sv`, `runs/function_checks.rst`). The
  sign-off counts an extra bench everywhere but at a release (open, below).
- Release 2.0 itself (run `release_2_0c`): one `make signoff` from a clean
  checkout with `build/` empty gave `SIGNOFF PASS` for both revisions with
  `--record`, every own check passed (the scan shift through 32 chains and
  7,571 registers, four-state, the memory clock checker, wide nets, the
  measurements of both revisions, the DD loop, and each bad case failing),
  `make views` built the views of both revisions with the clock cells and
  pins compared, and `make release` gave `SIGNOFF PASS` for both with
  `--release`. It repeated run `release_2_0b`, whose ECO repair stage had
  stopped at its old buffer cap of 0.4% and was run again after commit
  386ed5c raised the cap to 1%.

Closed for the release 2.0 repairs, in RTL and function checks:

- The four faults of release 2.0's RTL, each with a bench test that failed
  on that RTL and passes now (`test=tap_update` for the start from the
  reset configuration and for a change of `mu` under traffic, and
  `test=core_reset` for the commands and `STATUS` during a long core reset),
  the model and every vector brought to the repaired design, and
  `make model-bad`, which plants each of the model's five faults in its test
  and passes only when that test fails.
- The specification's range for the start of the Y filters (`mu` 1 to 4 at
  the reset `SWITCH_COUNT`, and `SWITCH_COUNT` 6,144 to 16,384 at `mu` 2),
  and the interface's reset table, commands and status for the refusals
  during a core reset.
- The ECO revision's `eco_disturbance` goal holds 4% of the routed base it
  is measured against (2,678 of 66,965), in the project's own ECO limits.

Open:

- The repaired RTL has not been laid out (RTL freeze, above). Release 2.0's
  figures in this README are those of the RTL of commit e49f32e.
- The mutant that holds the old fan-out valid reset survives (mutant 13,
  `runs/function_checks.rst`). A `--release` run counts the design's own
  bench alone, sets mutant 4 aside as a memory's idle pins and redraws it,
  and reads 28 of 30 with mutants 13 and 26 surviving.
- The CMA error is computed in DD mode and thrown away (5.05 mW in release
  1.0). Stopping it would change the error of the pairs in flight when a
  configuration write returns the tile to CMA, so it is left running.
- The new arithmetic was compared with release 1.1's by Yosys outside the
  repository's checks (`runs/function_checks.rst`): the phase estimator as a
  whole module and the smaller trees and Booth rows were proved equal, but
  the FIR's 41-row tree and the whole FIR, tap filter, CMA error and
  derotator modules did not finish, so the trimmed FIR and CMA widths rest on
  their range derivations and the locked bench. The sign-off's equivalence
  and RTL comparison check the final netlist against the new RTL, not
  against release 1.1's.
- The ECO routes every wire again, and that costs the ECO revision setup
  margin: its worst setup path (+23.8 ps, from
  `u_sample_input/south_data[10]` into the Y filter's tree) reads +44.7 ps on
  the base, and two full adders on it are 17.8 ps slower on their rerouted
  wires (`runs/release_2_0b.rst`). Routing only the changed nets might keep
  it, but the router does not keep the other wires here (`flow/reroute.tcl`).

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test with its planted faults, vectors, lock, design, bench, coverage and mutants, the four-state and memory clock checks with their bad inputs and the DD loop measurement, side by side with synthesis, floorplan and global placement with their checks (the floorplan check with its bad database) and `signoff run --early` |
| `make signoff` | every result from a clean checkout: the base and the ECO revision to GDS, then `signoff run --record` on each, one after the other, the scan shift, four-state, fanout and measurement checks with their bad cases, and the hand-off views of both revisions (3 hours 47 minutes in run `release_2_0c`, from an empty build) |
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
