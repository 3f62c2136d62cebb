Testbench and mutants
=====================

The sign-off command's ``bench`` and ``mutants`` checks on the RTL at
``TAPS`` = 2, run as ``signoff run signoff/ashburton_mimo.toml --only
bench`` and ``--only mutants`` on the tree of the commit that added the
survivor checks.

Bench
-----

All nine runs pass (13 items of 13). The nine runs take 3.9 to 4.6 s of
simulation together. The workload run prints ``FIGURE symbols_per_cycle 2.0``
over its steady window.

===================  ============================================================
Run                  Main checks
===================  ============================================================
``test=workload``    DD tracking, bit for bit against the model, decisions
``test=acquire``     CMA acquisition, switch to DD, mode and pair count
``test=gaps``        gaps of 1 to 40 cycles (R1)
``test=phases``      fixed phases (R2), and the ``axis`` case
``test=core_reset``  core reset in mid-traffic, input in the first cycle (R6)
``test=capture``     two captures, readback of the second (R9)
``test=taps``        store, readback, restore with freeze, reset with freeze
                     (R3, R11), busy bits with the core clock stopped
``test=mgmt``        registers, hop counts, latency, arm against a core reset
``test=mgmt_reset``  reset at each byte position, 7 and 9 byte sequences (R4),
                     write then reset (R5)
===================  ============================================================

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

``signoff run --only coverage`` on the same tree: 99.8% of lines (642 of
643) and 98.1% of branches (256 of 261), against 90% for each. Not reached:
the saturating arms of the FIR output, of the derotator's two limits and of
the accumulators, and the branch of the packet receiver that holds its byte
count in a sequence of ten bytes or more. The stimulus stays within the input range
of a QPSK signal at amplitude 16, so no sum saturates.
