Testbench and mutants
=====================

The sign-off command's ``bench``, ``coverage`` and ``mutants`` checks on the
RTL at ``TAPS`` = 2, run as ``signoff run signoff/ashburton_mimo.toml --only
lock,design,bench,coverage,mutants`` on the tree of the commit that added the
rotation, frame-marker and reset-crossing tests (the RTL with the start of
the Y filters).

Bench
-----

All eleven runs pass (15 items of 15). The runs take about 5 s of simulation
together, 2.2 s of it in ``test=reset_crossing``. The workload run prints
``FIGURE symbols_per_cycle 2.0`` over its steady window.

=========================  ============================================================
Run                        Main checks
=========================  ============================================================
``test=workload``          DD tracking, bit for bit against the model, decisions
``test=acquire``           CMA acquisition, switch to DD, mode and pair count
``test=gaps``              gaps of 1 to 40 cycles (R1)
``test=phases``            fixed phases (R2), and the ``axis`` case
``test=core_reset``        core reset in mid-traffic, input in the first cycle (R6)
``test=capture``           two captures, readback of the second (R9)
``test=taps``              store, readback, restore with freeze, reset with freeze
                           (R3, R11), busy bits with the core clock stopped
``test=mgmt``              registers, hop counts, latency, arm against a core reset
``test=mgmt_reset``        reset at each byte position, 7 and 9 byte sequences (R4),
                           write then reset (R5)
``test=rotation``          45 degree rotation, the two outputs on different
                           polarizations, checked against the sent symbols (R15)
``test=reset_crossing``    96 three-cycle core resets over 8 phases and 12 delays
                           during a transfer (R17), 64 tries of both resets in both
                           release orders (R18), 32 management resets alone
=========================  ============================================================

Every run whose steady decisions equal the sent symbols (workload, gaps,
core_reset, capture, taps, mgmt_reset) also checks that the k-th output pair
with ``soft_frame`` carries the sent signs of the k-th input pair with
``sample_frame`` (R16), and ``test=gaps`` drives ``sample_frame`` high in
every cycle without a valid pair.

Each new check was seen to fail on a changed copy of the RTL or of the
reference: the rotation run on the RTL before the start of the Y filters
(both outputs follow the sent X), the frame check with the reference shifted
by one symbol and with ``soft_frame`` one cycle late, and the reset sweep
with the resend after a core reset removed (47 failures), with the
management side seeing only the three-cycle reset without the hold after it
(9 of 96 points fail, so the sweep is needed), and with no defaults sent
after a management reset (32 failures). No single fault tried made the tries
with both resets fail on their own. After a core reset the return of the
core's copy of the configuration to its defaults cannot be seen at the
ports, because the configuration is sent again within about 40 core cycles.

Mutants
-------

The first draw left six survivors. Four were answered by new checks:

=========================================================  ==============================
Survivor                                                   Answered by
=========================================================  ==============================
``mgmt_handler.sv``: clear condition of ``read_busy``       ``test=taps``, core clock
                                                            stopped
``mgmt_handler.sv``: clear condition of ``command_busy``    ``test=taps``, core clock
                                                            stopped
``mgmt_handler.sv``: request hold after a core reset        ``test=mgmt``, arm against a
                                                            short core reset
``quadrant_fold.sv``: zero real part of the window sum      ``test=phases``, ``axis`` case
=========================================================  ==============================

After them 28 of 30 mutants over all modules and 20 of 20 in control logic
are caught. The two that survive cannot be seen by any test that keeps to the
specification.

The first removes the reset of the fan-out valid and frame registers in
``sample_input``. They then follow the reset pin register one cycle late, so
they differ only in the first cycle of a reset, when every consumer is held in
reset too. A reset lasts at least three cycles, so no output, status bit or
memory read can tell the two apart.

The second clocks ``u_trace`` on the falling edge. Its address, enable and
data come from rising-edge registers, so writes land in the same words in the
same order, and read data is taken one cycle after the read edge. In
zero-delay simulation nothing differs at any output. The half-cycle path that
it would create is a matter for static timing.

Coverage
--------

The same run: 99.8% of lines (662 of 663) and 97.7% of branches (259 of
265), against 90% for each. Not reached: the saturating arms of the FIR
output, of the derotator's two limits and of the accumulators, the branch of
the packet receiver that holds its byte count in a sequence of ten bytes or
more, and the saturating negation of -32768 in the orthogonal start of the Y
filters, which the model's own test reaches and the bench does not. The
stimulus stays within the input range of a QPSK signal at amplitude 16, so
no sum saturates.

Release 1.1: the gated memory clocks
------------------------------------

The same checks on the RTL of commit 149d5b4, which gates each memory clock
in its wrapper (specification, Memory clocks), run as ``signoff run
signoff/ashburton_mimo.toml --only lock,design,bench,coverage,mutants`` on 5
threads. The bench is the locked one and is unchanged.

=============  ===================================================  ==============================
Check          Result                                               Release 1.0
=============  ===================================================  ==============================
bench          11 of 11 runs pass, ``symbols_per_cycle`` 2.0        11 of 11, 2.0
coverage       99.8% of lines (662 of 663), 97.7% of branches       the same
               (259 of 265), the same points not reached
mutants, all   28 of 30 caught, 1 proved equivalent, 3 set aside    28 of 30
mutants,       20 of 20 caught, 1 proved equivalent                 20 of 20
control
=============  ===================================================  ==============================

The draw now takes in the new enables: mutants 20, 21 and 22 (the trace
memory's gated clock inverted at the macro, a gate's clock input stuck at 1,
a capture memory's ``ce_in`` stuck at 0) are caught by ``test=capture``, and
mutant 3 (``post_take`` stuck at 1 in the post-capture memories' enable) is
set aside by the command's rule for a memory's idle pins. Two survive. The
first is the fan-out valid register without its reset, which survived in
release 1.0 too (above). The second holds the history memory's ``ren_in`` pin
at 1. The read clock of that memory is gated by the same enable, so the macro
sees no edge in a cycle without a read and ``ren_in`` is never sampled there:
the mutant changes neither an output nor a clock edge, and no test can tell it
apart. The memory clock checker (``make memory-gates``) would see a request
without an edge at the macro's pins, but the command's mutant runs read a
flattened netlist in which its binds into the wrappers find nothing, so it
does not take part. These two are listed, not answered.

``make memory-gates`` passes all 11 runs with the checker bound into the
wrappers. ``make memory-gates-bad`` fails ``test=capture`` at the first read
of ``u_cap_pre_x`` with the gate enabled by ``we`` alone, and the same script
with the trace memory's gate enabled by a constant 1 failed ``test=workload``
at 1 ns with "the macro was clocked with no read or write" (run by hand with
``--replace``, not a make target). ``make four-state`` and ``make dd-loop``
(25 cycles) pass as before.

Release 2.0: the area recovery
-------------------------------

The same checks on the RTL of commit e49f32e, which reduces the carry-save
trees by columns, trims the sums, weights the phase estimator's X + Y sum
once and holds the second bus stage as the complement (specification,
Sizing), run as ``signoff run signoff/ashburton_mimo.toml --only
lock,design,bench,coverage,mutants`` on 4 threads. The bench, its vectors and
the model are unchanged.

=============  ===================================================  ==============================
Check          Result                                               Release 1.1
=============  ===================================================  ==============================
bench          11 of 11 runs pass (15 of 15 items)                  11 of 11
coverage       99.8% of lines (658 of 659), 97.7% of branches       99.8%, 97.7%
               (255 of 261)
mutants, all   28 of 30 caught, 3 set aside                         28 of 30
mutants,       20 of 20 caught, 1 proved equivalent                 20 of 20
control
=============  ===================================================  ==============================

The two survivors are those of release 1.1: the fan-out valid register
without its reset (mutant 13) and the history memory's ``ren_in`` held at 1
(mutant 26). ``make memory-gates`` passes all 11 runs and
``memory-gates-bad`` fails ``test=capture`` as before, ``make four-state``
passes and ``four-state-bad`` fails, and ``make dd-loop`` reads 25 cycles on
all four perturbed pairs.

The new trees were also compared with the old ones by Yosys, outside the
repository's checks. The phase estimator was proved equal as a whole module
(``equiv_induct``, 2,661 of 2,661 points), and the Booth multiple selection
and the trees of the tap filter, the derotator, the CMA error and the phase
estimator's products were proved equal to the old rows and trees on their
kept bits (SAT and ABC). The FIR's 41-row tree and the whole FIR, tap
filter, CMA error and derotator modules did not finish in 20 to 50 minutes,
so the trimmed FIR and CMA widths rest on their range derivations and the
bench. The sign-off's equivalence of RTL and netlist follows on the layout.

Release 2.0: an extra bench for mutant 26
-----------------------------------------

Mutant 26 holds the ``ren_in`` pin of the west history memory at 1. The
memory clock checker of ``make memory-gates`` sees it: the macro's pin asks
for a read in a cycle in which its read clock has no edge. But the checker is
bound into the memory wrappers, and the mutant runs read a flattened netlist
that has no wrappers, only the SRAM models. ``tb/macro_clock_checker.sv``
binds the same checker into the four SRAM models, with the bench's core clock
and test mode by their full names, and both sign-off configurations run it as
an extra bench: the locked bench's ``test=workload`` with both checker files.
The bench, its vectors, the model and the RTL are unchanged.

The RTL with the mutant written in by hand (``ren_in`` tied to 1 in
``rtl/sram_hist.sv``) and only the new binds failed ``test=workload`` at
1000 ns with "the macro was read or written with its clock gate closed" at
``u_tap_update.u_hist_x.u_macro``; the unchanged RTL passed ``test=workload``
and ``test=acquire`` with both checker files (Verilator, run by hand).

``signoff run signoff/ashburton_mimo.toml --only
design,bench,coverage,mutants -j 4`` on the tree of commit 58f3e6d (its own
``--out``, 16 minutes):

=============  ===================================================  ==============================
Check          Result                                               Before
=============  ===================================================  ==============================
bench          11 of 11 runs pass (15 of 15 items)                  11 of 11
coverage       99.8% of lines (658 of 659), 97.7% of branches       99.8%, 97.7%
               (255 of 261), the same by the design's own bench
mutants, all   29 of 30 caught, 2 set aside; the design's own       28 of 30
               bench alone catches 27 of them (90.0%)
mutants,       20 of 20 caught, 1 proved equivalent                 20 of 20
control
=============  ===================================================  ==============================

Mutant 26 is caught by the extra bench's ``test=workload``, and so is
mutant 4 of this draw (``post_take`` stuck at 1 in the post-capture memories'
enable), which the design's own bench leaves to the rule for a memory's idle
pins: the checker finds a memory that the workload leaves idle clocked. Only
these two are caught by the extra bench alone. The sign-off
counts an extra bench for coverage and mutants but not at a release, so a
``--release`` run reads the design's own bench alone. Mutant 13, the
fan-out valid register without its reset, still survives, for the reason
given under Mutants above, and is listed.

Release 2.0 repairs
-------------------

Four faults of the release 2.0 RTL are mended, and the RTL is frozen again at
the commit that records this section:

* The Y filters' start from the reset configuration: ``SWITCH_COUNT`` resets
  to 8,192 in place of 256 (run ``y_start_sweep``).
* An arm, a tap command or a memory request written while the management
  side sees the core in its reset is refused, not acknowledged and dropped.
* The settle count of an arm is cleared while the core is in its reset or
  hold, so ``capture_busy`` no longer stays set through a core reset.
* Each pair's gradient registers ``mu`` at edge e+23, so its shift at e+24
  takes the ``mu`` of its rounding term.

The bench gained ``test=tap_update`` (four pairs of starts from the reset
configuration, the second of each after a core reset of four cycles, and
four changes of ``mu`` under traffic whose stored slot must match one pair
boundary of the model), and ``test=core_reset`` now also runs every command
during a long core reset and ``STATUS`` through it after an arm around its
start. ``test=mgmt`` checks the refusal at the packet and a read swept across
the start of a core reset, and ``test=mgmt_reset`` checks the switch to DD at
exactly the reset ``SWITCH_COUNT``. The sign-off command allows twelve bench
runs, so the new tests share runs. Every vector was written again by the
model, which now takes ``mu`` at edge e+23 and the new reset value.

Each new check failed on the RTL of commit e49f32e with the new bench
(Verilator with the sign-off command's flags, run by hand): every command
written during the reset left with the done bit (opcode 0x82) and the
registers changed; ``STATUS`` read 0x00000002 through the reset at every arm
offset from 3 management cycles before the fall of ``core_rst_n`` to 10
after it; two of the four start cases put both outputs on one polarization
(``rotation_reset_a`` and ``_b``, 45 degrees), and the others fail only on
the reset value; the every-cycle change of ``mu`` read back a slot that no
landing of the change gives. ``make model-bad`` plants release 2.0's staging
of ``mu`` in the model and ``test_mu_taken_once_per_pair`` fails, as the four
older planted faults fail their tests.

``make ci-function SIGNOFF_CORES=3`` on the repaired tree:

=============  ===================================================  ==============================
Check          Result                                               Release 2.0
=============  ===================================================  ==============================
bench          12 of 12 runs pass (16 of 16 items), 9.2 s of        11 of 11
               simulation
coverage       99.8% of lines (662 of 663), 98.1% of branches       99.8%, 97.7%
               (257 of 262)
mutants, all   29 of 30 caught with the extra bench, 27 of 30 by    28 of 30
               the design's own bench alone, 2 set aside
mutants,       20 of 20 caught, 1 proved equivalent                 20 of 20
control
model          every test passes, and every planted fault fails     the same
               its test (``make model``, ``make model-bad``)
vectors        the committed vectors are what the model writes      the same
four-state     passes, and fails on the RTL without the reset of    the same
               ``soft_valid``
memory clocks  12 of 12 runs pass, and ``memory-gates-bad`` fails   11 of 11
DD loop        25 cycles                                            25
=============  ===================================================  ==============================

The survivor is mutant 13, the fan-out valid register without its reset,
which no test within the specification can tell apart (above). Mutants 4
(``post_take`` stuck at 1 in the post-capture memories' enable) and 26 (a
history memory's ``ren_in`` held at 1) are caught only by the extra bench's
workload run with the memory clock checker bound into the SRAM models. On the
layout of run ``release_2_1`` (``release_2_1.rst``) the sign-off's
equivalence and RTL comparison proved the final netlist of both revisions
equal to the synthesized netlist and to this RTL, the gate-level runs passed
all twelve bench tests on the synthesized and the final netlist, and the
scan shift passed through all 32 chains and 7,574 registers of the base.

The flow's synthesis of this RTL (run ``repair_2_0``, ``make synth`` and
``make area-synthesis`` on 2 threads) gives 60,664 cells with the eight
SRAMs, 8,433.4 um2 of standard cells and 8,985.5 um2 with the registers at
the size of their scan twins (7,574 registers, the three more being the
staged ``mu``). With the SRAMs at 46% that needs 27,940 um2 of core, and the
frozen core of 117.72 x 237.60 um holds 27,970.3 um2, so the specification's
rule (Sizing) keeps the outline.
