Run plan_2_0: the release 1.1 netlist at the planned outline of release 2.0
===========================================================================

The run places the release 1.1 RTL in the die that release 2.0 plans
(132.03 um by 264.06 um), to show that the floorplan, pin and power-grid
scripts derive a working floorplan from that outline and how the logic sits
in the narrower field. The flow was that of commit 1ef099d, where the outline
was still frozen at release 1.1's die, and the outline was forced on make's
command line::

    make place-paths FLOW_CORES=4 DIE_AREA="0 0 132.03 264.06" CORE_AREA="1.08 1.08 130.95 262.98"

Later commits stop a floorplan whose die is not the outline rule's unless
``OUTLINE_PLANNING`` is set, so the run is repeated with
``OUTLINE_PLANNING=1`` added.

The synthesis measured 13,656 um2 of standard cells with scan twins, for
which the rule gives release 1.1's 139.86 um. The log printed that and went
on at the forced die::

    outline: 13656 um2 of cells with 7791 scan flops, 3867 um2 of macros; at 46% the die is 139.86 x 279.72 um
    outline: frozen at die 0 0 132.03 264.06, core 1.08 1.08 130.95 262.98

The utilization is therefore 51.5%, against the 46% that release 2.0 will
have once its netlist fits. Every macro, pin group and strap was placed where
the specification's plan of release 2.0 (Floorplan, Power grid) gives it, and
the integration notes take their planned pin positions from this database.

================================  ===========================  ====================
Figure                            Stage                        Value
================================  ===========================  ====================
worst setup slack at SS           global placement             +2.1 ps
worst setup slack at SS           detailed placement           +0.1 ps
worst setup slack at SS           timing repair after place    -0.9 ps, TNS -1 ps
worst hold slack at FF            detailed placement           -14.5 ps (ideal clocks)
routing congestion                global placement             1.0175, target not reached
standard cells                    detailed placement           92,957
utilization                       synthesis over the core      51.52%
================================  ===========================  ====================

A one-thread global route of the placed database, made for the review of the
outline, had no overflow with 17.3% of the resources in use. No clock tree,
detailed route or sign-off was run. The figures say only that the scripts
work at the new outline and that the release 1.1 netlist, 12% denser than
release 2.0 will be, still places and meets setup at placement.

.. image:: plan_2_0/placed.png
   :width: 500
