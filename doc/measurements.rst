Measurements
============

The sign-off command judges timing, layout and function against the limits
of the tile, but several targets of the specification fall outside its
checks. They are measured by the project's own scripts: ``scripts/measure.tcl``
on a layout database and ``scripts/dd_loop`` on the RTL.

==========================  ===============================  ==================
Key                         Measured on                      Target
==========================  ===============================  ==================
``utilization``             synthesized and floorplan data   46% (within 0.5)
``outline``                 synthesized and floorplan data   the rule's die width
``slvt_share``              measured database                at most 35%
``instances``               measured database                64,000 within 10%
``core_clk_skew_C``         measured database, corner ``C``  at most 80 ps
``core_clk_skew_macros_C``  measured database, corner ``C``  at most 80 ps
``bus_arrival_C``           measured database, corner ``C``  at most 25 ps
``dd_loop``                 RTL simulation                   at most 28 cycles
==========================  ===============================  ==================

``C`` is ``slow`` or ``fast``. Each measurement prints one line with its key,
figure, target and verdict, followed by indented notes that say what was
counted and which inputs were read::

    bus_arrival_slow FIGUREps <=25ps PASS
      slow corner, parasitics estimated from placement, func constraints

A measurement that cannot be made (a missing database, Liberty file, SPEF or
clock tree) prints ``unmeasured`` in place of the figure and counts as a
miss. The lines and notes are also written to ``measure.txt`` in the run's
folder under ``build/measure``.

Running
-------

================================  ==============================================================
Command                           Measures
================================  ==============================================================
``make measure``                  ``6_final.odb`` of the flow, with ``6_final.spef`` if present
``make measure STAGE=3_place``    the database of another stage of the flow
``make measure DB=... SPEF=...``  any database, with an extracted SPEF
``make measure-eco``              ``6_final.odb`` of the ECO revision, with its SPEF
``make dd-loop``                  the loop latency of the RTL
``make measure-bad``              the bad inputs below, each of which must fail
================================  ==============================================================

``measure.tcl`` runs in OpenROAD (``openroad -no_init -no_splash -exit``) and
takes its inputs from the environment. The make targets set them.

====================================  ====================================================================
Variable                              Meaning
====================================  ====================================================================
``MEASURE_DB``                        database to measure
``MEASURE_FLOORPLAN_DB``              floorplan database, by default ``2_floorplan.odb`` beside the other
``MEASURE_SYNTH_DB``                  synthesized database, by default ``1_synth.odb`` beside the floorplan
``MEASURE_SLOW_LIBS``                 Liberty files of the slow corner
``MEASURE_FAST_LIBS``                 Liberty files of the fast corner
``MEASURE_SPEF``                      SPEF of both corners (``MEASURE_SPEF_SLOW``, ``_FAST`` for one)
``MEASURE_CORNERS``                   corners to measure, ``slow fast`` by default
``MEASURE_MISSES``                    known misses, by default ``tb/pending``
``MEASURE_TARGET_KEY``                another target for a key (``MEASURE_TARGET_SLVT_SHARE``)
``MEASURE_STAGE``, ``MEASURE_OUT``    run name and folder of the report
====================================  ====================================================================

The make targets take the Liberty files of each corner from the flow's own
configuration, so the measurement reads the libraries that the flow used.

Utilization
-----------

Utilization is the area of the synthesized cells, each register counted at
the size of its scan twin, plus the macro area, over the core area of the
floorplan database. Taps are left out. The outline is rounded up to the
placement grid, which moves the figure by less than 0.2 points, so the target
holds within 0.5 points of 46%. The floorplan step itself removes buffers and
resizes cells, so the standard-cell area of the floorplan database is about 4%
below that of the synthesized netlist.

The tolerance lets a die one step of the row grid too wide or too narrow pass,
so ``outline`` also compares the floorplan's die width with the width that the
outline rule of the specification (Sizing) gives for the synthesized cells and
macros at 46%. The rule is the procedure in ``flow/outline_rule.tcl``, which
the floorplan uses too, and the two widths must be equal.

SLVT share and instances
------------------------

A standard cell is every instance that is not a macro, a tap
(``CORE_WELLTAP``) or a fill or decap cell (``CORE_SPACER``). Tie cells and
clock buffers count. The SLVT share is the number of standard cells whose
master ends in ``_SL`` over the number of standard cells. The instance count
is the standard cells plus the macros, and must lie within 10% of the planned
size of the specification (64,000 for release 2.0, from 57,600 to 70,400). The note gives
the count of every threshold, the SLVT share of the area, and whether the
database is routed, as the target applies to the routed count.

Clock skew and bus arrival
--------------------------

Each corner is measured in an OpenROAD session of its own with that corner's
Liberty alone, because a session with both corners mixes them. The session
reads the database and the ``func`` constraints. The parasitics come from the
SPEF when one is given, else from the global route when the database holds
one, else from placement, and the note says which.

A database has a tree when the ``core_clk`` port net reaches no register or
macro clock pin directly and drives at least one buffer or inverter. Before
the tree the clocks are ideal, and every figure of this section is printed as
unmeasured.

The arrival at a clock pin is the mean of its early and late arrival of the
rising edge. The OCV derates of the constraints then cancel, so the figures
are the nominal delays of the tree.

=============================  ================================================================
Figure                         Definition
=============================  ================================================================
``core_clk_skew_C``            latest minus earliest arrival over the register clock pins
``core_clk_skew_macros_C``     the same over the register and macro clock pins together
``bus_arrival_C``              largest distance of a flop under ``u_bus_pipeline`` from the
                               mean arrival of every ``core_clk`` register
=============================  ================================================================

The registers are those that ``all_registers`` finds on ``core_clk``, without
clock gates and macros. The macro clock pins are the clock inputs of the
eight SRAM macros. The bus measurement expects exactly 512 flops under
``u_bus_pipeline`` and is unmeasured with any other count.

For each macro clock pin the report also notes its arrival against the mean
arrival of the registers that drive the inputs of that port through logic
(``flow/clock_arrivals.tcl``, the procedure that places the memory clock
gates). A macro clocked after its data registers needs that much more hold
delay on its inputs. Below each macro pin the report gives the worst setup
and hold slack at the enable of the memory clock gate that drives the pin
through its leaf buffer. The notes are not judged.

Decision-directed loop
----------------------

The loop latency is measured on the RTL with Verilator. ``tb/dd_loop_tb.sv``
writes the ``WEIGHTS`` and ``CONTROL`` registers through the management
chain (``force_dd`` set, ``mu`` of 3), then sends a valid pair of noisy QPSK
symbols in every cycle. The script runs it once as a reference and once for
each of four cycles at which the pair is negated, and compares the pin
register and the tap accumulators at every edge. The runs must agree before
the changed pair, the pin register must differ at exactly one edge ``e``, and
the first edge at which an accumulator differs is ``e + N``. The figure is
the largest ``N`` of the four runs.

The target counts the pair's own error. With the stock window weights the
pair also enters the phase window of the two pairs before it and moves their
updates, which reach the accumulators earlier (at ``e + 23`` in these runs),
so the measurement sets ``g1`` to ``g4`` to zero. The note reports the
earlier figure as well.

Known misses
------------

``tb/pending`` holds one row for each measurement known to miss its
target, under the measurement's key (which has no colon, unlike the sign-off
command's items), and then the figure and the reason. A key may hold ``*`` to cover several
corners. A listed miss is printed as ``MISS (listed)`` with its figure and
reason. The scripts exit with status 1 on any miss that is not listed, and
say when a listed measurement passes, so that its row can be removed. A
measurement that cannot be made fails even when its key is listed.

Run ``release_2_0`` listed one row, ``bus_arrival_slow``, for the ECO
revision (27.8 ps against 25 ps at SS). The key is not bound to a revision,
so ``make measure`` on the base, which read 17.7 ps, printed the note that
the listed measurement passes while the row stayed for the ECO revision.
Once the bus leaf buffers of each band hung on one tree net, run
``release_2_0b`` read 11.3 ps on the base and 13.1 ps on the ECO revision,
and the list is empty.

Bad inputs
----------

``make measure-bad`` runs every measurement on an input that must fail, with
a misses file that lists nothing, and fails unless each one is judged
``MISS``. The databases are written at run time by
``tests/cases/measure_bad.tcl`` into ``build/measure/bad``.

====================================  ============================================================
Bad input                             Measurements that must miss
====================================  ============================================================
no database                           every measurement, as unmeasured
a third of the core area added        ``utilization``
as cells to the synthesized netlist
every cell swapped to SLVT, and       ``slvt_share``, ``instances``
60,000 tie cells added
the floorplan with the die one row-   ``outline``
grid step wider and two taller
the placed database, without a tree   ``core_clk_skew_slow``, as unmeasured
twelve buffers in front of the        ``core_clk_skew_slow``, ``core_clk_skew_macros_slow``,
clock pin of one bus flop             ``bus_arrival_slow``
four more register stages before      ``dd_loop``
the accumulators
====================================  ============================================================

The clock case needs a database with a tree, ``4_cts.odb`` of the flow by
default (``BAD_TREE_DB``), and fails while there is none.
