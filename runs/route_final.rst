Routed design with the repair margins after global routing
==========================================================

The flow of ``route_rebuilt`` restarted at global routing, with the repair
after global routing aiming 15% under the slew limit and 10% under the
capacitance limit (commit 675ba9a), then the full ``signoff run`` (``--out
build/signoff/route_r5``). Global routing took 10 minutes, detailed routing
57 (peak 33.8 GB) and the final report and GDS 7.

.. image:: route_final/layout.png
   :width: 220

The picture (``make picture``) shows the routed design with the standard
cells, fill included, in blue and the SRAM macros hatched.

The repair after global routing found five slew and two capacitance misses
against the tighter bars and added 13 buffers on 7 nets. That took
``scan_out_16_buffer/A`` off the list, but not the net that the other pins
share::

    OPEN  electrical   7 of 13 items passed, 220 s
            fail slew/func/SS: 21 pins over; worst u_phase_estimator/_17084_/B 0.3263 ns (at most 0.32), ...
            fail slew/func/FF: 28 pins over; worst u_phase_estimator/_17084_/B 0.34 ns (at most 0.32), ...

All 21 pins at SS and all 28 at FF are loads of one net,
``u_phase_estimator/net11491``, on which a BUFx10 that placement inserted
drives 98 pins. Its global-route estimate stayed under 272 ps, while
extraction, with the coupling to its neighbours, reads 326 ps at SS. A
fanout limit for the repair before routing, or a repair stage on the routed
database that works (``route_repair.rst``), is the next step.

==========================================  ==================  ==================
Figure                                      ``route_rebuilt``   this run
==========================================  ==================  ==================
standard cells and macros, without taps     101,020             101,031
wire length                                 476,282 um          476,232 um
worst setup slack, ``func`` SS              +17.0 ps            +21.7 ps
worst hold slack, ``func`` SS / FF          +28.2 / +8.4 ps     +29.2 / +7.7 ps
pins over the slew limit, SS / FF           22 / 44             21 / 28
static drop, VSS / VDD                      2.06% / 1.64%       2.06% / 1.64%
clock slew at TT, worst register            58.5 ps             58.5 ps
port register skew, ``core_clk`` SS         26.0 ps             26.3 ps
bus flops from the mean arrival, SS / FF    10.2 / 19.2 ps      10.4 / 19.4 ps
``core_clk`` skew, SS / FF                  68.2 / 54.9 ps      68.7 / 54.9 ps
power, ``test=workload`` at TT              96.2 mW             96.2 mW
==========================================  ==================  ==================

Every other check passed on the design. Crossings, clocks, gatesim and ir
failed only because their pending rows were still listed, and record because
``runs/signoff.csv`` held older figures. With the rows gone, ``signoff run
--record`` on the same database wrote the file again and ended::

    SIGNOFF OPEN ashburton_mimo (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift simulation passed on ``6_final.v`` (32 chains, 7,791 registers of 7,791), ``make
measure`` passed every target but the instance count, and ``make views``
wrote all six views.

Worst paths
-----------

The five worst setup paths of ``func`` at SS and hold paths at FF, over all
path groups, from the sign-off command's timing reports of this run
(``scripts/worst_paths.py``). A stage is a cell on the data path, the
launching flop included.

Setup, func, SS

==========  ======  =========================================================  ========================================================
Slack (ps)  Stages  Startpoint                                                 Endpoint
==========  ======  =========================================================  ========================================================
+21.7       17      ``u_phase_estimator/gen_argument[0].b_stage[13]$_DFF_P_``  ``u_phase_estimator/gen_argument[0].quarter[1]$_DFF_P_``
+24.3       17      ``u_phase_estimator/gen_argument[0].b_stage[13]$_DFF_P_``  ``u_phase_estimator/gen_argument[0].quarter[2]$_DFF_P_``
+26.3       22      ``u_mgmt_handler/cfg_weights[8]$_SDFF_PP0_``               ``u_phase_estimator/product[1][87]$_DFF_P_``
+28.0       15      ``u_phase_estimator/gen_argument[1].a_stage[10]$_DFF_P_``  ``u_phase_estimator/gen_argument[1].quarter[0]$_DFF_P_``
+30.2       22      ``u_mgmt_handler/cfg_weights[16]$_SDFF_PP0_``              ``u_phase_estimator/product[1][65]$_DFF_P_``
==========  ======  =========================================================  ========================================================

Hold, func, FF

==========  ======  ============================================================  =========================================================================================
Slack (ps)  Stages  Startpoint                                                    Endpoint
==========  ======  ============================================================  =========================================================================================
+7.7        3       ``scan_in[0]``                                                ``u_bus_pipeline/bus_out[0]$_DFF_P_``
+10.3       2       ``u_fir_x/gen_slot[0].gen_part[0].first_stage[21]$_DFF_P_``   ``u_tap_update/gen_filter[1].u_filter/gen_tap[0].gen_part[0].accumulator[13]$_SDFF_PP0_``
+11.1       2       ``u_phase_estimator/gen_window[1].held_early[4][6]$_DFF_P_``  ``u_phase_estimator/gen_window[1].older_early[6]$_DFF_P_``
+11.4       1       ``u_capture_control/read_data[22]$_SDFF_PP0_``                ``u_tap_update/u_cma_y/gen_slot[0].distance_held[13]$_DFF_P_``
+11.4       5       ``u_capture_control/trace_addr[6]$_DFF_P_``                   ``u_capture_control/u_trace/u_macro``
==========  ======  ============================================================  =========================================================================================

Setup is limited by the phase estimator's argument step, where the table of
the angle (``quarter``) takes 15 to 17 stages of table logic after
``a_stage`` and ``b_stage``, and by the products of the window weights, which
start at the configuration registers and cross a multiplier of 22 stages. Hold
is limited by the first flop of a scan chain next to its pin, which the input
reaches through the port buffer with no input delay, and by short flop-to-flop
paths that the hold repair left about 10 ps over zero at FF.
