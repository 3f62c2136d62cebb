Clock tree
==========

The tree step (``make cts``) on the placement of commit c154a0c, with eight
threads. The macros' clock pins are taken off the net before
``clock_tree_synthesis`` and connected to the nearest register leaf of their
own clock after it. The 512 through-bus flops are moved onto leaf buffers of
their own, one for each 16 flops, placed 20 um west of their flops in the
first row outside the band, so that the ECO can move the flops 40 um west and
leave them as far from the buffer as before. The flow SDC is then sourced again
with the tree built, so that the port budgets follow the mean arrival, and
setup and hold are repaired over the SS and FF corners with margins of 10 and
15 ps. Last, SLVT cells whose outputs have over 300 ps of setup slack and 20 ps
of hold slack go to LVT, down to 33% of the cells.

First tree
----------

A trial on the earlier placement (``place_base``) stopped at -371 ps::

    [INFO RSZ-0094] Found 667 endpoints with setup violations.
       0* | ... | -371.053 | ... | u_mgmt_handler/u_packet_port/receive_bytes\[44\]$_DFF_P_/SE

The worst endpoints were the ``SE`` pins of the management registers and the
synchronous resets behind ``test_mode``. In the flow mode these ports are free,
with an 11-cycle multicycle path for the shift. Into ``mgmt_clk`` registers the
crossing bound of one core period took precedence over that multicycle, and it
counted the port's input delay at the mean clock arrival against a capture
with no latency. The flow SDC now gives ``test_mode`` and ``scan_en`` their own
bound of 11 core periods into ``mgmt_clk`` registers. The sign-off modes hold
both ports by case analysis, so their timing is unchanged. With the fix, the
same trial tree read -6.9 ps of setup (TNS -22 ps) and +14.9 ps of hold at FF.

The first tree gave each bus leaf buffer 32 flops, two rows from the band.
The bus flops then reached 27.1 ps from the mean register arrival at SS, over
the 25 ps of the design review's R7. With 16 flops to a buffer, one row from the
band, the worst bus flop is 22.3 ps from the mean.

Result
------

==========================================  ===============  ===============
Figure (placement parasitics)               Before repair    After
==========================================  ===============  ===============
worst setup slack, SS                       -14.4 ps         +28.3 ps
total negative slack, SS                                     0
worst hold slack, SS and FF                 -74.2 ps         +12.5 ps
hold buffers                                                 5,299
SLVT share of cells                         40.5%            33.0%
worst hold slack after the Vt swap                           -16.4 ps
core_clk skew at registers, SS / FF                          74.7 / 51.1 ps
the same with the macro clock pins                           77.8 / 56.4 ps
bus flops from the mean arrival, SS / FF                     18.3 / 15.8 ps
==========================================  ===============  ===============

The skew and bus figures are from ``make measure STAGE=4_cts``, one corner
loaded per session, with the ``func`` SDC. The Vt swap moved 7,320 cells and
left the worst setup slack at +32.2 ps, but it took the worst hold slack from
+12.5 to -16.4 ps, although no swapped cell had an output within 20 ps of a
hold miss. The cause was not traced; a likely one is that the swapped inputs
change the load and slew of nets whose other branches end at hold-critical
pins. The hold repair of global routing takes that back.
