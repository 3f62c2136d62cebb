First placement of the full netlist
===================================

The first netlist at ``TAPS`` = 2 (125,827 cells) through floorplan and
global placement at 0.889 ns, slow corner, ideal clocks, with placement
parasitics. This run failed its timing target, and the cause was in the
constraints, not the RTL.

::

    slow: worst setup slack -1162.4 ps, TNS -3,766,154 ps
    fast: worst setup slack -1118.5 ps
    worst hold +10.3 ps (slow), -12.4 ps (fast)

Every path worse than -121 ps ended on a scan-enable pin. ``scan_en`` drives
7,900 SE pins, and the flow SDC gave the test ports an input delay against
``mgmt_clk`` as well as ``core_clk``. The 960 ps of input delay against
``mgmt_clk`` then met the 889 ps bound of the clock crossing, so each SE pin
looked like a crossing that could not be met. ``mgmt_rst_n`` to its reset
synchronizer failed in the same way (-120.7 ps).

The fix put the test ports against ``core_clk`` alone and bounded each
crossing and reset by one period of its own clock. With the test inputs set
aside for the diagnosis, ``core_clk`` already met (+5.3 ps), from
``u_phase_estimator/out_phase`` through the derotator's Booth rows and
carry-save tree. No RTL path was long, so the RTL was not changed for timing.

A further finding of this run changed synthesis: the netlist held 9,529 tie
cells after tie repair, each feeding a buffer on a constant output of a kept
module (``booth_rows``, ``tap_filter``, ``cma_error``). Constant propagation
across the kept boundaries (``SYNTH_OPT_HIER = 1``) took the next netlist to
107,532 cells.

Not checked in this run: detailed placement, the shift mode and the
sign-off command's early checks.
