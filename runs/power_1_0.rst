Run power_1_0: where release 1.0 spends its power
=================================================

Release 1.0 draws 96.07 mW on the workload at the typical corner (run
``release_1_0b``), against a goal of at most 80.0 mW for release 1.1. Run
``power_1_0`` rebuilt the base of release 1.0 to find where that power goes:
``make gds`` at commit 969bded in a clone with ``build/`` empty, on 10 threads,
then ``signoff run signoff/ashburton_mimo.toml --only power`` on the result.
It gave::

    PASS  power        4 of 4 items passed, 300 s
    figures: power_mw=96.066

the figure of ``release_1_0b`` to the last digit, and ``make measure`` on the
rebuilt database gave that run's skew and bus arrivals (56.1 and 47.5 ps,
8.4 and 19.2 ps), so the tables describe release 1.0 as released.

Power by kind and by unit
-------------------------

The tables are written by ``scripts/power_table.py`` from the command's
``power/instances.tsv`` and the figures of its ``report.json``. Macro Liberty
power is what the macros' Liberty views give for the workload's activity. The
command then adds the ``macro_mw`` of the specification (3 mW for each 64x256
and 256x64 macro, 2 mW for each 256x32 and 1 mW for each 32x46), 16.0 mW in
all, which no change to the design can reduce. Clock tree buffers are the
tree's buffers (``clkbuf_*``, ``clkload*``), the bus flops' leaf buffers and
the macros' leaf buffers. Hold buffers are the repair's ``hold*`` cells, and
repair and port buffers its other buffers.

=============================  =======  =============  ==============  ============  ==========
Kind                           Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================  =======  =============  ==============  ============  ==========
macro Liberty power            8        30.26          0.01            1.03          31.30
registers                      7,791    12.42          1.46            0.02          13.89
logic                          83,082   9.73           9.84            0.42          19.99
clock tree buffers             1,487    5.41           4.33            0.00          9.75
clock gates                    7        0.01           0.00            0.00          0.01
hold buffers                   6,350    0.74           0.60            0.00          1.34
repair and port buffers        2,226    1.78           2.01            0.00          3.79
taps and fill                  156,232  0.00           0.00            0.00          0.00
macro_mw of the specification                                                        16.00
total                                   60.34          18.24           1.48          96.07
=============================  =======  =============  ==============  ============  ==========

Leakage is 1.48 mW of the total, too little for a threshold-voltage recovery
to matter.

=============================  ======  =================  ============  ============  ==========
Unit                           Cells   Of it macros (mW)  Dynamic (mW)  Leakage (mW)  Total (mW)
=============================  ======  =================  ============  ============  ==========
u_tap_update                   29,173  15.52              28.05         0.51          28.56
u_capture_control              1,861   15.77              15.27         0.65          15.92
clock tree                     1,487                      9.74          0.00          9.75
u_derotator                    15,884                     7.05          0.07          7.13
u_bus_pipeline                 3,503                      5.69          0.00          5.69
u_phase_estimator              20,415                     5.23          0.08          5.31
u_fir_x                        10,921                     3.00          0.08          3.08
u_fir_y                        10,938                     2.91          0.08          2.99
buffers outside the units      4,285                      1.08          0.00          1.08
u_mgmt_handler                 2,247                      0.29          0.00          0.29
u_sample_input                 227                        0.26          0.00          0.26
u_core_reset_sync              5                          0.00          0.00          0.00
u_mgmt_reset_sync              5                          0.00          0.00          0.00
macro_mw of the specification                                                         16.00
total                                                                                 96.07
=============================  ======  =================  ============  ============  ==========

What the tables show
--------------------

The eight macros draw 31.30 mW of Liberty power, and all but 1.03 mW of it is
internal power of their clock pins: each macro's Liberty view gives 1.345 pJ
for every rising edge at a clock pin, whether or not the macro is enabled,
3.03 mW a pin at 1.125 GHz. The workload neither captures nor stores, restores
or reads tap sets, so the tap store, the four capture memories and the trace
memory are idle for the whole run and still draw 18.15 mW of clock power
(six pins). The two history memories are written and read for every valid
pair, and their four clock pins (12.10 mW) do useful work in every cycle of
the workload.

Within ``u_tap_update`` the constant-modulus error of both polarizations
(``u_cma_x``, ``u_cma_y``, 10,658 cells) draws 5.05 mW. The workload tracks in
DD mode, so that error is computed and thrown away in every cycle. It cannot
be stopped without a change of function: a configuration write can return the
tile to CMA at any cycle, and the error of the pairs then in the CMA pipeline
(16 cycles deep) must be the one that the specification defines. The through
bus (5.69 mW) carries the traffic of other tiles in every cycle, and the
remaining units compute what the workload uses.

The first fix is therefore to stop the clocks of idle memories (specification,
Memory clocks), worth about 18 mW. The other rows are the work of the tile or
fixed by the specification.
