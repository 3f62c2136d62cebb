Ashburton-MIMO integration notes
================================

``ashburton_mimo`` is delivered as one hardened block with eight SRAM macros
inside, in two revisions of one layout: the base, and the ECO revision for
the revised top-level floorplan (configuration ``ashburton_mimo_eco``).
Thirty-two copies stand in a row on the die with a routing channel between
neighbours, and the die's grid feeds each copy from above at its M8 supply
pins. The ports and their timing are given in the interface specification
(Ashburton-MIMO interface). This document gives what the top level needs to
place, connect, feed and time the block.

Outline
-------

The die is 119.88 um east to west by 239.76 um north to south, exactly
twice as tall as wide, and the core sits 1.08 um inside it on every side.
Both revisions have the same outline. Signal pins lie on the die edge, and
supply pins on the M8 straps over the whole block. Signal routing inside the
block uses M2 to M7.

Release 2.1 is a drop-in replacement of release 2.0: the same outline, pin
positions, row pitch, supply pins, ports, port order and budgets. Release 2.0
is a derivative of release 1.1 (139.86 um by 279.72 um), not a drop-in
replacement. Its outline, pin positions and row pitch are new, while the
ports, their order, layers and pitches, and their edges stay as they were.
The outline was fixed at the RTL freeze of release 2.0 by the rule of the
specification (Sizing), 12.15 um narrower than the 132.03 um that was
planned, and the RTL of release 2.1 keeps it. The pin positions below were
read from the floorplan of run ``dev_2_0`` and are the same in the views of
runs ``release_2_0c``, which made release 2.0, and ``release_2_1``, which
made release 2.1: the abstract is 119.88 by 239.76 um, and the pin listing
gives every first and last pin of the table at the position shown. The row
pitch and channel come from the same outline and the platform's technology
LEF. The power, drop, clock latencies and revisions below are release 2.1's,
from the sign-off runs of run ``release_2_1``.

Signal pins
-----------

Every signal pin is a 24 nm wide shape on its layer, on the manufacturing
grid and on a routing track. The table gives the centre of the first and the
last pin of each group. Positions are in um from the lower-left corner of the
die.

=================  =====  =====  ========================================  ======================  ========
Group              Edge   Layer  Order                                     First and last pin      Pitch
=================  =====  =====  ========================================  ======================  ========
samples            west   M4     ``sample_frame``, ``sample_valid``,       y 123.468 to 116.412    0.144 um
                                 ``sample_data[47]`` to ``[0]``
core clock         west   M4     ``core_clk``, ``core_rst_n``              y 108.876 to 108.588    0.288 um
management in      west   M4     ``mgmt_clk``, ``mgmt_rst_n``,             y 90.108 to 86.940      0.288 um
                                 ``mgmt_in_last``, ``mgmt_in_valid``,
                                 ``mgmt_in_data[7]`` to ``[0]``
test in            west   M4     ``test_mode``, ``scan_en``,               y 83.100 to 73.596      0.288 um
                                 ``scan_in[31]`` to ``[0]``
soft decisions     east   M4     ``soft_frame``, ``soft_valid``,           y 123.468 to 116.412    0.144 um
                                 ``soft_data[47]`` to ``[0]``
management out     east   M4     ``mgmt_out_last``, ``mgmt_out_valid``,    y 227.580 to 224.988    0.288 um
                                 ``mgmt_out_data[7]`` to ``[0]``
test out           east   M4     ``scan_out[31]`` to ``[0]``               y 222.588 to 213.660    0.288 um
through-bus in     north  M5     ``fec_bus_in[0]`` to ``[255]``            x 71.148 to 107.868     0.144 um
through-bus out    south  M5     ``fec_bus_out[0]`` to ``[255]``           x 71.148 to 107.868     0.144 um
=================  =====  =====  ========================================  ======================  ========

The through-bus pins of the north and south edges stand at the same x, bit 0
to the west, so the bus passes straight through the tile from north to south.
The ECO revision moves both bus bands 833 M5 tracks west (39.984 um, the track
nearest 40 um, to x 31.164 to 67.884) and leaves every other pin in place.
Against release 1.1 the side pins lie 19.968 um (samples and soft decisions)
to 39.936 um (management and scan outputs) lower, and the through-bus pins
20.016 um further west.

Row and channels
----------------

The tiles stand in one row, numbered 0 to 31 from the west, with a routing
channel between neighbours. They cannot abut, because the soft decisions of one
tile and the samples of the next lie on the same M4 tracks at the same heights,
and the management chain leaves the east edge about 150 um north of where it
enters the west edge. The abstract obstructs M1 to M8 over the whole outline,
so a net of a side pin reaches its tile only through the channel at that edge.
There it runs across to the neighbouring tile or along the channel to the north
or south end of the row. The through-bus is joined at the north and south
edges and uses no channel.

The channel between tile N and tile N+1 carries the east-edge groups of tile N
and the west-edge groups of tile N+1.

==============================  =============  ==================  ========================  ====  =====  ======
Group                           Edge           Pins at y (um)      Other end                 Nets  Layer  Tracks
==============================  =============  ==================  ========================  ====  =====  ======
soft decisions                  tile N east    116.412 to 123.468  FEC, past the row end     50    M5     50
samples                         tile N+1 west  116.412 to 123.468  subcarrier demux, past    50    M5     50
                                                                   the row end
``core_rst_n``, ``mgmt_rst_n``  tile N+1 west  108.588, 89.820     row end                   2     M5     2
``test_mode``, ``scan_en``      tile N+1 west  83.100, 82.812      row end                   2     M5     2
``core_clk``, ``mgmt_clk``      tile N+1 west  108.876, 90.108     row end                   2     M7     6
management chain                tile N east    224.988 to 227.580  tile N+1 west, y 86.940   10    M7     10
                                                                   to 89.532
``scan_in``                     tile N+1 west  73.596 to 82.524    row end                   32    M7     32
``scan_out``                    tile N east    213.660 to 222.588  row end                   32    M7     32
total                                                                                        180          M5 104, M7 80
==============================  =============  ==================  ========================  ====  =====  ======

The samples and soft decisions run on M5, one via above their pins. The
clocks and the long chain and scan runs take M7, which has 12.5 ohm/um against
19.3 ohm/um on M5 in the platform's RC figures. Each clock has an empty M7
track on both sides to keep crosstalk from the chain and scan wires out of its
arrival. M4 and M6 carry only the stubs from the pins and short jogs, and M1 to
M3 stay empty. A soft-decision pin and the sample pin opposite it share an M4
track, so the soft decisions must turn onto the western M5 tracks and the
samples onto the eastern ones, each stub ending short of the other.

All 180 nets pass one height when every group runs to the north end of the
row, between the highest scan output (y 222.588) and the lowest chain output
(y 224.988). With the south end at most 170 pass one height, and with the scan
chains stitched from tile to tile inside the channel, 148. The channel is sized
for 180 so that it serves either end and either scan arrangement.

M7 sets the width. The channel needs 80 M7 tracks at 0.064 um and 104 M5
tracks at 0.048 um, and 8 more M7 tracks (10%) are kept for the detours of the
top-level router. A track counts as in the channel when its wire keeps the
layer's spacing from both walls, so 88 M7 tracks need at least 5.664 um. The
row pitch is the smallest multiple of 0.192 um, the least common multiple of
the M5 and M7 pitches, that gives the channel 88 M7 and 104 M5 tracks, so
that every channel has the same tracks and the through-bus pins stay on M5
tracks. At the frozen width of 119.880 um the row pitch is 125.568 um and the
channel 5.688 um wide. Its last M7 track keeps exactly the layer's spacing
(0.032 um) from the east wall, and the pitch one step smaller would leave
5.496 um with 85 M7 tracks.

=====  ========  ======  ==============  =====
Layer  Pitch     Needed  In the channel  Spare
=====  ========  ======  ==============  =====
M5     0.048 um  104     118             14
M7     0.064 um  88      88              0
=====  ========  ======  ==============  =====

The needed M7 tracks include the margin of 8. The spare M5 tracks take the M5
and M6 landings of the via stacks where the M7 groups drop to their M4 pins.

The lower-left corner of every tile must lie on a multiple of 0.192 um in x and
of 0.048 um in y from the die origin, which keeps the side pins on M4 tracks.
Tile N stands 125.568 N um east of tile 0, and the row spans 4012.488 um from
the west edge of tile 0 to the east edge of tile 31. The channels west of tile
0 and east of tile 31 carry only the groups of their own edge (98 and 92 nets,
with the two ends of the management chain) and keep the same width, which
makes the row 4023.864 um long.

No cell is placed in the channel. The longest 1.125 GHz run in it, 123.3 um of
M5 from a sample or soft-decision pin to the row end, has a wire delay of about
25 ps (RC/2 with the platform's M5 figures), and no repeater is needed inside
the row. The top level must keep out of the channel:

* standard cells and repeaters, because the channel has no rows and every
  track is counted above
* straps and vias of the die's grid on M7 and below (the grid stays on M8 and
  above, where it can carry the tile's M8 straps across the channel)
* signal wires on M8 and above, which belong to the grid
* every net not in the table, the through-bus included

The track counts take the M5 and M7 track grids of the block (first tracks at
x 0.012 um and 0.016 um) and the layers' width and spacing from the technology
LEF. No top-level layout has been built with these figures.

Supplies
--------

``VDD`` and ``VSS`` are pins on M8 straps that run east to west across the
width of the core (x 1.08 to 118.80 um), 1.6 um wide. ``VSS`` lies at
y = 5.08 um and every 10.8 um above it up to y = 231.88 um, and ``VDD`` 3.2 um
above each ``VSS`` strap, 22 straps of each net. The die's grid must
join every strap of both nets.

The sustained workload (``test=workload``, 2.25 GBd on both polarizations)
takes 67.93 mW at the typical corner in release 2.1 (sign-off of the base in
run ``release_2_1``), of which 26.94 mW are the SRAM macros at their
specified power, about 97 mA on each rail at 0.7 V. With ideal supplies at
every M8 pin the largest static drop inside the block is 1.75% (12.3 mV) on
``VSS`` and 1.40% (9.8 mV) on ``VDD``, both at the west-edge history memory
(same run). Release 2.0 took 67.86 mW with a largest drop of 1.76% (run
``release_2_0c``), and release 1.1 75.2 mW with 1.70% on its larger core
(run ``release_1_1``). The whole 2.5% of the specification is
taken as the block's own, so the drop of the die's grid comes on top and
must be budgeted by the die.

Clocks and resets
-----------------

``core_clk`` and ``mgmt_clk`` enter on the west edge and each has its own tree
inside the block. In release 2.1 the mean insertion delay from the pin to the
registers of ``core_clk`` is 292 ps at SS and 174 ps at FF, and that of
``mgmt_clk`` 162 ps and 94 ps (sign-off of the base in run ``release_2_1``;
289, 173, 156 and 91 ps in release 2.0, run ``release_2_0b``, and 304, 183,
167 and 99 ps in release 1.1, run ``release_1_1``). Each SRAM clock pin has a leaf buffer of its own
beside its macro, behind the memory's clock gate since release 1.1. The timing models carry these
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
through-bus pins            x 71.148 to 107.868 um              x 31.164 to 67.884 um
bus flops and their         under the pins, east part of the    under the pins, in the columns
port and hold buffers       north and south bands               that the base keeps free
bus repeaters (wire and     on the stage-to-stage wires and     40 um west of their base places,
hold buffers outside the    beside the bands                    at the nearest free sites
bands)
sample input budget         320 ps                              420 ps
soft-decision budget        440 ps                              485 ps
added cells                 none                                buffers only: 315 buffers by the
                                                                repair of the routed revision
                                                                in run ``release_2_1``, none by
                                                                the script, and no cell resized
every other cell, clock     as placed and routed                unchanged (the frozen comparison
cell, SRAM and pin                                              and the listings below show it)
==========================  ==================================  ==================================

The top level should take the base while the revised floorplan awaits
approval, since its budgets are the tighter ones and the bus pins line up
with the current floorplan. Both revisions are signed off in release 1.0
(run ``release_1_0b``), in release 1.1 (run ``release_1_1``), in release 2.0
(run ``release_2_0c``) and in release 2.1 (run ``release_2_1``). The ECO
revision drops in at the same place once the revised floorplan is approved,
because the outline, the supply pins, every other signal pin and therefore
the channels are the same.

Hand-off views
--------------

``make views`` writes the views of both final databases into
``build/views/base`` and ``build/views/eco``, and ``make gds`` and ``make
eco`` the GDS of each. Each Liberty model is written in an OpenROAD session
of its own in which only that corner's Liberty is loaded, because a session
with both corners gives the fast model the slow clock-to-output. The slow
session extracts the parasitics and also writes the abstract, the netlist,
the pin order and the clock cells, and the fast session reads the same SPEF.
Each session reads the SPEF before it sources the revision's constraints
(``constraints/flow.sdc`` or ``eco/flow.sdc``), so that the port budgets
count from the register nearest that corner's mean clock arrival on the
routed wires, as at sign-off, and writes them out as that corner's SDC. The
two corners pick different registers, so there is one SDC for each. The
flow's own ``6_final.sdc`` is not handed over, because its registers were
picked on the estimated wires of the tree: on the base of release 1.1 its
``core_clk`` register was clocked 10.5 ps before the routed mean at slow and
7.1 ps at fast. The target fails when a view is missing, and the script stops
on a database that has no routing.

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
``ashburton_mimo_slow.sdc``           the constraints as sourced at SS on the routed SPEF, without
                                      ``set_driving_cell``
``ashburton_mimo_fast.sdc``           the same at FF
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
