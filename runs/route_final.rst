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
