First detailed route
====================

The first pass through global and detailed routing, on the tree of
``clock_tree.rst`` (commit 32282b9), with eight threads.

Global routing
--------------

Global routing left no overflow on any layer, and its repair met setup and
hold with global-route parasitics::

    Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    M2       905286  239815     26.49%  0 / 0 / 0
    M3      1176506  414711     35.25%  0 / 0 / 0
    M4       915389   54962      6.00%  0 / 0 / 0
    M5       894371  187791     21.00%  0 / 0 / 0
    M7       639445   45360      7.09%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 689914 um

    slow: wns 9.2 tns 0 hold 20.3
    fast: wns 238.1 tns 0 hold 14.8

The worst setup paths end in the derotator's pair stages and the products of
the phase window, as at placement. Repair added 152 hold buffers and 3
buffers for slew.

Detailed routing
----------------

Detailed routing stopped 14 minutes into its first iteration::

    Failed to find a path between pin u_capture_control/u_trace/u_macro/wd_in[63] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net net41 in worker of routeBox ( 119700 47880 ) ( 123690 51870 ).
    Error: detail_route.tcl, 54 DRT-0255

Five nets failed, all on pins of the trace memory (``rd_out[10]``,
``rd_out[47]``, ``wd_in[8]``, ``wd_in[36]``, ``wd_in[63]``). The signal pins
of every memory in the kit are 24 nm squares on M4 at the macro's edge, and
M4 tracks run at y = 0.012 + 0.048 k um. The floorplan placed the trace at
y = 14.040 um, which is 0.024 um, half a pitch, off the track grid, so every
trace pin lay between two tracks. The other memories stood 0.012 to 0.030 um
off and no pin of theirs had failed when the run stopped.

The fix places every macro with its origin on the 0.048 um M4 pitch, and the
floorplan check now fails any macro off that pitch. The run was taken again
from the floorplan.
