Release run of both revisions
=============================

Run ``release`` built the base and the ECO revision with one ``make signoff``
from a clone of the repository with ``build/`` empty, on 10 threads for the
flow and the sign-off command. The RTL is the frozen RTL of commit 11c9a50.

Commits
-------

The clone started at commit f99c107. While the run was in detailed routing
of the base, two commits were pulled into the clone, each before the first
stage that reads a file it changes:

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

So the results are those of a build at 86dfc46, but not of one ``make
signoff`` started at that commit. The base's sign-off was run again at that
commit on the same build (below).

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
violations to none in seven iterations (2,643, 1,741, 50, 6, 2, 2, 0).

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

BASE_RELEASE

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

ECO_PART
