Closing run of the base
=======================

The base was built again from a clean checkout (``build/`` empty) to close the
outline, the slew misses of ``route_final`` and the constraints of the scan
ports, with the repair stage on the routed database in the flow for the first
time. The RTL is the frozen RTL of commit 11c9a50.

What changed
------------

The die is 139.86 um by 279.72 um, exactly twice as tall as wide on the site
and row grid, with the core 1.08 um inside it (``flow/outline.tcl``, frozen in
``flow/settings/floorplan.mk``). The floorplan check fails any other aspect
and was seen to fail its bad database, whose die is one row short.

Every net is held to 32 loads (``set_max_fanout 32`` in the constraints of the
flow and of both modes, and ``max_fanout`` in the sign-off configuration). The
slew misses of ``route_final`` were on ``u_phase_estimator/net11491``, the
largest branch (97 gates and a buffer) of a tree of three buffers that
repair built under the register
``u_phase_estimator/gen_polarization[0].gen_slot[0].table_index[2]``. The
register is one of the ten address bits of the 1,024-entry angle table
(``quadrant_angle`` in ``rtl/ashburton_tables.sv``, read in
``rtl/phase_estimator.sv``), which synthesis builds as logic, so each address
bit reaches about 150 gate inputs of the table. Repair before routing now
splits such nets: at placement it found 522 nets over the limit, and the check
``make wide-nets`` found none of the 101,624 nets over 32 loads after global
routing (it fails the synthesized netlist, which has 84).

Each ``scan_in`` and ``scan_out`` bit is now timed against the clock of its own
chain in both modes. The management chains stand on ``scan_in[11]`` and
``scan_in[14]`` (201 and 200 registers), which the constraints name and the
stitch script reads, and the crossing entry from ``*`` to ``scan_out*`` is
gone. ``crossings`` passes with 5 of 5 items.

The repair stage (``flow/route_repair.tcl``) runs between fill and the final
report on every build. Its first version failed in this run, and two faults of
the GDS were found after it (below).

Sequence
--------

1. ``make signoff`` at commit eff8069 from an empty ``build/``. Synthesis to
   detailed routing passed: global routing with no overflow, detailed routing
   in 47 minutes on 10 threads (34.4 GB), from 20,055 violations to none in six
   iterations. The repair stage, then with margins of 5%, 5% and 5 ps, found
   four hold endpoints under 5 ps, added four cells and changed eight nets. It
   kept the wires of every other net and cleared their guides, and the
   detailed router then broke the kept wires::

       Completing 20% with 0 violations.
       Completing 30% with 943563 violations.
       Completing 100% with 2406834 violations.
       Error: checkConnectivity break, net fec_bus_out[42]

   with 10,733 such breaks, and the run stopped. A try in the previous run of
   the stage had kept the guides instead and routed the design again over its
   own wires (``route_repair.rst``).
2. Commits e8cd1f3 and 0018bd6: the stage repairs only misses against the
   limits themselves, and once anything changes it removes every signal wire
   and routes the design again inside its guides. ``make signoff`` in the
   same checkout rebuilt only the repair stage and what follows it (the
   content stamps of every earlier stage were unchanged). The stage found
   nothing to repair. Sign-off then failed ``drc`` (26,088 markers of
   V1.M2.EN.2, 1,540 of M3.S.6 and others, none of them on a stock block),
   ``lvs`` (18 wires of the database missing from the GDS) and ``clocks``.
3. The extraction inside the stage reorders every wire and drops the router's
   patches, and the stage had written that database (commit faa16d3 writes
   the input read again when nothing is repaired). KLayout also drew some
   router wire ends 6 nm short and drew nothing for single-point patches, so
   the DEF is rewritten before the GDS merge (``scripts/def_wire_ends.py``,
   commits 267c6f8 and 012a0f2). The repair stage, the final report and the
   GDS were made again in the same checkout, and ``signoff run --record`` on
   the base gave the figures below.

Repair stage
------------

From ``5_4_route_repair.txt`` of the final pass::

    before: 0 slew, 0 capacitance and 0 fanout misses; setup 26.3 ps at slow, hold 0.5 ps at fast, 13.8 ps at slow
    repair: 0 cells added, 0 resized, 0 kept cells moved; 0 nets changed
    1632 buffers in the bus bands named after their band
    after: nothing was repaired, and the output is the input with the bus cells named
    run time 179 s

No net was routed again, so the sign-off figures before and after the stage
are those of the same routing. The stage names 1,632 port, wire and hold
buffers of the bus after their band for the ECO revision.

Results
-------

==========================================  ==================  ======================
Figure                                      ``route_final``     this run
==========================================  ==================  ======================
die                                         140.40 x 278.64 um  139.86 x 279.72 um
standard cells and macros, without taps     101,031             101,363
wire length                                 476,232 um          478,233 um
worst setup slack, ``func`` SS              +21.7 ps            +26.3 ps
worst hold slack, ``func`` SS / FF          +29.2 / +7.7 ps     +23.0 / +0.5 ps
pins over the slew limit, SS / FF           21 / 28             0 / 0
nets over 32 loads after global routing     362                 0
static drop, VSS / VDD                      2.06% / 1.64%       2.01% (worst rail)
clock slew at TT, worst register            58.5 ps             72.25 ps (5 pins over)
port register skew, ``core_clk``            26.3 ps             29.4 ps
``core_clk`` skew (sign-off)                                    63.8 ps
power, ``test=workload`` at TT              96.2 mW             96.0 mW
==========================================  ==================  ======================

The full sign-off run ended::

    SIGNOFF FAIL ashburton_mimo (not signed off): 24 passed; failed: drc, lvs, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``drc`` and ``lvs`` failed only on ``gds/wires``, five single-point patches that
the GDS of that pass still lacked, and the DEF rewrite of commit 012a0f2 adds
them. ``clocks`` fails on one leaf net, ``clknet_leaf_122_core_clk_regs``: it
drives 11 flops and the clock pin of the history memory ``u_hist_x``, which
the tree step hangs on the nearest register leaf after the tree is built,
16 um west of the leaf buffer, and five of its flops read up to 72.25 ps of
clock slew at TT against 60 ps. The fix belongs to the tree step (a leaf
buffer of its own for each memory clock pin), and it has not been run; the
item stands in ``signoff/pending``.

The worst hold slack at FF is 0.5 ps, on the inputs of the SRAMs (below),
whose timing views are typical only and carry a 10% derate.

Worst paths
-----------

The five worst setup paths of ``func`` at SS and hold paths at FF, over all
path groups, from the sign-off command's timing reports of the full run
(``scripts/worst_paths.py``). A stage is a cell on the data path, the
launching flop included.

Setup, func, SS

==========  ======  =========================================================  ========================================================
Slack (ps)  Stages  Startpoint                                                 Endpoint
==========  ======  =========================================================  ========================================================
+26.3       18      ``u_phase_estimator/gen_argument[0].b_stage[10]$_DFF_P_``  ``u_phase_estimator/gen_argument[0].quarter[0]$_DFF_P_``
+29.4       22      ``u_mgmt_handler/cfg_weights[7]$_SDFF_PP0_``               ``u_phase_estimator/product[1][98]$_DFF_P_``
+29.8       22      ``u_mgmt_handler/cfg_weights[13]$_SDFF_PP0_``              ``u_phase_estimator/product[0][76]$_DFF_P_``
+31.3       22      ``u_mgmt_handler/cfg_weights[12]$_SDFF_PP1_``              ``u_phase_estimator/product[1][21]$_DFF_P_``
+32.1       21      ``u_mgmt_handler/cfg_weights[1]$_SDFF_PP0_``               ``u_phase_estimator/product[0][109]$_DFF_P_``
==========  ======  =========================================================  ========================================================

Hold, func, FF

==========  ======  ============================================  ============================================
Slack (ps)  Stages  Startpoint                                    Endpoint
==========  ======  ============================================  ============================================
+0.5        3       ``u_tap_update/tap_slot[5]$_DFFE_PP_``        ``u_tap_update/u_tap_store/u_macro``
+2.7        6       ``u_capture_control/trace_data[21]$_DFF_P_``  ``u_capture_control/u_trace/u_macro``
+5.6        2       ``u_tap_update/error_phase[11]$_DFF_P_``      ``u_capture_control/trace_data[11]$_DFF_P_``
+6.1        2       ``u_tap_update/error_phase[3]$_DFF_P_``       ``u_capture_control/trace_data[0]$_DFF_P_``
+7.0        2       ``u_tap_update/error_phase[18]$_DFF_P_``      ``u_capture_control/trace_data[16]$_DFF_P_``
==========  ======  ============================================  ============================================

Setup is limited by the phase estimator's argument step (18 stages of table
logic from ``b_stage`` to ``quarter``) and by the products of the window
weights, which start at the configuration registers and cross a multiplier of
21 to 22 stages. Hold is limited by the data inputs of the tap store and the
trace memory, whose hold requirement the repair met with almost no margin at
FF.

What was not run
----------------

After the rewrite of the single-point patches, only ``lvs`` was run again on
the new GDS (``signoff run --only lvs``), and it passed 7 of 7 items, with
``gds/wires`` among them. ``drc`` holds the same ``gds/wires`` item and its
rule items passed in the full run, but the deck was not run again on the new
GDS. The deck runs on 79 of the die's 392 windows, which the sign-off command
draws. The layout picture is ``route_release/layout.png``.
