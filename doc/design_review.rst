Ashburton-MIMO design review
============================

The plan was reviewed against the requirements before design work began, in
three independent passes by reviewers who had no part in it. Each pass worked
concrete cases through the plan and reported only faults that it could show.
The table keeps every finding, the fix that the specification now carries, and
the test or run that covers it. Benchmark runs are named by their plusargs
(``+test=...``) in the testbench, and layout runs by their record in
``runs/``.

===  ==========  ===============================================================  ===============================================================  =====================================================
Id   Severity    Failing case                                                     Fix                                                              Covered by
===  ==========  ===============================================================  ===============================================================  =====================================================
R1   serious     A gap of three cycles in ``sample_valid`` after a pair.          Only the FIR delay line waits for valid pairs. Every later       ``+test=gaps``: gaps of 1 to 40 cycles during DD
                 With the FIR and window stalled, the pair's accumulator write    stage runs every cycle with a valid bit, an invalid window       tracking, compared bit for bit with the model.
                 moves from edge 26 to 29, over the 28-cycle loop limit, and      slot adds zero, the held history word is loaded from valid
                 the fixed-offset history read returns the gap entry.             words only, and gradients are applied for valid pairs only.
R2   serious     X and Y symbols a(1+j) at zero carrier phase. The window sum     The estimate is a quarter of the argument of the negated         ``+test=phases``: noiseless constellation at fixed
                 is negative real, its argument is pi, and the estimate lands     window sum, so the derotated constellation sits on the           phases, soft I and Q of equal magnitude with the
                 on the wrap boundary, so derotation puts symbols on the axes.    diagonals.                                                       transmitted signs.
R3   serious     The configuration registers and accumulators are clock-gated     Every clock gate is enabled while its domain's reset is          ``+test=taps`` (restore and core reset with freeze
                 by write and adaptation enable. At power-up no write comes, so   active, and the accumulator gate also opens in a restore         set), and the four-state power-up simulation.
                 the gated registers never see the reset. A reset or restore      cycle.
                 with freeze set never reaches the accumulators.
R4   serious     A management reset cuts a packet after its third byte. The       A packet is exactly eight bytes on consecutive cycles with       ``+test=mgmt_reset``: a reset at each byte position,
                 next tile holds a fragment and later takes a data byte as a      ``mgmt_in_last`` on the eighth. Any other sequence is            a packet in the first cycle after release, and
                 hop count or opcode.                                             discarded. A tile stores a whole packet before forwarding it.    sequences of seven and nine bytes.
R5   serious     The management domain is reset alone after a configuration       A transfer in flight completes with its starting values, and     ``+test=mgmt_reset``: a write followed by a reset in
                 write. The core keeps the old settings while readback shows      the whole configuration is sent again when either reset ends.    the next management cycle, readback of the defaults
                 defaults, or captures a mix of old and default bits.                                                                              and an output check against the model.
R6   serious     After power-up the delay line, window and unwrap state hold      The unwrap state and the accumulators are reset, and every       ``+test=core_reset``: a reset in mid-traffic with an
                 unknown values that reach the accumulators and outputs. After    delay-line and window slot has a reset valid bit, so a clear     input in the first cycle after release, and the
                 a core reset, symbols from before the reset reach the outputs.   slot contributes zero.                                           four-state power-up simulation.
R7   serious     The ECO moves the bus flops 40 um while their leaf buffers may   The bus flops have their own leaf buffers midway between the     The base run's port-register arrival report, and the
                 not move, adding 12 to 19 ps at SS, and a flop at 35 ps from     base and ECO bands, and are held within 25 ps of the mean        ECO run's clock and frozen clock-tree checks.
                 the mean arrival then fails.                                     arrival in the base.
R8   serious     The die's grid adds its own drop above the tile, so the drop     Not changed. The tile has one level, so the 2.5% per rail is     The base run's static drop check at 2.5%, and the
     as raised   at the cells could exceed 2.5%.                                  its own limit, measured from its power pins. The integration     integration notes.
                                                                                  notes give the rail currents and pin pattern.
R9   minor       The PDK's models of two macro types OR each write into the       The project's own models of all four macro types write the       ``+test=capture``: two captures and a readback of the
                 old word, so a second capture reads back as the OR of both.      whole word.                                                      second.
R10  minor       ASAP7's only asynchronous-reset flop has no scan twin, so an     ``reset_sync`` is two scan flops with synchronous assert and     The reset runs of the testbench and the scan shift
                 asynchronous reset synchronizer cannot be fully scanned.         release, ``test_mode`` holds its output inactive, and a reset    simulation.
                                                                                  lasts at least three cycles.
R11  minor       At ``TAPS`` = 3 the 64 spare bits of a tap set do not divide     A tap set keeps 10 bits of each accumulator at ``TAPS`` = 3,     ``+test=taps``: store, readback and restore of a tap
                 among 24 accumulators.                                           8 at 4 and 16 at 2.                                              set.
R12  minor       ``u_trace`` at the south end of the west edge is far from the    ``u_trace`` moves to the east edge, and each capture pair        The first placement run's layout picture and
                 phase and error sources, and its write bus crosses the Y         stands side by side with a 5 um pin channel.                     congestion map.
                 multipliers.
R13  minor       The ECO moves 512 bus port buffers and their hold buffers with   The ECO budget and the reserved bands count flops, port          The ECO run's added, moved and resized cells.
                 the pins, about 1,300 instances rather than 512.                 buffers and hold buffers.
R14  minor       Hold repair after the tree adds about 12% of instances, which    The routed count is projected with scan, tree and hold growth,   The first routed run's instance count against
                 the first count leaves out, so the wrong ``TAPS`` can be         and the first routed run confirms ``TAPS``.                      52,000.
                 chosen.
===  ==========  ===============================================================  ===============================================================  =====================================================

Second review
-------------

A second review worked four more cases through the plan by reading, after the
first layout. Each case was then run as a test on the design. The first case
failed and was fixed. The plan's third and fourth cases were already closed
by the specification, whose core reset hold and separate holding register go
beyond the plan, and the tests confirm it. The second case holds at
``TAPS`` = 3 or 4 only, which is not built.

===  ==========  ===============================================================  ===============================================================  =====================================================
Id   Severity    Failing case                                                     Fix                                                              Covered by
===  ==========  ===============================================================  ===============================================================  =====================================================
R15  serious     A 45 degree polarization rotation. The reset taps give each      The Y filters hold until half the switch count, then load the    ``+test=rotation`` (45 degrees, both outputs on
                 output an equal mix of both polarizations, a saddle point of     orthogonal counterpart of the X filters and adapt from there     different polarizations), and the model's rotation
                 the CMA cost, and nothing couples the two outputs. In the        (specification, Start of the Y filters). The model then lost     sweep from 0 to 90 degrees.
                 model 22 of 40 starts at 45 degrees put both outputs on the      no polarization in 440 starts from 0 to 90 degrees.
                 same polarization, and DD kept them there.
R16  serious     ``TAPS`` = 3 puts the centre tap on the previous symbol, so the  Not built. At the built ``TAPS`` = 2 the centre tap is the       The frame check in ``+test=workload``, ``phases``
     at 3 or 4   outputs marked by ``soft_frame`` are one symbol early. Fixing    newest symbol and the frame stays aligned. The specification     and ``gaps`` (gaps next to frame markers), and the
                 it needs a pair of look-ahead in the FIR.                        states the look-ahead that ``TAPS`` = 3 or 4 would need.         model's frame test.
R17  serious     A core reset of three core cycles falls between two management   Already handled. The core holds a reset level for 32 core        ``+test=reset_crossing``: three-cycle core resets at
     in plan     edges, the management domain never sees it, and a transfer in    cycles after its reset, so the management domain sees every      swept phases and delays during a transfer, each
                 flight is lost or the core keeps settings that readback no       legal reset, aborts the transfer and sends the configuration     followed by a readback, a mode check and a further
                 longer shows.                                                    again.                                                           write.
R18  serious     Both resets meet a transfer that has just started. The plan      Already handled. The configuration registers reset               ``+test=reset_crossing``: both resets at swept
     in plan     waits for the transfer before clearing its source, the core      unconditionally, a transfer is sent from a holding register      offsets after a write, in both release orders, then
                 cannot acknowledge while in reset, and the tile keeps its old    that the management reset does not clear, and the defaults are   readback of the defaults and the core's mode.
                 settings.                                                        sent once both domains are out of reset.
===  ==========  ===============================================================  ===============================================================  =====================================================

Review of the ECO plan
----------------------

The ECO plan in the specification was reviewed by a reviewer who had no part
in it and read only the requirements and the plan. Five findings changed the
plan or the script before the ECO was run (R19, R20, R22, R23 and R26). R21
and R24 do not hold for the plan as built, and R25 was already covered by the
constraints that the repair uses. Run ``release_1_0`` (``runs/release_1_0.rst``)
routed the revision clean and signed it off on every check but hold, which it
missed at one endpoint of the trace memory by 11.9 ps at FF; the repair stage
then kept 40 ps of hold margin at that memory's inputs, and run
``release_1_0b`` (``runs/release_1_0b.rst``) signed the revision off, with the
frozen, goals, routing, DRC and slack checks named in the table passing.

===  ==========  ===============================================================  ===============================================================  =====================================================
Id   Severity    Failing case                                                     Fix                                                              Covered by
===  ==========  ===============================================================  ===============================================================  =====================================================
R19  serious     The columns block placement only. Kept nets that cross them on   Every signal wire is removed, the whole revision is routed       The ECO run's routing and DRC checks
                 M2 or M3 lie over the moved bus cells, take their pin access,    globally again and then in detail. The router kept no wires      (``eco_release.rst``).
                 and have no guides left, so the router either leaves violations  reliably around a change (run ``route_release``), and global
                 or rips up kept nets that it cannot route again.                 routing of the changed nets alone saw an empty die (run
                                                                                  ``eco_release``).
R20  moderate    The routed base ends with fill. Fill removed and placed again    Fill is removed before the move and placed again after routing.  A trial on ``route_final`` with all fill removed and
                 could count thousands of cells as added or moved, and fail the   The disturbance counts standard cells and macros without fill    placed again: the frozen check found no cell added,
                 frozen placement.                                                or taps.                                                         removed, resized or moved.
R21  moderate    A bus leaf buffer 20 um west of its flops would stand in a       Not a fault. Each bus leaf buffer stands in the row next to its  ``route_final``: all 32 bus leaf buffers 20.00 um
                 column's blockage, be pushed east, and after the move drive its  band, outside the band and its blockages. The specification now  (within 0.03) west of their flops' mean; ``make
                 flops over about 40 um more wire.                                says so.                                                         measure-eco`` for the bus arrival after the move.
R22  moderate    A cell resized by repair must move if it no longer fits, which   Repair may only add buffers and swap cells for cells of the      The frozen check of the ECO run, and
                 fails the frozen placement. Bus cells named by place take other  same footprint, and every other cell is locked. Bus buffers are  ``pins_compare.txt`` of ``make views`` (with a bad
                 logic's buffers in the bands. The frozen check never checks the  named by their connection to the bus flops. The pin order of     case that must fail).
                 new pin positions.                                               each revision is written from its database and compared.
R23  moderate    Repair works on the whole design. With estimated parasitics or   The revision repairs on parasitics extracted from the routed     The ECO run's record and its disturbance goal
                 a margin above the base's, it reworks thousands of hold          base, with no hold margin, and caps its buffers at 1% of the     (``release_1_0b``: 3,798 cells, 3.76%, of which
                 endpoints far from the bus and spends the 1,300-cell budget.     instances; the repair of the routed revision keeps 15 ps of      292 added and 1 resized by the second stage).
                                                                                  hold margin on its own extraction, 40 ps at the trace memory's
                                                                                  inputs, and caps its buffers at 0.4%. The records give the
                                                                                  cells added and resized.
R24  minor       Setting a budget again without ``-max`` replaces the minimum     Not a fault. The revision sets only ``-max`` again and keeps     The ECO run's sdc and slack checks.
                 too, and a minimum output delay of 485 ps removes the output     the base's ``-min``.
                 hold check.
R25  minor       The move shortens the scan links into the bus flops by up to 40  The revision repairs with the flow's constraints, in which       The ECO run's shift-mode hold at FF.
                 um, which removes wire delay from hold-critical Q to SI paths,   ``scan_en`` is free, so the shift paths are timed for hold.
                 and functional constraints do not time SI.                       Sign-off times shift mode at both corners.
R26  minor       The M7 reservation has no stated extent. If it covers only the   The specification states it: the base halves the M7 capacity     The ECO run's routing check.
                 bands, the 256 stage-to-stage wires find M7 over the multiplier  over the columns for the whole height of the core.
                 field taken.
===  ==========  ===============================================================  ===============================================================  =====================================================

Review of the memory clocks
---------------------------

The memory clock gates of release 1.1 change the architecture, so the change
to the specification (Memory clocks, Clock tree) was reviewed before the RTL
by a reviewer who had no part in it. The reviewer worked the enables against
the access edge and the gate's latch, core and management resets, the tap
store's priorities, captures against reads, gaps in the 32-word history ring,
shift mode and the clock-gating checks by reading, and ran cases on copies of
the RTL. Those areas held. The four findings below changed the plan before
the RTL was committed. Run ``gates_1_1`` (``runs/gates_1_1.rst``) then built
both revisions from that RTL: the clock slew at TT was 42.47 ps, every macro
was clocked between 8.5 ps before and 25.6 ps after its data registers, and
the sign-off's electrical and clocks checks passed.

===  ==========  ===============================================================  ===============================================================  =====================================================
Id   Severity    Failing case                                                     Fix                                                              Covered by
===  ==========  ===============================================================  ===============================================================  =====================================================
R27  serious     The memory clock gate stands in the place of a macro's leaf      Each gate drives a leaf buffer of its own beside the macro,      The base run's clock slew and macro skew after the
                 buffer and drives the 25 fF macro clock pin itself. An ICGx1     and hangs on the parent of the nearest register leaf or one      tree (``make measure``) and the sign-off's
                 gives 371 ps of slew at SS and 228 at TT, which fails the clock  level higher, whichever brings the macro's clock nearest the     ``electrical`` and ``clocks`` checks.
                 slew limit on all ten pins, and each macro clock arrives 146 ps  mean arrival of the registers that drive its inputs
                 later than its registers at SS.                                  (``flow/cts_post.tcl``).
R28  serious     The planned checker sees only a gate closed on an access. With   The checker reads the macro's own pins and requires the clock    ``make memory-gates``, and ``make memory-gates-bad``
                 every memory gate forced open, or an enable set in every cycle   pin to rise exactly when the enable pins request an access,      with a capture gate opened only for writes.
                 on an idle memory, the bench passes and no power is saved. A     outside scan. In the workload run the tap store, capture and
                 bind into the wrappers is also refused by the sign-off bench     trace memories must stay unclocked. The checker is bound into
                 rules and is lost on the flat netlist.                           the locked bench by the project's own check, on the RTL, and
                                                                                  not into the sign-off's bench.
R29  minor       In the workload every pair is valid, so the history gates open   Not changed, because a tile whose subcarrier is unused or        The power tables of the release run record.
                 on every edge and save none of the history memories' 12.1 mW.    gapped does save it. The specification states that the history
                                                                                  gates save power only while ``sample_valid`` is low.
R30  minor       The history read enable is named as one stage ahead of the       The enable is named by its edge: the derotator's valid bit       ``+test=gaps`` and ``+test=workload``, bit for bit
                 gradient stage, which is e+22, while the edge given is e+20. An  loaded at e+20, for the read at e+21.                            against the model.
                 enable taken by that name reads the wrong slot.
===  ==========  ===============================================================  ===============================================================  =====================================================

Review of the outline of release 2.0
------------------------------------

The area recovery of release 2.0 changes the outline, the pin positions and
the row pitch, so the change was reviewed by a reviewer who had no part in
it. The review read the requirements, the specification (Outline of release
2.0 under Sizing, and the additions to Floorplan and Power grid), the
integration notes (Outline, Signal pins, Row and channels, Supplies), the
scripts that derive the floorplan and the power grid from the outline, the
ECO script and its repair stage, and the sign-off limits of both revisions.
On the floorplan and placed databases of run ``plan_2_0``, which hold the
release 1.1 netlist at the planned outline, the review read the macro
places, pins, bus regions, blockages and straps, and routed the placed
database globally on one thread. The release 2.0 RTL does not exist yet, so
no synthesis, clock tree, detailed routing, sign-off timing or drop was run
at the new outline, and the instance count of the new base is projected from
release 1.1 in proportion to the cell area. Seven findings change the plan.
The last three cases were found already handled.

===  ==========  ===============================================================  ===============================================================  =====================================================
Id   Severity    Failing case                                                     Fix                                                              Covered by
===  ==========  ===============================================================  ===============================================================  =====================================================
R31  serious     The goal admits no die wider than 132.03 um, which the rule      The specification lists the saving by unit, each confirmed by a  A trial synthesis record of release 2.0 with the area
                 gives for at most 11,779 um2 of cells with scan. A frozen        trial synthesis of the changed RTL, and aims at least 1% (about  by unit, the outline line of the floorplan log, and
                 netlist of 11,800 um2 gives a die of 132.30 by 264.60 um         120 um2) below 11,779 um2, since the first synthesis and the     the sign-off's die area goal.
                 (35,006.6 um2) and misses the goal. The plan states no margin    release 1.1 netlist of the same architecture already differ by
                 and does not say where the 1,877 um2 are saved, which is 17% of  52 um2. It states that RTL whose netlist exceeds 11,779 um2 is
                 the 10,817 um2 of the release 1.1 netlist outside its            not frozen.
                 registers, while the pins and row pitch of 132.03 um already go
                 to the top level.
R32  serious     A frozen outline is checked for its shape only. In the           ``flow/outline.tcl`` stops when a frozen outline differs from    The CI flow through global placement,
                 floorplan log of run ``plan_2_0`` the rule gave 139.86 um for    the die that the rule gives for the synthesized netlist, since   ``make measure``, and a bad case with the frozen die
                 that netlist, and the frozen 132.03 um was built at 51.5%        after the freeze the two must agree exactly. A planning run      one step (0.27 um) too wide that must fail.
                 without a stop. Here one step of 0.27 um moves utilization by    such as ``plan_2_0`` says so by a setting of its own. The
                 0.19 points, so ``make measure`` (46% within 0.5) passes the     floorplan settings drop the release 1.1 die while the release
                 frozen 132.03 um die for any netlist from 11,609 to 11,949 um2,  2.0 RTL is written and take the rule's die at the freeze, and
                 for which the rule gives 131.49 to 132.84 um. A netlist of       ``make measure`` checks the die against the rule instead of a
                 11,900 um2 then meets the area goal at 46.4%, where the rule     band of utilization.
                 gives 132.57 um (35,149.6 um2). The CI floorplan check allows 5
                 points and passes the release 1.1 die, still in the floorplan
                 settings, at 41 to 43%.
R33  serious     If the instance count falls with the cell area, the release 2.0  The ECO plan takes its budget as 4% of the release 2.0 base's    The Sizing projection, checked against the first
                 base has about 86,200 instances (99,944 times 11,779 over        instances from that base's run, and the ECO limits are set to    routed base of release 2.0, and the ECO run's
                 13,656), and 4% allows 3,448 cells. The ECO moves about 3,500    it at the freeze. ``eco/eco.tcl`` stops when its disturbance     disturbance goal against the restated limit.
                 bus cells whatever the base's size (3,498 in release 1.1, of     exceeds 4% of the base that it read. Before the freeze the plan
                 them 1,024 flops and inverters), and the release 1.1 revision    projects the base's count and the moved set. The bus cells
                 added 280 buffers, 3,778 cells or 4.4% of such a base. The ECO   alone need a base of 87,450 instances, and with release 1.1's
                 limits still allow 3,997, 4% of the release 1.1 base, so         repair 94,450. Where the projection falls short, the plan
                 sign-off would pass a revision over the 4% that the              reduces the moved set (its 2,474 port, wire and hold buffers
                 requirements allow.                                              come from the flow's repair), since the base may not grow by
                                                                                  added logic.
R34  serious     The width rule multiplies 88 M7 tracks (80 nets and 8 of         The rule takes the smallest pitch on the 0.192 um grid whose     The row and channel figures of the integration notes,
                 margin) by the pitch, 5.632 um, and rounds the row pitch up to   channel holds 88 M7 and 104 M5 tracks with the layer's spacing   recomputed from the frozen outline's pin file and the
                 0.192 um. At 132.03 um this gives 137.664 um and a channel of    from both walls (88 M7 tracks need 5.664 um). At the planned     technology LEF in the release run.
                 5.634 um, which holds 87 M7 tracks with the spacing from both    die that is 137.856 um, a channel of 5.826 um with 90 M7 and
                 walls, so the margin that the integration notes ask for is not   120 M5 tracks, and a row of 4,417.218 um. The integration notes
                 met. In release 1.1 the rounding happened to add 44 nm and the   apply the rule again at the frozen width.
                 channel held 88. The row pitch goes to the top level, which
                 places 32 tiles by it.
R35  minor       The routed count must stay within 10% of 101,000 (Sizing), and   The Sizing section gives the planned count of release 2.0 from   ``make measure`` on the first routed base of release
                 ``make measure`` fails a count under 90,900. A release 2.0 base  its trial synthesis with the growth by kind of release 1.1, and  2.0.
                 of about 86,200 instances fails it although nothing is wrong.    ``make measure`` takes it as its instance target.
R36  minor       The specification and the integration notes take their planned   Run ``plan_2_0`` is recorded with its commit, the outline that   The run's record and its row in the runs table.
                 macro places, pins and strap counts from run ``plan_2_0``,       it was given, the outline and macro lines of its floorplan log,
                 which has neither a record nor a row in the runs table. The      its placement and global-routing figures, and the note that it
                 commit and the way the outline was frozen for it (the floorplan  placed the release 1.1 netlist at 51.5%.
                 settings hold the release 1.1 die) cannot be traced.
R37  minor       The integration notes say that their figures are those of the    The Outline section of the notes says which sections keep the    The release run of 2.0, which replaces those figures.
                 planned outline, but the supply current and drop, the clock      figures of release 1.1 until the release run of 2.0 replaces
                 insertion delays, the cells added by the ECO and the statement   them, and Revisions names release 1.1 as the one signed off.
                 of which revisions are signed off are those of releases 1.0 and
                 1.1 at 139.86 um. The top level can take 1.70% and 304 ps as
                 figures of release 2.0.
R38  serious     The 7.83 um that the die loses come out of the field between     Already handled. At 46% the core and the cells shrink together   The first placement and routing of the frozen release
     in plan     the west and east macros (82.73 to 74.90 um from the tap store   (by 11% and 14%), so the field stays as dense as in release      2.0 netlist, with WNS and overflow in the runs table.
                 to the inner capture macros), while the bus keeps its 256 wires  1.1. Run ``plan_2_0`` placed the release 1.1 netlist at 51.5%,
                 and the ECO columns their 40 um of halved M7 capacity. A field   denser than release 2.0 will be, with +2.1 ps of setup at SS
                 too full would fail routing or timing.                           after global placement. A global route of its placed database
                                                                                  had no overflow, with 17.3% of the resources in use and under
                                                                                  1% of M7. The shorter die also shortens the paths across it.
R39  minor       At a narrower die the ECO columns, 40 um west of the bus pins,   Already handled. On the ``plan_2_0`` database the macros stand   The CI floorplan check of macro places, channels and
     in plan     come nearer the tap store, and the side pins and the east-edge   as the table gives, the sample and soft-decision pins lie in     pin sides, and the pin comparison of ``make views``,
                 macros may no longer fit beside each other.                      gaps of 19.97 um and 57.94 um between the memories, and the bus  on the frozen outline.
                                                                                  cells' regions (x 83.492 to 122.012 um) move 40.014 um into the
                                                                                  columns (x 43.292 to 83.292 um), which lie in the bands only.
                                                                                  The columns stay east of the tap store down to a die of 123.12
                                                                                  um (about 9,700 um2 of cells), and the east-edge stack fits
                                                                                  down to about 107.6 um. The M7 reservation follows the die edge
                                                                                  (x 43.03 to 83.03 um).
R40  serious     The core loses 11% of its area while the power stays near        Already handled. The straps on the ``plan_2_0`` database agree   The sign-off's static drop check on the first routed
     in plan     release 1.1's, so the current density and the static drop rise,  with the plan (14 denser M5 straps, 12 M7 and 24 M8 of each      base of release 2.0.
                 with fewer straps on M5, M7 and M8.                              net). Scaled by the mean current density, release 1.1's 1.70%
                                                                                  becomes about 1.9% at the same 75.2 mW and 2.0% at the 80 mW
                                                                                  limit, inside 2.5%. The worst point was at the west history
                                                                                  memory, whose power and straps do not change.
===  ==========  ===============================================================  ===============================================================  =====================================================

The three cases that depend on the die width were worked again at the frozen
outline of 119.88 um, on the floorplan of run ``dev_2_0``. For R34 the rule
gives a row pitch of 125.568 um and a channel of 5.688 um, which holds 88 M7
tracks and 118 M5 tracks. The margin of 8 M7 tracks is met with nothing to
spare, and the last M7 track keeps exactly the layer's spacing from the wall.
The row is 4,023.864 um long. For R39 the die is narrower than the 123.12 um
down to which the columns stay east of the tap store. The columns (x 31.148 to
71.148 um) now reach 3.18 um into the tap store's x range, but they block band
rows only, and the north band begins 5.12 um above the tap store, so the moved
bus cells still fit. Bus repeaters that the move would put on the tap store or
its halo are legalized beside it and move up to about 4 um less, as the
specification gives (Floorplan). The pins lie in gaps of 20.02 um and
33.60 um, and the east-edge stack fits. For R40 the core of 27,970 um2 has 11
denser M5 straps, 11 M7 and 22 M8 straps of each net. Scaled by the mean
current density, release 1.1's 1.70% becomes about 2.3% at 75.2 mW and 2.47%
at the 80 mW limit, which is still inside 2.5% but leaves almost no margin.
The standard-cell area is 34% smaller than release 1.1's, so the workload is
expected to draw less, and the static drop check of the first routed base
decides. No new fault was found. The sign-off of the base of release 2.0
(run ``release_2_0``) read 67.83 mW and a static drop of 1.76% on ``VSS``
and 1.40% on ``VDD``, again at the west history memory, so R40 needed no
denser grid; run ``release_2_0b`` read 67.86 mW and the same drop.
