Run release_2_0: release 2.0 from one commit
============================================

This run's ECO revision missed the bus-flop measurement (below). Its cause
was found in the clock tree and fixed, and release 2.0 was built again by
run ``release_2_0b`` (``release_2_0b.rst``).

Run ``release_2_0`` built the base and the ECO revision of release 2.0 with
one ``make signoff FLOW_CORES=10`` in a clone of the repository with
``build/`` empty, and then ran ``make release`` in the same clone on the same
build. The clone started at commit 7cc6dde. While the ECO revision was being
built, and before either sign-off run started, it was brought to commit
a5f83aa, which changes only ``signoff/ashburton_mimo_eco.toml`` (the goal of
4% of this base, below) and ``tb/pending`` (the die area taken off the open
list); no file that a flow stage reads changed, so every stage of the flow is
commit 7cc6dde's and every sign-off is commit a5f83aa's. The RTL is the
frozen RTL of commit e49f32e. The run changed one file in the clone,
``runs/signoff.csv``, which ``signoff run --record`` rewrote and which is
committed with this record. After ``make release``, ``tb/pending`` was given
the row of the one listed miss, and the checks that read it were run again
(Release bars, below).

How make signoff went
---------------------

The two sign-offs ran one after the other on 12 cores, as ``make signoff``
runs them. The largest process was a detailed routing of the ECO's repair
stage (29.0 GB peak), alone but for a sign-off run of the base that was
started by hand beside the ECO script to read power, drop and slack early
(``--only placement,power,ir,slack,goals``, its own ``--out``); it gave the
same figures as the recording run.

=====================================  ============  ==================================================
Step                                   Wall time     Notes
=====================================  ============  ==================================================
synthesis to the routed base           44 min        synthesis 2 min 18 s; detailed routing 28 min 13 s
                                                     on 10 threads (25.7 GB peak); 18,691, 2,986, 2,214,
                                                     63 and 0 violations
repair on the routed base, two rounds  1 h 16 min    one buffer in each round (below)
timing check, final report and GDS     6 min         check passed at both corners
ECO script (``eco/eco.tcl``)           38 min        1,936 bus cells moved, 2.89%
ECO repair stage and its timing check  42 min        291 cells added; check passed
ECO final report and GDS               4 min
base sign-off, ``--record``            13 min        12 cores, ``SIGNOFF PASS``
ECO sign-off, ``--record``             14 min        12 cores, ``SIGNOFF PASS``
own checks                             21 min        one miss: ``measure-eco``, ``bus_arrival_slow``
views of both revisions                6 min         clock cells and pins compared
=====================================  ============  ==================================================

The whole ``make signoff`` took 4 hours 24 minutes and ended with status 1,
because ``make measure-eco`` missed one target (below); every other step
passed. ``make release`` was started in the same clone once both recording
runs had ended, beside the own checks and the views.

The flow repeated run ``dev_2_0`` figure for figure wherever both ran: 4,469
hold buffers after the tree, 650 cells moved to LVT with setup at +11.6 ps,
496,122 um of global routing, and the same two repair reports.

Synthesis and outline
---------------------

The synthesized netlist has 60,292 cells with the eight SRAMs: 8,426.0 um2 of
standard cells, 8,977.9 um2 with the registers at the size of their scan
twins, and 3,867.1 um2 of SRAM. At 46% the outline rule gives the frozen die
of 119.88 x 239.76 um (28,742.4 um2) and a core of 117.72 x 237.60 um
(27,970.3 um2); the outline stage found the frozen die equal to the rule's.

Area before and after
---------------------

Release 1.1 is run ``area_1_1`` (the rebuilt release 1.1 at commit fd42bfd);
release 2.0 is ``make area`` on the final database of this run's base. Both
tables come from ``scripts/area_table.py``. Routed area by unit:

=======================================  =================  =================  =================  =================  ======
Unit                                     Release 1.1 cells  Release 1.1 (um2)  Release 2.0 cells  Release 2.0 (um2)  Change
=======================================  =================  =================  =================  =================  ======
u_tap_update                             28,830             3,872.9            21,484             3,119.5            -19.5%
u_phase_estimator                        20,376             2,453.3            14,769             1,807.3            -26.3%
u_derotator                              15,919             2,223.0            10,404             1,669.6            -24.9%
u_fir_x                                  10,730             1,474.2            4,472              768.6              -47.9%
u_fir_y                                  10,744             1,472.9            4,451              765.0              -48.1%
u_bus_pipeline                           3,498              594.4              1,936              312.8              -47.4%
u_mgmt_handler                           2,249              355.1              2,194              354.5              -0.2%
u_capture_control                        1,850              227.6              1,961              233.6              +2.6%
u_sample_input                           222                47.0               224                47.1               +0.2%
clock tree                               1,488              254.2              1,397              242.1              -4.8%
top-level hold buffers                   3,036              221.4              2,768              201.8              -8.9%
top-level repair, port and scan buffers  951                99.6               849                72.1               -27.6%
top-level glue                           33                 5.8                33                 5.8                +0.0%
standard cells                           99,936             13,303.1           66,952             9,601.8            -27.8%
=======================================  =================  =================  =================  =================  ======

By kind, release 1.1 (run ``area_1_1``):

===================================  ===============  ===============  ===============  ============  ============  ======
Kind                                 Synthesis cells  Synthesis (um2)  With scan (um2)  Routed cells  Routed (um2)  Share
===================================  ===============  ===============  ===============  ============  ============  ======
full-adder groups, carry-save trees  14,220           2,204.4          2,204.4          14,196        2,200.6       16.5%
full-adder groups, other adders      1,470            221.6            221.6            1,470         221.6         1.7%
half adders                          5,508            687.8            687.8            5,508         687.8         5.2%
table logic                          9,036            889.0            889.0            7,783         791.3         5.9%
other logic                          41,748           4,856.8          4,856.8          41,732        4,854.3       36.5%
registers                            7,791            2,271.9          2,839.8          7,791         2,839.8       21.3%
clock gates                          17               4.5              4.5              17            4.5           0.0%
buffers and inverters of synthesis   27,347           1,939.4          1,939.4          7,881         362.1         2.7%
tie cells                            298              13.0             13.0             1,636         71.6          0.5%
clock tree buffers                                                                      1,488         254.2         1.9%
hold buffers                                                                            5,682         414.2         3.1%
repair, port and scan buffers                                                           4,752         601.3         4.5%
standard cells                       107,435          13,088.3         13,656.3         99,936        13,303.1      100.0%
SRAM macros                          8                3,867.1          3,867.1          8             3,867.1
taps                                                                                    4,979         145.2
fill and decap                                                                          151,475       19,627.3
===================================  ===============  ===============  ===============  ============  ============  ======

By kind, release 2.0 (this run):

===================================  ===============  ===============  ===============  ============  ============  ======
Kind                                 Synthesis cells  Synthesis (um2)  With scan (um2)  Routed cells  Routed (um2)  Share
===================================  ===============  ===============  ===============  ============  ============  ======
full-adder groups, carry-save trees  5,862            1,052.0          1,052.0          5,862         1,052.0       11.0%
full-adder groups, other adders      1,740            262.2            262.2            1,740         262.2         2.7%
half adders                          2,576            324.6            324.6            2,576         324.6         3.4%
table logic                          9,046            897.5            897.5            7,791         796.8         8.3%
other logic                          24,395           3,124.5          3,124.5          24,395        3,124.5       32.5%
registers                            7,571            2,207.7          2,759.6          7,571         2,759.6       28.7%
clock gates                          17               4.5              4.5              17            4.5           0.0%
buffers and inverters of synthesis   8,851            543.0            543.0            6,795         349.3         3.6%
tie cells                            226              9.9              9.9              142           6.2           0.1%
clock tree buffers                                                                      1,397         242.1         2.5%
hold buffers                                                                            4,830         359.6         3.7%
repair, port and scan buffers                                                           3,836         320.2         3.3%
standard cells                       60,284           8,426.0          8,977.9          66,952        9,601.8       100.0%
SRAM macros                          8                3,867.1          3,867.1          8             3,867.1
taps                                                                                    3,947         115.1
fill and decap                                                                          97,836        13,109.0
===================================  ===============  ===============  ===============  ============  ============  ======

The full-adder groups, half adders and other logic, where the RTL and
synthesis changes acted, fall from 7,964.3 to 4,763.3 um2 of routed area.
Table logic stays near 795 um2 (791.3 and 796.8), and the registers fall by
80.2 um2 (7,571 against 7,791, the 220 fewer being the FIR's first tree stage
taken inside the tree). The buffers
after routing fall with the cells they serve: hold buffers from 414.2 to
359.6 um2, repair, port and scan buffers from 601.3 to 320.2 um2.

Repair on the routed base
-------------------------

The first round, from ``5_4_route_repair.txt``::

    before: 0 slew, 0 capacitance and 0 fanout misses; setup 26.1 ps at slow, hold -7.7 ps at fast, -0.5 ps at slow
    repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    after: 1 slew, 0 capacitance and 0 fanout misses; setup 32.2 ps at slow, hold 3.9 ps at fast, 8.8 ps at slow
    1 misses after routing: the stage runs again on its output
    run time 2101 s

The second round, on the first's output (``5_4_route_repair_2.txt``)::

    before: 1 slew, 0 capacitance and 0 fanout misses; setup 32.2 ps at slow, hold 3.9 ps at fast, 8.8 ps at slow
    repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    after: 0 slew, 0 capacitance and 0 fanout misses; setup 32.3 ps at slow, hold 3.9 ps at fast, 8.8 ps at slow
    run time 2410 s

The timing check after the last routing, each corner in a session of its
own on a new extraction with the project's constraints read after it
(``5_4_route_repair_check.txt``)::

    fast: setup +315.3 ps, hold +3.3 ps, 0 slew and 0 capacitance violations
    worst hold at fast: +3.3 ps, from scan_in[27] to u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[20]$_DFF_P_/SI
    pass
    slow: setup +32.3 ps, hold +9.2 ps, 0 slew and 0 capacitance violations
    worst hold at slow: +9.2 ps, from scan_in[28] to u_tap_update/gen_filter[3].u_filter/gen_tap[1].gen_part[0].accumulator[7]$_SDFF_PP0_/SI
    pass

The check reads the sign-off's figures to the tenth of a picosecond (setup
+32.3 ps at SS, hold +3.3 ps at FF and +9.2 ps at SS, on the same paths).
The repair stage, which holds both corners in one session, reads hold 0.6 ps
better at fast (+3.9 ps) and 0.4 ps worse at slow (+8.8 ps). In release 1.1
the stage's last figure was -1.0 ps at fast where the sign-off read +5.5 ps,
and nothing after the stage timed the base.

Base
----

The base's recording run (``signoff run signoff/ashburton_mimo.toml -j 12
--record``, 13 minutes)::

    PASS  ir           2 of 2 items passed, 652 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60284 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9601.8 wire_length_um=3.8211e+05 power_mw=67.828 period_ns=0.889 setup_slack_ns=0.032324 hold_slack_ns=0.003347 timed_endpoints=32157 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089
    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check passed its three items: the die of 28,742 um2 against at
most 35,000, 67.828 mW against at most 80, and two symbols a cycle, with
``tb/pending`` empty. The static drop is 1.757% (12.3 mV) on ``VSS`` and
1.400% (9.8 mV) on ``VDD``, both at the west history memory, and the clock
slew at TT 40.09 ps. The equivalence, RTL comparison and gate-level checks
passed on the final netlist of the frozen RTL, and the mutants check reads
the same two survivors as ``runs/function_checks.rst`` (13 and 26).

Five worst paths of the base (``scripts/worst_paths.py`` on the sign-off's
timing reports):

Setup, func, SS
~~~~~~~~~~~~~~~

==========  ======  ============================================  =====================================================================================
Slack (ps)  Stages  Startpoint                                    Endpoint
==========  ======  ============================================  =====================================================================================
+32.3       14      ``u_sample_input/south_data[29]$_SDFF_PN0_``  ``u_fir_x/gen_slot[1].gen_part[0].u_sum/u_tree/gen_level[5].bits[43]$_DFF_P_``
+35.7       15      ``u_tap_update/error_value[0]$_DFF_P_``       ``u_tap_update/gen_filter[1].u_filter/gen_tap[1].gen_part[1].pair_stage[19]$_DFF_P_``
+36.2       14      ``u_tap_update/error_value[0]$_DFF_P_``       ``u_tap_update/gen_filter[1].u_filter/gen_tap[0].gen_part[1].pair_stage[2]$_DFF_P_``
+37.9       14      ``u_tap_update/error_value[0]$_DFF_P_``       ``u_tap_update/gen_filter[1].u_filter/gen_tap[0].gen_part[1].pair_stage[15]$_DFF_P_``
+38.4       15      ``u_tap_update/error_value[0]$_DFF_P_``       ``u_tap_update/gen_filter[1].u_filter/gen_tap[1].gen_part[1].pair_stage[6]$_DFF_P_``
==========  ======  ============================================  =====================================================================================

Hold, func, FF
~~~~~~~~~~~~~~

==========  ======  ============================================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                                    Endpoint
==========  ======  ============================================================  ==============================================================================
+3.3        2       ``scan_in[27]``                                               ``u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[20]$_DFF_P_``
+7.5        2       ``u_tap_update/st_dd_mode$_SDFF_PP0_``                        ``u_mgmt_handler/cfg_force_dd$_SDFF_PP0_``
+8.0        3       ``u_tap_update/tap_slot[3]$_DFFE_PP_``                        ``u_tap_update/u_tap_store/u_macro``
+8.6        1       ``u_tap_update/st_pairs_seen[11]$_SDFF_PP0_``                 ``u_mgmt_handler/cfg_switch_count[12]$_SDFF_PP0_``
+9.3        2       ``u_fir_x/gen_slot[0].gen_part[0].second_stage[19]$_DFF_P_``  ``u_mgmt_handler/cfg_mu[2]$_SDFF_PP0_``
==========  ======  ============================================================  ==============================================================================


Power of the base by kind (``scripts/power_table.py`` on the sign-off's
``power/instances.tsv``):

=============================  =======  =============  ==============  ============  ==========
Kind                           Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================  =======  =============  ==============  ============  ==========
macro Liberty power            8        9.86           0.04            1.03          10.94
registers                      7,571    12.40          1.64            0.02          14.06
logic                          51,513   7.38           6.95            0.25          14.59
clock tree buffers             1,390    5.09           3.92            0.00          9.01
clock gates                    17       0.01           0.01            0.00          0.02
hold buffers                   4,574    0.41           0.24            0.00          0.66
repair and port buffers        1,887    0.48           2.08            0.00          2.56
taps and fill                  101,783  0.00           0.00            0.00          0.00
macro_mw of the specification                                                        16.00
total                                   35.64          14.88           1.31          67.83
=============================  =======  =============  ==============  ============  ==========

The own checks on the base, in ``make signoff``, all passed:

- ``make scan-shift``: 32 chains, 7,571 registers traced of 7,571 scan
  registers, 800 shift cycles with Verilator; ``scan-shift-bad`` failed its
  broken chain 21, as it must.
- ``make four-state`` (798 core cycles, 221 management cycles) and
  ``four-state-bad`` failing the RTL without the reset of ``soft_valid``.
- ``make memory-gates``: the memory clock checker passed all 11 runs of the
  bench; ``memory-gates-bad`` failed ``test=capture`` on a capture gate
  opened for writes only.
- ``make wide-nets``: none of 70,712 nets over 32 loads after global routing;
  ``wide-nets-bad`` found 135 of 64,612 on the synthesized netlist.
- ``make measure``: outline 119.88 um, utilization 45.92%, SLVT share 32.9%,
  66,960 instances, ``core_clk`` skew 53.0 ps at SS and 42.9 ps at FF, bus
  flops within 17.7 and 17.4 ps of the mean arrival, 10 of 10 passing;
  ``measure-bad`` saw every measurement fail its bad input.
- ``make dd-loop``: 25 cycles, against at most 28.
- ``make route-check-bad`` and ``make eco-check-bad``: each timing check
  failed the base against constraints made too tight, as it must.

.. image:: release_2_0/layout.png
   :width: 400
   :alt: routed layout of the base of release 2.0, cells coloured by unit


ECO revision
------------

From ``5_eco.txt``, ``5_eco_repair.txt`` and ``5_eco_repair_check_*.txt``::

    eco: pins move 39.984 um west, cells 40.014 um
    eco: base: design setup 32.3 ps at slow, hold 3.9 ps at fast, 8.8 ps at slow
    eco: disturbance: 0 cells added, 0 resized, 1936 moved, 2.89% of the base's 66960 cells and macros
    eco repair: before: 0 slew and 0 capacitance misses; setup 31.4 ps at slow, hold 2.6 ps at fast, 6.8 ps at slow
    eco repair: trace memory: hold 9.9 ps at fast; the clock's hold uncertainty reads 8.0 ps, and the pin gets 33.0
    eco repair: repair: 291 cells added, 0 resized, 0 kept cells moved; 578 nets changed
    eco repair: after: 0 slew and 0 capacitance misses; setup 31.4 ps at slow, hold 15.0 ps at fast, 32.1 ps at slow
    eco check: fast: setup +278.4 ps, hold +11.9 ps, 0 slew and 0 capacitance violations
    eco check: trace memory: hold +39.0 ps at fast, into u_capture_control/u_trace/u_macro/wd_in[50]
    eco check: slow: setup +28.8 ps, hold +28.0 ps, 0 slew and 0 capacitance violations
    eco check: trace memory: hold +133.5 ps at slow, into u_capture_control/u_trace/u_macro/wd_in[50]
    eco check: pass

The script moved the 1,936 bus cells of run ``dev_2_0`` (the 512 bus flops,
the cells of the two bands and the 340 repeaters), 2.89% of the base, and its
own stop at 4% of the base was not reached. The repair of the routed revision
added 291 hold buffers, so the revision changes 2,227 cells, 3.33% of the
base's 66,960, against 2,678. In release 1.1 the ECO moved 3,498 cells and
added 280. The ECO script's routing and the repair's each took about 30
minutes of detailed routing on 10 threads (28.4 and 29.0 GB peak).

The revision's recording run (``signoff run
signoff/ashburton_mimo_eco.toml -j 12 --record``, 14 minutes)::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60284 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9631.5 wire_length_um=3.8316e+05 power_mw=67.881 period_ns=0.889 setup_slack_ns=0.028772 hold_slack_ns=0.011931 timed_endpoints=32157 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089 eco_disturbance=2227 eco_disturbance_of_base=2227
    SIGNOFF PASS ashburton_mimo_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals check passed its five items: the locked disturbance goal (2,227
against 3,997), the project's own goal at 4% of this base (2,227 against
2,678), two symbols a cycle, the die area and 67.881 mW. The frozen check
found no change to the logic, the clock tree, the outline, the pin order or
the placement of any kept cell. The revision's setup is +28.8 ps at SS, its
hold +11.9 ps at FF and +28.0 ps at SS, its drop 1.757% and its clock slew at
TT 40.29 ps; the sign-off's setup equals the ECO check's to the tenth of a
picosecond.

Five worst paths of the ECO revision:

Setup, func, SS
~~~~~~~~~~~~~~~

==========  ======  ================================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                        Endpoint
==========  ======  ================================================  ==============================================================================
+28.8       13      ``u_sample_input/south_data[29]$_SDFF_PN0_``      ``u_fir_x/gen_slot[1].gen_part[0].u_sum/u_tree/gen_level[5].bits[43]$_DFF_P_``
+33.8       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``  ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[0].pair_stage[10]$_DFF_P_``
+38.0       11      ``u_sample_input/south_data[10]$_SDFF_PN0_``      ``u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[54]$_DFF_P_``
+38.1       16      ``u_sample_input/south_data[10]$_SDFF_PN0_``      ``u_fir_x/gen_slot[0].gen_part[0].u_sum/u_tree/gen_level[5].bits[37]$_DFF_P_``
+38.6       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``  ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[0].pair_stage[25]$_DFF_P_``
==========  ======  ================================================  ==============================================================================

Hold, func, FF
~~~~~~~~~~~~~~

==========  ======  ========================================  ================================================
Slack (ps)  Stages  Startpoint                                Endpoint
==========  ======  ========================================  ================================================
+11.9       2       ``u_fir_x/frame_stage[3]$_SDFF_PP0_``     ``u_mgmt_handler/cfg_cma_radius[6]$_SDFF_PP0_``
+12.1       2       ``u_derotator/fir_line[0][51]$_DFF_P_``   ``u_mgmt_handler/cfg_weights[16]$_SDFF_PP0_``
+12.6       2       ``u_derotator/fir_line[2][61]$_DFF_P_``   ``u_mgmt_handler/cfg_weights[5]$_SDFF_PP1_``
+12.8       1       ``u_derotator/fir_line[8][59]$_DFF_P_``   ``u_mgmt_handler/cfg_cma_radius[13]$_SDFF_PP0_``
+12.8       1       ``u_tap_update/cma_line[1][21]$_DFF_P_``  ``u_capture_control/pre_x_data[20]$_DFF_P_``
==========  ======  ========================================  ================================================


``make measure-eco`` missed one target::

    outline 119.88 =119.88 PASS
    utilization 45.92% 46±0.5% PASS
    slvt_share 32.7% <=35% PASS
    instances 67251 57600..70400 PASS
    core_clk_skew_slow 56.1ps <=80ps PASS
    bus_arrival_slow 27.8ps <=25ps MISS
      512 bus flops, mean of all registers 295.1 ps, worst 267.2 ps at u_bus_pipeline/second_stage_n[182]$_DFF_P_/CLK
    core_clk_skew_fast 37.9ps <=80ps PASS
    bus_arrival_fast 14.3ps <=25ps PASS
    measure: 9 pass, 1 miss (0 listed), report .../build/measure/eco/measure.txt

In the base the same flop is the earliest, at 270.5 ps against a mean of
288.2 ps (17.7 ps). The ECO keeps every clock cell but routes every wire
again, the clock nets included, and on the new wires the mean arrival at SS
is 6.9 ps later while that flop is 3.3 ps earlier. At FF the revision reads
14.3 ps. The sign-off's port-register check on the same revision, whose
limit is 5% of the period, reads 38.3 ps against 44.45 ps and passes. The
miss stands: it is listed in ``tb/pending`` under ``bus_arrival_slow``,
which ``make measure-eco`` reads, and the README lists it as open.

``make views`` built the views of both revisions, each corner's Liberty in
an OpenROAD session of its own: the clock cells of the two are the same
1,414 cells with the same master, place and orientation, and the 512
through-bus pins stand 39.984 um west on their edge and layer with the other
192 pins in place. The abstract is 119.88 by 239.76 um, and every first and
last pin of each group stands where the integration notes give it. The
comparisons' bad cases failed, as they must.

.. image:: release_2_0/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision of release 2.0, cells coloured by unit


Release bars
------------

``make release`` ran next in the same clone on the same build, the two runs
one after the other on 12 cores, and compared each revision's figures with
the ``runs/signoff.csv`` that the recording runs had just written. It started
when both recording runs had ended, while the own checks and the views of
``make signoff`` were still running.

Base (``signoff run signoff/ashburton_mimo.toml -j 12 --release``, 14
minutes)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ashburton_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision (``signoff run signoff/ashburton_mimo_eco.toml -j 12
--release``, 15 minutes)::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ashburton_mimo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` ended with status 0. Every figure that the record holds
equalled its recorded value.

The ``bus_arrival_slow`` row was written into ``tb/pending`` after these
runs, and then, in the same clone on the same build:

- ``make measure-eco`` read the same figures, judged the miss ``MISS
  (listed)`` and ended with status 0 (9 pass, 1 miss, 1 listed);
- ``make measure`` on the base read the same figures as before, 10 of 10
  passing, with the note that the listed measurement passes there;
- ``signoff run signoff/ashburton_mimo_eco.toml -j 12 --release`` with its
  own ``--out`` gave ``SIGNOFF PASS ashburton_mimo_eco: 30 passed`` again,
  with the record's 19 figures equal, so the sign-off takes the row as the
  project's own and leaves the release bars passing. The base's release run
  was not made again with the row.

Release 1.1 against release 2.0
-------------------------------

==========================================  ===================  ===================
Figure (base / ECO revision)                Release 1.1          Release 2.0
==========================================  ===================  ===================
die                                         39,121.7 um2         28,742.4 um2
core                                        38,220.0 um2         27,970.3 um2
standard cells at sign-off                  13,303.1 um2 (base)  9,601.8 / 9,631.5 um2
workload power at TT                        75.21 / 75.34 mW     67.83 / 67.88 mW
setup slack at SS                           +28.7 / +17.3 ps     +32.3 / +28.8 ps
hold slack at FF                            +5.5 / +9.6 ps       +3.3 / +11.9 ps
hold slack at SS                            +12.1 / +23.6 ps     +9.2 / +28.0 ps
clock slew at TT                            42.47 / 41.53 ps     40.09 / 40.29 ps
static drop                                 1.70% / 1.70%        1.76% / 1.76%
instances (``make measure``)                99,944 / 100,224     66,960 / 67,251
SLVT share                                  32.4% / 32.3%        32.9% / 32.7%
``core_clk`` skew at SS                     62.2 / 67.1 ps       53.0 / 56.1 ps
``core_clk`` skew at FF                     50.1 / 48.5 ps       42.9 / 37.9 ps
bus flops from the mean arrival, SS         11.8 / 9.2 ps        17.7 / 27.8 ps (miss)
bus flops from the mean arrival, FF         23.0 / 21.5 ps       17.4 / 14.3 ps
wire                                        474,776 / 478,178    382,110 / 383,163 um
ECO disturbance                             3,778 cells          2,227 cells
                                            (3.78% of 99,944)    (3.33% of 66,960)
==========================================  ===================  ===================

Power of the base by kind is in the base's section above; against release
1.1 (75.21 mW) the logic falls from 19.85 to 14.59 mW, the hold buffers from
1.27 to 0.66 mW and the repair and port buffers from 3.78 to 2.56 mW, while
the registers (13.88 and 14.06 mW), the clock tree (9.51 and 9.01 mW) and
the macros' Liberty power (10.90 and 10.94 mW) change little.
