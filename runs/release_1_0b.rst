Run release_1_0b: release 1.0 from one commit
=============================================

Run ``release_1_0b`` built the base and the ECO revision with one ``make
signoff`` at commit 41e0363, from a clone of the repository with ``build/``
empty, on 10 threads for the flow. No commit was pulled into the clone while
it ran. The RTL is the frozen RTL of commit 11c9a50.

What the run was for
--------------------

Run ``release_1_0`` signed off the base, but its ECO revision missed hold at
one endpoint: the trace memory's ``wd_in[24]``, by 11.9 ps at FF. Its repair
stage had read that path at +25.1 ps on the script's routing and left it
alone, and its own routing of the whole design took 37 ps off it. The trace
memory's clock arrives 58 ps after its data registers', so its write-data
paths carry the longest hold delay, and routing again moved them most: run
``release`` missed ``wd_in[39]`` of the same memory, and in ``release_1_0``
three of its inputs lost 12.5 to 37 ps where no other memory input lost more
than 13 ps.

Commit 41e0363 changed only the repair stage of the routed ECO revision
(``eco/eco_repair.tcl``): the trace memory's inputs keep 40 ps of hold
margin instead of 15, through a hold uncertainty on the memory's clock pin
in the stage's own session, taken off before the constraints are written.
The stage finds the clock's own hold uncertainty from the timing (8.0 ps)
and stops unless the worst path into the memory then reads 25 ps less. A
trial on ``release_1_0``'s routed revision, stopped before the routing
(outside make, 4 threads), added 292 cells against 244 and read the memory's
worst input at +41.0 ps. ``signoff/pending`` was emptied.

How make signoff went
---------------------

The flow repeated ``release_1_0``: the logs of global routing and of the
base's final report are the same line for line apart from run times, the
base's detailed routing and the ECO script's had the same violations in
every iteration, the ECO script and the repair stage read the same figures
as the trial, and the base's netlist ``6_final.v`` is the same file, as are
``1_synth.odb``, ``3_place.odb`` and ``4_cts.odb``. The databases from
global routing on differ from ``release_1_0``'s by a few hundred bytes,
which the logs do not show.

- Base: 1 hour 44 minutes to GDS; detailed routing 52 minutes on 10 threads
  (33.6 GB peak; 19,807, 2,643, 1,741, 50, 6, 2, 2 and 0 violations).
- ECO script (``eco/eco.tcl``): 67 minutes, the same figures as before
  (3,503 bus cells moved, 2 hold buffers, 3.47%).
- ECO repair stage: 67 minutes, 53 of them in the router (36.8 GB peak).
- Final report and GDS of the ECO revision: 8 minutes.

The two recording sign-offs then ran side by side on 7 cores each. The
base's passed (below). The kernel stopped the ECO revision's for want of
memory after its lvs step, about eight minutes in: each run's own process
held about 10 GB, and each starts several timing sessions at once. ``make
signoff`` went on with the own checks and the views, which passed, and ended
failed, since one sign-off had not run to its end. The ECO revision's
recording run was then run again alone, ``make eco-signoff-run
SIGNOFF_CORES=12``, in the same clone at the same commit on the same build,
once ``make signoff`` had ended. Commit 83f7caf, after the run, makes
``make signoff`` and ``make release`` run the two sign-offs one after the
other.

Base
----

The base's recording run in ``make signoff`` (``signoff run --record``, 7
cores)::

    SIGNOFF PASS ashburton_mimo: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are those of ``release_1_0`` to the last digit, so
``runs/signoff.csv`` kept its base rows: setup +32.9 ps at SS, hold +3.2 ps
at FF, clock slew 43.35 ps at TT, static drop 2.01%, 96.07 mW, 478,263 um of
wire, 0 router violations.

``make release-run`` (``signoff run --release``, 7 cores, beside the end of
the ECO revision's recording run) on the same build then gave::

    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` passing all 17 figures against ``runs/signoff.csv``.

The project's own checks on the base, in ``make signoff``, all passed: the
scan shift (32 chains, 7,791 registers) and its broken chain failing;
four-state and its bad RTL failing; no net over 32 loads after global routing
and the synthesized netlist failing; ``make measure`` (utilization 45.98%,
SLVT share 32.5%, 100,951 instances, ``core_clk`` skew 56.1 ps at SS and 47.5
ps at FF, bus flops within 8.4 and 19.2 ps of the mean arrival), with
``measure-bad`` seeing every measurement fail its bad input; the DD loop, 25
cycles.

.. image:: release_1_0b/layout.png
   :width: 400
   :alt: routed layout of the base, cells coloured by unit

ECO revision
------------

From ``5_eco_repair.txt``::

    before: 4 slew and 0 capacitance misses; setup 20.1 ps at slow, hold -13.4 ps at fast, -9.2 ps at slow
    trace memory: hold -13.4 ps at fast; the clock's hold uncertainty reads 8.0 ps, and the pin gets 33.0
    repair: 292 cells added, 1 resized, 0 kept cells moved; 572 nets changed
    after: 0 slew and 0 capacitance misses; setup 20.1 ps at slow, hold 15.0 ps at fast, 37.2 ps at slow
    trace memory after: hold 16.0 ps at fast with the extra margin
    run time 3908 s

The trace memory's worst input reads +16.0 ps with the 25 ps of extra
margin, so +41.0 ps without it. Global routing of the whole revision again
had no overflow, and detailed routing went from 20,537 violations to none in
five iterations (2,832, 1,858, 42, 0).

The revision's recording run, made again alone (``make eco-signoff-run
SIGNOFF_CORES=12``, ``signoff run --record``)::

    SIGNOFF PASS ashburton_mimo_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every check passed: frozen (the 3,503 moved bus cells under ``except``, every
other cell, the SRAMs included, in place), goals (the disturbance is 3,798
cells: 294 added, 1 resized, 3,503 moved, 3.76% against at most 4,041),
equiv, rtl, electrical, slack, clocks, lvs, drc, routing, ir and the
function checks. Setup is +20.6 ps at SS; hold +12.2 ps at FF, +21.3 at TT
and +36.4 at SS; clock slew at most 44.24 ps at TT; static drop 2.01%
(14.1 mV); 96.20 mW on the workload at TT; 480,758 um of wire. The worst
hold path into the trace memory is no longer among the five worst at FF.

``make eco-release-run`` (``signoff run --release``, 12 cores, alone) on the
same build then gave::

    SIGNOFF PASS ashburton_mimo_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``record`` passing all 18 figures against ``runs/signoff.csv``.

The own checks on the revision in ``make signoff``: ``make measure-eco``
gives ``core_clk`` skew 64.8 ps at SS and 51.3 ps at FF, the bus flops within
8.7 ps and 17.5 ps of the mean arrival, 101,245 instances and an SLVT share
of 32.4%, all passing. ``make views`` built the views of both revisions: the
clock cells of the two are the same 1,501 cells with the same master, place
and orientation, and the 512 through-bus pins stand 39.984 um west on their
edge and layer with the other 192 pins in place.

Five worst setup paths at SS and hold paths at FF in ``func``, from the
sign-off runs' timing reports (``scripts/worst_paths.py``):

Base, setup, func, SS:

==========  ======  =============================================  =============================================
Slack (ps)  Stages  Startpoint                                     Endpoint
==========  ======  =============================================  =============================================
+32.9       22      ``u_mgmt_handler/cfg_weights[12]$_SDFF_PP1_``  ``u_phase_estimator/product[1][21]$_DFF_P_``
+33.7       22      ``u_mgmt_handler/cfg_weights[7]$_SDFF_PP0_``   ``u_phase_estimator/product[1][98]$_DFF_P_``
+34.4       21      ``u_mgmt_handler/cfg_weights[14]$_SDFF_PP1_``  ``u_phase_estimator/product[1][76]$_DFF_P_``
+34.6       22      ``u_mgmt_handler/cfg_weights[13]$_SDFF_PP0_``  ``u_phase_estimator/product[0][76]$_DFF_P_``
+34.8       21      ``u_mgmt_handler/cfg_weights[1]$_SDFF_PP0_``   ``u_phase_estimator/product[0][109]$_DFF_P_``
==========  ======  =============================================  =============================================

Base, hold, func, FF:

==========  ======  ============================================  ===========================================================
Slack (ps)  Stages  Startpoint                                    Endpoint
==========  ======  ============================================  ===========================================================
+3.2        2       ``scan_in[26]``                               ``u_tap_update/gen_filter[0].u_filter/tap_code[1]$_DFF_P_``
+3.9        2       ``scan_in[27]``                               ``u_tap_update/gen_filter[0].u_filter/tap_code[8]$_DFF_P_``
+6.2        2       ``u_tap_update/error_phase[11]$_DFF_P_``      ``u_capture_control/trace_data[11]$_DFF_P_``
+6.9        2       ``u_tap_update/error_phase[3]$_DFF_P_``       ``u_capture_control/trace_data[0]$_DFF_P_``
+7.0        5       ``u_capture_control/trace_data[47]$_DFF_P_``  ``u_capture_control/u_trace/u_macro``
==========  ======  ============================================  ===========================================================

ECO revision, setup, func, SS:

==========  ======  =========================================================  ========================================================
Slack (ps)  Stages  Startpoint                                                 Endpoint
==========  ======  =========================================================  ========================================================
+20.6       22      ``u_mgmt_handler/cfg_weights[13]$_SDFF_PP0_``              ``u_phase_estimator/product[0][76]$_DFF_P_``
+23.1       21      ``u_mgmt_handler/cfg_weights[1]$_SDFF_PP0_``               ``u_phase_estimator/product[0][109]$_DFF_P_``
+23.5       18      ``u_phase_estimator/gen_argument[0].b_stage[10]$_DFF_P_``  ``u_phase_estimator/gen_argument[0].quarter[0]$_DFF_P_``
+24.3       20      ``u_mgmt_handler/cfg_weights[18]$_SDFF_PP1_``              ``u_phase_estimator/product[0][65]$_DFF_P_``
+25.5       20      ``u_mgmt_handler/cfg_weights[18]$_SDFF_PP1_``              ``u_phase_estimator/product[1][65]$_DFF_P_``
==========  ======  =========================================================  ========================================================

ECO revision, hold, func, FF:

==========  ======  =========================================================================================  ========================================================================================
Slack (ps)  Stages  Startpoint                                                                                 Endpoint
==========  ======  =========================================================================================  ========================================================================================
+12.2       1       ``u_derotator/fir_line[4][0]$_DFF_P_``                                                     ``u_derotator/fir_line[5][8]$_DFF_P_``
+12.9       1       ``u_tap_update/gen_filter[0].u_filter/gen_tap[1].gen_part[0].accumulator[10]$_SDFF_PP0_``  ``u_tap_update/gen_filter[3].u_filter/gen_tap[1].gen_part[0].accumulator[5]$_SDFF_PP0_``
+13.5       2       ``u_derotator/fir_line[5][25]$_DFF_P_``                                                    ``u_derotator/fir_line[6][25]$_DFF_P_``
+13.7       4       ``u_capture_control/trace_data[37]$_DFF_P_``                                               ``u_derotator/gen_error[0].gen_slot[1].gen_part[0].pair_stage[23]$_DFF_P_``
+14.1       1       ``u_bus_pipeline/bus_out[253]$_DFF_P_``                                                    ``u_bus_pipeline/bus_out[254]$_DFF_P_``
==========  ======  =========================================================================================  ========================================================================================

The setup paths of both revisions run from the management weight registers
through the phase estimator's multipliers (18 to 22 cell stages), where the
repair after the tree stops at its 10 ps aim. The base's worst hold paths
have the fewest stages (two scan inputs into their first registers, and
trace-capture paths); the ECO revision's are one- and two-stage
register-to-register paths beside each other, which the repair stages meet
with their 15 ps margin and the last routing moved by a few picoseconds.

.. image:: release_1_0b/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision, cells coloured by unit

The picture (``make picture-eco``) is the repaired revision. The bus cells
stand in the columns 40 um west of the base's bands, which are outlined in
black and keep only the bus flops' leaf buffers.
