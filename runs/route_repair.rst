Repair stage on the routed database, stopped
=============================================

A stage between detailed routing and the final report was tried on the
routed database of ``route_rebuilt``, to fix the 22 pins that sign-off read
up to 0.3296 ns against the 320 ps slew limit. The script loaded the routed
database with its filler cells, extracted it with the platform's rules
(which gave the same figure as sign-off, 329.63 ps at ``scan_out_16_buffer/A``),
removed the fillers, ran ``repair_design -slew_margin 10 -cap_margin 10``
between ``global_route -start_incremental`` and ``-end_incremental``,
destroyed the wires of every net whose pins or cells changed, and then ran
``detailed_route`` on the result.

Repair found two nets over the limit and added three buffers, and 30 nets
lost their wires. Detailed routing, however, took up all 813,786 guides of
the design and reported::

    Completing 50% with 932404 violations.
    elapsed time = 00:07:03, memory = 35780.43 (MB).

It was stopped there, before it could run out of memory. The region queries
at its start held almost no M2 to M4 wire, so the router had set out to route
the whole design again over the wires that were already there. The cause was
not traced further in the time left.

The same two nets were instead caught before detailed routing: the repair
after global routing now aims 15% under the slew limit and 10% under the
capacitance limit (``flow/global_route_pre.tcl``). There it found five slew
and two capacitance misses against the tighter bars and added 13 buffers on
7 nets. The result is recorded in ``route_final.rst``. A scripted repair on
the routed database therefore does not exist yet, and the fix of the last
violations rests on the margins before routing.
