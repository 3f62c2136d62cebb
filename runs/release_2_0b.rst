Run release_2_0b: release 2.0 built again
=========================================

Run ``release_2_0b`` built the base and the ECO revision of release 2.0 with
``make signoff FLOW_CORES=10`` in a clone of the repository, starting with
``build/`` empty, and then ran ``make release`` in the same clone on the same
build. The first ``make signoff`` stopped in the repair stage of the ECO
revision, and a second on the same build, after a fix, finished it (How make
signoff went, below). The run follows run ``release_2_0``
(``release_2_0.rst``), whose ECO revision clocked its bus flops 27.8 ps
before the mean arrival at SS against the specification's 25 ps.

The clone started at commit 1750e96, which hangs every bus leaf buffer of a
band on one tree net (below). While the base was being repaired and the ECO
revision built, it was brought to commit 58f3e6d and then to commit 5df4ebf,
which change no file that a flow stage reads: the specification's text, the
two sign-off configurations (an extra bench for the mutants, and a comment),
a new bench file for that extra bench, ``runs/function_checks.rst`` and
``tb/pending``, emptied. When the repair stage of the ECO revision stopped
(How make signoff went, below), the clone was brought to commit 386ed5c,
which changes that stage's buffer cap, and ``make signoff`` was run again on
the same build. So the base and the ECO script are commit 1750e96's, and their
inputs are unchanged at commit 386ed5c; the ECO repair stage, its
check, the ECO revision's GDS, every sign-off, the own checks and the views
are commit 386ed5c's. The RTL is the frozen RTL of commit e49f32e. The run
changed one file in the clone, ``runs/signoff.csv``, which ``signoff run
--record`` rewrote and which is committed with this record.

The cause and the fix
---------------------

Each bus leaf buffer drives 16 bus flops and hangs one level above the old
register leaves (``flow/cts_post.tcl``). In run ``release_2_0`` each group
took that tree net from its own first flop. 15 of the 16 groups of the south
band hung on ``clknet_5_10_0_core_clk_regs``, but group 11 took
``clknet_5_11_0_core_clk_regs``, another branch, and its flops were clocked
9.5 ps or more before every other group of the band at every stage: 18.8 to
19.7 ps before the mean arrival at SS after the tree (estimated wires), 15.9
to 17.7 ps on the routed base, and 27.1 to 27.8 ps on the ECO revision,
against at most 20.3 ps for every other group of either band there. The bus measurement's worst flop
was in that group in both revisions at SS. In the north band 5 groups hung on
``clknet_5_30_0`` and 11 on ``clknet_5_31_0``, the first about 5 ps earlier.
These figures come from one OpenSTA session a corner on the databases and
SPEF of run ``release_2_0``, with the bus flops grouped by leaf buffer, run by
hand and not kept in the repository.

Now every group of a band hangs on the tree net above the old leaves of most
of the band's flops: ``clknet_5_31_0_core_clk_regs`` (179 of 256 flops) and
``clknet_5_10_0_core_clk_regs`` (243 of 256). After the tree, with estimated
wires, the bus flops of this run lie between 8.3 ps before and 2.0 ps after
the mean arrival at SS (19.7 ps before to 0.7 ps before in run
``release_2_0``), and between 7.2 ps before and 6.0 ps after it at global
routing.

How make signoff went
---------------------

``make signoff`` ran twice in the clone, on the same build:

1. The first, from ``build/`` empty at commit 1750e96, built the base to
   GDS and ran the ECO script. The repair stage of the routed ECO revision
   then stopped with RSZ-0060: its buffers were capped at 0.4% of the
   instances, about 285 on this smaller revision, and the hold repair had
   inserted 284 with the worst hold at +13.7 ps against its 15 ps margin.
   ``make -k`` went on to the base's recording sign-off, which was stopped
   by hand before it ended, and nothing was recorded.
2. Commit 386ed5c caps that repair at 1% (``eco/eco_repair.tcl``; the
   specification, ECO plan). The clone was brought to it and ``make
   signoff`` was run again. Every stage depends on the content of its
   inputs, so only the ECO revision's repair stage and what follows it were
   built again; the base, its GDS and the ECO script's output are the first
   run's, whose inputs are unchanged at commit 386ed5c.

So release 2.0 is not, in this run, the result of one ``make signoff`` from
an empty build: the base and the ECO script come from the first, the ECO
repair and everything after it from the second. The flow has repeated
exactly at 10 threads (run ``release_2_0`` gave every figure of the
development run ``dev_2_0`` up to the repaired base, and this run gave every
figure of run ``release_2_0`` up to the tree, whose script it changes), but
a single run from an empty build at commit 386ed5c has not been made.

=====================================  ============  ==================================================
Step                                   Wall time     Notes
=====================================  ============  ==================================================
first ``make signoff``
synthesis to the routed base           48 min        synthesis 2 min 35 s; detailed routing 29 min 4 s
                                                     on 10 threads (25.8 GB peak); 18,864, 2,844,
                                                     2,144, 54, 5, 5 and 0 violations
repair on the routed base, one round   39 min        one buffer added (below)
timing check, final report and GDS     7 min         check passed at both corners
ECO script (``eco/eco.tcl``)           35 min        1,938 bus cells moved, 2.89%
ECO repair stage                       4 min         stopped: RSZ-0060 at the 0.4% cap
second ``make signoff``
ECO repair stage and its timing check  38 min        315 cells added; check passed
ECO final report and GDS               4 min
base sign-off, ``--record``            14 min        12 cores, ``SIGNOFF PASS``
ECO sign-off, ``--record``             18 min        12 cores, ``SIGNOFF PASS``
own checks                             20 min        all passed
views of both revisions                6 min         clock cells and pins compared
=====================================  ============  ==================================================

The first ``make signoff`` took about 2 hours 13 minutes to the stop, and the
second 1 hour 40 minutes with status 0. ``make release`` was started in the
same clone once both recording runs had ended, beside the own checks and
the views.

Synthesis and outline
---------------------

Synthesis, floorplan and placement are those of run ``release_2_0``, since
no input of theirs changed, and gave the same figures: 60,292 cells with the
eight SRAMs, 8,426.0 um2 of standard cells, 8,977.9 um2 with the registers at
the size of their scan twins, and 3,867.1 um2 of SRAM. The frozen die is
119.88 x 239.76 um (28,742.4 um2) with a core of 117.72 x 237.60 um
(27,970.3 um2).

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
u_derotator                              15,919             2,223.0            10,402             1,669.4            -24.9%
u_fir_x                                  10,730             1,474.2            4,472              768.6              -47.9%
u_fir_y                                  10,744             1,472.9            4,451              765.0              -48.1%
u_bus_pipeline                           3,498              594.4              1,938              312.9              -47.4%
u_mgmt_handler                           2,249              355.1              2,194              354.5              -0.2%
u_capture_control                        1,850              227.6              1,960              233.6              +2.6%
u_sample_input                           222                47.0               224                47.1               +0.2%
clock tree                               1,488              254.2              1,397              242.1              -4.8%
top-level hold buffers                   3,036              221.4              2,775              202.3              -8.6%
top-level repair, port and scan buffers  951                99.6               848                72.0               -27.7%
top-level glue                           33                 5.8                33                 5.8                +0.0%
standard cells                           99,936             13,303.1           66,957             9,602.2            -27.8%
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
hold buffers                                                                            4,836         360.0         3.7%
repair, port and scan buffers                                                           3,835         320.2         3.3%
standard cells                       60,284           8,426.0          8,977.9          66,957        9,602.2       100.0%
SRAM macros                          8                3,867.1          3,867.1          8             3,867.1
taps                                                                                    3,947         115.1
fill and decap                                                                          97,838        13,108.6
===================================  ===============  ===============  ===============  ============  ============  ======

The full-adder groups, half adders and other logic, where the RTL and
synthesis changes acted, fall from 7,964.3 to 4,763.3 um2 of routed area.
Table logic stays near 795 um2 (791.3 and 796.8), and the registers fall by
80.2 um2 (7,571 against 7,791, the 220 fewer being the FIR's first tree stage
taken inside the tree). The buffers after routing fall with the cells they
serve: hold buffers from 414.2 to 360.0 um2, repair, port and scan buffers
from 601.3 to 320.2 um2. Against run ``release_2_0`` the routed base has 5
cells more (66,957 standard cells against 66,952: 6 hold buffers more and one
repair buffer fewer), and 0.4 um2 more.

Repair on the routed base
-------------------------

One round, from ``5_4_route_repair.txt``::

    input 5_3_fillcell.odb, 168748 instances with fill, 70720 nets
    before: 0 slew, 0 capacitance and 0 fanout misses; setup 31.4 ps at slow, hold -10.0 ps at fast, -3.1 ps at slow
    repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    1086 buffers in the bus bands named after their band
    340 repeaters of the bus outside its bands named bus_repeater_*
    after: 0 slew, 0 capacitance and 0 fanout misses; setup 32.2 ps at slow, hold 4.2 ps at fast, 9.1 ps at slow
    run time 2346 s

The timing check after the last routing, each corner in a session of its
own on a new extraction with the project's constraints read after it
(``5_4_route_repair_check_*.txt``)::

    fast: setup +320.7 ps, hold +3.7 ps, 0 slew and 0 capacitance violations
    worst hold at fast: +3.7 ps, from scan_in[27] to u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[20]$_DFF_P_/SI
    pass
    slow: setup +32.2 ps, hold +8.2 ps, 0 slew and 0 capacitance violations
    worst hold at slow: +8.2 ps, from scan_in[28] to u_tap_update/gen_filter[3].u_filter/gen_tap[1].gen_part[0].accumulator[7]$_SDFF_PP0_/SI
    pass

The check reads the sign-off's figures to the tenth of a picosecond (setup
+32.2 ps at SS, hold +3.7 ps at FF and +8.2 ps at SS, on the same paths). The repair stage,
which holds both corners in one session, reads hold 0.5 ps better at fast
(+4.2 ps) and 0.9 ps better at slow (+9.1 ps). One round was enough in this
run: its routing left no miss, where run ``release_2_0`` needed a second
round for one slew pin.

Base
----

The base's recording run (``signoff run signoff/ashburton_mimo.toml -j 12
--record``, 14 minutes)::

    PASS  mutants      2 of 2 items passed, 782 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60284 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9602.2 wire_length_um=3.82e+05 power_mw=67.857 period_ns=0.889 setup_slack_ns=0.03222 hold_slack_ns=0.003685 timed_endpoints=32157 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089
    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check passed its three items: the die of 28,742 um2 against at
most 35,000, 67.857 mW against at most 80, and two symbols a cycle, with
``tb/pending`` empty. The static drop is 1.757% (12.3 mV) on ``VSS`` and
1.400% (9.8 mV) on ``VDD``, both at the west history memory, and the clock
slew at TT 41.08 ps, at a bus flop (40.09 ps in run ``release_2_0``). The
equivalence, RTL comparison and gate-level checks passed on the final
netlist of the frozen RTL. The mutants check caught 29 of 30 over all
modules and 20 of 20 in control logic with the extra bench
(``runs/function_checks.rst``); mutant 13 survives, and the design's own
bench alone catches 27 of these 30. The release runs, which count the
design's own bench alone, set mutant 4 aside and redraw it, and read 28 of
30 with mutants 13 and 26 surviving (below).

Five worst paths of the base (``scripts/worst_paths.py`` on the sign-off's
timing reports):

Setup, func, SS
~~~~~~~~~~~~~~~

==========  ======  ============================================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                                    Endpoint
==========  ======  ============================================================  ==============================================================================
+32.2       13      ``u_sample_input/south_data[29]$_SDFF_PN0_``                  ``u_fir_x/gen_slot[1].gen_part[0].u_sum/u_tree/gen_level[5].bits[43]$_DFF_P_``
+34.1       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``              ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[1].pair_stage[10]$_DFF_P_``
+34.5       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``              ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[0].pair_stage[10]$_DFF_P_``
+35.0       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``              ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[0].pair_stage[9]$_DFF_P_``
+36.4       11      ``u_tap_update/gen_filter[2].u_filter/tap_code[17]$_DFF_P_``  ``u_fir_y/gen_slot[1].gen_part[1].u_sum/u_tree/gen_level[5].bits[37]$_DFF_P_``
==========  ======  ============================================================  ==============================================================================

Hold, func, FF
~~~~~~~~~~~~~~

==========  ======  =============================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                     Endpoint
==========  ======  =============================================  ==============================================================================
+3.7        2       ``scan_in[27]``                                ``u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[20]$_DFF_P_``
+7.4        2       ``u_derotator/fir_line[9][33]$_DFF_P_``        ``u_bus_pipeline/second_stage_n[62]$_DFF_P_``
+7.5        2       ``u_tap_update/st_dd_mode$_SDFF_PP0_``         ``u_mgmt_handler/cfg_force_dd$_SDFF_PP0_``
+7.7        3       ``u_tap_update/tap_slot[3]$_DFFE_PP_``         ``u_tap_update/u_tap_store/u_macro``
+8.4        1       ``u_tap_update/st_pairs_seen[11]$_SDFF_PP0_``  ``u_mgmt_handler/cfg_switch_count[12]$_SDFF_PP0_``
==========  ======  =============================================  ==============================================================================

Power of the base by kind (``scripts/power_table.py`` on the sign-off's
``power/instances.tsv``):

=============================  =======  =============  ==============  ============  ==========
Kind                           Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================  =======  =============  ==============  ============  ==========
macro Liberty power            8        9.86           0.04            1.03          10.94
registers                      7,571    12.40          1.64            0.02          14.06
logic                          51,513   7.39           6.95            0.25          14.59
clock tree buffers             1,390    5.10           3.92            0.00          9.02
clock gates                    17       0.01           0.01            0.00          0.02
hold buffers                   4,580    0.41           0.24            0.00          0.66
repair and port buffers        1,886    0.48           2.10            0.00          2.58
taps and fill                  101,785  0.00           0.00            0.00          0.00
macro_mw of the specification                                                        16.00
total                                   35.65          14.90           1.31          67.86
=============================  =======  =============  ==============  ============  ==========

The own checks on the base, in the second ``make signoff``, all passed:

- ``make scan-shift``: 32 chains, 7,571 registers traced of 7,571 scan
  registers, 800 shift cycles with Verilator; ``scan-shift-bad`` failed its
  broken chain 21, as it must.
- ``make four-state`` (798 core cycles, 221 management cycles) and
  ``four-state-bad`` failing the RTL without the reset of ``soft_valid``.
- ``make memory-gates``: the memory clock checker passed all 11 runs of the
  bench; ``memory-gates-bad`` failed ``test=capture`` on a capture gate
  opened for writes only.
- ``make wide-nets``: none of 70,718 nets over 32 loads after global routing;
  ``wide-nets-bad`` found 135 of 64,612 on the synthesized netlist.
- ``make measure``: outline 119.88 um, utilization 45.92%, SLVT share 32.9%,
  66,965 instances, ``core_clk`` skew 54.8 ps at SS and 43.8 ps at FF, bus
  flops within 11.3 and 18.1 ps of the mean arrival, 10 of 10 passing;
  ``measure-bad`` saw every measurement fail its bad input.
- ``make dd-loop``: 25 cycles, against at most 28.
- ``make route-check-bad`` and ``make eco-check-bad``: each timing check
  failed the base against constraints made too tight, as it must.

The bus flops' worst figure at SS is now on the late side, at
``u_bus_pipeline/first_stage[42]``, 300.3 ps against a mean of 289.0 ps; at
FF the same flop is the latest register of all (190.8 ps against 172.7 ps),
so a bus flop now sets the skew at FF.

.. image:: release_2_0b/layout.png
   :width: 400
   :alt: routed layout of the base of release 2.0, cells coloured by unit

ECO revision
------------

From ``5_eco.txt``, ``5_eco_repair.txt`` and ``5_eco_repair_check_*.txt``
(the repair and its check of the second ``make signoff``)::

    eco: pins move 39.984 um west, cells 40.014 um
    eco: base: design setup 32.2 ps at slow, hold 4.2 ps at fast, 9.1 ps at slow
    eco: disturbance: 0 cells added, 0 resized, 1938 moved, 2.89% of the base's 66965 cells and macros
    eco repair: before: 0 slew and 0 capacitance misses; setup 31.9 ps at slow, hold 8.6 ps at fast, 5.6 ps at slow
    eco repair: trace memory: hold 9.9 ps at fast; the clock's hold uncertainty reads 8.0 ps, and the pin gets 33.0
    eco repair: repair: 315 cells added, 0 resized, 0 kept cells moved; 607 nets changed
    eco repair: after: 0 slew and 0 capacitance misses; setup 31.9 ps at slow, hold 15.0 ps at fast, 32.5 ps at slow
    eco check: fast: setup +278.3 ps, hold +12.4 ps, 0 slew and 0 capacitance violations
    eco check: trace memory: hold +34.2 ps at fast, into u_capture_control/u_trace/u_macro/wd_in[36]
    eco check: slow: setup +23.8 ps, hold +26.3 ps, 0 slew and 0 capacitance violations
    eco check: trace memory: hold +134.3 ps at slow, into u_capture_control/u_trace/u_macro/wd_in[50]
    eco check: pass

The script moved the 1,938 bus cells (the 512 bus flops, the cells of the two
bands and the 340 repeaters), 2.89% of the base, and its own stop at 4% of
the base was not reached. The repair of the routed revision added 315
buffers (2 for one slew pin and 313 for hold), so the revision changes 2,253
cells, 3.36% of the base's 66,965, against 2,678. In run ``release_2_0`` it
added 291. The ECO script's detailed routing took 26 minutes on 10 threads
(28.0 GB peak).

The revision's recording run (``signoff run
signoff/ashburton_mimo_eco.toml -j 12 --record``, 17 minutes)::

    PASS  mutants      2 of 2 items passed, 950 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60284 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9634.2 wire_length_um=3.8316e+05 power_mw=67.901 period_ns=0.889 setup_slack_ns=0.023809 hold_slack_ns=0.012446 timed_endpoints=32157 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089 eco_disturbance=2253 eco_disturbance_of_base=2253
    SIGNOFF PASS ashburton_mimo_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals check passed its five items: the locked disturbance goal (2,253
against 3,997), the project's own goal at 4% of this base (2,253 against
2,678), two symbols a cycle, the die area and 67.901 mW. The frozen check
found no change to the logic, the clock tree, the outline, the pin order or
the placement of any kept cell. The revision's setup is +23.8 ps at SS, its
hold +12.4 ps at FF and +26.3 ps at SS, its drop 1.757% and its clock slew at
TT 41.87 ps; the sign-off's figures equal the ECO check's to the tenth of a
picosecond. Its worst setup path, from ``u_sample_input/south_data[10]`` into
the Y filter's tree, read +38.0 ps on the ECO revision of run
``release_2_0`` and is not among the base's five worst here. Timed alone on
the base's database and SPEF (one OpenSTA session at SS, run by hand), the
same path reads +44.7 ps. On the ECO revision its launch clock comes 8.7 ps
later and its capture clock 9.2 ps later, which cancel, and its data path is
21.4 ps slower, 17.8 ps of it in two full adders of the tree
(``u_tree/_287_`` and ``_331_``), whose rerouted output wires carry more
load (4.06 against 3.65 fF and 2.95 against 2.75 fF). The ECO routes every
wire again, and this is what that cost on this path.

Five worst paths of the ECO revision:

Setup, func, SS
~~~~~~~~~~~~~~~

==========  ======  ================================================  ==============================================================================
Slack (ps)  Stages  Startpoint                                        Endpoint
==========  ======  ================================================  ==============================================================================
+23.8       10      ``u_sample_input/south_data[10]$_SDFF_PN0_``      ``u_fir_y/gen_slot[0].gen_part[1].u_sum/u_tree/gen_level[5].bits[54]$_DFF_P_``
+27.4       13      ``u_sample_input/south_data[29]$_SDFF_PN0_``      ``u_fir_x/gen_slot[1].gen_part[0].u_sum/u_tree/gen_level[5].bits[43]$_DFF_P_``
+31.7       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``  ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[1].pair_stage[10]$_DFF_P_``
+32.2       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``  ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[0].pair_stage[9]$_DFF_P_``
+32.4       15      ``u_phase_estimator/out_phase[18]$_SDFFE_PP0P_``  ``u_derotator/gen_derotate[0].gen_slot[1].gen_part[0].pair_stage[10]$_DFF_P_``
==========  ======  ================================================  ==============================================================================

Hold, func, FF
~~~~~~~~~~~~~~

==========  ======  =============================================  =================================================
Slack (ps)  Stages  Startpoint                                     Endpoint
==========  ======  =============================================  =================================================
+12.4       2       ``u_derotator/fir_line[2][61]$_DFF_P_``        ``u_mgmt_handler/cfg_weights[5]$_SDFF_PP1_``
+12.6       2       ``u_derotator/fir_line[2][57]$_DFF_P_``        ``u_mgmt_handler/cfg_weights[11]$_SDFF_PP0_``
+12.7       2       ``u_derotator/fir_line[1][57]$_DFF_P_``        ``u_mgmt_handler/cfg_weights[3]$_SDFF_PP1_``
+12.7       1       ``u_derotator/fir_line[8][59]$_DFF_P_``        ``u_mgmt_handler/cfg_cma_radius[13]$_SDFF_PP0_``
+12.9       2       ``u_capture_control/read_data[5]$_SDFF_PP0_``  ``u_mgmt_handler/cfg_dd_amplitude[1]$_SDFF_PP0_``
==========  ======  =============================================  =================================================

``make measure-eco`` passed all ten::

    outline 119.88 =119.88 PASS
    utilization 45.92% 46±0.5% PASS
    slvt_share 32.7% <=35% PASS
    instances 67280 57600..70400 PASS
    core_clk_skew_slow 55.4ps <=80ps PASS
    core_clk_skew_macros_slow 55.4ps <=80ps PASS
    bus_arrival_slow 13.1ps <=25ps PASS
    core_clk_skew_fast 45.8ps <=80ps PASS
    core_clk_skew_macros_fast 45.8ps <=80ps PASS
    bus_arrival_fast 17.7ps <=25ps PASS
    measure: 10 pass, 0 miss (0 listed), report .../build/measure/eco/measure.txt

The worst bus flop at SS is ``u_bus_pipeline/second_stage_n[255]``, 13.1 ps
before the mean arrival (282.0 against 295.1 ps), and at FF
``u_bus_pipeline/first_stage[50]``, 17.7 ps after it. The ECO routes every
wire again, clock nets included, and the mean arrival at SS moved from 289.0
to 295.1 ps, as in run ``release_2_0`` (288.2 to 295.1); with every group of
a band on one tree net, no group now stands apart from the rest.

``make views`` built the views of both revisions, each corner's Liberty in
an OpenROAD session of its own: the clock cells of the two are the same
1,414 cells with the same master, place and orientation, and the 512
through-bus pins stand 39.984 um west on their edge and layer with the other
192 pins in place. The abstract is 119.88 by 239.76 um. The comparisons' bad
cases failed, as they must.

.. image:: release_2_0b/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision of release 2.0, cells coloured by unit

Release bars
------------

``make release`` ran next in the same clone on the same build, the two runs
one after the other on 12 cores, and compared each revision's figures with
the ``runs/signoff.csv`` that the recording runs had just written. It started
when both recording runs had ended, while the own checks and the views of
the second ``make signoff`` were still running.

Base (``signoff run signoff/ashburton_mimo.toml -j 12 --release``, 15
minutes)::

    PASS  mutants      2 of 2 items passed, 846 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ashburton_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision (``signoff run signoff/ashburton_mimo_eco.toml -j 12
--release``, 16 minutes)::

    PASS  mutants      2 of 2 items passed, 945 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ashburton_mimo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` ended with status 0. Every figure that the record holds
equalled its recorded value. The release runs count the design's own bench
alone, as the sign-off does at a release: they set mutants 4, 24 and 25
aside by the rule for a memory's idle pins and redraw them, and read 28 of 30
over all modules, with mutants 13 and 26 surviving, and 20 of 20 in control
logic.

Release 1.1 against release 2.0
-------------------------------

==========================================  ===================  ===================
Figure (base / ECO revision)                Release 1.1          Release 2.0
==========================================  ===================  ===================
die                                         39,121.7 um2         28,742.4 um2
core                                        38,220.0 um2         27,970.3 um2
standard cells at sign-off                  13,303.1 um2 (base)  9,602.2 / 9,634.2 um2
workload power at TT                        75.21 / 75.34 mW     67.86 / 67.90 mW
setup slack at SS                           +28.7 / +17.3 ps     +32.2 / +23.8 ps
hold slack at FF                            +5.5 / +9.6 ps       +3.7 / +12.4 ps
hold slack at SS                            +12.1 / +23.6 ps     +8.2 / +26.3 ps
clock slew at TT                            42.47 / 41.53 ps     41.08 / 41.87 ps
static drop                                 1.70% / 1.70%        1.76% / 1.76%
instances (``make measure``)                99,944 / 100,224     66,965 / 67,280
SLVT share                                  32.4% / 32.3%        32.9% / 32.7%
``core_clk`` skew at SS                     62.2 / 67.1 ps       54.8 / 55.4 ps
``core_clk`` skew at FF                     50.1 / 48.5 ps       43.8 / 45.8 ps
bus flops from the mean arrival, SS         11.8 / 9.2 ps        11.3 / 13.1 ps
bus flops from the mean arrival, FF         23.0 / 21.5 ps       18.1 / 17.7 ps
wire                                        474,776 / 478,178    382,004 / 383,164 um
ECO disturbance                             3,778 cells          2,253 cells
                                            (3.78% of 99,944)    (3.36% of 66,965)
==========================================  ===================  ===================

Power of the base by kind is in the base's section above; against release
1.1 (75.21 mW) the logic falls from 19.85 to 14.59 mW, the hold buffers from
1.27 to 0.66 mW and the repair and port buffers from 3.78 to 2.58 mW, while
the registers (13.88 and 14.06 mW), the clock tree (9.51 and 9.02 mW) and
the macros' Liberty power (10.90 and 10.94 mW) change little.
