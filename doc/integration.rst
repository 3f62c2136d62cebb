Ashburton-MIMO integration notes
================================

``ashburton_mimo`` is delivered as one hardened block with eight SRAM macros
inside, in two revisions of one layout: the base, and the ECO revision for
the revised top-level floorplan (configuration ``ashburton_mimo_eco``). Thirty-two copies stand in a row on the die, each abutting its
neighbours on the east and west edges, and the die's grid feeds each copy
from above at its M8 supply pins. The ports and their timing are given in
the interface specification (Ashburton-MIMO interface). This document gives
what the top level needs to place, connect, feed and time the block.

Outline
-------

The die is 139.86 um east to west by 279.72 um north to south, exactly twice
as tall as wide, and the core sits 1.08 um inside it on every side. Both
revisions have the same outline. Signal pins lie on the die edge, and
supply pins on the M8 straps over the whole block. Signal routing inside the
block uses M2 to M7.

Signal pins
-----------

Every signal pin is a 24 nm wide shape on its layer, on the manufacturing
grid and on a routing track. The table gives the centre of the first and the
last pin of each group. Positions are in um from the lower-left corner of the
die.

=================  =====  =====  ========================================  ======================  ========
Group              Edge   Layer  Order                                     First and last pin      Pitch
=================  =====  =====  ========================================  ======================  ========
samples            west   M4     ``sample_frame``, ``sample_valid``,       y 143.436 to 136.380    0.144 um
                                 ``sample_data[47]`` to ``[0]``
core clock         west   M4     ``core_clk``, ``core_rst_n``              y 128.892 to 128.604    0.288 um
management in      west   M4     ``mgmt_clk``, ``mgmt_rst_n``,             y 110.076 to 106.908    0.288 um
                                 ``mgmt_in_last``, ``mgmt_in_valid``,
                                 ``mgmt_in_data[7]`` to ``[0]``
test in            west   M4     ``test_mode``, ``scan_en``,               y 103.068 to 93.564     0.288 um
                                 ``scan_in[31]`` to ``[0]``
soft decisions     east   M4     ``soft_frame``, ``soft_valid``,           y 143.436 to 136.380    0.144 um
                                 ``soft_data[47]`` to ``[0]``
management out     east   M4     ``mgmt_out_last``, ``mgmt_out_valid``,    y 267.516 to 264.924    0.288 um
                                 ``mgmt_out_data[7]`` to ``[0]``
test out           east   M4     ``scan_out[31]`` to ``[0]``               y 262.524 to 253.596    0.288 um
through-bus in     north  M5     ``fec_bus_in[0]`` to ``[255]``            x 91.164 to 127.884     0.144 um
through-bus out    south  M5     ``fec_bus_out[0]`` to ``[255]``           x 91.164 to 127.884     0.144 um
=================  =====  =====  ========================================  ======================  ========

The samples and soft decisions stand at the same height on the west and east
edges. The management pins do not: the top level routes the chain from the
east pins of one tile (y 264.924 to 267.516) to the west pins of the next
(y 106.908 to 110.076). The through-bus pins of the north
and south edges stand at the same x, bit 0 to the west, so the bus of the
tiles above and below continues straight through. The ECO revision moves both
bus bands 833 M5 tracks west (39.984 um, the track nearest 40 um, to x 51.180
to 87.900) and leaves every other pin in place.

Supplies
--------

``VDD`` and ``VSS`` are pins on M8 straps that run east to west across the
whole width, 1.6 um wide. ``VSS`` lies at y = 5.08 um and every 10.8 um above
it (26 straps), and ``VDD`` 3.2 um above each ``VSS`` strap up to y = 267.48
um (25 straps). The die's grid must join every strap of both nets.

The sustained workload (``test=workload``, 2.25 GBd on both polarizations)
takes 96.1 mW at the typical corner (sign-off run of the base in run
``release_1_0``), of which 47.3 mW are the SRAM macros at their specified power.
That is about 137 mA on each rail at 0.7 V. With ideal supplies at every M8
pin the largest static drop inside the block is 2.01% (14.1 mV) in the same
run; in run ``route_final`` it was 2.06% on ``VSS`` and 1.64% on ``VDD``,
both at the west-edge history memory. The whole 2.5% of the specification is taken as
the block's own, so the drop of the die's grid comes on top and must be
budgeted by the die.

Clocks and resets
-----------------

``core_clk`` and ``mgmt_clk`` enter on the west edge and each has its own tree
inside the block. The mean insertion delay from the pin to the registers of
``core_clk`` is 303 ps at SS and 184 ps at FF, and that of ``mgmt_clk`` 165 ps
and 96 ps (sign-off run of the base in run ``release_1_0``). Each SRAM clock pin
has a leaf buffer of its own beside its macro. The timing models carry these
latencies, so the top level balances its clock to the pins with the models'
arcs and does not add them again. The port budgets of the interface count from
the mean arrival at the registers.

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous, active low, and must stay
low for three cycles of their clock with the clock running. ``test_mode`` and
``scan_en`` must be held at 0 in functional use.

Revisions
---------

The base and the ECO revision are one layout. The ECO revision differs only
where the revised top-level floorplan needs it:

==========================  ==================================  ==================================
Item                        Base                                ECO revision
==========================  ==================================  ==================================
through-bus pins            x 91.164 to 127.884 um              x 51.180 to 87.900 um
bus flops and their         under the pins, east part of the    under the pins, in the columns
port and hold buffers       north and south bands               that the base keeps free
bus repeaters (wire and     on the stage-to-stage wires and     40 um west of their base places,
hold buffers outside the    beside the bands                    at the nearest free sites
bands)
sample input budget         320 ps                              420 ps
soft-decision budget        440 ps                              485 ps
added cells                 none                                buffers only: 294 in run
                                                                ``release_1_0b`` (2 by the script,
                                                                292 by the repair of the routed
                                                                revision), and 1 cell resized
every other cell, clock     as placed and routed                unchanged (the frozen comparison
cell, SRAM and pin                                              and the listings below show it)
==========================  ==================================  ==================================

The top level should take the base while the revised floorplan awaits
approval, since its budgets are the tighter ones and the bus pins line up
with the current floorplan. Both revisions are signed off in release 1.0
(run ``release_1_0b``). The ECO revision drops in at the same place once
the revised floorplan is approved, because the outline, the supply pins and
every other signal pin are the same.

Hand-off views
--------------

``make views`` writes the views of both final databases into
``build/views/base`` and ``build/views/eco``, and ``make gds`` and ``make
eco`` the GDS of each. Each Liberty model is written in an OpenROAD session
of its own in which only that corner's Liberty is loaded, because a session
with both corners gives the fast model the slow clock-to-output. The slow
session extracts the parasitics and also writes the abstract, the netlist,
the constraints, the pin order and the clock cells, and the fast session
reads the same SPEF and constraints. The target fails when a view is
missing, and the script stops on a database that has no routing.

====================================  ===============================================================
File                                  Contents
====================================  ===============================================================
``ashburton_mimo.lef``                abstract with the outline, the 702 signal pins on M4 and M5,
                                      ``VDD`` and ``VSS`` as pins on the M8 straps, and every layer
                                      that the block uses obstructed over the whole outline
``ashburton_mimo_slow.lib``           timing model at SS, 0.63 V, 100 C
``ashburton_mimo_fast.lib``           timing model at FF, 0.77 V, 0 C
``ashburton_mimo.v``                  flat netlist without tap, fill and decap cells or supply pins
``ashburton_mimo.spef``               parasitics extracted with the platform's OpenRCX rules
``ashburton_mimo.sdc``                the final constraints of the flow without ``set_driving_cell``
``ashburton_mimo_pins.txt``           every pin shape with its edge, layer and centre, written from
                                      the database
``ashburton_mimo_clock_cells.txt``    every clock cell with its master, place and orientation
====================================  ===============================================================

``build/views/clock_cells_compare.txt`` compares the clock cells of the two
revisions and must show them unchanged, and ``build/views/pins_compare.txt``
checks that only the through-bus pins moved, each 39.984 um west on its edge
and layer. Both comparisons have a bad case that must fail (one clock cell
moved by a site, and the base's pins against themselves).

A timing model contains the setup and hold arcs of every input, the
clock-to-output arc of every output and the tree latency of both clocks. The
models are written from the flow's constraints, where ``test_mode`` and
``scan_en`` are free, so they contain the scan arcs as well as the functional
ones. Port delays, port loads and OCV derates are not part of a model, and the
top level applies its own. The driving cells are left out because
write_timing_model adds the clock port's driver to every arc, which
lengthened clock-to-output by about 46 ps at the slow corner. ASAP7 has one
set of extraction rules, so the single SPEF serves both corners. The SRAMs have
only a typical Liberty view, so arcs through them are estimates in both
models.

The views of ``route_final`` were read back: both Liberty files load in
OpenSTA with 712 pins each, and every one of the 348 clock-to-output arcs of
the fast model is 0.58 to 0.64 of the slow one at the smallest load (352 to
553 ps at SS). On the clock-tree database, where the views were first
written, a session with both corners loaded gave the fast model the slow
figures, and the netlist, constraints and SPEF read and linked together in
OpenSTA. The abstract has not been used in a top-level flow, and its
obstruction over the whole outline on M1 to M8 covers the supply pins as
well, which a top-level router that must reach the M8 straps has to allow
for.
