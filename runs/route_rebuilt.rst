Routed design rebuilt from the current RTL
==========================================

The flow from synthesis to GDS on the RTL with the start of the Y filters
(commit 11c9a50) and the flow changes of commit bffd0fe, with ``make gds`` on
eight threads, then the full ``signoff run`` (``--out
build/signoff/route_r3``). Synthesis took 6 minutes, floorplan and placement
10, the tree 6, global routing 8, detailed routing 52 (peak 33.6 GB) and the
final report and GDS 6.

Causes and fixes
----------------

Three of the misses of ``route_base`` were traced before this run, on a
placement and a tree built from the same RTL with the old settings.

The bus inputs were slow because each bit ran twice the height of the die.
The port buffers that global placement inserts did not exist when the bus
registers were put into their regions, so the placer left them in the middle
of the die, between the first and second register stages. One placed tree
showed ``fec_bus_in[248]`` going from its north pin to a buffer at y = 124 um
and back up to its register at y = 270 um. The buffers now join their
register's band after global placement (``flow/bus_bands.tcl``). Total wire
length fell from 545,168 um to 476,282 um, and detailed routing from 102 to
52 minutes.

The static drop at the west-edge history memory came from the M7 straps,
which carried the current of the memories and of the cells beside them for
up to 10.8 um to the next M8 strap. A placement-power estimate with
``analyze_power_grid`` on the placed database gave 26.9 mV at the memory with
M8 at a 21.6 um pitch and 16.9 mV at 10.8 um, so M8 now has the pitch of M7.

The bus flops were late because their leaf buffers stand 20 um from them and
load their parent with the extra wire. At the tree, with placement
parasitics, they were 27.3 ps after the mean arrival at SS with the old
parent and 7.7 ps with the parent one level higher, which the tree script now
uses.

The crossing entries were rewritten to name the synchronizer stages that the
synthesized request registers reach, and checked with ``--only crossings`` on
the placed netlist (6 of 6 items).

Results
-------

==========================================  ==================  ==================
Figure                                      ``route_base``      this run
==========================================  ==================  ==================
standard cells and macros, without taps     99,252              101,020
hold buffers (tree and global routing)      5,463               6,885
wire length                                 545,168 um          476,282 um
detailed routing                            102 min             52 min
worst setup slack, ``func`` SS              +28.3 ps            +17.0 ps
worst hold slack, FF                        +2.1 ps             +8.4 ps
static drop, VSS / VDD                      2.84% / (pass)      2.06% / 1.64%
clock slew at TT, worst register            61.5 ps             58.5 ps
bus flops from the mean arrival, SS / FF    29.0 / 21.5 ps      10.2 / 19.2 ps
``core_clk`` skew, SS / FF                  73.3 / 52.6 ps      68.2 / 54.9 ps
port register skew, ``core_clk`` SS         (pass)              26.0 ps of 44.5
power, ``test=workload`` at TT              97.5 mW             96.2 mW
SLVT share                                  32.4%               32.4%
==========================================  ==================  ==================

The drop, slew, slack and power figures are the sign-off command's, the bus
and skew figures ``make measure`` on the routed database with the flow's
extracted parasitics. The hold buffers grew because the bus inputs are now
short and need hold repair against the 0 ps minimum input delay.

The run ended with ``SIGNOFF FAIL``. Crossings, clocks, gatesim and ir each
failed only with "nothing fails under the pending row", so each passed on the
design, and record failed because ``runs/signoff.csv`` still held the figures
of ``route_base``. The one open check::

    OPEN  electrical   7 of 13 items passed, 253 s
            fail slew/func/SS: 22 pins over; worst scan_out_16_buffer/A 0.3296 ns (at most 0.32), u_phase_estimator/_17084_/B 0.3278 ns (at most 0.32)
            fail slew/func/FF: 44 pins over; worst u_phase_estimator/_17084_/B 0.3412 ns (at most 0.32), ...

Every pin over the limit lies on two nets, and the global-route estimate of
the flow's repair had left them just under it. The next run adds a repair
stage on the routed database against its own extracted parasitics.

The scan shift simulation passed on ``6_final.v`` (32 chains, 7,791 registers
of 7,791), and its bad case failed as it must. ``make measure`` passed every
target but the instance count, which stays listed.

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
+17.0       17      ``u_phase_estimator/gen_argument[1].a_stage[8]$_DFF_P_``   ``u_phase_estimator/gen_argument[1].quarter[1]$_DFF_P_``
+20.2       22      ``u_mgmt_handler/cfg_weights[16]$_SDFF_PP0_``              ``u_phase_estimator/product[1][65]$_DFF_P_``
+21.0       16      ``u_phase_estimator/gen_argument[1].a_stage[10]$_DFF_P_``  ``u_phase_estimator/gen_argument[1].quarter[2]$_DFF_P_``
+21.4       16      ``u_phase_estimator/gen_argument[1].a_stage[8]$_DFF_P_``   ``u_phase_estimator/gen_argument[1].quarter[0]$_DFF_P_``
+24.6       17      ``u_phase_estimator/gen_argument[0].b_stage[13]$_DFF_P_``  ``u_phase_estimator/gen_argument[0].quarter[1]$_DFF_P_``
==========  ======  =========================================================  ========================================================

Hold, func, FF

==========  ======  ============================================================  =========================================================================================
Slack (ps)  Stages  Startpoint                                                    Endpoint
==========  ======  ============================================================  =========================================================================================
+8.4        3       ``scan_in[0]``                                                ``u_bus_pipeline/bus_out[0]$_DFF_P_``
+10.4       2       ``u_fir_x/gen_slot[0].gen_part[0].first_stage[21]$_DFF_P_``   ``u_tap_update/gen_filter[1].u_filter/gen_tap[0].gen_part[0].accumulator[13]$_SDFF_PP0_``
+11.3       5       ``u_capture_control/trace_addr[6]$_DFF_P_``                   ``u_capture_control/u_trace/u_macro``
+11.4       2       ``u_phase_estimator/gen_window[1].held_early[4][6]$_DFF_P_``  ``u_phase_estimator/gen_window[1].older_early[6]$_DFF_P_``
+11.6       1       ``u_capture_control/read_data[22]$_SDFF_PP0_``                ``u_tap_update/u_cma_y/gen_slot[0].distance_held[13]$_DFF_P_``
==========  ======  ============================================================  =========================================================================================

Setup is limited by the phase estimator's argument step, where the table of
the angle (``quarter``) takes 15 to 17 stages of table logic after
``a_stage`` and ``b_stage``, and by the products of the window weights, which
start at the configuration registers and cross a multiplier of 22 stages. Hold
is limited by the first flop of a scan chain next to its pin, which the input
reaches through the port buffer with no input delay, and by short flop-to-flop
paths that the hold repair left about 10 ps over zero at FF.
