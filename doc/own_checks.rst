Own checks
==========

Four short checks that the sign-off command does not make: a scan shift
through every chain of the final netlist, a four-state simulation of the
RTL after reset, every testbench run with the memory clock checker bound into
the memory wrappers, and a count of the nets over the fanout limit after global
routing. They are make targets of ``scripts/checks.mk``, and each has a
``-bad`` target that uses a broken input and passes only when the check fails
on it. The table also lists the timing check of the routed base, which is a
stage of the flow, like the ECO revision's (below).

=====================  ==================================================================
Target                 What it does
=====================  ==================================================================
``scan-shift``         shift through the 32 chains of ``SCAN_NETLIST`` (default
                       ``build/flow/results/asap7/ashburton_mimo/base/6_final.v``)
``scan-shift-bad``     the same on a copy of ``SCAN_NETLIST`` with one chain broken
``four-state``         RTL reset with four-state values in Icarus
``four-state-bad``     the same with the reset of ``soft_valid`` removed
``memory-gates``       every testbench run with ``tb/memory_clock_checker.sv`` bound in
``memory-gates-bad``   run ``capture`` with the capture memory gate opened by ``we`` alone
``wide-nets``          nets of ``5_1_grt.odb`` with more loads than the constraints'
                       ``set_max_fanout`` (``scripts/wide_nets.tcl``)
``wide-nets-bad``      the same on the synthesized netlist, before any repair
``route-repair``       the repair stage on the routed base, then its timing after the last
                       routing, one session for each corner (``flow/route_check.tcl``),
                       which stops the flow on a miss at either
``route-check-bad``    that timing check on ``5_route.odb`` against
                       ``tests/cases/constraints_too_tight.sdc``
=====================  ==================================================================

Results go to ``build/checks`` (``CHECKS_WORK``). The scripts exit 0 on a
pass, 1 on a failed check, with a ``FAIL`` line for each finding, and 2 when
they cannot run: no netlist, a cell without a model, or a compile or simulator
error. A ``-bad`` target accepts only exit 1 with the expected ``FAIL`` lines,
so a check that cannot run never counts as caught.

Scan shift
----------

``scripts/scan_shift.py`` reads the flat netlist and writes a cell library for
it into the work folder. The combinational cells are the kit's RVT models in
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, copied under their LVT and
SLVT names with the timing blocks left out. The scan flops, clock gates and
physical cells are the project's own models in ``scripts/cell_models.v``: the
kit models of these cells are UDP tables, which Verilator does not read, and
their outputs change in the active region, so a flop behind a clock buffer of
zero delay could race its neighbour. The own flops load with nonblocking
assignments. The memories are the models in ``macros``. A master without a
model stops the check.

The chains are first traced in the netlist: from ``scan_out[i]`` back through
buffers and inverters to a register's ``QN``, from its ``SI`` to the next
register, up to ``scan_in[i]``. The trace gives the length of each chain and
the inverters on it. Every scan register must lie on one of the 32 chains,
and every ``SE`` must come from ``scan_en``.

The bench then holds ``test_mode`` and ``scan_en`` at 1 and the reset pins at
1, sets every other input to 0, and pulses ``core_clk`` and ``mgmt_clk``
together at 100 ns for 800 cycles. A pseudo-random pattern goes into every
``scan_in``, and ``scan_out`` is sampled just before each edge. For each chain
the script finds the delay at which ``scan_out[i]`` repeats ``scan_in[i]``
without one wrong bit over the remaining cycles, at least 256.

The table of chains, with the traced and measured lengths, goes to the log
and to ``chains.txt`` in the work folder. A chain passes when:

* the trace reaches ``scan_in[i]`` without a break, a register used twice, or
  another driver than a register's ``QN``;
* the measured delay equals the traced length;
* the output is inverted exactly when the length plus the inverters is odd,
  since ``SDFH`` has only ``QN``;
* the length is at most 500;
* no bit is unknown after the flush.

Verilator (the default, ``SCAN_SIM=verilator``) has only two states. It runs
the bench twice from different random initial states, and the two outputs must
agree bit for bit after the flush: an output that depends on a register that
the shift did not load shows up as a difference. ``SCAN_SIM=icarus`` runs the
same bench in four states and fails on any ``x`` or ``z`` after the flush.

The check was run on the final netlists of the routed runs with Verilator,
and on two earlier databases (a placement and a clock tree) with both
simulators:

=====================================  ==========================================  ============
Database                               Chains                                      Simulators
=====================================  ==========================================  ============
an early placement, ``3_place.odb``    2 ``mgmt_clk`` chains of 200 and 201,       both pass
                                       30 ``core_clk`` chains of 250 and 251,
                                       7,909 registers, all the scan registers
an early tree, ``4_cts.odb``           2 ``mgmt_clk`` chains of 200 and 201,       both pass
                                       30 ``core_clk`` chains of 246 and 247,
                                       7,783 registers, all the scan registers
``route_final``, ``6_final.v``         32 chains of 200 to 247, 7,791 registers,   Verilator
                                       all the scan registers                      passes
``route_release``, ``6_final.v``       32 chains of 200 to 247, 7,791 registers,   Verilator
                                       all the scan registers, the management      passes
                                       chains on ``scan_in[11]`` and ``[14]``
=====================================  ==========================================  ============

Verilator compiles for about 4 minutes on 8 jobs (``SCAN_JOBS``, about 2 GB)
and runs in under a second. Icarus compiles in 20 s and runs for about 5
minutes on one core.

``tests/cases/scan_shift_bad.py`` moves the ``SI`` of one register in the
middle of a chain to the register's own ``D`` net, driven by logic. The check
reports the break in the trace, the registers cut off the chain, and the
chain's output that never repeats its input.

Limits:

* The shift is functional, with zero delays. Hold on the scan path and the
  shift clock belong to timing in the ``shift`` mode.
* Only shift is simulated. Capture with ``scan_en`` at 0 and fault coverage
  are not checked.
* Verilator has no unknown value for an undriven net. A chain cut by one is
  reported broken, not unknown, and a register whose ``SE`` is undriven can
  still shift; the trace catches it, since every ``SE`` must come from
  ``scan_en``. Icarus shows both as unknown.
* The netlist must be flat, as the flow writes it.

Four-state reset
----------------

``scripts/four_state.py`` compiles the files of ``design.json`` in their
order, the macro models, the ``ICGx1_ASAP7_75t_R`` model of
``scripts/cell_models.v`` (``clock_gate`` instantiates the cell) and
``tb/four_state_tb.sv`` with ``iverilog -g2012``. Icarus 13 reads the RTL
without warnings. ``-g2012`` is the only flag needed.

The bench runs the clocks at 0.889 ns and 3.2 ns and holds both reset pins low
for 32 core cycles (nine management cycles). ``test_mode``, ``scan_en`` and
``scan_in`` stay 0 throughout, ``fec_bus_in`` is random in every cycle, and
every other input is 0 during the reset. The bench then releases both pins and
runs 800 core cycles (222 management cycles). From the fifth cycle after the
release, samples arrive
with ``sample_valid`` high three cycles in four, a frame marker one in 16 and
random data. Five management packets follow: reads of ``ID``, ``CONTROL`` and
``STATUS``, a write of ``CONTROL`` with its reset value, and one packet that
is only forwarded. Each output is sampled at the falling edge of its clock.

The interface ends a reset at the second rising edge after the pin rises.
From that edge on, the check fails on:

* a control output that is ``x`` or ``z``: ``soft_valid``, ``soft_frame``,
  ``mgmt_out_valid``, ``mgmt_out_last`` and ``scan_out`` (tied to 0 in the
  RTL);
* ``soft_data`` or ``mgmt_out_data`` unknown while its valid is low, where the
  interface gives 0;
* ``soft_data`` or ``mgmt_out_data`` unknown in a transfer. These are counted
  apart from the control outputs. The stimulus is fully defined and reads only
  registers with reset values, and the interface clears the state behind the
  soft decisions at reset (taps, unwrap phase, pair counter). An unknown here
  can only be state that the reset leaves unknown, so it fails too;
* ``fec_bus_out`` unknown from the third core cycle on, since the bus has no
  reset and repeats a defined input two cycles later.

Unknown control outputs in the later part of the reset, once the reset has
had time to reach them, are counted for information only.

The RTL passes: 798 core and 221 management samples, 580 soft transfers and 40
management bytes, none unknown. The run takes about 70 s.

``tests/cases/four_state_bad.py`` writes a copy of ``rtl/derotator.sv``
without the reset of ``soft_valid``. ``soft_valid`` is then unknown through the
reset and at the edge that ends it, and the check fails there.

Limits:

* Icarus takes the ``else`` branch of an ``if`` whose condition is unknown. A
  missing reset behind such a condition can stay hidden. Without the reset of
  ``transmit_left`` in ``packet_port``, for example, ``mgmt_out_valid`` still
  reads 0 and the check passes.
* Both resets are released together, after a pulse much longer than the three
  cycles that the interface allows. Separate core and management resets and
  resets in the middle of traffic are left to the testbench.
* Only the control and data outputs are checked, not internal state. An
  unknown that has not reached a port within 800 cycles goes unseen.

Memory clock gates
------------------

``scripts/memory_gates.py`` builds the testbench ``ashburton_mimo_tb`` with
``tb/memory_clock_checker.sv``, the files of ``design.json``, the macro models
and the ``ICGx1_ASAP7_75t_R`` model of ``scripts/cell_models.v``, using
``verilator --binary --timing --timescale 1ns/1ps`` on 4 jobs. The checker is
bound into ``sram_hist``, ``sram_tap_store``, ``sram_capture`` and
``sram_trace`` and holds each macro's own pins to the rules of the
specification (Memory clocks). A miss is an ``$error``, which stops the
Verilator run.

The bench runs from the project's root once for each ``plusargs`` entry of
``design.json``, with ``+period_ns=0.889`` added last, as the sign-off command
runs it. The sign-off command's bench is not given the checker, because its rules
refuse a bench that reaches inside the design, and its mutant runs read a
flattened netlist in which no wrapper is left to bind to.
``--run`` gives other runs, and ``--replace`` swaps one RTL file for a copy.
A run passes when its last line, ahead of the notes that Verilator adds, is
``BENCH PASS`` and no line holds ``BENCH FAIL``, ``%Error``, ``%Fatal`` or a
failed assertion. The script prints a ``PASS`` or ``FAIL`` line for each run. A
build error gives exit 2, and so does a run that crashes without a failure line,
has not ended after 120 s or ends without a verdict.

The bench's test tasks compile into one C++ function of about 19 MB, which
takes about four minutes to compile with optimization. The model is therefore
built with ``OPT_FAST=-O0``. It then builds in about 30 s and runs the 11
runs in about 20 s, of which ``capture`` and ``reset_crossing`` take 7 s and
8 s.

=============================================  ==============  ============================================
Input                                          Runs            Result
=============================================  ==============  ============================================
the RTL                                        all 11          pass
``sram_capture``, gate enabled by ``we``       ``capture``     ``FAIL`` at 2432 ns, the first read of
                                                               ``u_cap_pre_x``
=============================================  ==============  ============================================

``tests/cases/memory_gates_bad.py`` writes a copy of ``rtl/sram_capture.sv``
whose clock gate is enabled by ``we`` instead of ``ce``. A read then reaches the
macro with its gate closed, and the checker stops the ``capture`` run at the
first read of a capture memory.

Limits:

* ``test_mode`` stays 0 in every run, so the test enable of the gates is not
  exercised.
* Verilator has two states. An enable that is unknown in four-state
  simulation is 0 or 1 here.
* A miss stops the run at the first ``$error``, so a failing run reports only
  its first miss.

Wide nets
---------

``scripts/wide_nets.tcl`` reads the limit from ``set_max_fanout`` in
``constraints/flow.sdc`` and counts the input pins and output ports on every
signal and clock net of the database. Any net over the limit fails, and a
missing limit or database stops the script. In run ``route_release`` no net of
the 101,624 after global routing was over 32 loads, and the synthesized
netlist of the same run failed with 84 such nets.


Timing after the last routing
-----------------------------

Two checks are stages of the flow rather than targets of
``scripts/checks.mk``. ``flow/route_check.tcl`` times the base after the
repair stage on the routed database, in ``make route-repair`` and every later
stage of the base, and ``eco/eco_check.tcl`` times the ECO revision after the
repair stage of the routed revision, in ``make eco``. Each corner is timed in
an OpenROAD session of its own in which only that corner's Liberty is loaded,
as the sign-off does. The SDC picks the register that the port budgets count
from when it is sourced, and with both corners loaded it picks one register
for both, where the sign-off picks one at each corner. The base's slow
session extracts the repaired database and writes the SPEF that its fast
session reads, and neither writes a database. The revision's sessions read
the SPEF that ``eco/eco_extract.tcl`` wrote in a session of its own. Each
session reads the SPEF, sources the stage's constraints
(``constraints/flow.sdc`` or ``eco/flow.sdc``) and reads the SPEF again, as
the sign-off does, so that the port budgets count from the mean clock arrival
of the routed registers. The repair stages and the ECO read their constraints
in the same way after each extraction, with both corners loaded. The shared
procedures are in ``flow/reroute.tcl``.

A session fails on a negative setup or hold slack and on any maximum slew or
capacitance violation at its corner. It stops without a verdict when an input
is missing, the constraints define no clock, a slack is unset or its counts
disagree with the whole. Both corners are timed before a miss at either fails
the check. Each session writes its summary beside the repair stage's, as
``5_4_route_repair_check_slow.txt`` and ``_fast.txt`` or
``5_eco_repair_check_slow.txt`` and ``_fast.txt``, with the worst hold path at
its corner, and the revision's check adds the worst hold path into the trace
memory. A failed check leaves no stamp, so the next make runs it again and
fails again.

``make route-check-bad`` runs the base's check on ``5_route.odb``, and ``make
eco-check-bad`` the revision's on the base's ``6_final.odb``, against
``tests/cases/constraints_too_tight.sdc``. That file holds the base's
constraints with a setup uncertainty of 125 ps on ``core_clk`` instead of 25,
a hold uncertainty of 40 ps instead of 8, and limits of 150 ps of slew and 20
fF. Each target passes only when the slow session reports misses of setup,
slew and capacitance and the fast session a miss of hold.

On the base of release 1.1 rebuilt at commit fd42bfd, the repair stage read
hold -3.6 ps at fast on its input with the constraints written after the tree,
and +1.7 ps with the constraints read after the extraction. It then added no
hold buffer and did not route the design again, which took 228 s against 56
minutes. On the routed database of release 1.1 itself, the constraints read
after the extraction give hold +5.4 ps at fast on the path from
``scan_in[25]``, where the repair stage had read -1.0 ps and the sign-off
reads +5.5 ps.

The checks were run on a later rebuild of release 1.1 at fd42bfd, whose repair
stage routed the design again (``5_route.odb``, 256,398 instances), with both
corners in one session and then one corner to a session, against ``signoff
run --only slack`` on its ``6_final.odb`` (mode ``func``). With both corners
loaded, the register picked for both was clocked 1.5 ps from the one that the
sign-off picked at slow, and hold at slow read 1.5 ps better than the
sign-off's:

======  ===========  ==========  ==========  ===========  ==========  ==========
\       Setup                                Hold
------  -----------------------------------  -----------------------------------
Corner  both loaded  one loaded  sign-off    both loaded  one loaded  sign-off
======  ===========  ==========  ==========  ===========  ==========  ==========
slow    +28.7 ps     +28.7 ps    +28.7 ps    +13.6 ps     +12.1 ps    +12.1 ps
fast    +306.8 ps    +307.0 ps   +307.0 ps   +5.4 ps      +5.5 ps     +5.5 ps
======  ===========  ==========  ==========  ===========  ==========  ==========

The worst hold paths are the sign-off's too, from ``scan_in[29]`` at slow and
``scan_in[25]`` at fast. ``route-check-bad`` and ``eco-check-bad`` reported
all four misses on that database (setup -71.3 ps, 18,653 slew and 1,620
capacitance violations at slow, hold -26.5 ps at fast). The revision's check,
run on that ``6_final.odb`` with the base's constraints, gave the same figures
and read hold +13.3 ps at fast into the trace memory. On the routed ECO revision
of run ``release_2_0`` it read setup +28.8 ps and hold +28.0 ps at slow, hold
+11.9 ps at fast and +39.0 ps at fast into the trace memory, and passed; on
that of run ``release_2_0b``, setup +23.8 ps and hold +26.3 ps at slow, hold
+12.4 ps at fast and +34.2 ps at fast into the trace memory, and passed.

The checks time the flow's constraints, in which the scan enable is free, and
not the sign-off's two modes one at a time.
