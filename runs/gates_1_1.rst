Run gates_1_1: the gated memory clocks through both revisions
=============================================================

Run ``gates_1_1`` built the base from the RTL of commit 149d5b4, which gates
every memory clock in its wrapper (specification, Memory clocks), with the
flow scripts of commit 9ed24cf, in a clone outside the repository with
``build/`` empty, on 10 threads. The procedure that places the gates still
stood inside ``flow/cts_post.tcl``; commit 8747b9c later moved it unchanged
into ``flow/clock_arrivals.tcl``. The base was then signed off with
``signoff run signoff/ashburton_mimo.toml -j 8`` (no ``--record``), and its
ECO revision built by ``make eco`` with the scripts of commit 970f029 and
signed off with ``signoff run signoff/ashburton_mimo_eco.toml -j 10``, with
the disturbance bound that a later commit set for the gated base (3,997
cells). It is a development run, not a release.

The base's detailed routing was held for 11 minutes while run ``power_1_0``
routed beside it, to stay within the memory; a held run repeats exactly.

Clock tree
----------

After the tree each memory clock gate was timed below the parent of its
nearest register leaf and one level higher, and every gate went higher::

    clock tree: u_capture_control/u_trace/u_macro/clk clocked 61.2 ps after its data registers
      below the leaf's parent, 18.2 ps one level higher; the gate stays higher
    clock tree: u_tap_update/u_hist_x/u_macro/wclk clocked 40.9 ps after its data registers
      below the leaf's parent, -7.5 ps one level higher; the gate stays higher

On the routed base (``make measure``, mean of early and late arrival) the
macros are clocked between 8.5 ps before and 25.6 ps after the registers that
drive them, where release 1.0's leaf buffers gave 0.3 to 41.5 ps after.

=================================  ==============  ==============  ==============  ==============
Macro clock pin                    1.0, SS (ps)    1.1, SS (ps)    1.0, FF (ps)    1.1, FF (ps)
=================================  ==============  ==============  ==============  ==============
``u_trace`` ``clk``                +31.6           +18.6           +20.6           +8.8
``u_cap_pre_x`` ``clk``            +15.0           +11.4           +8.1            +2.3
``u_cap_post_x`` ``clk``           +22.1           +20.2           +15.3           +11.0
``u_cap_pre_y`` ``clk``            +35.2           +25.6           +23.3           +14.7
``u_cap_post_y`` ``clk``           +41.5           +24.9           +28.0           +13.9
``u_hist_x`` ``wclk``              +8.6            -3.6            +2.3            -8.1
``u_hist_x`` ``rclk``              +12.8           -3.1            +5.2            -8.5
``u_hist_y`` ``wclk``              +3.8            -4.5            +0.3            -7.3
``u_hist_y`` ``rclk``              +8.4            -3.1            +3.6            -7.1
``u_tap_store`` ``clk``            +28.0           +6.3            +21.0           +3.1
=================================  ==============  ==============  ==============  ==============

Release 1.0's figures are those of run ``power_1_0``, which rebuilt it. The
hold buffers fell from 6,350 to 5,682.

The enables of the ten memory gates meet their checks with room to spare in
``func``: setup at least +413.1 ps and hold at least +197.3 ps at SS, setup
at least +619.1 ps and hold at least +100.0 ps at FF (``make measure``). In
``shift`` the gates are held open by ``test_mode``, and the sign-off's slack
check, which times every check of both modes at SS, TT and FF, passed.

Repair on the routed database
-----------------------------

From ``5_4_route_repair.txt``::

    before: 0 slew, 0 capacitance and 0 fanout misses; setup 25.0 ps at slow, hold -3.6 ps at fast, 8.9 ps at slow
    repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    after: 0 slew, 0 capacitance and 0 fanout misses; setup 28.7 ps at slow, hold -1.0 ps at fast, 4.5 ps at slow
    run time 2840 s

Release 1.0 had nothing to repair here. One hold buffer cost a whole detailed
route, and the stage's own timing after it still read -1.0 ps at fast, on
its two-corner session. The sign-off, which times one corner a session on
its own extraction, read hold at FF as +5.5 ps, so the base signs off, but
the stage's last figure is a miss that it does not act on.

Sign-off
--------

::

    SIGNOFF FAIL ashburton_mimo (not signed off): 26 passed; failed: goals, record;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail pending/power_mw: nothing fails under the pending row ashburton_mimo*:goals:power_mw: remove the row
    fail power_mw: 75.215, recorded as 96.066 (within 1.92)

Both failures are the power goal being met: the open-item row for it no
longer covers a miss, and the figure has left the record of release 1.0,
which a recording run rewrites. Every other check passed, lock aside, which
needs the project's own checkout: equiv, rtl, gatesim, structure, crossings,
electrical, slack, clocks, routing, drc, lvs, ir, power, coverage, mutants and
bench.

========================================  ==================  ==================
Figure                                    Release 1.0         ``gates_1_1`` base
========================================  ==================  ==================
workload power at TT                      96.07 mW            75.21 mW
setup slack at SS                         +32.9 ps            +28.7 ps
hold slack at FF                          +3.2 ps             +5.5 ps
hold slack at SS                          +13.9 ps            +12.1 ps
clock slew at TT                          43.35 ps            42.47 ps
static drop                               2.01%               1.70%
instances (``make measure``)              100,951             99,944
SLVT share                                32.5%               32.4%
``core_clk`` skew, SS and FF              56.1, 47.5 ps       62.2, 50.1 ps
bus flops from the mean, SS and FF        8.4, 19.2 ps        11.8, 23.0 ps
utilization                               45.98%              45.85%
wire                                      478,263 um          474,776 um
========================================  ==================  ==================

Own checks on the base
----------------------

Run on the base's database and netlist, from the repository's make targets
with the work folders outside it:

- ``make scan-shift``: 32 chains, 7,791 registers traced of 7,791 scan
  registers, 800 shift cycles with Verilator, passed; ``scan-shift-bad``
  failed its broken chain 26, as it must.
- ``make wide-nets``: no net of 100,196 over 32 loads after global routing;
  ``wide-nets-bad`` found 84 on the synthesized netlist, as it must.
- ``make measure``: utilization 45.85%, SLVT share 32.4%, 99,944 instances,
  ``core_clk`` skew 62.2 ps at SS and 50.1 ps at FF, bus flops within 11.8 and
  23.0 ps of the mean arrival (against 25), all passing.
- ``make four-state``, ``make dd-loop`` (25 cycles) and ``make memory-gates``
  ran on the frozen RTL (``runs/function_checks.rst``).

Power
-----

The tables are written by ``scripts/power_table.py`` from the sign-off's
``power/instances.tsv`` and report, as those of run ``power_1_0``.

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

The six memories that the workload leaves idle now draw only their leakage
(0.13 mW each), and the macro Liberty power fell from 31.30 to 10.90 mW. The
history memories drew 5.07 mW each against 6.18, because their gates are
closed while the workload's configuration is written, before the first valid
pair. The other kinds moved by 0.25 mW or less. The macros' ten leaf
buffers draw 0.07 mW against 0.20, and the seventeen clock gates 0.02 mW. No other row of release 1.0's table is a load that the tile
does not use, except the CMA error in DD mode, which cannot be stopped
without a change of function (run ``power_1_0``).

Worst paths
-----------

Five worst setup paths at SS and hold paths at FF in ``func``, from the
sign-off's timing reports (``scripts/worst_paths.py``):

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

.. image:: gates_1_1/layout.png
   :width: 400
   :alt: routed layout of the base with gated memory clocks, cells coloured by unit

ECO revision
------------

The ECO script, its repair stage and the new timing check after the repair's
last routing ran on the gated base. From ``5_eco.txt``,
``5_eco_repair.txt`` and ``5_eco_repair_check.txt``::

    eco: disturbance: 0 cells added, 0 resized, 3498 moved, 3.50% of the base's 99944 cells and macros
    eco repair: before: 1 slew and 0 capacitance misses; setup 15.4 ps at slow, hold -8.6 ps at fast, 8.1 ps at slow
    eco repair: trace memory: hold -8.6 ps at fast; the clock's hold uncertainty reads 8.0 ps, and the pin gets 33.0
    eco repair: repair: 280 cells added, 0 resized, 0 kept cells moved; 541 nets changed
    eco repair: after: 0 slew and 0 capacitance misses; setup 15.4 ps at slow, hold 15.0 ps at fast, 19.0 ps at slow
    eco check: slow: setup +17.3 ps, hold +19.3 ps, 0 slew and 0 capacitance violations
    eco check: fast: setup +287.1 ps, hold +5.8 ps, 0 slew and 0 capacitance violations
    eco check: trace memory: hold +17.7 ps at fast, into u_capture_control/u_trace/u_macro/wd_in[45]
    eco check: pass

The trace memory again held the worst hold path after the script's routing,
although its clock now arrives 18.6 ps after its data registers at SS rather
than 31.6. The repair stage gave its inputs 40 ps, as in release 1.0, and
the last routing took 23 ps of it back (+40.8 to +17.7 ps at fast), which
the new check read before sign-off. The ECO script took 42 minutes and the
repair stage 41, each mostly in detailed routing, on 10 threads.

Its sign-off::

    SIGNOFF FAIL ashburton_mimo_eco (not signed off): 27 passed; failed: goals, record;
      not applicable: lock, antenna, rebuilt, levels, faults
    fail pending/power_mw: nothing fails under the pending row ashburton_mimo*:goals:power_mw: remove the row
    fail power_mw: 75.338, recorded as 96.204 (within 1.92)

As for the base, both failures are the power goal being met. The frozen
check passed with no change to the logic, the clock tree, the outline, the
pin order or the placement of any kept cell, and the disturbance is 3,778
cells (280 added, 3,498 moved, 3.78% of the gated base's 99,944, against at
most 3,997).

==========================================  ==================  ====================
Figure                                      Release 1.0 ECO     ``gates_1_1`` ECO
==========================================  ==================  ====================
workload power at TT                        96.20 mW            75.34 mW
setup slack at SS                           +20.6 ps            +17.3 ps
hold slack at FF                            +12.2 ps            +9.6 ps
hold slack at SS                            +36.4 ps            +23.6 ps
clock slew at TT                            44.24 ps            41.53 ps
static drop                                 2.01%               1.70%
disturbance                                 3,798 cells         3,778 cells
instances (``make measure-eco``)            101,245             100,224
SLVT share                                  32.4%               32.3%
``core_clk`` skew, SS and FF                64.8, 51.3 ps       67.1, 48.5 ps
bus flops from the mean, SS and FF          8.7, 17.5 ps        9.2, 21.5 ps
==========================================  ==================  ====================

Power of the revision by kind (``scripts/power_table.py``):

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

Five worst setup paths at SS and hold paths at FF in ``func``:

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

.. image:: gates_1_1/layout_eco.png
   :width: 400
   :alt: routed layout of the ECO revision with gated memory clocks, cells coloured by unit

The views (``make views``) and the clock-cell comparison were not built from
this run.
