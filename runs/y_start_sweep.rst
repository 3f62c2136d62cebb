Run y_start_sweep: the Y start from the reset configuration
===========================================================

Run ``y_start_sweep`` measured, with the model, over which settings the Y
filters' start separates the two polarizations when every register is at its
reset value except the one swept (specification, Start of the Y filters). It
fixed the reset value of ``SWITCH_COUNT`` at 8,192 and the range that the
specification states.

Cause
-----

The Y filters load the orthogonal counterpart of the X filters when the pair
count reaches ``h = switch_count >> 1``. With ``switch_count`` at its old reset
value of 256 the load came after 128 pairs, while X at ``mu`` 2 was still near
the saddle point of the CMA cost at a 45 degree rotation, so the counterpart
was a mix of both polarizations and the DD error then held both outputs on
one. In the failing starts X left the saddle point only after about 4,000
pairs. The pairs that X needs scale with ``2^-mu``.

Method
------

``model/y_start_sweep.py`` runs one acquisition of the model per setting,
rotation, phase difference and seed: each component at amplitude 12 of the
6-bit range, Gaussian noise of 0.6 LSB, a carrier turning 0.0005 rad a
symbol, phase differences of 0 and 0.9 rad, and 20,000 or 24,000 pairs. A
start separates when each output carries its own input polarization, up to a
swap and a quarter turn, with under 1% wrong decisions in every window of
1,000 pairs from pair 12,000. The script reads the model in place and counts
its results with ``--table``.

The counts at 8,192 come from the committed script, with 3 processes::

    python3 model/y_start_sweep.py switch_count 8192 --seeds 1 2 3 4 5 6 7 8 --pairs 24000 --processes 3 --out build/sweep/rotations_8192.jsonl
    python3 model/y_start_sweep.py mu 1 2 3 4 --switch-count 8192 --rotations 45 --seeds $(seq 9 32) --pairs 24000 --processes 3 --out build/sweep/mu_45_8192.jsonl
    python3 model/y_start_sweep.py mu 0 5 --switch-count 8192 --rotations 45 --seeds $(seq 9 32) --pairs 24000 --processes 3 --out build/sweep/mu_0_5_45_8192.jsonl
    python3 model/y_start_sweep.py mu 1 3 4 --switch-count 8192 --seeds 1 2 3 4 5 6 7 8 --pairs 24000 --processes 3 --out build/sweep/mu_rotations_8192.jsonl

They took 96, 180, 81 and 277 s. The counts over ``switch_count`` at ``mu`` 2
come from the same code before it was committed (seeds 1 to 4 at every
rotation, and up to 100 seeds at 45 degrees, not every seed at every count), which the committed script repeats
exactly on the start it was compared on (``mu`` 0, 45 degrees, phase
difference 0.9 rad, seed 1, worst window 0.1745 in both).

Results
-------

Starts that separated at ``mu`` 2, by ``switch_count``:

=============  =====================================  ===========
switch_count   0, 15, 30, 60, 75 and 90 degrees each  45 degrees
=============  =====================================  ===========
256            8/8                                    5/8
512            8/8                                    7/8
1,024          8/8                                    3/8
1,536          not run                                23/24
2,048          8/8                                    31/32
3,072          8/8                                    31/32
4,096          8/8                                    199/200
6,144          8/8                                    80/80
8,192          8/8                                    200/200
12,288         8/8                                    80/80
16,384         not run                                72/72
=============  =====================================  ===========

Starts that separated at ``switch_count`` 8,192, by ``mu``, with the committed
script:

====  =====================================  ===========
mu    0, 15, 30, 60, 75 and 90 degrees each  45 degrees
====  =====================================  ===========
0     not run                                39/48
1     16/16                                  64/64
2     16/16                                  64/64
3     16/16                                  64/64
4     16/16                                  64/64
5     not run                                10/48
====  =====================================  ===========

Only 45 degrees ever failed. A failed start stays at 12% to 25% wrong
decisions. At ``mu`` 1 to 4 and 8,192 the worst window of every start was
0.0. The nine failures of ``mu`` 0 are all at a phase difference of 0.9 rad,
and seven of them separate by pair 13,000 or 14,000. ``mu`` 5 diverges, as
the stability limit in the specification (Gradient and accumulators) leads
one to expect.

Decision
--------

``SWITCH_COUNT`` resets to 8,192, twice the largest count at which a start
failed. The specification states the start for ``mu`` 1 to 4 at 8,192 and for
``switch_count`` 6,144 to 16,384 at ``mu`` 2. Counts above 16,384, ``mu`` 0
to 4 at other counts, and ``mu`` 6 and 7 at 8,192 were not run. The bench run
``test=tap_update`` holds four pairs of starts from the reset configuration
to the same criterion.
