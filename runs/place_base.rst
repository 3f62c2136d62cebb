Placement of the base design
============================

The flow from a clean checkout of commit ccc0cb1 through synthesis,
floorplan, global placement (the CI target ``ci-flow``) and detailed
placement (``make place``), at ``TAPS`` = 2 and 0.889 ns, with six threads.
The timing below is the flow SDC in ``func`` mode (``test_mode`` and
``scan_en`` at 0), SS corner, 5% OCV, 25 ps of setup uncertainty, ideal
clocks and placement parasitics.

::

    global placement    worst setup slack +20.6 ps, TNS 0, worst hold +11.8 ps
    detailed placement  worst setup slack +23.8 ps, TNS 0, worst hold +11.9 ps
                        no slew, capacitance or fanout violation after repair_design

The worst path runs from ``u_phase_estimator/out_phase`` through the
derotator's cosine recoder (fanout 18) and one Booth row into the carry-save
tree of ``gen_derotate[0].gen_slot[1]`` (816 ps of 840 ps). The next thirty
endpoints are the same derotator stage and the products of the phase window.
No path needs an RTL change at this stage.

==========================  ===========================================
Figure                      Value
==========================  ===========================================
cells after placement       92,284 (without 4,961 taps and 8 macros)
flops                       7,783, all scan twins
die                         140.40 um x 278.64 um
core                        138.24 um x 276.48 um
utilization                 42.6% of placed cells and macros (46% at
                            synthesis with scan twins)
scan chains                 32, at most 247 flops, 2 on ``mgmt_clk``
==========================  ===========================================

The CI checks on this database passed: the flow's own checks in the flow,
``func`` and ``shift`` modes (no unconstrained endpoint, no constraint that
matches nothing, legal macros, every supply connected), ``signoff run
--early`` (placement, sdc, constrained and exceptions pass; verdict PARTIAL
as for every early run) and ``scripts/check_floorplan``.

The picture (``layout.png``) shows the standard cells in blue and the macros
hatched: the tap store at the north end of the west edge, the two history
files beside the sample pins, the capture pairs on the east edge north and
south of the soft-decision pins, and the trace memory south of them.

Not run here: the clock tree, hold at the fast corner, routing and every
sign-off check that needs the routed database. The instance count (92,284)
stays well above the 52,000 of the plan, and SLVT cells are 41% of the
synthesized netlist against a limit of 35%; both are open.
