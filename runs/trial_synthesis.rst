Trial synthesis and the choice of TAPS
======================================

Synthesis of the whole RTL by the flow's ``synth`` stage (Yosys 0.69 with
read_slang, hierarchy kept, ``-noabc``, empty adder map, LVT, RVT and SLVT at
the SS corner, 0.889 ns), once at each of two values of ``TAPS``. Both runs
were made on the RTL as it stood before the commit that added every unit
(170ceb8), with ``SYNTH_MEMORY_MAX_BITS`` raised so that the constant tables
pass the flow's memory check. The counts come from ``synth_stat.txt``.

====================  ===========  ===========  =================
Figure                TAPS = 2     TAPS = 3     TAPS = 4
====================  ===========  ===========  =================
cells                 125,827      152,311      178,795 (linear)
buffers and ties      21,564       26,549       31,534 (linear)
flops                 7,917        8,525        9,133 (linear)
cell area (um2)       15,860       19,140       22,420 (linear)
projected routed      about 120k   about 145k   about 170k
====================  ===========  ===========  =================

The routed count is projected as the cells less the buffers that synthesis
inserts (repair replaces them), times 1.15 for the clock tree (about 1%),
hold repair (about 12%) and timing repair. Scan adds no instances, because
the flops are swapped in place.

Every value of ``TAPS`` gives well over 52,000 instances, and ``TAPS`` = 2
comes nearest, so it is the top's default from this run on. The model
converges at ``TAPS`` = 2 in every case with no decision errors in the steady
windows.

The count is about 2.3 times the plan's estimate. Most of it is arithmetic:
the FIR's carry-save trees take full-width rows, so every sign-extension bit
is added, and each full adder maps to two XNOR2 and one MAJ cell because the
kit's full-adder cell is not used. The FIR alone is about 49,000 cells at
``TAPS`` = 3. This stays open against the 52,000 target (see the run table).

A later synthesis at ``TAPS`` = 2 propagates constants across the kept module
boundaries (``SYNTH_OPT_HIER = 1``), which removes the tie cells and buffers
that stood on constant outputs of ``booth_rows``, ``tap_filter`` and
``cma_error``. It gives 107,532 cells (28,608 buffers and inverters, 7,783
flops) and 13,107 um2 of standard cells, and 91,672 cells after global
placement (run ``place_base``). With the clock tree and about 12% for hold
repair the routed count is projected at about 104,000, at the ceiling of
twice the estimate that the limits give, and the choice of ``TAPS`` stands.
