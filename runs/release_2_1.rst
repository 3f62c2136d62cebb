Run release_2_1: release 2.1 from one make signoff
===================================================

Run ``release_2_1`` built the base and the ECO revision of release 2.1 with
one ``make signoff FLOW_CORES=10`` in a clone of the repository at commit
d975e08, starting with ``build/`` empty, and then ran ``make release`` in the
same clone on the same build. The RTL is the frozen RTL of commit 5dbe809,
which mends four faults of release 2.0's RTL (``function_checks.rst``,
Release 2.0 repairs); the flow, the constraints and the ECO scripts are
those of release 2.0 (run ``release_2_0c``). The run changed one file in the
clone, ``runs/signoff.csv``, which ``signoff run --record`` rewrote and
which is committed with this record.

An earlier ``make signoff`` of the same inputs, in a clone at commit 43c6928
(which differs from commit d975e08 only in the ECO limits, which no flow
stage reads), was cut off in the ECO revision's repair stage when its
machine was shut down, and nothing of it was kept. Its repair on the routed
base, the timing check after it and the ECO script gave every figure that
this run gives below (read from its reports before it was lost).

How make signoff went
---------------------

=====================================  ============  ==================================================
Step                                   Wall time     Notes
=====================================  ============  ==================================================
synthesis                              4 min         60,664 cells with the SRAMs, 8,985.5 um2 with
                                                     scan twins
floorplan, placement, tree, global     18 min
routing
detailed routing                       31 min        10 threads, 26.2 GB peak; 18,305, 2,835, 2,241,
                                                     47, 1, 1 and 0 violations
repair on the routed base, check,      47 min        one buffer added; check passed at both corners
final report and GDS
ECO script and its routing             39 min        1,969 bus cells moved, 2.93%
ECO repair stage, check, final         42 min        315 buffers added; check passed at both corners
report and GDS
base sign-off, ``--record``            13 min        12 cores, ``SIGNOFF PASS``, 28 passed
ECO sign-off, ``--record``             14 min        12 cores, ``SIGNOFF PASS``, 29 passed
own checks                             18 min        all passed
views of both revisions                5 min         1,426 clock cells unchanged, 512 bus pins
                                                     39.984 um west, 192 pins unchanged
=====================================  ============  ==================================================

``make signoff`` started at 04:22 and ended with status 0 at 08:14, after 3
hours 52 minutes. The times come from the dates of the stages' databases, reports and logs.
A local run of the project's CI (``.ci/run`` in another clone) used up to
14 threads beside the first 17 minutes of this run, through synthesis and
placement. ``make release`` was started in the same clone once both recording
runs had ended, beside the own checks and the views (Release bars, below).

Synthesis and outline
---------------------

Synthesis gave 60,664 cells with the eight SRAMs, 8,433.4 um2 of standard
cells, 8,985.5 um2 with the registers at the size of their scan twins (7,574
registers, three more than release 2.0: the staged ``mu``), and 3,867.1 um2
of SRAM, as run ``repair_2_0`` (``function_checks.rst``). The die stays at
119.88 x 239.76 um (28,742.4 um2) with a core of 117.72 x 237.60 um
(27,970.3 um2), the outline frozen at release 2.0.

Area against release 2.0
------------------------

Release 2.0 is run ``release_2_0b`` (the same figures as run
``release_2_0c``); release 2.1 is ``make area`` and ``make area-synthesis``
on the final database of this run's base (``scripts/area_table.py``, run
beside the ECO stages). Routed area by unit:

=======================================  =================  =================  =================  =================  ======
Unit                                     Release 2.0 cells  Release 2.0 (um2)  Release 2.1 cells  Release 2.1 (um2)  Change
=======================================  =================  =================  =================  =================  ======
u_tap_update                             21,484             3,119.5            21,664             3,135.1            +0.5%
u_phase_estimator                        14,769             1,807.3            14,711             1,789.3            -1.0%
u_derotator                              10,402             1,669.4            10,573             1,688.0            +1.1%
u_fir_x                                  4,472              768.6              4,454              767.3              -0.2%
u_fir_y                                  4,451              765.0              4,438              763.8              -0.2%
u_mgmt_handler                           2,194              354.5              2,151              349.5              -1.4%
u_bus_pipeline                           1,938              312.9              1,969              315.2              +0.7%
u_capture_control                        1,960              233.6              1,882              227.7              -2.5%
u_sample_input                           224                47.1               226                47.3               +0.4%
clock tree                               1,397              242.1              1,409              240.1              -0.8%
top-level hold buffers                   2,775              202.3              2,827              206.1              +1.9%
top-level repair, port and scan buffers  848                72.0               848                73.1               +1.5%
top-level glue                           33                 5.8                33                 5.8                +0.0%
standard cells                           66,957             9,602.2            67,195             9,610.2            +0.1%
=======================================  =================  =================  =================  =================  ======

The rows leave out the two reset synchronizers (10 cells, 1.8 um2 in
release 2.1), which the release 2.0 table did not list. By kind, release
2.1:

===================================  ===============  ===============  ===============  ============  ============  ======
Kind                                 Synthesis cells  Synthesis (um2)  With scan (um2)  Routed cells  Routed (um2)  Share
===================================  ===============  ===============  ===============  ============  ============  ======
full-adder groups, carry-save trees  5,862            1,052.0          1,052.0          5,862         1,052.0       10.9%
full-adder groups, other adders      1,713            258.1            258.1            1,713         258.1         2.7%
half adders                          2,584            325.6            325.6            2,584         325.6         3.4%
table logic                          9,068            879.6            879.6            7,810         787.2         8.2%
other logic                          24,626           3,147.5          3,147.5          24,626        3,147.5       32.8%
registers                            7,574            2,208.6          2,760.7          7,574         2,760.7       28.7%
clock gates                          17               4.5              4.5              17            4.5           0.0%
buffers and inverters of synthesis   8,986            547.5            547.5            6,815         350.0         3.6%
tie cells                            226              9.9              9.9              142           6.2           0.1%
clock tree buffers                                                                      1,409         240.1         2.5%
hold buffers                                                                            4,833         359.8         3.7%
repair, port and scan buffers                                                           3,810         318.3         3.3%
standard cells                       60,656           8,433.4          8,985.5          67,195        9,610.2       100.0%
SRAM macros                          8                3,867.1          3,867.1          8             3,867.1
taps                                                                                    3,947         115.1
fill and decap                                                                          97,905        13,100.6
===================================  ===============  ===============  ===============  ============  ============  ======

The routed standard cells grow by 238 cells and 8.0 um2 (0.1%). The RTL
changed in three modules: the tap update, with the tap filters inside it,
gains 15.6 um2 (the three staged ``mu`` registers among it), and the
management handler loses 5.0 um2. The other units are the same RTL and move
with the synthesis and placement of a new netlist: the derotator gains 18.6
um2, the phase estimator loses 18.0 um2 and the capture control 5.9 um2, and
the top-level hold buffers gain 52 cells.

Repair on the routed base
-------------------------

One round, from ``5_4_route_repair.txt``::

    input 5_3_fillcell.odb, 169054 instances with fill, 70945 nets
    before: 0 slew, 0 capacitance and 0 fanout misses; setup 20.8 ps at slow, hold -9.8 ps at fast, -2.7 ps at slow
    repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    1130 buffers in the bus bands named after their band
    327 repeaters of the bus outside its bands named bus_repeater_*
    after: 0 slew, 0 capacitance and 0 fanout misses; setup 31.9 ps at slow, hold 5.1 ps at fast, 18.6 ps at slow
    run time 2378 s

The timing check after the last routing, each corner in a session of its
own on a new extraction with the project's constraints read after it
(``5_4_route_repair_check_*.txt``)::

    5_route.odb, 169055 instances, timed against flow.sdc on 5_4_route_repair_check.spef at fast
    fast: setup +325.2 ps, hold +5.0 ps, 0 slew and 0 capacitance violations
    worst hold at fast: +5.0 ps, from scan_in[26] to u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[11]$_DFF_P_/SI
    pass
    5_route.odb, 169055 instances, timed against flow.sdc on 5_4_route_repair_check.spef at slow
    slow: setup +31.9 ps, hold +18.4 ps, 0 slew and 0 capacitance violations
    worst hold at slow: +18.4 ps, from scan_in[28] to u_tap_update/gen_filter[0].u_filter/gen_tap[1].gen_part[0].accumulator[11]$_SDFF_PP0_/SI
    pass

Base
----

The base's recording run (``signoff run signoff/ashburton_mimo.toml -j 12
--record``, 13 minutes)::

    PASS  mutants      2 of 2 items passed, 798 s
            note: all: set aside by rule, without proof, and redrawn: 24, 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 13 (all): rtl/sample_input.sv:36: u_mgmt_handler.u_arm_crossing.u_request_sync.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_sample_input.north_valid
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60656 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9610.2 wire_length_um=3.8536e+05 power_mw=67.932 period_ns=0.889 setup_slack_ns=0.031935 hold_slack_ns=0.00504 timed_endpoints=32169 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089
    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check passed its three items: the die of 28,742 um2 against at
most 35,000, 67.932 mW against at most 80, and two symbols a cycle, with
``tb/pending`` empty. The static drop is 1.755% (12.3 mV) on ``VSS`` and
1.398% (9.79 mV) on ``VDD``, both at the west history memory, and the clock
slew at TT 42.32 ps, at a bus flop (41.08 ps in release 2.0). The
equivalence and RTL comparison proved the final netlist equal to the
synthesized netlist and to the frozen RTL (7,584 and 7,593 registers' next
states, 316 outputs and 724 macro inputs, with ``scan_en`` and
``test_mode`` at 0), and the gate-level runs passed all twelve bench tests,
``test=tap_update`` among them, from four starts each on the synthesized and
the final netlist. The mutants check caught 29 of 30 over all modules and 20
of 20 in control logic with the extra bench (``function_checks.rst``);
mutant 13 survives, and the design's own bench alone catches 27 of these 30
(90.0%).

Against release 2.0 (run ``release_2_0c``) the base's setup slack at SS is
0.3 ps smaller (+31.9 against +32.2 ps) and its hold slack 1.3 ps larger at
FF (+5.0 against +3.7 ps) and 10.2 ps larger at SS (+18.4 against +8.2 ps);
the workload power is 0.075 mW higher (67.932 against 67.857 mW), the logic
and registers taking 0.12 mW more and the clock tree 0.04 mW less. The
worst setup path is again a sample register into the X filter's tree.

Five worst paths of the base (``scripts/worst_paths.py`` on the sign-off's
timing reports):

Setup, func, SS
~~~~~~~~~~~~~~~

==========  ======  =========================================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                                 Endpoint
==========  ======  =========================================================  ==============================================================================
+31.9       13      ``u_sample_input/south_data[24]$_SDFF_PN0_``               ``u_fir_x/gen_slot[1].gen_part[1].u_sum/u_tree/gen_level[5].bits[37]$_DFF_P_``
+34.8       16      ``u_phase_estimator/gen_argument[0].a_stage[13]$_DFF_P_``  ``u_phase_estimator/gen_argument[0].quarter[1]$_DFF_P_``
+34.8       19      ``u_phase_estimator/gen_argument[1].b_stage[8]$_DFF_P_``   ``u_phase_estimator/gen_argument[1].quarter[0]$_DFF_P_``
+35.1       14      ``u_sample_input/south_data[10]$_SDFF_PN0_``               ``u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[43]$_DFF_P_``
+38.1       15      ``u_sample_input/south_data[8]$_SDFF_PN0_``                ``u_fir_x/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[43]$_DFF_P_``
==========  ======  =========================================================  ==============================================================================

Hold, func, FF
~~~~~~~~~~~~~~

==========  ======  ========================================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                                Endpoint
==========  ======  ========================================================  ==============================================================================
+5.0        2       ``scan_in[26]``                                           ``u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[11]$_DFF_P_``
+5.6        2       ``u_phase_estimator/gen_argument[1].quarter[2]$_DFF_P_``  ``u_bus_pipeline/second_stage_n[49]$_DFF_P_``
+8.9        2       ``u_derotator/fir_line[7][58]$_DFF_P_``                   ``u_mgmt_handler/cmd_read_word[3]$_DFFE_PP_``
+9.0        7       ``u_capture_control/pre_y_data[19]$_DFF_P_``              ``u_capture_control/u_cap_pre_y/u_macro``
+9.3        2       ``scan_in[27]``                                           ``u_tap_update/gen_filter[2].u_filter/tap_code[14]$_DFF_P_``
==========  ======  ========================================================  ==============================================================================

Power of the base by kind (``scripts/power_table.py`` on the sign-off's
``power/instances.tsv``):

=============================  =======  =============  ==============  ============  ==========
Kind                           Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================  =======  =============  ==============  ============  ==========
macro Liberty power            8        9.86           0.04            1.03          10.94
registers                      7,574    12.40          1.67            0.02          14.09
logic                          51,734   7.40           7.02            0.25          14.68
clock tree buffers             1,402    5.04           3.93            0.00          8.98
clock gates                    17       0.01           0.01            0.00          0.02
hold buffers                   4,577    0.41           0.23            0.00          0.64
repair and port buffers        1,891    0.49           2.11            0.00          2.60
taps and fill                  101,852  0.00           0.00            0.00          0.00
macro_mw of the specification                                                        16.00
total                                   35.62          15.00           1.31          67.93
=============================  =======  =============  ==============  ============  ==========

The own checks on the base all passed:

- ``make scan-shift``: 32 chains, 7,574 registers traced of 7,574 scan
  registers, 800 shift cycles with Verilator; ``scan-shift-bad`` failed its
  broken chain 22, as it must.
- ``make four-state`` (798 core cycles, 221 management cycles) and
  ``four-state-bad`` failing the RTL without the reset of ``soft_valid``.
- ``make memory-gates``: the memory clock checker passed all 12 runs of the
  bench; ``memory-gates-bad`` failed ``test=capture`` on a capture gate
  opened for writes only.
- ``make wide-nets``: none of 70,943 nets over 32 loads after global
  routing; ``wide-nets-bad`` found 135 of 64,984 on the synthesized netlist.
- ``make measure``: outline 119.88 um, utilization 45.95%, SLVT share 32.9%,
  67,203 instances, ``core_clk`` skew 53.9 ps at SS and 43.0 ps at FF, bus
  flops within 8.8 and 16.7 ps of the mean arrival, 10 of 10 passing;
  ``measure-bad`` saw every measurement fail its bad input.
- ``make dd-loop``: 25 cycles, against at most 28.
- ``make route-check-bad`` and ``make eco-check-bad``: each timing check failed the
  base against constraints made too tight (setup -68.1 ps, hold -13.6 ps,
  19,732 slew and 1,371 capacitance violations at slow, hold -27.0 ps at
  fast), as it must.

The worst bus flop is ``u_bus_pipeline/first_stage[80]`` at both corners,
300.5 ps against a mean of 291.8 ps at SS and 191.1 ps against 174.3 ps at
FF, where it is also the latest register of all and so sets the skew.

.. image:: release_2_1/layout.png
   :width: 400
   :alt: routed layout of the base of release 2.1, cells coloured by unit

ECO revision
------------

The ECO script (``5_eco.txt``)::

    pins move 39.984 um west, cells 40.014 um
    base: samples setup 201.6 ps at slow, hold 26.0 ps at fast
    base: soft_decisions setup 156.1 ps at slow, hold 45.2 ps at fast
    base: bus_in setup 155.4 ps at slow, hold 29.5 ps at fast
    base: bus_out setup 311.9 ps at slow, hold 41.0 ps at fast
    base: design setup 31.9 ps at slow, hold 5.1 ps at fast, 18.6 ps at slow
    1969 bus cells
    disturbance: 0 cells added, 0 resized, 1969 moved, 2.93% of the base's 67203 cells and macros
    2274 nets changed
    run time 2299 s

The repair of the routed revision (``5_eco_repair.txt``) and its check after
the last routing, each corner in a session of its own
(``5_eco_repair_check_*.txt``)::

    before: 0 slew and 0 capacitance misses; setup 22.9 ps at slow, hold 3.6 ps at fast, 13.5 ps at slow
    trace memory: hold 8.1 ps at fast; the clock's hold uncertainty reads 8.0 ps, and the pin gets 33.0
    repair: 315 cells added, 0 resized, 0 kept cells moved; 624 nets changed
    after: 0 slew and 0 capacitance misses; setup 22.9 ps at slow, hold 15.0 ps at fast, 19.1 ps at slow
    trace memory after: hold 16.5 ps at fast with the extra margin
    run time 2047 s
    6_1_fill.odb, 171362 instances, timed against flow.sdc on 6_1_fill.spef at fast
    fast: setup +291.0 ps, hold +13.3 ps, 0 slew and 0 capacitance violations
    worst hold at fast: +13.3 ps, from u_bus_pipeline/first_stage[206]$_DFF_P_/QN to u_bus_pipeline/first_stage[208]$_DFF_P_/SI
    trace memory: hold +37.6 ps at fast, into u_capture_control/u_trace/u_macro/wd_in[38]
    pass
    6_1_fill.odb, 171362 instances, timed against flow.sdc on 6_1_fill.spef at slow
    slow: setup +22.7 ps, hold +15.8 ps, 0 slew and 0 capacitance violations
    worst hold at slow: +15.8 ps, from scan_in[28] to u_tap_update/gen_filter[0].u_filter/gen_tap[1].gen_part[0].accumulator[11]$_SDFF_PP0_/SI
    trace memory: hold +136.7 ps at slow, into u_capture_control/u_trace/u_macro/wd_in[25]
    pass

The script moved the 1,969 bus cells (the 512 bus flops, the cells of the
two bands and the 327 repeaters), 2.93% of the base's 67,203 instances, and
its own stop at 4% of the base was not reached. The repair of the routed
revision added 315 buffers for hold, so the revision changes 2,284 cells,
3.40% of the base, against the goal of 2,688 (4%). Release 2.0 moved 1,938
cells and added 315 (2,253 cells, 3.36% of 66,965). The ECO script's
detailed routing took 31 minutes on 10 threads (28.4 GB peak).

The revision's recording run (``signoff run
signoff/ashburton_mimo_eco.toml -j 12 --record``, 14 minutes)::

    PASS  mutants      2 of 2 items passed, 855 s
            note: all: set aside by rule, without proof, and redrawn: 24, 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 13 (all): rtl/sample_input.sv:36: u_mgmt_handler.u_arm_crossing.u_request_sync.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_sample_input.north_valid
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60656 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9642.4 wire_length_um=3.8627e+05 power_mw=67.953 period_ns=0.889 setup_slack_ns=0.022666 hold_slack_ns=0.013268 timed_endpoints=32169 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089 eco_disturbance=2284
    SIGNOFF PASS ashburton_mimo_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals check passed its four items: the disturbance of 2,284 cells
against the project's goal of 2,688 (4% of this run's base), two symbols a
cycle, the die area and 67.953 mW. The frozen check found no change to the
logic, the clock tree, the outline, the pin order or the placement of any
kept cell. The revision's setup is +22.7 ps at SS, its hold +13.3 ps at FF
and +15.8 ps at SS, its drop 1.755% (12.3 mV) on ``VSS`` and its clock slew
at TT 40.09 ps; the sign-off's figures equal the ECO check's to the tenth of
a picosecond. Against release 2.0's ECO revision (run ``release_2_0c``) the
setup slack at SS is 1.1 ps smaller (+22.7 against +23.8 ps), the hold
slack 0.9 ps larger at FF and 10.5 ps smaller at SS, and the power 0.052 mW
higher (67.953 against 67.901 mW).

Its worst setup path, inside the phase estimator from
``gen_argument[0].a_stage[13]`` to ``gen_argument[0].quarter[1]``, reads
+34.8 ps on the base (the base's second worst path, above) and +22.7 ps on
the revision: the ECO routes every wire again, and this is what that cost
on this path. In release 2.0 this path was among the five worst of
neither revision.

Five worst paths of the ECO revision:

Setup, func, SS
~~~~~~~~~~~~~~~

==========  ======  =========================================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                                 Endpoint
==========  ======  =========================================================  ==============================================================================
+22.7       16      ``u_phase_estimator/gen_argument[0].a_stage[13]$_DFF_P_``  ``u_phase_estimator/gen_argument[0].quarter[1]$_DFF_P_``
+26.4       13      ``u_sample_input/south_data[24]$_SDFF_PN0_``               ``u_fir_x/gen_slot[1].gen_part[1].u_sum/u_tree/gen_level[5].bits[37]$_DFF_P_``
+32.9       19      ``u_phase_estimator/gen_argument[1].b_stage[8]$_DFF_P_``   ``u_phase_estimator/gen_argument[1].quarter[0]$_DFF_P_``
+40.1       18      ``u_phase_estimator/gen_argument[1].a_stage[5]$_DFF_P_``   ``u_phase_estimator/gen_argument[1].quarter[3]$_DFF_P_``
+40.1       15      ``u_sample_input/south_data[8]$_SDFF_PN0_``                ``u_fir_x/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[43]$_DFF_P_``
==========  ======  =========================================================  ==============================================================================

Hold, func, FF
~~~~~~~~~~~~~~

==========  ======  ============================================  =====================================================================================
Slack (ps)  Stages  Startpoint                                    Endpoint
==========  ======  ============================================  =====================================================================================
+13.3       1       ``u_bus_pipeline/first_stage[206]$_DFF_P_``   ``u_bus_pipeline/first_stage[208]$_DFF_P_``
+13.4       1       ``u_bus_pipeline/first_stage[240]$_DFF_P_``   ``u_bus_pipeline/first_stage[242]$_DFF_P_``
+13.6       1       ``u_tap_update/gradient_mu[1]$_DFF_P_``       ``u_tap_update/gen_filter[2].u_filter/gen_tap[0].gen_part[1].pair_stage[10]$_DFF_P_``
+13.8       3       ``u_sample_input/south_data[15]$_SDFF_PN0_``  ``u_tap_update/u_hist_y/u_macro``
+14.0       1       ``u_bus_pipeline/first_stage[195]$_DFF_P_``   ``u_bus_pipeline/first_stage[193]$_DFF_P_``
==========  ======  ============================================  =====================================================================================

``make measure-eco`` passed all ten::

    outline 119.88 =119.88 PASS
    utilization 45.95% 46±0.5% PASS
    slvt_share 32.8% <=35% PASS
    instances 67518 57600..70400 PASS
    core_clk_skew_slow 57.1ps <=80ps PASS
    core_clk_skew_macros_slow 57.1ps <=80ps PASS
    bus_arrival_slow 11.9ps <=25ps PASS
    core_clk_skew_fast 44.0ps <=80ps PASS
    core_clk_skew_macros_fast 44.0ps <=80ps PASS
    bus_arrival_fast 14.2ps <=25ps PASS
    measure: 10 pass, 0 miss (0 listed), report .../build/measure/eco/measure.txt

The worst bus flop at SS is ``u_bus_pipeline/second_stage_n[255]``, 11.9 ps
before the mean arrival (283.0 against 294.9 ps), and at FF
``u_bus_pipeline/second_stage_n[19]``, 14.2 ps after it (190.2 against
176.0 ps). The ECO routes every wire again, clock nets included, and the
mean arrival at SS moved from 291.8 to 294.9 ps.

``make views`` built the views of both revisions, each corner's Liberty in
an OpenROAD session of its own: the clock cells of the two are the same
1,426 cells with the same master, place and orientation, and the 512
through-bus pins stand 39.984 um west on their edge and layer with the other
192 pins in place. The abstract is 119.88 by 239.76 um. The comparisons' bad
cases failed, as they must.

.. image:: release_2_1/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision of release 2.1, cells coloured by unit

Release bars
------------

``make release`` ran next in the same clone on the same build, the two runs
one after the other on 12 cores, and compared each revision's figures with
the ``runs/signoff.csv`` that the recording runs had just written. It started
at 07:51, when both recording runs had ended, beside the own checks and the
views, and ended with status 0 at 08:17, after 26 minutes.

Base (``signoff run signoff/ashburton_mimo.toml -j 12 --release``, 12
minutes)::

    PASS  mutants      2 of 2 items passed, 742 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ashburton_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision (``signoff run signoff/ashburton_mimo_eco.toml -j 12
--release``, 13 minutes)::

    PASS  mutants      2 of 2 items passed, 801 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ashburton_mimo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure that the record holds equalled its recorded value. The release
runs count the design's own bench alone, as the sign-off does at a release:
they set mutants 4, 24 and 25 aside by the rule for a memory's idle pins and
redraw them, and read 28 of 30 over all modules, with mutants 13 and 26
surviving, and 20 of 20 in control logic, as in release 2.0.

Release 2.0 against release 2.1
-------------------------------

==========================================  ===================  ===================
Figure (base / ECO revision)                Release 2.0          Release 2.1
==========================================  ===================  ===================
die                                         28,742.4 um2         28,742.4 um2
standard cells at sign-off                  9,602.2 / 9,634.2    9,610.2 / 9,642.4
                                            um2                  um2
workload power at TT                        67.86 / 67.90 mW     67.93 / 67.95 mW
setup slack at SS                           +32.2 / +23.8 ps     +31.9 / +22.7 ps
hold slack at FF                            +3.7 / +12.4 ps      +5.0 / +13.3 ps
hold slack at SS                            +8.2 / +26.3 ps      +18.4 / +15.8 ps
clock slew at TT                            41.08 / 41.87 ps     42.32 / 40.09 ps
static drop                                 1.76% / 1.76%        1.75% / 1.76%
instances (``make measure``)                66,965 / 67,280      67,203 / 67,518
utilization                                 45.92% / 45.92%      45.95% / 45.95%
SLVT share                                  32.9% / 32.7%        32.9% / 32.8%
``core_clk`` skew at SS                     54.8 / 55.4 ps       53.9 / 57.1 ps
``core_clk`` skew at FF                     43.8 / 45.8 ps       43.0 / 44.0 ps
bus flops from the mean arrival, SS         11.3 / 13.1 ps       8.8 / 11.9 ps
bus flops from the mean arrival, FF         18.1 / 17.7 ps       16.7 / 14.2 ps
wire                                        382,004 / 383,164    385,362 / 386,270
                                            um                   um
clock cells, base and ECO revision          1,414, unchanged     1,426, unchanged
ECO disturbance                             2,253 cells          2,284 cells
                                            (3.36% of 66,965)    (3.40% of 67,203)
==========================================  ===================  ===================

Every target holds in both revisions. Against release 2.0 some figures are
a little worse: the setup slack at SS is 0.3 ps smaller on the base and 1.1
ps smaller on the ECO revision, the hold slack at SS 10.5 ps smaller on the
ECO revision, the workload power 0.075 and 0.052 mW higher, the base's clock
slew 1.24 ps higher, the ECO revision's skew at SS 1.7 ps larger and its
SLVT share 0.1 point higher, the wire 0.8 to 0.9% longer, and the ECO's
disturbance 31 cells larger on a base with 238 more instances. The hold
slack at FF, the drop, the base's skew, the ECO revision's clock slew and
skew at FF, and the bus flops' arrival are better.

What was not done
-----------------

Nothing of the run was repeated or run by hand, and every check that the
run makes was made; the area tables (``make area``, ``make
area-synthesis``) and the layout pictures (``make picture``, ``make
picture-eco``) were made in the same clone after the stages they read. The
sign-off notes of release 2.0 stand: the SRAM timing and power are estimates
from typical-only views, the DRC deck ran on 58 of the die's 288 windows, and the kit
has no LVS deck or antenna rules.
