Run release_1_0: both revisions built at one commit
==================================================

Run ``release_1_0`` built the base and the ECO revision with one ``make
signoff`` at commit 6312605, from a clone of the repository with ``build/``
empty, on 10 threads for the flow. No commit was pulled into the clone while
the flow, the own checks and the views ran. The RTL is the frozen RTL of
commit 11c9a50.

What the run was for
--------------------

Run ``release`` had built both revisions, but with three commits pulled in
during the run, and its ECO revision missed hold at 4 endpoints and slew at
4 pins; the repair stage of the routed revision (``eco/eco_repair.tcl``) had
no result. Commit 6312605 changed, against the build of ``release``:

- the repair stage of the routed ECO revision keeps 10% of slew and
  capacitance margin instead of 5%;
- ``make signoff`` builds both revisions to GDS first and then runs the two
  sign-offs side by side, and it passed ``--release`` together with
  ``--record`` (below);
- ``signoff/pending`` was empty.

A trial of the repair stage on ``release``'s routed revision, stopped before
its routing (outside make, on 4 threads), showed why ``release``'s repair
had left 4 slew misses: all four pins are on one net, ``u_derotator/_1590_``,
from the last register of scan chain 19 to two gates beside it and to the
``scan_out[19]`` port buffer 104 um north. No moved cell is on it; the
revision's new routing gave it 22 fF of wire. After ``repair_design`` split
it, the timing still read the whole net's extracted wire on the register's
side, because the new pieces have no parasitics, so the figures after the
repair overstate what is left. With 10% margin the repair resized one cell
and added one buffer on that net, and read no slew miss after it.

How make signoff went
---------------------

The base's databases are the same files as in run ``release``: the SHA-1 of
``1_synth.odb``, ``3_place.odb`` and ``6_final.odb`` and of the ECO script's
routed ``5_eco_route.odb`` match those of ``release``'s build, so the flow
repeats exactly at 10 threads.

- Base: synthesis 7 minutes, floorplan 2, placement 11, clock tree 6, global
  routing 9, detailed routing 54 (48 minutes in the router, 34.1 GB peak;
  19,807, 2,643, 1,741, 50, 6, 2, 2 and 0 violations), repair stage 3 (nothing
  to repair), final report 5.
- ECO script (``eco/eco.tcl``): 57 minutes, the same figures as in
  ``release`` (3,503 bus cells moved, 2 hold buffers, 3.47%; routing 20,547
  violations to none in eight iterations).
- ECO repair stage: 50 minutes, 41 of them in the router (36.7 GB peak).
- Final report and GDS of the ECO revision: 6 minutes.

The two sign-off runs then stopped at once with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``:
``signoff`` refuses ``--release`` together with ``--record``. ``make signoff``
went on with the own checks and the views, which all passed (below), and
ended with its sign-off step failed. The recording runs were then started by
hand in the same build at the same commit, ``make -j2 signoff-run
eco-signoff-run SIGNOFF_BARS= SIGNOFF_CORES=7``, beside the last own checks:
the kernel stopped the base's run for want of memory (each run's own process
held 10 GB, and Verilator was compiling the scan-shift bench), and the base's
run was started again alone, ``make signoff-run``, at commit 8bbbeda, which
changes only the Makefile (the release bars go to ``make release``). So the
flow, the own checks, the views and the ECO revision's sign-off are of one
commit, 6312605, and the base's sign-off is of the same databases at
8bbbeda; but ``make signoff`` itself did not end in the two sign-offs.

Base
----

From ``5_4_route_repair.txt``::

    before: 0 slew, 0 capacitance and 0 fanout misses; setup 32.9 ps at slow, hold 1.7 ps at fast, 13.1 ps at slow
    repair: 0 cells added, 0 resized, 0 kept cells moved; 0 nets changed
    1630 buffers in the bus bands named after their band
    849 repeaters of the bus outside its bands named bus_repeater_*
    after: nothing was repaired, and the output is the input with the bus cells named
    run time 196 s

The base's second recording run (``make signoff-run``, 8 cores, beside the
end of the ECO revision's run and a timing trial) passed all 27 checks it
judges::

    SIGNOFF PASS ashburton_mimo: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures, recorded in ``runs/signoff.csv``, are those of run ``release``
to the last digit: setup +32.9 ps at SS, +244.6 at TT and +307.6 at FF; hold
+3.2 ps at FF, +7.9 at TT and +13.9 at SS; clock slew at most 43.35 ps at TT
(limit 60), skew 56.1 ps, port-register skew 19.3 ps; static drop 2.01%
(14.1 mV); 96.07 mW on the workload at TT, 47.30 mW of it in the SRAMs;
100,943 placed cells; 478,263 um of wire and 900,935 vias; 0 router
violations. ``lock`` is N/A in the clone, which has no copy of the lock
beside it.

``make release-run`` at commit 8bbbeda (``signoff run --release``, 12 cores,
alone, into ``build/signoff/release/ashburton_mimo``) on the same build then
gave::

    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` passing against the figures that the recording run had
written to ``runs/signoff.csv``.

The project's own checks on the base, in ``make signoff``: the scan shift
passes all 32 chains (7,791 registers) and fails its broken chain; four-state
passes and fails its RTL without the reset of ``soft_valid``; no net is over
32 loads after global routing and the synthesized netlist fails; ``make
measure`` gives utilization 45.98%, SLVT share 32.5%, 100,951 instances,
``core_clk`` skew 56.1 ps at SS and 47.5 ps at FF, and the bus flops within
8.4 ps and 19.2 ps of the mean arrival; the DD loop is 25 cycles, and
``measure-bad`` saw every measurement fail its bad input.

.. image:: release_1_0/layout.png
   :width: 400
   :alt: routed layout of the base, cells coloured by unit

ECO revision
------------

From ``5_eco_repair.txt``::

    before: 4 slew and 0 capacitance misses; setup 20.1 ps at slow, hold -13.4 ps at fast, -9.2 ps at slow
    repair: 244 cells added, 1 resized, 0 kept cells moved; 478 nets changed
    after: 0 slew and 0 capacitance misses; setup 20.1 ps at slow, hold 15.0 ps at fast, 37.2 ps at slow
    run time 2984 s

``repair_design`` resized one cell and added one buffer on the net of the
slew misses, and ``repair_timing`` added 243 hold buffers for 232 endpoints.
Global routing of the whole revision again had no overflow, and detailed
routing went from 20,286 violations to none in eight iterations (2,882,
1,898, 48, 5, 5, 0).

The revision's sign-off run (``signoff run --record``, 7 cores)::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.011895 ns (at least 0), u_capture_control/trace_data[24]$_DFF_P_/QN to u_capture_control/u_trace/u_macro/wd_in[24]; 1 of 15891 endpoints miss, by 0.01189 ns in all
            fail hold/shift/FF: -0.011895 ns (at least 0), u_capture_control/trace_data[24]$_DFF_P_/QN to u_capture_control/u_trace/u_macro/wd_in[24]; 1 of 15814 endpoints miss, by 0.01189 ns in all
    SIGNOFF FAIL ashburton_mimo_eco (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passes: goals (the disturbance is 3,750 cells: 246 added,
1 resized, 3,503 moved, 3.71% against 4%), equiv, rtl, clocks (clock slew
46.0 ps at TT), lvs, drc (0), routing (0 router violations), ir (2.01%) and
the function checks. Setup is +20.7 ps at SS, hold +37.4 ps at SS and
+9.3 ps at TT, the worst slew is within 320 ps, power 96.21 mW and wire
480,762 um. ``make measure-eco``: ``core_clk`` skew 64.1 ps at SS and 50.8
ps at FF, bus flops within 8.4 ps and 17.8 ps of the mean arrival, 101,197
instances, SLVT share 32.4%, all passing. ``make views`` built the views of
both revisions; the clock cells of the two are the same 1,501 cells with the
same master, place and orientation, and the 512 through-bus pins stand
39.984 um west on their edge and layer with the other 192 pins in place.

The slew misses are gone. The hold miss is on a path that the repair stage
did not touch. The trace memory's clock arrives 58 ps after the gated clock
of its data registers (208.3 against 149.6 ps at FF), so a write-data path
into it needs about 115 ps of delay, and the base meets the closest of them
by 7.0 ps. On the script's routing, the wire from ``place14334`` to
``_1638_``, the path's last long wire, carried 20.8 fF and added about 40 ps,
and the repair stage read the path at +25.1 ps, over its 15 ps margin (a
trial of the stage on ``release``'s routed revision, stopped before its
routing, read it). Routing the whole revision again took that wire to 13.5
fF and the path to -11.9 ps. The path that ``release`` missed,
``trace_data[39]``, got a hold buffer and passes. So each routing of the
whole design moves the write-data paths of the trace memory by tens of
picoseconds, and a repair before the last routing cannot hold them.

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

==========  ======  =============================================  =============================================
Slack (ps)  Stages  Startpoint                                     Endpoint
==========  ======  =============================================  =============================================
+20.7       22      ``u_mgmt_handler/cfg_weights[13]$_SDFF_PP0_``  ``u_phase_estimator/product[0][76]$_DFF_P_``
+22.0       21      ``u_mgmt_handler/cfg_weights[14]$_SDFF_PP1_``  ``u_phase_estimator/product[1][76]$_DFF_P_``
+22.5       20      ``u_mgmt_handler/cfg_weights[18]$_SDFF_PP1_``  ``u_phase_estimator/product[0][65]$_DFF_P_``
+24.4       20      ``u_mgmt_handler/cfg_weights[18]$_SDFF_PP1_``  ``u_phase_estimator/product[1][65]$_DFF_P_``
+24.4       21      ``u_mgmt_handler/cfg_weights[1]$_SDFF_PP0_``   ``u_phase_estimator/product[0][109]$_DFF_P_``
==========  ======  =============================================  =============================================

ECO revision, hold, func, FF:

==========  ======  =========================================================================================  ========================================================================================
Slack (ps)  Stages  Startpoint                                                                                 Endpoint
==========  ======  =========================================================================================  ========================================================================================
-11.9       4       ``u_capture_control/trace_data[24]$_DFF_P_``                                               ``u_capture_control/u_trace/u_macro``
+11.3       5       ``u_capture_control/trace_data[21]$_DFF_P_``                                               ``u_capture_control/u_trace/u_macro``
+12.9       6       ``u_capture_control/post_x_data[11]$_DFF_P_``                                              ``u_capture_control/u_cap_post_x/u_macro``
+12.9       1       ``u_derotator/fir_line[4][0]$_DFF_P_``                                                     ``u_derotator/fir_line[5][8]$_DFF_P_``
+13.1       1       ``u_tap_update/gen_filter[0].u_filter/gen_tap[1].gen_part[0].accumulator[10]$_SDFF_PP0_``  ``u_tap_update/gen_filter[3].u_filter/gen_tap[1].gen_part[0].accumulator[5]$_SDFF_PP0_``
==========  ======  =========================================================================================  ========================================================================================

The setup paths of both revisions run from the management weight registers
through the phase estimator's multipliers (20 to 22 cell stages), where the
repair after the tree stops at its 10 ps aim. The base's hold paths have the
fewest stages (two scan inputs into their first registers, and trace-capture
paths); the ECO revision's worst ones are write-data paths into the trace and
capture memories, whose clocks arrive after their data registers' (above),
and one-stage register-to-register paths.

.. image:: release_1_0/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision, cells coloured by unit

The picture (``make picture-eco``) is the repaired revision. The bus cells
stand in the columns 40 um west of the base's bands, which are outlined in
black and keep only the bus flops' leaf buffers.

How far routing again moves the memory paths
--------------------------------------------

A timing of all 568 timed input pins of the eight SRAMs at FF, outside make
on 2 threads a session, on the script's routed revision with its extraction
(``5_eco_route.odb``) and on the final revision with the sign-off's FF
parasitics, compared pin by pin: the hold slack changed by 1.4 ps in the
median and by at most 8.0 ps for nine pins in ten (the pins whose paths got
a hold buffer counted too). The largest drops were ``wd_in[24]`` of the trace memory by 37.0 ps
and ``wd_in[46]`` by 17.5 ps; every other pin lost less than 13 ps. Pins
under 15 ps of slack fell from 42 to 6, and under 0 from 2 to 1. Two pins lost more than the 15 ps margin, and one of
them went below zero: the outlier, a wire that the script's routing had taken
round a detour.

What is next
------------

The hold of the trace memory's write data must not depend on which routing
the design gets. The repair stage can time its own routing again and repeat
its extraction, repair and routing until a round changes nothing; each round
costs a whole detailed routing (41 minutes on 10 threads). A second round,
tried on the final revision outside make and stopped before its routing
(3 threads), read the same figures as sign-off (hold -11.9 ps at FF, +37.4
ps at SS, setup +20.7 ps) and added 59 cells: 57 hold buffers for the 55
endpoints under its 15 ps margin, and 2 buffers on one net within 10% of the
slew limit. That brings the disturbance to 3,809 cells (3.77%). The other way, a larger hold
margin on the memories' data pins alone, would take in 489 of the 568 pins
at 40 ps, more than the 288 cells left of the disturbance budget.
