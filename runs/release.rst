Release run of both revisions
=============================

Run ``release`` built the base and the ECO revision with one ``make signoff``
from a clone of the repository with ``build/`` empty, on 10 threads for the
flow and the sign-off command. The RTL is the frozen RTL of commit 11c9a50.

Commits
-------

The clone started at commit f99c107. Three commits were pulled into it
later, each before the first stage that reads a file it changes:

- 413478a, before the repair stage on the routed database: the repair
  stage's naming of the bus's repeaters (``flow/route_repair.tcl``), the ECO
  script, the ECO's ``[frozen]`` exceptions, and documents. Every stage that
  had run by then reads none of these files, and the content stamps of the
  stages show it.
- 86dfc46, before the ECO revision's sign-off run: ``signoff/pending``
  emptied. The base's sign-off run in ``make signoff`` had read the file
  before it, so it failed ``clocks`` on its own pending row (``nothing fails
  under the pending row ashburton_mimo:clocks:slew/*: remove the row``), with
  every clock item passing.
- 7fd2809, once ``make signoff`` had made both revisions, their sign-off
  runs and the own checks up to ``measure-bad``: the repair stage of the
  routed ECO revision (below). ``make signoff`` was stopped there, and
  ``measure-bad``, ``dd-loop`` and ``views-base``, the base's release run
  and the ECO repair stage were run at this commit.

So the results are those of a build at 86dfc46 (at 7fd2809 for the ECO
revision's repair stage), but not of one ``make signoff`` started at one
commit. The base's sign-off was run again on the same build (below).

What changed
------------

Each memory clock pin hangs on a leaf buffer of its own beside its macro,
fed from the parent of the nearest register leaf (``flow/cts_post.tcl``); in
``route_release`` the history memory's clock pin hung on a register leaf,
which read 72.25 ps of clock slew at TT against 60. The ten macro clock pins
got ``clkbuf_macro_0`` to ``_9``, and the largest clock slew at TT is now
43.35 ps, on a bus flop.

The repair stage and the ECO route the whole design globally again before
detailed routing, and share their legalization and counting
(``flow/reroute.tcl``). The repair stage names the bus's repeaters outside
its bands ``bus_repeater_*``, and the ECO moves them with the bus
(``eco_release.rst`` gives the trials that led to both).

Base
----

Stage times on 10 threads: synthesis 6 minutes, floorplan 2, placement 11,
clock tree 6, global routing 9 (with repair), detailed routing 49 (34.4 GB
peak), repair stage 4, final report 5. Detailed routing went from 19,807
violations to none in eight iterations (2,643, 1,741, 50, 6, 2, 2, 0).

From ``5_4_route_repair.txt``::

    before: 0 slew, 0 capacitance and 0 fanout misses; setup 32.9 ps at slow, hold 1.7 ps at fast, 13.1 ps at slow
    repair: 0 cells added, 0 resized, 0 kept cells moved; 0 nets changed
    1630 buffers in the bus bands named after their band
    849 repeaters of the bus outside its bands named bus_repeater_*
    after: nothing was repaired, and the output is the input with the bus cells named
    run time 217 s

Nothing was repaired, so no net was routed again and the sign-off figures
before and after the stage are those of one database.

The base's sign-off run in ``make signoff`` (``signoff run --record``)::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row ashburton_mimo:clocks:slew/*: remove the row
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL ashburton_mimo (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures, recorded in ``runs/signoff.csv``: setup +32.9 ps at SS, +244.6 at
TT and +307.6 at FF; hold +3.2 ps at FF, +7.9 at TT and +13.9 at SS; clock
slew at most 43.35 ps at TT (limit 60), skew 56.1 ps, port-register skew
19.3 ps against 44.45; static drop 2.01% (14.1 mV); 96.07 mW on the workload
at TT, 47.30 mW of it in the SRAMs; 100,943 placed cells, 45.57% of the core;
478,263 um of wire and 900,935 vias; 0 router violations. ``lock`` is N/A in
the clone, which has no copy of the lock beside it.

``signoff run signoff/ashburton_mimo.toml --release`` at commit 7fd2809 on
the same build (the clone had been moved to it for the ECO revision's repair
stage, which the base does not read) gave::

    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` passing 17 of 17 against ``runs/signoff.csv``. A first such
run, beside the ECO revision's sign-off and a trial run, had lost its
``routing`` check (``openroad exited with -9`` in a rules tile, the kernel's
memory limit) with every other check passing, and was run again alone.

The project's own checks on the base's database, in ``make signoff``: the
scan shift passes all 32 chains (7,791 registers, 800 shift cycles in
Verilator on ``6_final.v``) and fails its broken chain; four-state passes and
fails its RTL without a reset; no net is over 32 loads after global routing
(0 of 101,204) and the synthesized netlist fails with 84; ``make measure``
gives utilization 45.98%, SLVT share 32.5%, 100,951 instances, ``core_clk``
skew 56.1 ps at SS and 47.5 ps at FF (the same with the ten SRAM clock pins),
and the bus flops within 8.4 ps and 19.2 ps of the mean arrival; the DD loop
is 25 cycles. ``measure-bad`` saw every measurement fail its bad input. The
base's views were built by ``make views-base``.

Five worst setup paths at SS and hold paths at FF in ``func``, from the
sign-off run's timing reports (``scripts/worst_paths.py``):

Setup, func, SS:

==========  ======  =============================================  =============================================
Slack (ps)  Stages  Startpoint                                     Endpoint
==========  ======  =============================================  =============================================
+32.9       22      ``u_mgmt_handler/cfg_weights[12]$_SDFF_PP1_``  ``u_phase_estimator/product[1][21]$_DFF_P_``
+33.7       22      ``u_mgmt_handler/cfg_weights[7]$_SDFF_PP0_``   ``u_phase_estimator/product[1][98]$_DFF_P_``
+34.4       21      ``u_mgmt_handler/cfg_weights[14]$_SDFF_PP1_``  ``u_phase_estimator/product[1][76]$_DFF_P_``
+34.6       22      ``u_mgmt_handler/cfg_weights[13]$_SDFF_PP0_``  ``u_phase_estimator/product[0][76]$_DFF_P_``
+34.8       21      ``u_mgmt_handler/cfg_weights[1]$_SDFF_PP0_``   ``u_phase_estimator/product[0][109]$_DFF_P_``
==========  ======  =============================================  =============================================

Hold, func, FF:

==========  ======  ============================================  ===========================================================
Slack (ps)  Stages  Startpoint                                    Endpoint
==========  ======  ============================================  ===========================================================
+3.2        2       ``scan_in[26]``                               ``u_tap_update/gen_filter[0].u_filter/tap_code[1]$_DFF_P_``
+3.9        2       ``scan_in[27]``                               ``u_tap_update/gen_filter[0].u_filter/tap_code[8]$_DFF_P_``
+6.2        2       ``u_tap_update/error_phase[11]$_DFF_P_``      ``u_capture_control/trace_data[11]$_DFF_P_``
+6.9        2       ``u_tap_update/error_phase[3]$_DFF_P_``       ``u_capture_control/trace_data[0]$_DFF_P_``
+7.0        5       ``u_capture_control/trace_data[47]$_DFF_P_``  ``u_capture_control/u_trace/u_macro``
==========  ======  ============================================  ===========================================================

The setup paths run from the management weight registers through the phase
estimator's multipliers (21 and 22 cell stages); the repair after the tree
aims at 10 ps of setup margin and stops there. The hold paths have the fewest
stages: two scan inputs straight into their first registers, and
register-to-register and register-to-SRAM paths of the trace capture. The
repair before routing aims at 15 ps of hold, and the routed parasitics leave
3.2 ps on the shortest of these paths.

ECO revision
------------

From ``5_eco.txt``::

    pins move 39.984 um west, cells 40.014 um
    base: samples setup 148.4 ps at slow, hold 16.2 ps at fast
    base: soft_decisions setup 145.9 ps at slow, hold 50.6 ps at fast
    base: bus_in setup 139.3 ps at slow, hold 18.3 ps at fast
    base: bus_out setup 289.3 ps at slow, hold 56.5 ps at fast
    base: design setup 32.9 ps at slow, hold -2.5 ps at fast, 6.0 ps at slow
    3503 bus cells
    disturbance: 2 cells added, 0 resized, 3503 moved, 3.47% of the base's 100951 cells and macros
    3835 nets changed
    run time 3434 s

The 3,503 bus cells are the 1,024 of ``u_bus_pipeline``, the 1,630 buffers
of the bands and the 849 repeaters outside them. The script's own timing of
the base read hold at the fast corner 5.7 ps worse than sign-off did (-2.5
against +3.2 ps), and its repair added two hold buffers. Global routing of
the whole revision had no overflow (M4 demand 69,396 units against the
base's 51,386 in ``route_release``), and detailed routing went from 20,547
violations to none in eight iterations (2,670, 1,939, 49, 9, 8, 8, 0), in 48
minutes on 10 threads at 36.5 GB peak, as fast as the base's. The first
iteration stood at 7,224 violations at 60%, where ``eco_release`` had had
39,410.

The revision's sign-off run in ``make signoff`` (``--record``)::

    PASS  frozen       6 of 6 items passed
    PASS  goals        2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 4 pins over; worst scan_out_19_buffer/A 0.3792 ns (at most 0.32), u_derotator/_7400_/B 0.3302 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
            fail hold/func/SS: -0.008001 ns (at least 0), scan_in[28] to u_tap_update/gen_filter[0].u_filter/tap_code[25]$_DFF_P_/SI; 1 of 15891 endpoints miss, by 0.008001 ns in all
            fail hold/func/FF: -0.01336 ns (at least 0), u_capture_control/trace_data[39]$_DFF_P_/QN to u_capture_control/u_trace/u_macro/wd_in[39]; 3 of 15891 endpoints miss, by 0.02626 ns in all
    SIGNOFF FAIL ashburton_mimo_eco (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

(the TT and shift-mode items of ``slack`` fail on the same endpoints). The
frozen comparison with the base passes: logic, clock tree, outline, pin
order and the placement of every cell but the bus cells. The disturbance is
3,505 cells against 4,041 allowed. Setup is +20.1 ps at SS, power 96.18 mW
and wire 480,489 um. ``make measure-eco`` on the revision: skew of
``core_clk`` 65.7 ps at SS and 52.1 ps at FF, bus flops within 7.8 ps and
16.7 ps of the mean arrival, 100,953 instances, SLVT share 32.5%, all
passing.

The misses have one cause: the script repairs before it routes every wire
again, clock nets included, on the base's parasitics. The routing moved the
hold of a few short paths by 20 ps or more (scan_in[28] from at least
+13.9 ps at SS on the base to -8.0 ps), and the two nets with slew misses grew by about 40 um
between a moved bus cell and a cell that stayed, which the base's parasitics
did not show.

.. image:: release/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision, cells coloured by unit

The picture (``make picture-eco``) is the routed revision before the repair
stage. The bus cells stand in the columns 40 um west of the base's bands,
which are outlined in black and keep only the bus flops' leaf buffers, and
the repeaters (grey, ``top level``) stand 40 um west of their base places at
about 110 um and 210 um up the die.

Repair of the routed revision
-----------------------------

A trial on a copy of the routed revision, outside make, read sign-off's own
SPEF of the revision, repaired slew and hold with a 5 ps margin (2 slew and
5 hold buffers, 13 nets), and called the detailed router with only those
nets' wires removed, in a session that had not extracted. The router still
routed every net again (29 GB at 20% of its first iteration), so the
extraction in the same session was not why the repair stage of the base met
the same, and the trial was stopped. The repair stage of the revision
(``eco/eco_repair.tcl``, commit 7fd2809) therefore extracts in a session of
its own, repairs with 15 ps of hold margin and 5% of slew and capacitance
margin, and routes the whole design again from a new global route. Its
first run on this build, from ``5_eco_route.odb`` (the script's result, set
aside under that name by hand in this build, as the new make rule now does),
read the same figures as sign-off (4 slew misses; hold -13.4 ps at FF and
-9.2 ps at SS) and added 245 cells (2 slew and 243 hold buffers, 475 nets),
which brings the disturbance to 3,750 (3.71%). After its repair its own
timing read hold at +15.0 ps at FF and +37.2 ps at SS, but still 4 slew
misses: ``repair_design`` found one net over and buffered it, and the other
pins were not repaired; why was not read.

The stage was stopped at the start of its detailed routing while the base's
release run used the machine, and resumed after it. Its detailed routing had
20,222 violations after the first iteration and 2,743 after the second, close
to the script's own route (20,547 and 2,670), and it was still routing when
the work stopped, so the repaired revision has no database, sign-off,
measurement or views yet.
