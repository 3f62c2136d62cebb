Run area_1_1: where release 1.1 spends its area
===============================================

Release 1.1 was rebuilt to its routed database to count its standard-cell
area by unit and by kind, as the starting point for recovering area. ``make
final FLOW_CORES=8`` ran in a clone of commit fd42bfd with ``build/`` empty.
That commit builds the same results as release 1.1, because commit f1f63cb
adds only records to commit 432ade2, and commit fd42bfd only changes the
README and the integration notes. The
repair stage on the routed base read as in run ``release_1_1``, bus renaming
included::

    before: 0 slew, 0 capacitance and 0 fanout misses; setup 25.0 ps at slow, hold -3.6 ps at fast, 8.9 ps at slow
    repair: 1 cells added, 0 resized, 0 kept cells moved; 2 nets changed
    1651 buffers in the bus bands named after their band
    823 repeaters of the bus outside its bands named bus_repeater_*
    after: 0 slew, 0 capacitance and 0 fanout misses; setup 28.7 ps at slow, hold -1.0 ps at fast, 4.5 ps at slow

The tables were then made at this record's commit, with ``AREA_RESULTS`` and
``AREA_REPORTS`` set to the ``results`` and ``reports`` folders of that
clone's flow (``make area-synthesis``, ``make area`` and ``make area-bad``).
``make area`` lists the instances of ``6_final.odb`` in an OpenROAD session
on one thread (``scripts/area_instances.tcl``) and passes them, with
``1_2_yosys.v`` and ``synth_stat.txt``, to ``scripts/area_table.py``, which
wrote the tables below. The sign-off command, the GDS, the ECO revision and
the power were not run on this build.

Counting
--------

Every area is the LEF size of the master. The unit of a cell is the first
instance on its hierarchical path. A sub-block is the chain of modules below
the unit (``cma_error / booth_rows`` is the Booth rows inside the two CMA
error blocks), with the number of its instances, and ``own logic`` is the
unit's own module. Units that hold at least 4% of either total are broken
down, and sub-blocks under 0.5% are summed.

A cell takes the first of these kinds that fits it.

- Registers are the ``DFF*`` and ``SDF*`` masters. They are counted as
  synthesized and with each ``DFFHQNx1`` at the size of its scan twin
  ``SDFHx1``, as ``flow/outline.tcl`` counts them.
- Clock gates are the ``ICG*`` masters, and tie cells the ``TIEHI`` and
  ``TIELO`` masters.
- Table logic is every cell of the phase estimator's own module whose every
  path forward ends at the data input of one of the 122 table registers
  (``fourth``, ``unit``, ``quarter``, ``out_cosine`` and ``out_sine``),
  buffers and inverters included. It is the logic of the angle,
  quarter-angle and unit-vector tables of ``rtl/ashburton_tables.sv``.
- Buffers and inverters of synthesis are the other ``BUF``, ``INV``,
  ``HB`` and ``CKINV`` cells.
- A full-adder group is a ``MAJ`` cell with two ``XOR2`` or ``XNOR2``
  cells, one over two of its three inputs and one over that cell's output
  and the third input. Signals are followed through buffers and inverters,
  an ``XOR2`` and an ``XNOR2`` of the same pair count as one signal, and no
  cell is in two groups. The group belongs to a carry-save tree when it lies
  in a ``carry_save_tree`` module, and to another adder otherwise. A
  ``FAx1`` cell counts as a group of its own, but this netlist has none.
- A half adder is an ``XOR2`` or ``XNOR2`` cell outside a group with an
  ``AND2``, ``NAND2``, ``OR2`` or ``NOR2`` cell over the same two signals,
  or a ``HAxp5`` cell, of which there are none.
- Other logic is every other cell.

The script found 5,230 full-adder groups and 2,754 half adders in the
synthesized netlist. 1,331 of its 6,561 ``MAJ`` cells are in no group,
because synthesis built their sum from other cells (``OR3``, ``AND3``,
``AO`` and ``OA``) or shared a parity cell between two carries, and they
count as other logic.

In the routed database a cell that keeps its name from the netlist keeps its
kind, unit and sub-block. Its master may be resized or of another threshold
voltage (8,506 cells), but it must have the same function, or the script
fails, and registers have become their scan twins. The cells that the flow
added are told apart by their names: ``clkbuf_*``, ``clkload*``,
``clkinv*`` and ``delaybuf_*`` are the clock tree (with the leaf buffers of
the bus flops and of the memory clock gates), ``hold<n>`` are hold buffers,
and ``place<n>``, ``wire<n>``, ``input<n>``, ``output<n>``,
``load_slew<n>``, ``rebuffer<n>``, ``split<n>`` and
``scan_in_<n>_buffer``, ``scan_out_<n>_buffer`` are repair, port and scan
buffers. A name under a unit's path counts in that unit. The names that the
routed repair prefixes with ``bus_stage1_``, ``bus_stage2_`` or
``bus_repeater_`` count under ``u_bus_pipeline``. Copies of tie cells are
tie cells, and taps, fill and decap are counted apart. Any other instance,
and any master that the LEF files lack, makes the script fail.

By unit
-------

Share is of the routed standard-cell area.

=========================================  ===============  ===============  ===============  ============  ============  ======
Unit                                       Synthesis cells  Synthesis (um2)  With scan (um2)  Routed cells  Routed (um2)  Share
=========================================  ===============  ===============  ===============  ============  ============  ======
u_tap_update                               33,176           4,066.7          4,243.6          28,830        3,872.9       29.1%
  of it tap_filter (4)                     6,482            890.7            967.7            6,755         991.7         7.5%
  of it tap_filter / carry_save_tree (16)  4,736            626.8            626.8            4,704         625.0         4.7%
  of it cma_error (2)                      2,984            473.8            530.1            3,041         534.8         4.0%
  of it cma_error / carry_save_tree (12)   3,900            496.7            496.7            3,789         486.8         3.7%
  of it cma_error / booth_rows (12)        5,888            604.0            604.0            3,548         392.9         3.0%
  of it own logic                          2,483            322.3            365.9            2,652         381.2         2.9%
  of it tap_filter / booth_rows (16)       5,824            574.1            574.1            3,186         365.0         2.7%
  of it smaller sub-blocks                 879              78.3             78.3             1,155         95.6          0.7%
u_phase_estimator                          23,042           2,602.2          2,668.4          20,376        2,453.3       18.4%
  of it own logic                          12,320           1,398.7          1,464.9          11,668        1,419.6       10.7%
  of it carry_save_tree (30)               5,092            646.0            646.0            4,903         630.6         4.7%
  of it booth_rows (20)                    4,100            402.1            402.1            2,414         258.8         1.9%
  of it quadrant_fold (6)                  946              96.3             96.3             855           89.4          0.7%
  of it smaller sub-blocks                 584              59.2             59.2             536           54.8          0.4%
u_derotator                                18,930           2,375.3          2,495.5          15,919        2,223.0       16.7%
  of it own logic                          5,034            776.5            896.7            5,272         916.6         6.9%
  of it carry_save_tree (16)               5,992            790.9            790.9            5,881         780.3         5.9%
  of it booth_rows (16)                    7,824            800.9            800.9            4,710         520.7         3.9%
  of it smaller sub-blocks                 80               7.0              7.0              56            5.4           0.0%
u_fir_x                                    13,657           1,668.6          1,717.4          10,730        1,474.2       11.1%
  of it carry_save_tree (8)                5,500            757.8            757.8            5,432         750.2         5.6%
  of it booth_rows (4)                     6,448            625.7            625.7            3,396         372.7         2.8%
  of it own logic                          1,709            285.1            333.9            1,902         351.3         2.6%
u_fir_y                                    13,665           1,667.2          1,715.4          10,744        1,472.9       11.1%
  of it carry_save_tree (8)                5,500            757.8            757.8            5,432         750.2         5.6%
  of it booth_rows (4)                     6,448            625.7            625.7            3,409         373.7         2.8%
  of it own logic                          1,717            283.7            331.9            1,903         349.1         2.6%
u_bus_pipeline                             1,024            171.7            209.0            3,498         594.4         4.5%
  of it bus band and repeater buffers                                                         2,474         377.9         2.8%
  of it own logic                          1,024            171.7            209.0            1,024         216.5         1.6%
u_mgmt_handler                             2,461            331.3            372.5            2,249         355.1         2.7%
clock tree                                                                                    1,488         254.2         1.9%
u_capture_control                          1,145            152.7            174.2            1,850         227.6         1.7%
top-level hold buffers                                                                        3,036         221.4         1.7%
top-level repair, port and scan buffers                                                       951           99.6          0.7%
u_sample_input                             259              42.9             50.2             222           47.0          0.4%
top-level glue                             66               8.2              8.2              33            5.8           0.0%
u_mgmt_reset_sync                          5                0.8              0.9              5             0.9           0.0%
u_core_reset_sync                          5                0.8              0.9              5             0.9           0.0%
standard cells                             107,435          13,088.3         13,656.3         99,936        13,303.1      100.0%
=========================================  ===============  ===============  ===============  ============  ============  ======

By kind
-------

===================================  ===============  ===============  ===============  ============  ============  ======
Kind                                 Synthesis cells  Synthesis (um2)  With scan (um2)  Routed cells  Routed (um2)  Share
===================================  ===============  ===============  ===============  ============  ============  ======
full-adder groups, carry-save trees  14,220           2,204.4          2,204.4          14,196        2,200.6       16.5%
full-adder groups, other adders      1,470            221.6            221.6            1,470         221.6         1.7%
half adders                          5,508            687.8            687.8            5,508         687.8         5.2%
table logic                          9,036            889.0            889.0            7,783         791.3         5.9%
other logic                          41,748           4,856.8          4,856.8          41,732        4,854.3       36.5%
registers                            7,791            2,271.9          2,839.8          7,791         2,839.8       21.3%
clock gates                          17               4.5              4.5              17            4.5           0.0%
buffers and inverters of synthesis   27,347           1,939.4          1,939.4          7,881         362.1         2.7%
tie cells                            298              13.0             13.0             1,636         71.6          0.5%
clock tree buffers                                                                      1,488         254.2         1.9%
hold buffers                                                                            5,682         414.2         3.1%
repair, port and scan buffers                                                           4,752         601.3         4.5%
standard cells                       107,435          13,088.3         13,656.3         99,936        13,303.1      100.0%
SRAM macros                          8                3,867.1          3,867.1          8             3,867.1
taps                                                                                    4,979         145.2
fill and decap                                                                          151,475       19,627.3
===================================  ===============  ===============  ===============  ============  ============  ======

The script's notes::

    synthesis: 107,443 cells with the macros, as the statistics count them
    synthesis: 5,230 full-adder groups, 2,754 half adders; 1,331 of 6,561 majority cells in no group
    synthesis: 7,791 registers, 2,271.9 um2 as synthesized and 2,839.8 um2 at the size of their scan twins
    routed: 256,398 instances of the database, each in one row of the kinds
    routed: 86,378 cells named as in the netlist, 8,506 of them resized or of another threshold; 13,558 cells added by the flow
    routed: 99,936 standard cells and 8 macros make 99,944 instances

Against the recorded figures
----------------------------

==================================  ========  ========  ===================================================
Figure                              Recorded  This run  What is counted
==================================  ========  ========  ===================================================
routed instances                    99,944    99,944    every instance of ``6_final.odb`` but taps, fill
                                                        and decap (99,936 standard cells and 8 macros)
synthesized cells                   107,435   107,435   every cell of ``1_2_yosys.v`` with pins but the
                                                        macros, buffers and ties included
routed standard-cell area (um2)     13,303.1  13,303.1  every row cell of ``6_final.odb`` with signal
                                                        pins, so taps, fill and decap aside
synthesized area with scan (um2)    13,708    13,656.3  the synthesized cells, each register at the size
                                                        of its scan twin
SRAM macro area (um2)               3,867.1   3,867.1   the LEF sizes of the eight macros
==================================  ========  ========  ===================================================

The routed instances are the figure of ``make measure`` in run
``release_1_1``, and the synthesized cells and the routed area are the
``synth_cells`` and ``cell_area_um2`` of the sign-off command in
``runs/signoff.csv``. The table gives all three exactly. The 13,708
um2 of the specification (Sizing) is of the first synthesis at ``TAPS`` = 2,
which held 107,532 cells and the RTL of that time, and it was not rebuilt.
The outline step of this build counts the release 1.1 netlist in the same
way, and the table repeats its figure::

    outline: 13656 um2 of cells with 7791 scan flops, 3867 um2 of macros; at 46% the die is 139.86 x 279.72 um

From synthesis to the routed database the count falls by 7,499 cells. The
floorplan step removes 7,940 unused cells and global placement 12,819
buffers (``Removed 7940 unused instances``, ``Removed 12819 buffers`` in the
log). They were 19,466 buffers and inverters of synthesis, 1,253 buffers of
the table logic, 24 cells of full-adder groups and 16 of other logic. The
tie cells grow from 298 to 1,636, because the floorplan step gives each tied
pin a tie cell of its own, and the flow adds 1,488 clock tree buffers, 5,682
hold buffers and 4,752 repair, port and scan buffers. The area falls from
13,656.3 um2 with scan twins to 13,303.1 um2.

Largest rows
------------

The tap update (3,872.9 um2, 29.1% of the routed standard-cell area), the
phase estimator (18.4%), the derotator (16.7%) and the two FIR halves
(11.1% each) hold 86.4% of the area. Across them the carry-save trees take
4,023.1 um2 (30.2%) and the Booth rows 2,283.8 um2 (17.2%). The largest
sub-blocks are the phase estimator's own logic (1,419.6 um2, of which
791.3 um2 is table logic), the tap filters' own logic (991.7 um2), the
derotator's own logic (916.6 um2) and the carry-save trees of the derotator
(780.3 um2) and of each FIR half (750.2 um2).

By kind, other logic is the largest row (4,854.3 um2, 36.5%), then the
registers at scan size (2,839.8 um2, 21.3%, 7,791 ``SDFHx1``) and the
full-adder groups of the carry-save trees (2,200.6 um2, 16.5%). A group
takes 0.465 um2 on average (2,200.6 um2 over 4,732 groups), where the kit's
``FAx1`` is 0.204 um2, and a half adder 0.250 um2 against 0.131 um2 for
``HAxp5``. The cells that the flow adds for the clock, hold and repair take
1,269.7 um2 (9.5%), and the 2,474 buffers of the bus bands and their
repeaters 377.9 um2 of it.

Bad inputs
----------

``make area-bad`` saw the script fail each of its bad inputs, with exit
status 1::

    area: FAIL netlist .../build/area/bad/none.v is missing
    area: FAIL unknown master INVx1_ASAP7_75t_Q of _210_ in angle_normalize$ashburton_mimo.u_phase_estimator.gen_argument[0].u_normalize
    area: FAIL 1 database instances fit no kind
    area-bad: the table failed each bad input, as it must

``make area`` on a database that does not exist stopped with ``area: FAIL
database ... is missing``.

Not checked
-----------

The kinds of the routed cells that keep their names are taken from the
netlist, not found again on the routed connectivity. The full-adder rule
finds only groups whose three cells stand as written above, so the 1,331
lone ``MAJ`` cells and the parity cells around them are other logic. The
table rule depends on the names of the 122 table registers and fails when
their number changes. The ECO revision was not counted.
