Run dev_2_0: the first layout of release 2.0
============================================

``make signoff FLOW_CORES=10`` in a clone with ``build/`` empty. Synthesis
ran at commit 739f9e1, the RTL freeze with its outline. Before the floorplan
started the clone was brought to commit 532b7ac, which adds the ECO script's
stop at 4% of the base and the two delay cells on each bus input
(``flow/bus_bands.tcl``), so every stage from the floorplan on is that
commit's. The base was routed and repaired, and the new timing check after
the repair's routing stopped the build (below), so the GDS, the ECO revision,
the sign-off runs, the own checks and the views were not made. The
measurements and the area tables below were made on the repaired database.

Synthesis and outline
---------------------

::

    outline: 8978 um2 of cells with 7571 scan flops, 3867 um2 of macros; at 46% the die is 119.88 x 239.76 um
    outline: frozen at die 0 0 119.88 239.76, core 1.08 1.08 118.80 238.68
    bus bands: 256 bus inputs on two delay cells, 0 buffers between them removed

The die is 28,742.4 um2, against 39,121.7 um2 in release 1.1 and the goal of
35,000 um2.

Stages
------

==========================  ===================================================================
Stage                       Result
==========================  ===================================================================
clock tree and repair       4,469 hold buffers; setup +14.0 ps, hold +13.3 ps after repair
vt share                    650 cells moved to LVT, setup +11.6 ps
global route                no overflow, 17.95% of the resources, 496,122 um of wire
detailed route              29 min 18 s on 10 threads, peak 25.6 GB
repair on the routed base   before: setup +26.1 ps, hold -7.7 ps at fast; 1 hold buffer,
                            routed again; after: setup +32.2 ps, hold +3.9 ps at fast,
                            +8.8 ps at slow, 1 slew miss
timing check after it       FAIL slew at slow: 1 pin
==========================  ===================================================================

The check read the one pin at 320.5 ps against the 320 ps limit
(``scan_out_15_buffer/A``), which the repair's own routing had pushed over::

    route check: slow: setup +32.2 ps, hold +8.8 ps, 1 slew and 0 capacitance violations
    route check: fast: setup +315.4 ps, hold +3.9 ps, 0 slew and 0 capacitance violations
    route check: FAIL slew at slow: 1 pins

The repair stage acted once and did not look again after routing. Commit
5a8cff0 runs it a second time on its own output when its routing leaves a
miss. That second round was run by hand on this database with the same command as
the new recipe (``REPAIR_INPUT=5_route.odb``). It read the same slew miss,
added one buffer, routed again (2,603 s in all) and left no miss::

    route repair: before: 1 slew, 0 capacitance and 0 fanout misses; setup 32.2 ps at slow, hold 3.9 ps at fast, 8.8 ps at slow
    route repair: repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    route repair: after: 0 slew, 0 capacitance and 0 fanout misses; setup 32.3 ps at slow, hold 3.9 ps at fast, 8.8 ps at slow

The timing check and the later stages had not run on it when this record
was written.

Measurements
------------

``make measure`` on the database of the first round, with the check's
extraction:

==========================  =============  =================
Key                         Figure         Target
==========================  =============  =================
outline                     119.88 um      the rule's 119.88
utilization                 45.92%         46 within 0.5
slvt_share                  32.9%          at most 35%
instances                   66,959         57,600 to 70,400
core_clk_skew_slow, fast    54.1, 43.2 ps  at most 80 ps
bus_arrival_slow, fast      17.9, 17.4 ps  at most 25 ps
==========================  =============  =================

The routed count is 66,959 instances against the plan's estimate of 52,000
(1.29 times) and release 1.1's 99,944.

The ECO moves the bus cells: the 512 bus flops, 775 cells of the north band
(504 of them the bus inputs' delay cells), 309 of the south band and 340
repeaters, 1,936 in all, which is 2.89% of this base. The 4% budget is 2,678
cells, which leaves 742 for the ECO's repair (280 in release 1.1). In release
1.1 the same cells were 3,498.

Area
----

``make area`` on the same database (``AREA_ODB`` set to it), against run
``area_1_1``:

======================================  ==================  ================
Kind                                    Release 1.1 (um2)   dev_2_0 (um2)
======================================  ==================  ================
full-adder groups and half adders       3,110.0             1,638.8
table logic                             791.3               796.8
other logic                             4,854.3             3,124.5
registers, at scan size                 2,839.8             2,759.6
clock gates and tie cells               76.1                10.7
buffers and inverters of synthesis      362.1               349.3
clock tree buffers                      254.2               242.1
hold buffers                            414.2               359.6
repair, port and scan buffers           601.3               320.2
standard cells                          13,303.1            9,601.7
instances                               99,944              66,959
======================================  ==================  ================

By unit the tap update takes 3,119.5 um2 (32.5%), the phase estimator
1,807.3, the derotator 1,669.6, each FIR half about 766, and the bus 312.8
with its band and repeater buffers.

.. image:: dev_2_0/layout.png
   :width: 500

Not run: the GDS, the sign-off command on either revision, the ECO revision,
the scan shift, the views and the power and drop, so the static drop at the
26.5% smaller core (estimated at 2.3% in the review of the outline) is not yet
known.
