Run release_1_1: release 1.1 from one commit
============================================

Run ``release_1_1`` built the base and the ECO revision with one ``make
signoff`` at commit 432ade2, from a clone of the repository with ``build/``
empty, on 10 threads for the flow, and then ran ``make release`` in the same
clone on the same build. No commit was pulled into the clone while it ran.
The RTL is the frozen RTL of commit 149d5b4, and the flow, ECO and check
scripts are those of run ``gates_1_1`` (commit 432ade2 only adds records and
the move of one procedure into ``flow/clock_arrivals.tcl``, unchanged). The
only file that the run changed in the clone is ``runs/signoff.csv``, which
``signoff run --record`` rewrote and which is committed with this record.

How make signoff went
---------------------

The two sign-offs ran one after the other on 12 cores, as ``make signoff``
runs them since commit 83f7caf, and neither ran out of memory: the largest
process was the ECO repair stage's detailed routing (36.8 GB peak), alone.

=====================================  ============  ==================================================
Step                                   Wall time     Notes
=====================================  ============  ==================================================
base, synthesis to GDS                 1 h 40 min    the repair stage below included; detailed routing 33.5 min (33.9 GB peak); 19,346, 2,456, 1,786, 37, 3, 3 and 0 violations
of it the repair stage on the routed   36 min        1 hold buffer, 2 nets changed, as in ``gates_1_1``
ECO script (``eco/eco.tcl``)           41 min        3,498 bus cells moved, 3.50%
ECO repair stage and its timing check  42 min        280 cells added; check passed
ECO final report and GDS               5 min
base sign-off, ``--record``            20 min        12 cores
ECO sign-off, ``--record``             17 min        12 cores
own checks                             16 min
views of both revisions                3 min
=====================================  ============  ==================================================

The whole ``make signoff`` took 4 hours 5 minutes and ended with status 0.

The flow repeated run ``gates_1_1`` figure for figure: the base repair
stage's report (``5_4_route_repair.txt``), the ECO script's and the repair
stage's reports and the timing check after the last routing read the same
numbers, both sign-offs give the same setup, hold, power, drop, clock slew,
skew and disturbance, the power and path tables below are the same line for
line, and the two layout pictures are the same files byte for byte.

Repair on the routed base
-------------------------

From ``5_4_route_repair.txt``::

    before: 0 slew, 0 capacitance and 0 fanout misses; setup 25.0 ps at slow, hold -3.6 ps at fast, 8.9 ps at slow
    repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    after: 0 slew, 0 capacitance and 0 fanout misses; setup 28.7 ps at slow, hold -1.0 ps at fast, 4.5 ps at slow
    run time 2166 s

The stage's last figure is still -1.0 ps of hold at fast on its two-corner
session, on the path from ``scan_in[25]``, where the sign-off reads +5.5 ps
on the same path; the stage does not act on it. This stays open (README).

Base
----

The base's recording run (``signoff run signoff/ashburton_mimo.toml -j 12
--record``)::

    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``record`` check is not applicable in a recording run: it wrote 15
figures to ``runs/signoff.csv``. The goals check passed its three items,
``power_mw`` among them, with ``tb/pending`` empty.

The own checks on the base, in ``make signoff``, all passed:

- ``make scan-shift``: 32 chains, 7,791 registers traced of 7,791 scan
  registers, 800 shift cycles with Verilator; ``scan-shift-bad`` failed its
  broken chain 26, as it must.
- ``make four-state`` (798 core cycles, 221 management cycles) and
  ``four-state-bad`` failing the RTL without the reset of ``soft_valid``.
- ``make memory-gates``: the memory clock checker passed all 11 runs of the
  bench; ``memory-gates-bad`` failed ``test=capture`` on a capture gate
  opened for writes only.
- ``make wide-nets``: none of 100,196 nets over 32 loads after global
  routing; ``wide-nets-bad`` found 84 on the synthesized netlist.
- ``make measure``: utilization 45.85%, SLVT share 32.4%, 99,944 instances,
  ``core_clk`` skew 62.2 ps at SS and 50.1 ps at FF, bus flops within 11.8
  and 23.0 ps of the mean arrival, 9 of 9 passing; ``measure-bad`` saw every
  measurement fail its bad input.
- ``make dd-loop``: 25 cycles, against at most 28.
- ``make eco-check-bad``: the ECO timing check failed the base against
  constraints made too tight, as it must.

.. image:: release_1_1/layout.png
   :width: 400
   :alt: routed layout of the base of release 1.1, cells coloured by unit

ECO revision
------------

From ``5_eco.txt``, ``5_eco_repair.txt`` and ``5_eco_repair_check.txt``::

    eco: disturbance: 0 cells added, 0 resized, 3498 moved, 3.50% of the base's 99944 cells and macros
    eco repair: before: 1 slew and 0 capacitance misses; setup 15.4 ps at slow, hold -8.6 ps at fast, 8.1 ps at slow
    eco repair: trace memory: hold -8.6 ps at fast; the clock's hold uncertainty reads 8.0 ps, and the pin gets 33.0
    eco repair: repair: 280 cells added, 0 resized, 0 kept cells moved; 541 nets changed
    eco repair: after: 0 slew and 0 capacitance misses; setup 15.4 ps at slow, hold 15.0 ps at fast, 19.0 ps at slow
    eco check: slow: setup +17.3 ps, hold +19.3 ps, 0 slew and 0 capacitance violations
    eco check: fast: setup +287.1 ps, hold +5.8 ps, 0 slew and 0 capacitance violations
    eco check: trace memory: hold +17.7 ps at fast, into u_capture_control/u_trace/u_macro/wd_in[45]
    eco check: pass

The revision's recording run (``signoff run
signoff/ashburton_mimo_eco.toml -j 12 --record``)::

    SIGNOFF PASS ashburton_mimo_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote 16 figures to ``runs/signoff.csv``. The frozen check passed with
no change to the logic, the clock tree, the outline, the pin order or the
placement of any kept cell, and the goals check passed its four items: power
and a disturbance of 3,778 cells (280 added, 3,498 moved, 3.78% of the
base's 99,944, against at most 3,997).

``make measure-eco``: ``core_clk`` skew 67.1 ps at SS and 48.5 ps at FF, bus
flops within 9.2 and 21.5 ps of the mean arrival, 100,224 instances, SLVT
share 32.3%, 9 of 9 passing.

``make views`` built the views of both revisions, each corner's Liberty in
an OpenROAD session of its own: the clock cells of the two are the same 1,505
cells with the same master, place and orientation, and the 512 through-bus
pins stand 39.984 um west on their edge and layer with the other 192 pins in
place. The comparisons' bad cases failed, as they must.

.. image:: release_1_1/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision of release 1.1, cells coloured by unit

Release bars
------------

``make release`` ran next in the same clone on the same build, the two
runs one after the other on 12 cores, and compared each revision's figures
with the ``runs/signoff.csv`` that the recording runs had just written.

Base (``signoff run signoff/ashburton_mimo.toml -j 12 --release``, 18
minutes)::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ashburton_mimo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision (``signoff run signoff/ashburton_mimo_eco.toml -j 12
--release``, 17
minutes)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ashburton_mimo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` ended with status 0. Every figure that the record holds
equalled its recorded value.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of run ``release_1_0b``; its power by kind is
that of run ``power_1_0``, which rebuilt it to the same 96.07 mW.

==========================================  ===================  ===================
Figure (base / ECO revision)                Release 1.0          Release 1.1
==========================================  ===================  ===================
workload power at TT                        96.07 / 96.20 mW     75.21 / 75.34 mW
setup slack at SS                           +32.9 / +20.6 ps     +28.7 / +17.3 ps
hold slack at FF                            +3.2 / +12.2 ps      +5.5 / +9.6 ps
hold slack at SS                            +13.9 / +36.4 ps     +12.1 / +23.6 ps
clock slew at TT                            43.35 / 44.24 ps     42.47 / 41.53 ps
static drop                                 2.01% / 2.01%        1.70% / 1.70%
instances (``make measure``)                100,951 / 101,245    99,944 / 100,224
SLVT share                                  32.5% / 32.4%        32.4% / 32.3%
``core_clk`` skew at SS                     56.1 / 64.8 ps       62.2 / 67.1 ps
``core_clk`` skew at FF                     47.5 / 51.3 ps       50.1 / 48.5 ps
bus flops from the mean arrival, SS         8.4 / 8.7 ps         11.8 / 9.2 ps
bus flops from the mean arrival, FF         19.2 / 17.5 ps       23.0 / 21.5 ps
wire                                        478,263 / 480,758    474,776 / 478,178 um
ECO disturbance (at most 4%)                3,798 cells          3,778 cells
==========================================  ===================  ===================

Power before and after
----------------------

Both tables come from ``scripts/power_table.py`` on the sign-off's
``power/instances.tsv`` and report. Release 1.0, base (run ``power_1_0``):

=============================  =======  =============  ==============  ============  ==========
Kind                           Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================  =======  =============  ==============  ============  ==========
macro Liberty power            8        30.26          0.01            1.03          31.30
registers                      7,791    12.42          1.46            0.02          13.89
logic                          83,082   9.73           9.84            0.42          19.99
clock tree buffers             1,487    5.41           4.33            0.00          9.75
clock gates                    7        0.01           0.00            0.00          0.01
hold buffers                   6,350    0.74           0.60            0.00          1.34
repair and port buffers        2,226    1.78           2.01            0.00          3.79
taps and fill                  156,232  0.00           0.00            0.00          0.00
macro_mw of the specification                                                        16.00
total                                   60.34          18.24           1.48          96.07
=============================  =======  =============  ==============  ============  ==========

Release 1.1, base (this run):

=============================  =======  =============  ==============  ============  ==========
Kind                           Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================  =======  =============  ==============  ============  ==========
macro Liberty power            8        9.86           0.01            1.03          10.90
registers                      7,791    12.41          1.45            0.02          13.88
logic                          82,714   9.66           9.76            0.42          19.85
clock tree buffers             1,481    5.34           4.17            0.00          9.51
clock gates                    17       0.01           0.01            0.00          0.02
hold buffers                   5,682    0.71           0.56            0.00          1.27
repair and port buffers        2,251    1.78           2.00            0.00          3.78
taps and fill                  156,454  0.00           0.00            0.00          0.00
macro_mw of the specification                                                        16.00
total                                   39.78          17.96           1.48          75.21
=============================  =======  =============  ==============  ============  ==========

Release 1.1, ECO revision (this run):

=============================  =======  =============  ==============  ============  ==========
Kind                           Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================  =======  =============  ==============  ============  ==========
macro Liberty power            8        9.86           0.01            1.03          10.90
registers                      7,791    12.41          1.46            0.02          13.89
logic                          82,714   9.67           9.83            0.42          19.92
clock tree buffers             1,481    5.34           4.18            0.00          9.51
clock gates                    17       0.01           0.01            0.00          0.02
hold buffers                   5,960    0.72           0.58            0.00          1.30
repair and port buffers        2,253    1.78           2.01            0.00          3.79
taps and fill                  158,540  0.00           0.00            0.00          0.00
macro_mw of the specification                                                        16.00
total                                   39.80          18.06           1.48          75.34
=============================  =======  =============  ==============  ============  ==========

By unit, release 1.0 (run ``power_1_0``):

=============================  ======  =================  ============  ============  ==========
Unit                           Cells   Of it macros (mW)  Dynamic (mW)  Leakage (mW)  Total (mW)
=============================  ======  =================  ============  ============  ==========
u_tap_update                   29,173  15.52              28.05         0.51          28.56
u_capture_control              1,861   15.77              15.27         0.65          15.92
clock tree                     1,487                      9.74          0.00          9.75
u_derotator                    15,884                     7.05          0.07          7.13
u_bus_pipeline                 3,503                      5.69          0.00          5.69
u_phase_estimator              20,415                     5.23          0.08          5.31
u_fir_x                        10,921                     3.00          0.08          3.08
u_fir_y                        10,938                     2.91          0.08          2.99
buffers outside the units      4,285                      1.08          0.00          1.08
u_mgmt_handler                 2,247                      0.29          0.00          0.29
u_sample_input                 227                        0.26          0.00          0.26
u_core_reset_sync              5                          0.00          0.00          0.00
u_mgmt_reset_sync              5                          0.00          0.00          0.00
macro_mw of the specification                                                         16.00
total                                                                                 96.07
=============================  ======  =================  ============  ============  ==========

By unit, release 1.1, base (this run):

=============================  ======  =================  ============  ============  ==========
Unit                           Cells   Of it macros (mW)  Dynamic (mW)  Leakage (mW)  Total (mW)
=============================  ======  =================  ============  ============  ==========
u_tap_update                   28,834  10.26              22.66         0.50          23.17
clock tree                     1,481                      9.51          0.00          9.51
u_derotator                    15,919                     7.08          0.07          7.15
u_bus_pipeline                 3,498                      5.67          0.00          5.68
u_phase_estimator              20,376                     5.22          0.08          5.30
u_fir_x                        10,730                     2.96          0.08          3.04
u_fir_y                        10,744                     2.86          0.09          2.94
buffers outside the units      4,026                      1.07          0.00          1.08
u_capture_control              1,855   0.64               0.14          0.65          0.79
u_mgmt_handler                 2,249                      0.29          0.00          0.29
u_sample_input                 222                        0.26          0.00          0.26
u_core_reset_sync              5                          0.00          0.00          0.00
u_mgmt_reset_sync              5                          0.00          0.00          0.00
macro_mw of the specification                                                         16.00
total                                                                                 75.21
=============================  ======  =================  ============  ============  ==========

The macro Liberty power fell from 31.30 to 10.90 mW: the tap store, the four
capture memories and the trace memory, idle in the workload, now draw only
their leakage, and the history memories' gates stay closed while the
workload's configuration is written. No other kind moved by more than
0.25 mW. The CMA error computed in DD mode is left running, since stopping it
changes function (run ``power_1_0``).

Worst paths
-----------

Five worst setup paths at SS and hold paths at FF in ``func``, from the
sign-off runs' timing reports (``scripts/worst_paths.py``).

Base:

Setup, func, SS

==========  ======  =========================================================  ====================================================================================
Slack (ps)  Stages  Startpoint                                                 Endpoint
==========  ======  =========================================================  ====================================================================================
+28.7       15      ``u_phase_estimator/gen_argument[1].a_stage[12]$_DFF_P_``  ``u_phase_estimator/gen_argument[1].quarter[2]$_DFF_P_``
+29.7       21      ``u_mgmt_handler/cfg_weights[5]$_SDFF_PP1_``               ``u_phase_estimator/product[0][98]$_DFF_P_``
+30.5       19      ``u_mgmt_handler/cfg_weights[7]$_SDFF_PP0_``               ``u_phase_estimator/product[1][98]$_DFF_P_``
+33.2       16      ``u_tap_update/error_value[15]$_DFF_P_``                   ``u_tap_update/gen_filter[2].u_filter/gen_tap[0].gen_part[0].pair_stage[9]$_DFF_P_``
+33.2       17      ``u_tap_update/error_value[15]$_DFF_P_``                   ``u_tap_update/gen_filter[2].u_filter/gen_tap[0].gen_part[1].pair_stage[9]$_DFF_P_``
==========  ======  =========================================================  ====================================================================================

Hold, func, FF

==========  ======  =========================================  ==========================================================
Slack (ps)  Stages  Startpoint                                 Endpoint
==========  ======  =========================================  ==========================================================
+5.5        2       ``scan_in[25]``                            ``u_fir_x/gen_slot[0].gen_part[0].first_stage[6]$_DFF_P_``
+7.8        2       ``u_derotator/phase_line[0][77]$_DFF_P_``  ``u_bus_pipeline/bus_out[105]$_DFF_P_``
+8.0        2       ``u_derotator/phase_line[0][57]$_DFF_P_``  ``u_bus_pipeline/bus_out[94]$_DFF_P_``
+11.2       2       ``u_derotator/phase_line[0][80]$_DFF_P_``  ``u_bus_pipeline/bus_out[158]$_DFF_P_``
+11.8       2       ``u_derotator/soft_data[45]$_SDFF_PP0_``   ``u_derotator/soft_data[29]$_SDFF_PP0_``
==========  ======  =========================================  ==========================================================


ECO revision:

Setup, func, SS

==========  ======  =========================================================  ========================================================
Slack (ps)  Stages  Startpoint                                                 Endpoint
==========  ======  =========================================================  ========================================================
+17.3       22      ``u_mgmt_handler/cfg_weights[4]$_SDFF_PP1_``               ``u_phase_estimator/product[0][98]$_DFF_P_``
+18.7       15      ``u_phase_estimator/gen_argument[1].a_stage[12]$_DFF_P_``  ``u_phase_estimator/gen_argument[1].quarter[2]$_DFF_P_``
+19.8       19      ``u_mgmt_handler/cfg_weights[7]$_SDFF_PP0_``               ``u_phase_estimator/product[1][98]$_DFF_P_``
+20.8       15      ``u_phase_estimator/gen_argument[1].a_stage[8]$_DFF_P_``   ``u_phase_estimator/gen_argument[1].quarter[1]$_DFF_P_``
+22.1       17      ``u_phase_estimator/gen_argument[1].a_stage[12]$_DFF_P_``  ``u_phase_estimator/gen_argument[1].quarter[0]$_DFF_P_``
==========  ======  =========================================================  ========================================================

Hold, func, FF

==========  ======  ============================================  ==========================================================
Slack (ps)  Stages  Startpoint                                    Endpoint
==========  ======  ============================================  ==========================================================
+9.6        3       ``scan_in[24]``                               ``u_fir_x/gen_slot[0].gen_part[1].first_stage[8]$_DFF_P_``
+10.8       3       ``u_capture_control/trace_data[43]$_DFF_P_``  ``u_derotator/fir_line[5][18]$_DFF_P_``
+12.5       4       ``u_capture_control/trace_data[24]$_DFF_P_``  ``u_derotator/loop_error[5]$_DFF_P_``
+13.0       2       ``u_bus_pipeline/bus_out[79]$_DFF_P_``        ``u_bus_pipeline/bus_out[73]$_DFF_P_``
+13.0       1       ``u_derotator/distance[0][3]$_DFF_P_``        ``u_capture_control/post_x_data[30]$_DFF_P_``
==========  ======  ============================================  ==========================================================


The setup paths run through the phase estimator's argument stages and from
the management weight registers through its multipliers (15 to 22 cell
stages). The worst hold paths are short: a scan input into its first
register, and one- to four-stage register paths beside each other, which the
repair stages meet with their margins.
