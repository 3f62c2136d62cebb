Routed base design
==================

The flow from synthesis to GDS at commit c154a0c (``make gds``, eight
threads), with the RTL of commit 2ac269b, and the sign-off command's full run
on the result. Synthesis, floorplan and placement took about 35 minutes, the
tree 8, global routing 13, detailed routing 102 (peak 34 GB) and the final
report and GDS 10.

Flow
----

==========================================  =============================
Figure                                      Value
==========================================  =============================
die                                         140.40 um x 278.64 um
core                                        138.24 um x 276.48 um
utilization at the floorplan                45.89%
global routing overflow                     0
detailed routing violations                 0, after 7 iterations
standard cells and macros, without taps     99,252
hold buffers (tree and global routing)      5,463
SLVT share of standard cells                32.4%
==========================================  =============================

Global routing left no overflow and +11.0 ps of setup slack and +15.0 ps of
hold slack with its own parasitics. Detailed routing started at 20,001
violations and reached 0; the first iteration alone took 30 minutes.

Sign-off
--------

The full ``signoff run`` was started on the routed database, the GDS and the
synthesized netlist of this run, from a checkout of commit 49df992 so that the
RTL matched the netlist. The timing lines (extracted parasitics, 5% OCV,
propagated clocks):

==========  ======  ==================  ==================
Mode        Corner  Worst setup slack   Worst hold slack
==========  ======  ==================  ==================
``func``    SS      +28.3 ps            +2.4 ps
``func``    FF      +204.5 ps           +2.1 ps
``shift``   SS      +6580 ps            +2.4 ps
``shift``   FF      +6711 ps            +2.1 ps
==========  ======  ==================  ==================

The command's own lines for the checks that did not pass::

    OPEN  crossings    3 of 6 items passed, 309 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: u_mgmt_handler.u_arm_crossing.in_flight (mgmt_clk) to u_mgmt_handler.u_arm_crossing.u_request_sync.stage1 (core_clk), ...
    OPEN  electrical   7 of 13 items passed, 545 s
            fail slew/func/SS: 14 pins over; worst u_bus_pipeline/first_stage[248]$_DFF_P_/D 0.457 ns (at most 0.32), ...
    OPEN  gatesim      17 of 18 items passed, 1285 s
            fail synth/test=capture: fails from seed3: BENCH FAIL capture: capture readback: memory 0 lane 0 word 0 reads fb7f7f57, expected f9171706, ...
    OPEN  clocks       14 of 16 items passed, 1347 s
            fail slew/func/TT: 61.466 ps (at most 60), u_core_reset_sync/stage2$_DFF_P_/CLK; 1 of 7783 pins over
    OPEN  ir           1 of 2 items passed, 1496 s
            fail drop/VSS: 2.8393 % (at most 2.5), 19.9 mV at u_tap_update/u_hist_y/u_macro (4.12, 120.288)

The run ended with ``SIGNOFF FAIL``, because the pending list that it was
given still held a row for every check that needs a routed database. Each of
those checks failed only with "nothing fails under the pending row", so each
passed on the design: size, equiv, rtl, structure, placement, macros, grid,
routing, antenna, power (97.5 mW), drc, lvs, corners, parasitics, slack, sdc,
constrained and exceptions. Design, bench, coverage, mutants and goals passed,
and lock, frozen, rebuilt, levels and faults had nothing to judge. The rows
of the five open checks above now stand in ``signoff/pending`` with their
figures, and the others are gone. DRC ran on 84 of the die's 420 windows, and
its 53,856 markers in rules that stock blocks break too are not judged. LVS
traced metal to the cells' pins, since the kit has no LVS deck, and the
memories are black boxes. The run was made with ``--record``, which wrote
``runs/signoff.csv`` (15 figures, written by the command).

Nine minutes into the run, an unintended restart of the flow rewrote
``1_2_yosys.v`` from the fixed RTL. The checks that read the synthesized
netlist early (size at 98 s, equiv at 261 s and the gatesim build) saw the
netlist of this layout, and the layout checks read only the routed database
and the GDS; which netlist the later logic checks read was not traced.

Causes and next steps
---------------------

* gatesim: the tap unit's read response had no reset and held its last word,
  and the top ORs it with the capture unit's response. From a random start
  every capture readback came back with extra bits. The RTL is fixed in
  commit 4e25d35, after this layout was built.
* crossings: the ``[[crossing]]`` patterns name ``request*`` and
  ``acknowledge*``, but the synthesized request registers are ``in_flight``
  and ``_27_``; the entries must follow the netlist's names.
* electrical: the ``fec_bus_in`` nets run unbuffered from the north pins to
  the first-stage flops. Buffering the bus inputs is the first ECO step.
* clocks: one reset-synchronizer clock pin is 1.5 ps over the 60 ps slew
  limit at TT.
* ir: the west-edge history memory sees 2.84% on VSS. The supply pins are
  13 M8 shapes; straps or pins closer to the west edge are needed.

Own checks on the same database
-------------------------------

``make scan-shift`` on ``6_final.v``: 32 chains, 7,783 registers traced of
7,783, lengths 200 to 247, passed with Verilator. ``make measure`` with the
flow's extracted SPEF::

    utilization 45.89% 46±0.5% PASS
    slvt_share 32.4% <=35% PASS
    instances 99252 <=52000 MISS
    core_clk_skew_slow 73.3ps <=80ps PASS
    bus_arrival_slow 29.0ps <=25ps MISS
    core_clk_skew_fast 52.6ps <=80ps PASS
    bus_arrival_fast 21.5ps <=25ps PASS

``make dd-loop`` measured 25 cycles, and ``make four-state`` passed, both on
the RTL with the fix. The bad cases of the scan shift and the measurements
were not run on this database.

The instance count confirms ``TAPS`` = 2 as the design review's R14 asks:
99,252 routed against the plan's 52,000, and ``TAPS`` = 2 is the smallest
size, so no choice of ``TAPS`` meets it.

The picture (``route_base/layout.png``, written by ``make picture``) shows
the standard cells in blue and the macros hatched.
