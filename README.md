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

<img src="runs/release_2_1/layout.png" width="300" alt="routed layout of the base, cells coloured by unit">

The picture is the routed base of release 2.1 (run `release_2_1`), with the
gated memory clocks, the cells coloured by unit, the SRAMs named, the two
bus register bands outlined in black and the ECO columns, which the base
keeps free, in red.

The tile is delivered in two revisions of one layout: the base
(`signoff/ashburton_mimo.toml`) and the ECO revision for the revised top-level
floorplan (`signoff/ashburton_mimo_eco.toml`), which moves the through-bus
pins and bus cells 40 um west and takes the revised sample and soft-decision
budgets.

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 2.1 | da55580 | `release_2_1` | the repairs of release 2.0, a drop-in replacement of it |
| 2.0 | 7cead12 | `release_2_0c` | area recovery, a derivative of release 1.1 on a smaller outline |
| 1.1 | f1f63cb | `release_1_1` | power recovery, a drop-in replacement of release 1.0 |
| 1.0 | 41e0363 | `release_1_0b` | the first release |

Each release is built from its commit by `make signoff` from an empty
`build/`, and its run record in `runs/` gives how that went and what it
gave.

Release 2.1 is commit da55580, which records run `release_2_1`. It keeps
release 2.0's ports, port order, pin positions, outline, row pitch, supply
pins, budgets, throughput and ECO rules, and mends four faults of release
2.0's RTL (RTL freeze, below). Two changes are seen by software (interface,
Registers and Resets): `SWITCH_COUNT` resets to 0x00002000 in place of
0x00000100, and an arm, a tap command or a memory request written while the
management side sees a core reset is refused at the packet. Run
`release_2_1` (`runs/release_2_1.rst`) built every result of both revisions
with one `make signoff` at commit d975e08, from a clone with `build/` empty,
on 10 threads for the flow: `signoff run --record` gave `SIGNOFF PASS` for
`ashburton_mimo` (28 passed) and `ashburton_mimo_eco` (29 passed), one after
the other on 12 cores, every own check passed, and `make views` built the
views of both revisions with the clock cells and pins compared. `make
release` then gave `SIGNOFF PASS` for both with `--release` on the same
build. Commit da55580 adds to commit d975e08 only documents: the run's
record and pictures, the run table, the figures of the integration notes and
the function checks, this README and the `runs/signoff.csv` that the
recording runs wrote, so it builds the same results and its record is the
one that `make release` compared against. The ECO revision comes from the
same ECO script, repair stage and check (`eco/`) as in release 2.0, applied
to the new base, so no ECO script or metal patch of release 2.0 is left out
of the build.

Release 2.0 is an area recovery that the top level takes as a derivative of
release 1.1, not as a drop-in replacement: the same function, ports, port
order, budgets, throughput and ECO rules on a die of 119.88 x 239.76 um
(28,742.4 um2) in place of 139.86 x 279.72 um (39,121.7 um2), with new pin
positions and a new row pitch (`doc/integration.rst`). Release 1.1 recovers
power on the workload: 75.21 mW for the base and 75.34 mW for the ECO
revision against the specification's goal of at most 80.0 mW, with release
1.0's function, ports, pin positions and outline.

## RTL freeze

The RTL of release 2.1 is frozen at commit 5dbe809 and is the RTL of this
tree. It mends four faults of release 2.0's RTL. `SWITCH_COUNT` resets to
8,192, so that from the reset configuration the Y filters start from a
separated X at every rotation (run `y_start_sweep`, specification, Start of
the Y filters). An arm, a tap command or a memory request written while the
management side sees a core reset is refused at the packet. `capture_busy`
clears within 16 management cycles of a core reset, whatever arm the reset
met. Each pair's gradient takes one `mu` for its rounding and its shift. The
RTL went through the bench, coverage and mutants, the model with its planted
faults, the four-state check, the DD loop (25 cycles) and the memory clock
checker (`runs/function_checks.rst`, Release 2.0 repairs), its synthesis
keeps the frozen outline (run `repair_2_0`), and on the layout of run
`release_2_1` it went through the sign-off's equivalence, RTL comparison and
gate-level runs and the scan shift through every chain.

The repairs keep the arithmetic of release 2.0's RTL (frozen at commit
e49f32e): carry-save trees reduced by columns of occupied bits, sign
extensions and constants folded into one word, each sum trimmed to its
reach, adders written in alternating polarity for the kit's inverting adder
cells, the phase estimator's X + Y sum weighted once, and the second bus
stage held as the complement (specification, Sizing). The RTL of release 1.1
stays frozen at commit 149d5b4, and that of release 1.0 at commit 11c9a50. A
later change to `rtl/` or `macros/` must go through the same checks and the
whole flow again.

## Targets and results

Release 2.1 (run `release_2_1`, the RTL of commit 5dbe809), with release
2.0 (run `release_2_0c`) beside it, base / ECO revision:

| Target | Specification | Base | ECO revision | Release 2.0 | Run |
|---|---|---|---|---|---|
| Die area | at most 35,000 um2 | 28,742.4 um2, die 119.88 x 239.76 um, core 117.72 x 237.60 um | the same outline | the same outline | sign-off goal |
| Core clock | 0.889 ns at SS with 5% OCV | setup +31.9 ps at SS | +22.7 ps at SS | +32.2 / +23.8 ps | sign-off |
| Hold | SS and FF | +5.0 ps at FF, +18.4 ps at SS | +13.3 ps at FF, +15.8 ps at SS | FF +3.7 / +12.4 ps, SS +8.2 / +26.3 ps | sign-off |
| Slew, capacitance, fanout | 320 ps, Liberty, 32 loads | all pass | all pass | all pass | sign-off |
| Clock slew | 60 ps at TT | 42.32 ps | 40.09 ps | 41.08 / 41.87 ps | sign-off |
| Port budgets | samples 320 ps (ECO 420), soft decisions 440 ps (ECO 485), bus 400 ps, management 1.3 ns | met | met | met | sign-off |
| Power | at most 80.0 mW on the workload at TT | 67.93 mW | 67.95 mW | 67.86 / 67.90 mW | sign-off |
| Static drop | 2.5% per rail | 1.75% | 1.76% | 1.76% / 1.76% | sign-off |
| Scan shift | every chain | 32 chains, 7,574 registers pass | same scan netlist | 32 chains, 7,571 registers | `make scan-shift` |
| Throughput | 2 symbols a cycle | 2.0 | same RTL | 2.0 | bench, `test=workload` |
| DD loop | at most 28 cycles | 25 cycles | same RTL | 25 cycles | `make dd-loop` |
| Instances | 52,000 (plan's estimate); 64,000 within 10% (planned size) | 67,203 routed | 67,518 | 66,965 / 67,280 | `make measure` |
| Utilization | 46% | 45.95% | 45.95% | 45.92% / 45.92% | `make measure` |
| SLVT share | at most 35% of cells | 32.9% | 32.8% | 32.9% / 32.7% | `make measure` |
| core_clk skew | at most 80 ps | 53.9 ps at SS, 43.0 ps at FF | 57.1 ps at SS, 44.0 ps at FF | SS 54.8 / 55.4 ps, FF 43.8 / 45.8 ps | `make measure` |
| Bus flops | within 25 ps of the mean arrival | 8.8 ps at SS, 16.7 ps at FF | 11.9 ps at SS, 14.2 ps at FF | SS 11.3 / 13.1 ps, FF 18.1 / 17.7 ps | `make measure` |
| ECO disturbance | at most 4% of the base's instances (2,688 of 67,203) | | 2,284 cells (3.40% of 67,203): 1,969 bus cells moved, 315 buffers added | 2,253 cells (3.36% of 66,965) | sign-off goals |
| Clock cells | unchanged by the ECO | | no change to the clock tree, logic, outline, pin order or kept placement (frozen) | the same | sign-off frozen, `make views` |
| Testbench | every run passes | 12 of 12 | same RTL | 11 of 11 | bench |
| Memory clocks | no read or write with the gate closed | 12 of 12 runs | same RTL | 11 of 11 runs | `make memory-gates` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 with the extra bench; 28 of 30 at a release, which counts the design's own bench alone | | 29 of 30, 20 of 20; 28 of 30 at a release | mutants |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.1% of branches | | 99.8%, 97.7% | coverage |

All figures of release 2.1 come from run `release_2_1`
(`runs/release_2_1.rst`) and those of release 2.0 from run `release_2_0c`
(`runs/release_2_0c.rst`). Every target holds in both revisions of release
2.1. Against release 2.0 some figures are a little worse: the setup slack
at SS is 0.3 ps smaller on the base and 1.1 ps smaller on the ECO revision,
the ECO revision's hold slack at SS is 10.5 ps smaller, the workload power
is 0.07 and 0.05 mW higher, the base's clock slew 1.24 ps higher, the ECO
revision's skew at SS 1.7 ps larger and its SLVT share 0.1 point higher,
and the ECO's disturbance is 31 cells larger on a base of 238 more
instances. The hold slack at FF, the drop, the base's skew and the bus
flops' arrival are better. The flow repeats exactly
at 10 threads: run `release_2_0c` gave every figure of run `release_2_0b`
from an empty build.

Releases 1.1, 2.0 and 2.1 (runs `release_1_1`, `area_1_1`, `release_2_0b`,
`release_2_0c` and `release_2_1`). Each cell gives the base, and the ECO
revision after the slash where it was measured; areas and instances by kind
are those of the routed base (`make area`):

| Figure | Release 1.1 | Release 2.0 | Release 2.1 |
|---|---|---|---|
| Die | 139.86 x 279.72 um, 39,121.7 um2 | 119.88 x 239.76 um, 28,742.4 um2 (-26.5%) | the same as release 2.0 |
| Core | 137.70 x 277.56 um, 38,220.0 um2 | 117.72 x 237.60 um, 27,970.3 um2 (-26.8%) | the same as release 2.0 |
| Standard cells, routed | 13,303.1 um2, 99,936 cells | 9,602.2 um2, 66,957 cells (-27.8%) | 9,610.2 um2, 67,195 cells (+0.1% on release 2.0) |
| of it full-adder groups and half adders | 3,110.0 um2, 21,174 cells | 1,638.8 um2, 10,178 cells | 1,635.7 um2, 10,159 cells |
| of it table logic | 791.3 um2, 7,783 cells | 796.8 um2, 7,791 cells | 787.2 um2, 7,810 cells |
| of it other logic | 4,854.3 um2, 41,732 cells | 3,124.5 um2, 24,395 cells | 3,147.5 um2, 24,626 cells |
| of it registers, at scan size | 2,839.8 um2, 7,791 cells | 2,759.6 um2, 7,571 cells | 2,760.7 um2, 7,574 cells |
| of it clock gates and tie cells | 76.1 um2, 1,653 cells | 10.7 um2, 159 cells | 10.7 um2, 159 cells |
| of it buffers and inverters of synthesis | 362.1 um2, 7,881 cells | 349.3 um2, 6,795 cells | 350.0 um2, 6,815 cells |
| of it clock tree buffers | 254.2 um2, 1,488 cells | 242.1 um2, 1,397 cells | 240.1 um2, 1,409 cells |
| of it hold buffers | 414.2 um2, 5,682 cells | 360.0 um2, 4,836 cells | 359.8 um2, 4,833 cells |
| of it repair, port and scan buffers | 601.3 um2, 4,752 cells | 320.2 um2, 3,835 cells | 318.3 um2, 3,810 cells |
| Standard cells with scan at synthesis | 13,656.3 um2, 107,435 cells | 8,977.9 um2, 60,284 cells | 8,985.5 um2, 60,656 cells |
| SRAM macros | 3,867.1 um2 | 3,867.1 um2 | 3,867.1 um2 |
| Instances (`make measure`; plan's estimate 52,000) | 99,944 / 100,224 | 66,965 / 67,280 | 67,203 / 67,518 |
| Workload power at TT | 75.21 / 75.34 mW | 67.86 / 67.90 mW | 67.93 / 67.95 mW |
| Setup slack at SS | +28.7 / +17.3 ps | +32.2 / +23.8 ps | +31.9 / +22.7 ps |
| Hold slack at FF | +5.5 / +9.6 ps | +3.7 / +12.4 ps | +5.0 / +13.3 ps |
| Hold slack at SS | +12.1 / +23.6 ps | +8.2 / +26.3 ps | +18.4 / +15.8 ps |
| core_clk skew at SS | 62.2 / 67.1 ps | 54.8 / 55.4 ps | 53.9 / 57.1 ps |
| core_clk skew at FF | 50.1 / 48.5 ps | 43.8 / 45.8 ps | 43.0 / 44.0 ps |
| SLVT share | 32.4% / 32.3% | 32.9% / 32.7% | 32.9% / 32.8% |
| Static drop | 1.70% / 1.70% | 1.76% / 1.76% | 1.75% / 1.76% |
| ECO disturbance (at most 4% of the base) | 3,778 cells (3.78%) | 2,253 cells (3.36%) | 2,284 cells (3.40%) |

The full table of release 1.1 as released is in the README of commit
f1f63cb, and its run record in `runs/release_1_1.rst`.

## What is closed and what is open

Closed, and true of release 2.1:

- The documents: the specification with the ECO plan
  (`doc/specification.rst`), the interface (`doc/interface.rst`), the
  integration notes (`doc/integration.rst`), the review table
  (`doc/design_review.rst`), and the own checks and measurements
  (`doc/own_checks.rst`, `doc/measurements.rst`). The integration notes give
  the routing channel that the pins need between tiles (5.676 um, 104 M5 and
  80 M7 tracks), in place of abutment, which would short the soft decisions
  of one tile to the samples of the next.
- The bit-exact model and its vectors, with `make model-bad`, which plants
  each of the model's five faults in its test and passes only when that test
  fails, and the specification's range for the start of the Y filters (`mu`
  1 to 4 at the reset `SWITCH_COUNT`, and `SWITCH_COUNT` 6,144 to 16,384 at
  `mu` 2, run `y_start_sweep`).
- The testbench, with a test for each fault that release 2.1 mends, each
  seen failing on release 2.0's RTL (`test=tap_update` for the start from
  the reset configuration and for a change of `mu` under traffic, and
  `test=core_reset` for the commands and `STATUS` during a long core reset),
  and the memory clock checker bound into it (`make memory-gates`, seen
  failing on a capture gate opened for writes only) and, as an extra bench,
  into the SRAM models (`tb/macro_clock_checker.sv`), which catches mutant
  26.
- The gated memory clocks, each gate hung with a leaf buffer of its own at
  the level that brings its macro nearest its data registers.
- The arithmetic of release 2.0 in the RTL, bit-exact against the model, and
  the kit's full- and half-adder cells in synthesis for the units whose
  placed timing allows them (specification, Sizing), and the outline frozen
  at 119.88 x 239.76 um from 46% of the synthesized area with scan and the
  SRAMs (review cases R31 to R40 in `doc/design_review.rst`). The die area
  goal is met at 28,742.4 um2 for both revisions, against at most 35,000.
- The constraints of both modes and of the ECO revision, and the flow from
  RTL to GDS. The routed stages read the project's constraints after each
  extraction: the base's repair stage, the ECO script, the ECO's repair and
  its check. The base's repair stage and the ECO's are each timed after
  their last routing at both corners, each corner in a session of its own,
  and any setup, hold, slew or capacitance miss stops the build
  (`flow/route_check.tcl`, `eco/eco_check.tcl`, `make route-check-bad`,
  `make eco-check-bad`). One copy of the repair stages' shared procedures
  is in `flow/reroute.tcl`.
- The bus flops within 25 ps of the mean clock arrival in both revisions:
  every bus leaf buffer of a band hangs on the one tree net above most of
  the band's flops (`flow/cts_post.tcl`).
- The ECO script, its repair stage and its check, with the ECO's own stop at
  4% of the base it reads, and the `eco_disturbance` goal in the project's
  own ECO limits (`signoff/ashburton_mimo_eco.limits.toml`), which holds the
  revision to 4% of the routed base it is measured against (2,688 of
  67,203 in run `release_2_1`).
- The hand-off views with the clock-cell and pin comparisons, with each
  corner's constraints on the routed parasitics and each corner's Liberty
  written in a session of its own.
- The area tables by unit and kind (`make area-synthesis`, `make area`).
- Release 2.1 itself (run `release_2_1`): one `make signoff` from a clean
  checkout with `build/` empty gave `SIGNOFF PASS` for both revisions with
  `--record`, every own check passed (the scan shift through 32 chains
  and 7,574 registers, four-state, the memory clock checker, wide nets,
  the measurements of both revisions, the DD loop, and each bad case
  failing), `make views` built the views of both revisions with the clock
  cells and pins compared, and `make release` gave `SIGNOFF PASS` for both
  with `--release`. `tb/pending` is empty.

Open:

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
  margin: its worst setup path (+22.7 ps, inside the phase estimator from
  `gen_argument[0].a_stage[13]` to `quarter[1]`) reads +34.8 ps on the base
  (`runs/release_2_1.rst`). Routing only the changed nets might keep it, but
  the router does not keep the other wires here (`flow/reroute.tcl`).

## Use

The project needs the installed tools where they lie: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with the asap7 platform in
`$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` is a sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test with its planted faults, vectors, lock, design, bench, coverage and mutants, the four-state and memory clock checks with their bad inputs and the DD loop measurement, side by side with synthesis, floorplan and global placement with their checks (the floorplan check with its bad database) and `signoff run --early` |
| `make signoff` | every result from a clean checkout: the base and the ECO revision to GDS, then `signoff run --record` on each, one after the other, the scan shift, four-state, fanout and measurement checks with their bad cases, and the hand-off views of both revisions (3 hours 52 minutes in run `release_2_1`, from an empty build) |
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
detailed routing on 10 threads, and 17 minutes (1,026 s) at commit d975e08
beside the synthesis and placement of a layout run on 10 threads.
The flow stages of the OpenROAD
flow scripts run one at a time, whatever `-j` make is given, because they do
not name each other as prerequisites.
