Ashburton-MIMO specification
============================

Ashburton-MIMO is one tile of a subcarrier coherent receiver. It separates the
two polarizations of one DP-QPSK subcarrier with a 2x2 butterfly FIR, recovers
the carrier phase with one estimator shared by both polarizations, and sends
soft decisions to the FEC. The tile runs at 1.125 GHz on ASAP7 and takes two
symbols of each polarization in every cycle (2.25 GBd). Thirty-two tiles stand
in a row on the die. A 256-bit bus that belongs to the FEC and framer of other
tiles passes through the tile from north to south with two register stages.

The design is one flat level, ``ashburton_mimo``, with eight SRAM macros. The
ECO revision of the same layout is the configuration ``ashburton_mimo_eco``.
The ports, packets and registers are specified in the interface
specification (Ashburton-MIMO interface). This document gives the function,
the numeric formats, the pipeline, the memories, the clocking and the
floorplan.

Units
-----

===================  ======================  ==============================================================
Unit                 Module                  Function
===================  ======================  ==============================================================
input stage          ``sample_input``        pin registers, one fan-out register for each FIR half
butterfly FIR        ``butterfly_fir``       filters xx, xy, yx and yy of ``TAPS`` taps, two symbols a cycle
tap update           ``tap_update``          CMA or DD-LMS error, gradient products, 16-bit accumulators
phase estimator      ``phase_estimator``     fourth powers, X+Y sum, nine-symbol window, argument, unwrap
derotator, slicer    ``derotator``           derotation of both polarizations, soft decisions, DD error
management           ``mgmt_handler``        packet parser, configuration registers, readback mirrors
capture control      ``capture_control``     capture and trace of 256 symbol pairs
through-bus          ``bus_pipeline``        two register stages of 256 bits
wrappers             ``sram_*``              the eight SRAM macros
wrappers             ``clock_gate``          ``ICGx1_ASAP7_75t_R`` with test enable
wrappers             ``sync_2ff``            two-flop synchronizer
wrappers             ``reset_sync``          reset synchronizer of two scan flops
===================  ======================  ==============================================================

``TAPS`` is a parameter of the top level in the range 2 to 4. Its value is set
from the routed instance count (see Sizing).

Symbols and slots
-----------------

A symbol pair enters in every cycle in which ``sample_valid`` is high. Its
earlier symbol is in bits [23:0] of ``sample_data`` and its later symbol in
bits [47:24]. Every stage after the FIR delay line runs in every cycle and
carries the valid bit of the pair that it holds, so each cycle offers two
symbol slots, the earlier one first. A slot is valid when its pair is valid.

The FIR delay line holds valid symbols only, so the FIR of a pair uses that
pair and the symbols of the last valid pairs before it. The phase window and
the unwrap count slots, so a gap in the input shortens a window instead of
delaying it. With this split every latency is fixed in clock cycles.

Numeric formats
---------------

All values are two's complement integers unless marked unsigned. ``sat_n(v)``
clamps ``v`` to the range of an ``n``-bit signed integer. ``>>`` is an
arithmetic shift to the right, which rounds towards minus infinity.
``round(v)`` is ``floor(v + 0.5)``.

====================  ==============  ==============================================
Boundary              Format          Value
====================  ==============  ==============================================
input symbol          6 + 6 bits      I and Q as received
tap                   8 + 8 bits      accumulator bits [15:8], 64 is 1.0
FIR output            8 + 8 bits      ``sat_8((S + 32) >> 6)``
unit vector           6 + 6 bits      31 times the cosine and sine of the fourth power
window sum            15 + 15 bits    weighted sum of X+Y unit vectors
phase                 10 bits         unsigned, 1024 steps a turn
derotated symbol      8 + 8 bits      ``sat_8`` of the rotated FIR output
soft decision         6 + 6 bits      ``sat_6`` of the derotated symbol
quantized error       4 + 4 bits      range -8 to 7
accumulator           16 + 16 bits    saturating
====================  ==============  ==============================================

Butterfly FIR
-------------

For each output symbol ``n`` the X output is

``S_x[n] = sum over k of (h_xx[k] * x[n-k] + h_xy[k] * y[n-k])``

and the Y output is

``S_y[n] = sum over k of (h_yx[k] * x[n-k] + h_yy[k] * y[n-k])``

with ``k`` from 0 to ``TAPS`` - 1, complex products, ``x`` and ``y`` the input
symbols of the two polarizations and ``h`` the taps. Symbol ``n-k`` is counted
in valid symbols. A delay-line slot that has not been loaded with a valid pair
since the last core reset holds zero. Each component of the output is
``sat_8((S + 32) >> 6)``.

A pair is filtered with the taps that the accumulators hold just after the
edge at which the pin register captures that pair. The FIR delay line keeps
``ceil((TAPS - 1) / 2)`` previous pairs.

The reset taps put 1.0 on the centre tap, so the output of symbol ``n`` is
centred on input symbol ``n - c`` with ``c = (TAPS - 1) / 2`` rounded down. At
``TAPS`` = 2 the centre tap is the newest symbol (``c`` = 0), so the outputs of
a pair are those of its own symbols, and ``soft_frame`` marks the pair that
``sample_frame`` marked. At ``TAPS`` = 3 or 4 (``c`` = 1) the outputs of a pair
would be centred one symbol earlier, and the frame marker would mark the
outputs one symbol early. Keeping it aligned needs one pair of look-ahead in
the FIR delay line and a rule for what a gap supplies in its place. That is
not built, so the design is built and verified at ``TAPS`` = 2 only.

Every tap fans out to both symbol lanes. Its Booth recoding is done once beside
the accumulator, and the recoded tap is registered before it fans out.

Phase estimator
---------------

The estimator follows Noé et al., "Realtime Digital Polarization and Carrier
Recovery in a Polarization-Multiplexed Optical QPSK Transmission", section II,
equations (2) and (3), with p = 0 and N = 4. Both polarizations share the
lasers, so their fourth-power terms are summed into one window.

Angle of a vector
~~~~~~~~~~~~~~~~~

The angle of a vector ``(I, Q)`` of any width is found in three steps.

1. Quadrant. ``(I, Q)`` is turned by a multiple of 90 degrees into the first
   quadrant, giving the quadrant ``q`` and the components ``a`` and ``b``, both
   non-negative.

   ====================  ===  ==========
   Condition             q    (a, b)
   ====================  ===  ==========
   I > 0 and Q >= 0      0    (I, Q)
   I <= 0 and Q > 0      1    (Q, -I)
   I < 0 and Q <= 0      2    (-I, -Q)
   I >= 0 and Q < 0      3    (-Q, I)
   I = 0 and Q = 0       0    (0, 0)
   ====================  ===  ==========

2. Normalization. With ``m = max(a, b)`` and ``L`` the bit length of ``m``
   (0 for zero), both ``a`` and ``b`` are shifted right by ``max(0, L - 5)``,
   giving ``a'`` and ``b'`` in the range 0 to 31.

3. Table. ``t = TQ[a'][b']`` with ``TQ[a][b] = round(atan2(b, a) * 512 / pi)``
   and ``TQ[0][0] = 0``. ``t`` lies in the range 0 to 256.

The full angle is ``(256 * q + t) mod 1024``, in 1024 steps a turn.

Fourth power and unit vector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each FIR output symbol the angle of its fourth power, in 256 steps a turn,
is ``f = t mod 256``, with ``t`` from the angle of the symbol. Its unit vector is
``(UC[f], US[f])`` with ``UC[f] = round(31 * cos(2 * pi * f / 256))`` and
``US[f] = round(31 * sin(2 * pi * f / 256))``.

X+Y sum and window
~~~~~~~~~~~~~~~~~~

For each slot ``s`` the sum ``v[s]`` is the unit vector of X plus that of Y,
seven bits for each component. The window sum of slot ``s`` is

``W[s] = sum over i from -4 to 4 of g[|i|] * v[s+i]``

where a slot that is not valid adds zero. ``g[0]`` to ``g[4]`` are the window
weights, four bits unsigned each, from configuration. They are meant to satisfy
``g[0] >= g[1] >= ... >= g[4] > 0``, and the hardware accepts any value. The
window of the slots of one pair reaches two pairs ahead, so the window waits
two cycles for them. When the weights change, each term ``g[|i|] * v[s+i]``
takes the weights that the core holds when the pair of slot ``s+i`` reaches
its products at edge e+9.

Argument and unwrap
~~~~~~~~~~~~~~~~~~~

The fourth power of every QPSK point on the diagonals is -1, so the estimate
is a quarter of the argument of the negated window sum. With ``A`` the angle of
``(-W_I, -W_Q)`` in 1024 steps a turn, the estimate is
``e = ((A + 2) >> 2) mod 256``, in 1024 steps a turn and in the range 0 to 255
(0 to 90 degrees).

The unwrap keeps the phase ``p`` (10 bits, 1024 steps a turn) continuous. It
takes the slots in order, the earlier slot of a cycle first. For a valid slot,
``d = (e - p) mod 256``, less 256 when ``d >= 128``, and ``p`` becomes
``(p + d) mod 1024``. An invalid slot leaves ``p`` unchanged. A core reset
clears ``p`` to 0. The phase of a slot is the value of ``p`` after that slot.

Derotator and decision
----------------------

Each FIR output symbol ``y`` is turned by minus the phase of its slot:

``r_I = sat_8((y_I * C[p] + y_Q * S[p] + 64) >> 7)``

``r_Q = sat_8((y_Q * C[p] - y_I * S[p] + 64) >> 7)``

with ``C[p] = round(127 * cos(2 * pi * p / 1024))`` and
``S[p] = round(127 * sin(2 * pi * p / 1024))``. The derotated constellation
sits on the diagonals, where the sign of ``r_I`` and of ``r_Q`` is the hard
decision. The soft decision is ``sat_6`` of each component of ``r``.

Tap update
----------

Errors
~~~~~~

The decision-directed (DD) error is found in the derotated frame and turned
back by the phase of its slot:

``d_I = +D`` when ``r_I >= 0``, else ``-D``, and alike for ``d_Q``, with ``D``
the DD amplitude from configuration

``u = d - r``

``e_I = (u_I * C[p] - u_Q * S[p] + 64) >> 7``

``e_Q = (u_Q * C[p] + u_I * S[p] + 64) >> 7``

The quantized DD error is ``clamp(e, -8, 7)`` for each component.

The constant-modulus (CMA) error is found from the FIR output ``y`` with the
radius ``R`` from configuration:

``P = y_I * y_I + y_Q * y_Q``

quantized CMA error ``= clamp((y * (R - P)) >> 10, -8, 7)`` for each component

The CMA error is delayed to the latency of the DD error, so the input history
is read at one offset in both modes.

Mode
~~~~

The core counts valid pairs at the point where the error is selected, in a
16-bit counter that saturates and that a core reset clears. A pair takes the DD
error when ``force_dd`` is set or when the count before that pair is at least
``switch_count``, and the CMA error otherwise. Both slots of a pair take the
same mode. The current mode is shown in the status register.

Start of the Y filters
~~~~~~~~~~~~~~~~~~~~~~

The constant-modulus cost does not keep the two outputs on different
polarizations. At a rotation of 45 degrees the reset taps give each output an
equal mix of both, which is a saddle point of the cost, and each output can
settle on either polarization. Both can settle on the same one, and the DD
error then holds them there. The Y filters (yx and yy) therefore wait until X
has acquired, and then start from the orthogonal counterpart of the X filters.

With ``h = switch_count >> 1``, no gradient is applied to yx and yy for a pair
whose count before it is below ``h``. The first valid pair whose count before
it is at least ``h`` loads yx and yy in its accumulate cycle instead of
applying its Y gradient:

``acc_yx[k] = -conj(acc_xy[2c - k])``

``acc_yy[k] = conj(acc_xx[2c - k])``

with ``c`` the centre tap, each component negated with saturation to 16 bits,
the X accumulators as they are held before that cycle, and 0 where ``2c - k``
lies outside 0 to ``TAPS`` - 1. From the next valid pair on, yx and yy adapt
like xx and xy for each pair whose count before it is at least ``h``. The count alone decides the start, whatever the mode, and
``freeze`` does not stop the load. A restore in the load cycle wins, and the
load is lost. The load happens once after each core reset.

X must have left the saddle point before the load, so the start separates the
polarizations only when ``h`` is long enough for the acquisition at the
configured ``mu``. The pairs that X needs scale with ``2^-mu``. From the reset
configuration, with ``switch_count`` at its reset value of 8,192, the start is
specified to separate them at every rotation for ``mu`` from 1 to 4, and at
``mu`` 2 for ``switch_count`` from 6,144 to 16,384. These are the settings at
which every start of run ``y_start_sweep`` separated (model, each component at
amplitude 12 with Gaussian noise of 0.6 LSB, a carrier turning 0.0005 rad a
symbol, phase differences of 0 and 0.9 rad, rotations of 0 to 90 degrees in
steps of 15). At 45 degrees and ``mu`` 2 a start failed at every smaller count
that was run, once in 200 at 4,096 and three times in 8 at 256. At 8,192 and
45 degrees ``mu`` 0 failed 9 of 48 starts and ``mu`` 5 failed 38 of 48.

Gradient and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~

For the filter from input polarization ``g`` to output polarization ``f`` and
tap ``k`` the gradient of a valid pair is

``G = sum over the two slots n of q_f[n] * conj(g[n-k])``

with ``q_f`` the quantized error of output ``f``. The inputs ``g[n-k]`` are the
ones that the FIR used for that pair. Each accumulator component becomes

``sat_16(acc + (((G << mu) + 8) >> 4))``

with ``mu`` the step shift from configuration. The rounding term and the
shift of a pair take the same ``mu``, the one that the core holds when the
pair reaches its gradient products at edge e+23, so a change of ``mu`` takes
effect between two pairs. The tap is bits [15:8] of the accumulator. The step is divided by 16 because the loop closes 25 cycles after
the pin register. A centre tap corrects about ``2^mu / 256`` of its error for
each pair, against a stability limit of about 0.064 for a delay of 24 pairs,
so every ``mu`` up to 3 converges.

No gradient is applied for an invalid pair, while ``freeze`` is set, or in a
cycle in which a restore loads the accumulators, and none to yx and yy before
their start. The gradient of that cycle is
then lost. A core reset returns each accumulator to its reset value: 16384
(tap 1.0) for the real part of the centre tap of xx and yy, and 0 for every
other component. The centre tap is ``(TAPS - 1) / 2``, rounded down.

Input history
~~~~~~~~~~~~~

``u_hist_x`` and ``u_hist_y`` keep the input symbols of each polarization until
their error returns. In every cycle the fan-out stage writes one word, and the
gradient stage reads the word written a fixed number of cycles before. A word
holds the two symbols of a pair, its valid bit and its frame marker in bits
[25:0]; bits [45:26] are written as zero. One or two registers hold the
previous valid words for the older taps. They are loaded only from valid words,
so they match the FIR delay line. The valid bit read back is qualified by the
pipeline's own valid bit of that slot, so a word written before a core reset or
never written is not used.

Decision-directed loop
----------------------

The loop is at most 28 cycles, counted from the edge at which the pin register
captures a pair to the edge at which the accumulator that its error updates is
written. The design uses 25 cycles (26 register stages).

======  ========================================================  ==========
Stages  Step                                                      Edge
======  ========================================================  ==========
2       pin register, fan-out register                            e, e+1
4       FIR products (two stages), sum, rounding and saturation   e+2 to e+5
3       angle, fourth power, unit vector                          e+6 to e+8
4       X+Y sum and window (two cycles of look-ahead)             e+9 to e+12
3       argument and division by four                             e+13 to e+15
1       unwrap                                                    e+16
2       derotation                                                e+17, e+18
2       decision and error in the derotated frame                 e+19, e+20
2       error turned back and quantized                           e+21, e+22
2       gradient products and sum over the two slots              e+23, e+24
1       accumulate                                                e+25
======  ========================================================  ==========

A pair captured at edge ``e`` updates the accumulators at edge ``e + 25``. A
pair captured at edge ``e + 25`` or later is filtered with that update.

The soft decisions of a pair captured at edge ``e`` are loaded into the output
registers at edge ``e + 19``.

Memories
--------

==============================  ========================  ============  ===============================
Instance                        Macro                     Words x bits  Use
==============================  ========================  ============  ===============================
``u_hist_x``, ``u_hist_y``      ``fakeregfile_32x46``     32 x 46       input history of X and Y
``u_tap_store``                 ``fakeram7_64x256``       64 x 256      64 tap sets
``u_cap_pre_x``, ``_y``         ``fakeram7_256x32``       256 x 32      FIR output of X and Y
``u_cap_post_x``, ``_y``        ``fakeram7_256x32``       256 x 32      derotated symbols of X and Y
``u_trace``                     ``fakeram_256x64``        256 x 64      phase and quantized errors
==============================  ========================  ============  ===============================

Every macro is reached through its ``sram_*`` wrapper. The macros have a
typical view only, so every figure that depends on their timing is an
estimate. The PDK's behavioral models are not used, because
``fakeram7_64x256`` has none, ``fakeregfile_32x46`` has other ports, and the
others OR each write into the old word. The project's models in ``macros/``
have the macros' pin names, write the whole word, and give read data after the
clock edge.

Memory clocks
~~~~~~~~~~~~~

Every macro clock pin is driven by a ``clock_gate`` inside the macro's
wrapper, so a macro is clocked only in the cycles in which it is read or
written. A macro draws its clock energy on every edge that reaches its clock
pin, whether or not it is enabled (1.345 pJ an edge in its Liberty view), so
an idle macro whose clock runs costs as much as a busy one. The tap store, the
capture memories and the trace memory are idle in normal traffic. The history
memories have a gate for each of their two clock pins, and the other macros
have one gate each. The history memories are written and read for every valid
pair, so their gates save power only while ``sample_valid`` is low, in gaps and
in a tile whose subcarrier is not used.

=====================  ===========================  ==========================================
Gate                   Enable                       Set in the cycle before the access by
=====================  ===========================  ==========================================
``sram_hist`` write    ``wr_enable``                the valid bit of the fan-out stage,
                                                    loaded at edge e+1 for the write at e+2
``sram_hist`` read     ``rd_enable``                the derotator's valid bit loaded at edge
                                                    e+20, for the read at e+21
``sram_tap_store``     ``ce``                       a granted restore, store or management read
``sram_capture``       ``ce``                       a capture write or an issued management read
``sram_trace``         ``ce``                       a trace write or an issued management read
=====================  ===========================  ==========================================

A gate's enable is the same signal that drives the macro's enable pins
(``ce_in``, or ``wen_in`` and ``ren_in``). It is set from register outputs in
the cycle before the edge that makes the access, so it is stable while the
clock is low and the gate's latch is open, and a gate passes whole clock pulses
only. In ``shift`` mode every memory gate is open through its test enable, as
the other gates are; the macros' enable pins then follow the scan flops, so the
contents of the memories are lost in scan. Unlike the register gates, a memory
gate is not opened by a reset. A macro has no reset state, and the core reset
clears every register that requests an access, so no macro is clocked from
the second cycle of a core reset until the first request after it.

Read data is defined only in the cycle after the read edge, and every reader
takes it in that cycle. While a gate is closed the macro holds its output, but
no reader relies on that. The history memories skip the write of a slot that
carries no valid pair and the read of a slot whose pipeline valid bit is
clear. A skipped slot is never used: the word of a valid pair is read 19
cycles after its write, the next write to that address comes 32 cycles after
it, and the gradient stage qualifies every word read by the same valid bit.

In the testbench a checker is bound into every wrapper and reads the macro's
own pins. At each rising edge of ``core_clk`` outside scan it requires the
macro's clock pin to rise exactly when the macro's enable pins request a read
or a write, every history write to carry a valid pair, and, in the workload
run, the tap store, the capture memories and the trace memory to stay
unclocked.

Tap sets
~~~~~~~~

A tap set holds the upper ``W`` bits of every accumulator: 16 at ``TAPS`` = 2,
10 at ``TAPS`` = 3 and 8 at ``TAPS`` = 4. Accumulator ``a = 2 * (TAPS * f + k) +
c`` (``f`` from 0 to 3 for xx, xy, yx and yy, tap ``k``, ``c`` 0 for the real
and 1 for the imaginary part) takes bits ``[W * a + W - 1 : W * a]``. At
``TAPS`` = 3 bits [255:240] are zero. A store writes the values that the
accumulators hold before the store cycle, as one word in one cycle. A restore
loads every accumulator with its stored bits followed by zeros, in one cycle.

Captures and trace
~~~~~~~~~~~~~~~~~~

A capture records 256 consecutive valid pairs, from the trigger pair on. The
four capture memories and the trace memory record the same pairs, at word 0
to 255.

=============================  ====================================================
Memory                         Word
=============================  ====================================================
``u_cap_pre_x``, ``_y``        FIR output: [7:0] earlier I, [15:8] earlier Q,
                               [23:16] later I, [31:24] later Q
``u_cap_post_x``, ``_y``       derotated symbols, in the same layout
``u_trace``                    [9:0] phase of the earlier slot, [19:10] phase of
                               the later slot, [35:20] the quantized errors that
                               the earlier slot's update uses (DD or CMA, as bit
                               52 shows), [51:36] those of the later slot,
                               [52] DD mode, [53] frame marker, [63:54] zero
=============================  ====================================================

The quantized errors of a slot are packed as X I in the lowest four bits, then
X Q, Y I and Y Q.

Clocks and resets
-----------------

==========  ==========  ===================  ============  ==========================
Clock       Port        Functional period    Shift period  Uncertainty (hold, setup)
==========  ==========  ===================  ============  ==========================
core_clk    core_clk    0.889 ns             10 ns         8 ps, 25 ps
mgmt_clk    mgmt_clk    3.2 ns               10 ns         8 ps, 100 ps
==========  ==========  ===================  ============  ==========================

The latencies given in management cycles hold at the functional periods.
Either clock may run slower than its functional period, in any ratio in which
32 cycles of ``core_clk`` last at least four cycles of ``mgmt_clk``.

The two clocks are asynchronous. Every crossing goes through ``sync_2ff`` or
``reset_sync``, or carries data that is held while a synchronized request
moves it. Each crossing is bounded in the SDC by a maximum delay of one core
period that ignores clock latency, with no hold check. No clock group or full
false path is used.

Each domain has an active-low reset (``core_rst_n``, ``mgmt_rst_n``). ASAP7
has no scan flop with an asynchronous reset, so ``reset_sync`` is two scan
flops that assert and release the reset synchronously. Its output drives
synchronous resets inside its domain and changes at the second rising edge
after the pin changes. A reset pulse must last at least three cycles of its
clock with the clock running. The reset ends at the second rising edge after
the pin rises, and a port accepts a transfer from the cycle that begins at that
edge. Registers in the datapath have no reset. Every delay-line and window slot
carries a valid bit that is reset, and a slot whose bit is clear contributes
zero, so no unknown value from power-up or from before a reset reaches an
output or an accumulator. What a reset of each domain alone does is given in
the interface specification.

Every register clock gate is enabled while its domain's reset is active, so
synchronous resets reach the gated registers. The accumulator gate also opens
in a restore cycle. The register gates sit on the tap accumulators (adaptation
enable), the capture and trace pipelines (capture running) and the
configuration registers (write). The memory gates open only for an access
(Memory clocks).

Modes
-----

In ``func`` mode ``test_mode`` and ``scan_en`` are held at 0. In ``shift`` mode
both are 1, both clocks run at 100 MHz, every clock gate is open through its
test enable, and ``test_mode`` holds the outputs of ``reset_sync`` inactive.
The scan chains are stitched by location for each clock domain after
placement, at most 500 flops a chain, and no chain ends on the first stage of a
synchronizer. ``scan_in`` and ``scan_out`` have 32 bits, one a chain.

Sizing
------

The routed instance count (placed cells without fill, decap or taps) is
projected from the synthesized count with the growth from scan, the clock tree
and hold repair, which alone can add about 12% (about five buffers for each
SRAM input, and some for scan). ``TAPS`` is the value whose projected count
comes nearest 52,000, and the first routed run confirms it. The counts behind
the choice are kept with the runs.

Utilization is the synthesized cell area with scan flops plus the macro area,
over the core area, and the outline is fixed at 46% utilization with the core
twice as tall (north to south) as it is wide.

============================  ==================
Macro                         Area (um2)
============================  ==================
2 x ``fakeregfile_32x46``     2 x 102.1
1 x ``fakeram7_64x256``       1556.1
4 x ``fakeram7_256x32``       4 x 351.1
1 x ``fakeram_256x64``        702.2
total                         3867.1
============================  ==================

With about 7,000 um2 of standard cells with scan, the core is
``(7000 + 3867) / 0.46 = 23,624`` um2, so about 109 um east to west by 218 um
north to south. The measured figures replace these estimates at RTL freeze.

The first synthesis at ``TAPS`` = 2 gave 107,532 cells and 13,708 um2 of
standard cells with scan twins. The core at 46% must hold 38,207 um2, and the
die, which is the block's outline, is exactly twice as tall as it is wide on
the site and row grid (0.054 um and 0.27 um, with the core 1.08 um inside the
die on every side, so the die width is a multiple of 0.27 um). The smallest
such die is 139.86 um by 279.72 um, with a core of 137.70 um by 277.56 um
(38,220 um2). ``TAPS`` = 2 is the value whose projected routed count comes
nearest 52,000, although every value lies well above it. The counts behind
the choice are kept with the runs (Trial synthesis and the choice of TAPS).

The 52,000 instances of the plan were an estimate made before any synthesis.
The planned size is corrected to 101,000 instances from the trial synthesis
and the first routed runs at ``TAPS`` = 2, counted by kind below (run
``route_final``, without taps and fill). The routed count must stay within 10%
of it.

==========================================  =========  ==========================================
Kind                                        Instances  Source
==========================================  =========  ==========================================
arithmetic and table logic                  71,038     synthesis: full-width carry-save rows and
                                                       the angle and unit-vector tables
inverters and buffers of synthesis          7,924      synthesis
constant ties                               1,640      synthesis, one a constant input
registers with scan (and 7 clock gates)     7,798      synthesis; scan swaps flops in place
clock tree buffers                          1,500      tree at about 20 sinks a leaf
hold buffers                                6,889      hold repair at both corners
repair, port and scan buffers               4,234      placement and routing repair
SRAM macros                                 8          plan
total                                       101,031
==========================================  =========  ==========================================

By unit, the tap update holds 29,369 instances, the phase estimator 20,291,
the derotator 15,854, the two FIR halves 21,760 together, and the rest
(management, capture, sample input, bus pipeline and top-level buffers)
13,757.

Outline of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 recovers area. Its goal is a die of at most 35,000 um2 for both
revisions, against the 39,121.7 um2 of release 1.1. The rule for the outline
stays as above: it is fixed at RTL freeze from 46% utilization, and the die is
exactly twice as tall as wide on the site and row grid, with the core 1.08 um
inside it on every side. A die of width ``w`` has an area of ``2 w^2``, so
``w`` may be at most ``sqrt(17,500) = 132.29`` um, and the largest multiple of
0.27 um below that is 132.03 um. The die planned for the goal is therefore
132.03 um by 264.06 um (34,863.8 um2), with a core of 129.87 um by 261.90 um (34,013.0 um2). At 46%
the core holds 15,646 um2, of which the macros take 3,867 um2, so the
standard cells with scan may take at most 11,779 um2 at synthesis. The rule
gives this die for 11,715 to 11,779 um2 and a smaller die below that.

The release 1.1 netlist measures 13,656 um2 of standard cells with scan twins
(run ``plan_2_0``), so release 2.0 must save about 1,880 um2 (14%) of
standard-cell area. The synthesis of the release 2.0 RTL at freeze fixes the
die by the same rule, and the floorplan and power-grid scripts derive every
position from that outline.

RTL that synthesizes to more than 11,779 um2 is not frozen, and the savings
aim at least 1% (about 120 um2) below that. The trial synthesis of the
release 2.0 RTL (run ``trial_2_0``, the flow's synthesis with the settings of
the freeze) gives the savings by unit below, against release 1.1 (run
``area_1_1``), with every register at the size of its scan twin.

=====================  ===================  ===================  ==========
Unit                   Release 1.1 (um2)    Release 2.0 (um2)    Saved
=====================  ===================  ===================  ==========
``u_tap_update``       4,243.6              3,089.0              27%
``u_phase_estimator``  2,668.4              1,896.0              29%
``u_derotator``        2,495.5              1,672.5              33%
``u_fir_x``            1,717.4              768.6                55%
``u_fir_y``            1,715.4              764.8                55%
``u_mgmt_handler``     372.5                372.0                0%
``u_bus_pipeline``     209.0                186.6                11%
other units and glue   234.5                228.4                3%
total                  13,656.3             8,977.9              34%
=====================  ===================  ===================  ==========

Four changes give the saving:

* The carry-save trees reduce columns of occupied bits (Dadda) in place of
  whole rows, every sign extension and constant one is folded into one
  constant word, and each sum is trimmed to the width its operands can reach
  (the FIR sum to 17 bits, the CMA error's R - P to 17 and its product to 24,
  the phase window's partial sums to 14).
* The adders of the trees are written in alternating polarity, so that the
  kit's inverting full- and half-adder cells chain without inverters. Synthesis
  maps them to those cells in the FIR, the CMA error, the derotator's error
  and the phase window, and keeps the faster XNOR2 and MAJ cells in the
  derotator's rotation, the phase estimator's products and the tap filters.
* The phase estimator adds the X and Y unit vectors once before it weights
  them, so each of its 20 products has one Booth term in place of two.
* Synthesis leaves out the buffers on module ports that only alias a net
  (1,098 um2 in release 1.1), which global placement removed anyway, and the
  second bus stage holds the complement, so the bus flops need no inverters.

The trial synthesis has 60,292 cells, of which 8,851 are buffers and
inverters that placement removes or replaces. Release 1.1 routed 1.25 times
its synthesized cells without those, so the planned size of release 2.0 is
corrected to 64,000 routed instances (placed cells without fill, decap or
taps), and the routed count must stay within 10% of it. The plan's estimate
of 52,000 stays the figure that the count is reported against.

The frozen die is therefore 119.88 um by 239.76 um (28,742.4 um2), with a
core of 117.72 um by 237.60 um (27,970.3 um2). The die is 26.5% smaller than
release 1.1's and 12.15 um narrower than the planned 132.03 um. Every position
of the floorplan and the power grid follows from it by the same scripts, and
the sections Floorplan and Power grid give them at this die.

The repairs of release 2.0 (the Y start, the refusals during a core reset
and the staged ``mu``) add three registers. Their synthesis (run
``repair_2_0``) gives 8,985.5 um2 of standard cells with scan twins, and the
rule gives the same die.

Floorplan
---------

The samples enter at the middle of the west edge and the soft decisions leave
at the middle of the east edge, so the datapath runs across the short side.
The butterfly splits by output. The X-output filters (xx, xy) and their tap
update fill the north half, and the Y-output filters (yx, yy) and theirs fill
the south half. The input stage sits at the west end of the middle band and
feeds both halves. The phase estimator, derotator and output registers sit in
the middle band towards the east edge, where the two halves meet.

=================================  ==================================================  ====================
Macro                              Place                                               Orientation
=================================  ==================================================  ====================
``u_hist_x``, ``u_hist_y``         west edge, just north and just south of the         mirrored, pins east
                                   sample pins
``u_tap_store``                    west edge, north end, below the bus register band   mirrored, pins east
``u_cap_pre_x``, ``u_cap_post_x``  east edge, north of the output pins, side by side   R0, pins west
``u_cap_pre_y``, ``u_cap_post_y``  east edge, south of the output pins, side by side   R0, pins west
``u_trace``                        east edge, south of the Y capture pair, above the   R0, pins west
                                   bus register band
=================================  ==================================================  ====================

The macros of a capture pair stand 5 um apart, and the outer macro's pins
leave through that channel on M5. Macros keep a channel of at least 5 um to
each other and to the core edge where pins pass, and soft blockages keep logic
out of the channels.

The through-bus pins are on M5 at a pitch of 0.144 um, a band of 37 um on each
edge, which ends 12 um from the east edge in the base. The first register stage
is placed in a band of rows along the north edge under its pins, and the second
in a band along the south edge. The stage-to-stage wires cross the multiplier
field on M7 with no via down in between. The ECO moves both pin bands 40 um
west. The base reserves those 40 um by a placement blockage in the register
bands and by a lower global-routing capacity of M7 over the new columns, so the
ECO moves the bus cells (flops, port buffers and hold buffers) and no other
cells. The bus flops have their own leaf buffers, placed midway between the
base and the ECO bands, so both revisions see the same leaf wire, and in the
base they are held within 25 ps of the mean clock arrival.

At the frozen outline of release 2.0 the scripts place the macros as below
(lower-left corners in um, from the floorplans of runs ``release_1_1`` and
``dev_2_0``). The west macros keep their x, and the east macros keep their
distance from the east edge. The trace and the Y capture pair keep their
heights above the south band. The history memories and the X capture pair move
down with the middle of the core, and the tap store with the north band. The
channels are as wide as in release 1.1, within 0.03 um.

=================================  ============================  ============================
Macro                              Release 1.1                   Release 2.0
=================================  ============================  ============================
``u_hist_x``                       1.080, 149.856                1.080, 129.888
``u_hist_y``                       1.080, 113.088                1.080, 93.072
``u_tap_store``                    1.080, 218.592                1.080, 178.656
``u_cap_pre_x``, ``u_cap_post_x``  117.060 and 130.420, 176.592  97.080 and 110.440, 136.608
``u_cap_pre_y``, ``u_cap_post_y``  117.060 and 130.420, 61.008   97.080 and 110.440, 61.008
``u_trace``                        122.060, 14.064               102.080, 14.064
=================================  ============================  ============================

The 19.98 um of width that the die loses all come out of the logic between
the west and east macros. The space from the tap store to the inner capture
macros narrows from 82.73 um to 62.75 um, and that from the history memories
to the capture pairs from 109.90 um to 89.92 um. The sample pins lie in a gap
of 20.02 um between the history memories, and the soft-decision pins in one of
33.60 um between the capture pairs.

The through-bus pins span x 71.148 to 107.868 um in the base, and the ECO
columns x 31.148 to 71.148 um. The columns therefore begin 3.18 um west of the
east edge of the tap store (x 34.330 um), where in release 1.1 they began
16.83 um east of it. They are placement blockages in the rows of the two
register bands only. The north band (y 230.58 to 238.68 um) lies above the tap
store, whose top is at y 225.456 um, and above its 5.12 um channel, so the bus
cells, which the ECO moves to x 31.334 to 69.854 um, stay clear of the macro.

The bus repeaters outside the bands are not held by the columns. A repeater
that stands west of x 75.38 um in the base (under roughly the 30 westmost bus
bits) and between y 177.39 and 226.53 um would land on the tap store or its
1 um halo, which has no rows, after the 40.014 um move. It is legalized to the
nearest free site instead, east of the halo (x 35.37 um) or in the channel
above, so it moves up to about 4 um less than the other bus cells and its wire
keeps a jog of that length. The ECO's disturbance count is not changed by
this.

Power grid
----------

M1 and M2 carry the rails. Straps run on M5 and M6 (pitch 5.4 um), on M7
(10.8 um) and on M8 (10.8 um, east to west), whose straps are the tile's power
pins for the die's grid above. M5 straps are twice as dense over the FIR. The
M8 pitch equals the M7 pitch because at twice that pitch the current of the
west-edge memories ran too far along M7. Every macro is joined by M5 straps
over its M4 supply pins. The project has one level, so the whole 2.5% static drop per rail is the tile's
own limit. The drop is computed with 3 mW for each 64x256 and 256x64 macro,
2 mW for each 256x32 and 1 mW for each 32x46.

At the frozen outline of release 2.0 (run ``dev_2_0``) the denser M5 straps
span x 36.48 to 90.67 um, 11 of each net against 15 in release 1.1. M7 carries
11 straps of each net, and M8 22 (26 of ``VSS`` and 25 of
``VDD`` in release 1.1).

Clock tree
----------

There is one tree for each clock, built from its west-edge pin. The memory
clock gates are taken off the tree before it is built, so that the tree
builder neither gives the macros a tree of their own nor balances the gates as
registers. After it each gate is placed beside its macro's clock pin with a
leaf buffer of its own between the gate and the pin. The macro's clock pin
takes 25 fF, into which the wrapper's ``ICGx1_ASAP7_75t_R`` would give about
230 ps of slew at TT against the limit of 60 ps, and the gate then drives only
the buffer. The gate hangs on the parent net of the nearest register leaf or
one level higher, whichever brings the macro's clock nearest the mean arrival
of the registers that drive the macro's inputs at the slow corner, so the
macros are clocked with the flops that feed them. The skew on ``core_clk`` is
held within 80 ps, and the port registers within 5% of the period of the mean
arrival. Tree wires are estimated on M5. The leaf buffers
of the bus flops stand 20 um west of their flops and hang one level above the
register leaves, which makes up for the longer wire and keeps the bus flops
within 25 ps of the mean arrival. All leaf buffers of one band hang on the
same tree net, the one above the old leaves of most of the band's flops, so
that no group of 16 takes an earlier branch than the rest of its band.

Timing and cells
----------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets. LVT is the first threshold (flops and clock buffers), then
RVT and SLVT, with SLVT at most 35% of the cells. Synthesis keeps the
hierarchy and has ``DFFHQx4`` in the don't-use list, so every flop has a scan
twin.

ECO revision
------------

The ECO revision (configuration ``ashburton_mimo_eco``) is made from the routed
base database by a script, on a copy, so the base and its GDS stay as the base
flow built them. RTL and the clock tree are frozen. The revision changes the
top-level budgets, the position of the through-bus pins and the place of the
bus cells, and nothing else.

==========================  ==================  ==================
Interface                   Base budget         ECO budget
==========================  ==================  ==================
samples (input)             320 ps              420 ps
soft decisions (output)     440 ps              485 ps
through-bus, each side      400 ps              400 ps
management, each way        1.3 ns              1.3 ns
==========================  ==================  ==================

Clocks, uncertainties, derates and the shift-mode budgets are the base's. The
revision's constraints read the base's and set the two changed budgets again.

The ``fec_bus_in`` pins on the north edge and the ``fec_bus_out`` pins on the
south edge move west by 833 M5 tracks (39.984 um), the track nearest 40 um,
since 40 um is not a whole number of 0.048 um tracks. Layer, pitch (0.144 um)
and order stay as they are.

The bus cells move west by 741 sites (40.014 um), the site nearest 40 um, and
are legalized in the reserved ECO columns, whose placement blockages the
revision removes. The bus cells are the 512 flops of both stages
(``u_bus_pipeline``), and the buffers and inverters in the two bands that
reach a bus flop through buffers and inverters in the same band: the input
and output port buffers, the buffers that drive the stage-to-stage wires, and
the hold buffers on the bus and scan inputs of the flops. Since release 2.0 the
second stage holds the complement, so the flops drive the next stage and the
pins from their inverted outputs with no inverter, and each bus input has two
delay cells (``HB4xp67``) in place of its port buffer and the four or five
hold buffers that repair added in release 1.1: one is the port buffer and the
other stands before the flop, both in the north band. The base's last stage (the repair on the routed database) finds them by
that connection and names them after their band (``bus_stage1_*`` and
``bus_stage2_*``), so the script and the sign-off find them by name, and a
buffer of other logic that happens to stand in a band is not taken. In run
``route_final`` the rule gives 2,648 cells (1,024 of ``u_bus_pipeline``, 889
hold buffers, 249 input and 254 output port buffers, 230 wire buffers and two
slew buffers), and in ``route_release`` 2,656 (1,024 and 1,632 buffers).

The bus also has repeaters outside its bands: the two wire buffers on each
stage-to-stage wire, about 110 um and 210 um up the die, and hold buffers
beside the bands. Left in place, each of their nets gains two 40 um jogs
across the middle of the die. In run ``eco_release`` global routing then gave
M4 a demand of 88,875 units against the base's 51,386, and detailed routing
still had 2,124 violations after its fifth iteration. The base's last stage
therefore also names ``bus_repeater_*`` every buffer or inverter whose input
comes from a bus cell, a bus input port or another repeater, and each of
whose loads is a bus cell, a bus output port or another repeater; a buffer
that also drives other logic, such as a scan-enable buffer, is none. On the
database of ``route_release`` the rule gives 831 (547 wire buffers and 284
hold and placement buffers). They move west by the same 741 sites, to the
nearest free sites, since every other cell is locked, so that the
stage-to-stage wires move with the pins and keep their shape.

The bus flops hang on their own leaf buffers, 16 flops a buffer. Each leaf
buffer stands in the row next to its band, outside the band and its
blockages, 20 um west of the mean position of its flops. After the move it is
20 um east of that mean, so the leaf wire keeps its length, and the leaf
buffers stay where they are.

Every other cell keeps its place, the SRAMs included. Repair for the revised
budgets may only add buffers and swap cells for cells of the same footprint,
which keep their place (no pin swap, gate cloning or buffer removal). It runs
for setup at the slow corner and for hold at both corners with no margin, on
the parasitics extracted from the routed base, and its buffers are capped at
1% of the instances. Every cell but the bus cells and the new buffers is
locked while the new positions are legalized. The base leaves at least 145 ps
of setup slack on every port path under the revised budgets (``route_release``
timed with the revision's constraints and its own extraction: samples
152.3 ps, soft decisions 145.5 ps, bus inputs 145.2 ps and bus outputs
280.6 ps at SS), so little or no repair is expected.

Fill is removed before the move and placed again after routing. The
disturbance counts cells added, resized and moved among the base's standard
cells and macros, without taps and fill.

At most 4% of the base's instances may be added, resized or moved. The bus
cells and repeaters took about 3,500 of the 3,997 that this allowed for the
gated base's 99,944 instances (run ``gates_1_1``), which left about 500 for
repair. The budget shrinks with the base while the bus does not, so release
2.0 takes 4% of its own base's count, and the ECO script stops before its
routing when the cells it adds, resizes and moves already pass that. Its
moved set loses the 512 inverters and about 1,085 of the 1,597 cells on the
bus inputs of release 1.1 (the wire and hold buffers between the port buffer
and the flop), for about 1,900 cells in all with the repeaters and the scan
hold buffers.

Nets with a moved, added or resized cell, and the nets of the moved pins, are
the changed nets. All signal wires are then removed, the whole design is routed
globally again, and detailed routing starts from those guides. The detailed
router does not keep the wires of unchanged nets around a change (the repair
stage of the base met the same, run ``route_release``). Global routing of the
changed nets alone, in a session that has not routed the others, works as if
the die were empty: in a test on the routed base it counted 0.02% of the
tracks in use, and its guides ignored the congestion of every other net. In
run ``eco_release`` detailed routing then had 54,968 violations after its
first iteration, against 20,055 for the base, and 2,124 after its fifth. This
costs a whole global route (about 20 seconds) and detailed route (47 minutes
on 10 threads for the base). The base halves the global-routing capacity of
M7 over the columns for the whole height of the core, where the stage-to-stage
wires run. The revision routes with the platform's adjustments alone, so the
256 wires find free M7 tracks beside the straps.

The repair before routing reads the base's parasitics and cannot see what
the new routing changes. A second stage therefore repairs the routed
revision: it extracts it in a session of its own, repairs slew and
capacitance with 10% margin and hold at both corners with 15 ps, by the same
means and with its buffers capped at 1% of the instances, legalizes the new
cells alone, and, once anything changed, routes the whole design again in
the same way. In run ``release_1_0`` that last routing moved a write-data
path of the trace memory by 37 ps, from +25.1 ps to -11.9 ps of hold at FF,
where no other memory input lost more than 13 ps. The trace memory's clock
then arrived 58 ps after its data registers', so its write-data paths carried
the longest hold delay and moved the most when the design was routed again.
The stage therefore keeps 40 ps of hold margin at that memory's inputs, as a
hold uncertainty on its clock pin in the stage's own session, taken off
before the constraints are written. On the script's routing of run
``release_1_0`` this took 292 cells where 15 ps everywhere took 244, and left
the trace memory's worst input at +41.0 ps before the last routing; in run
``release_1_0b`` the routed revision then met hold at FF by 12.2 ps, on a
one-stage register path. The memory clock gates of release 1.1 bring each
macro's clock near its data registers' mean arrival (Clock tree), and the
stage keeps the 40 ps all the same.

The repaired revision is then extracted again in a session of its own and
timed at both corners (``eco/eco_check.tcl``). Any setup or hold miss, or any
slew or capacitance violation, stops the build there, so that a miss of the
last routing is found in the flow and not first at sign-off.

The revision is signed off against the base's limits with its own budgets
ahead of them, a goal on the cells added, resized and moved, and a frozen
comparison with the routed base that keeps the logic, the clock tree, the
outline, the pin order and the placement of every cell but the bus cells. The
skew of ``core_clk`` must stay within 80 ps and the bus flops within 25 ps of
the mean arrival, as measured on the revision's database. Its netlist is
proved equivalent to the frozen RTL. Both revisions are handed over with the
same views, and a listing of their clock cells shows them unchanged.

Test plan
---------

The self-checking testbench runs each case below from reset, bit for bit
against the reference model, and checks the listed property without the
model as well. The project's own scan shift, four-state and measurement
scripts are described with their results in the run records.

==========================  ====================================================================
Run                         Property
==========================  ====================================================================
``test=workload``           sustained DD tracking, throughput of two symbols a cycle
``test=acquire``            CMA acquisition and the switch to DD
``test=rotation``           a 45 degree rotation, each output on its own polarization
``test=gaps``               gaps of 1 to 40 cycles, frame markers next to gaps
``test=phases``             fixed carrier phases, decisions on the diagonals
``test=core_reset``         core reset in mid-traffic, input in the first cycle after it, each
                            command written during a long core reset refused, ``STATUS`` through
                            a long core reset after an arm written around its start
``test=capture``            two captures and their readback
``test=taps``               tap store, readback and restore, freeze, busy bits
``test=mgmt``               registers, packet forwarding and hop counts
``test=mgmt_reset``         management reset at each byte position, bad packet lengths
``test=reset_crossing``     shortest core resets at swept phases during a transfer, both resets
``test=tap_update``         starts from the reset configuration at 15 to 90 degrees, one after a
                            core reset of four cycles, each output on its own polarization, and
                            changes of ``mu`` under traffic, one ``mu`` for each pair
==========================  ====================================================================

In every case whose decisions equal the transmitted symbols, the k-th output
pair with ``soft_frame`` must carry the decisions of the k-th input pair with
``sample_frame``. A build at ``TAPS`` = 3 or 4 must first add the look-ahead
pair of the FIR (see Butterfly FIR) and then pass the same frame check with
vectors written for that ``TAPS``.
