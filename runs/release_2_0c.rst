Run release_2_0c: release 2.0 from one make signoff
===================================================

Run ``release_2_0c`` built the base and the ECO revision of release 2.0 with
one ``make signoff FLOW_CORES=10`` in a clone of the repository at commit
eac2120, starting with ``build/`` empty, and then ran ``make release`` in the
same clone on the same build. The flow's inputs at commit eac2120 are those
of commit 386ed5c, at which run ``release_2_0b`` (``release_2_0b.rst``)
finished. That run came from two ``make signoff`` runs on one build, because
its ECO repair stage stopped at the old buffer cap of 0.4% of the instances
and was run again after the cap was raised to 1%. This run makes every
result in one pass. The run changed no file in the clone: ``signoff run
--record`` rewrote ``runs/signoff.csv`` with the figures that it already
held.

How make signoff went
---------------------

=====================================  ============  ==================================================
Step                                   Wall time     Notes
=====================================  ============  ==================================================
synthesis                              3 min         60,292 cells with the SRAMs, 8,977.9 um2 with
                                                     scan twins
floorplan, placement, tree, global     14 min
routing
detailed routing                       30 min        10 threads, about 25 GB
repair on the routed base, check,      45 min        check passed at both corners
final report and GDS
ECO script and its routing             36 min
ECO repair stage, check, final         46 min        check passed at both corners
report and GDS
base sign-off, ``--record``            14 min        12 cores, ``SIGNOFF PASS``, 28 passed
ECO sign-off, ``--record``             15 min        12 cores, ``SIGNOFF PASS``, 29 passed
own checks                             20 min        all passed
views of both revisions                5 min         1,414 clock cells unchanged, 512 bus pins
                                                     39.984 um west, 192 pins unchanged
=====================================  ============  ==================================================

``make signoff`` started at 20:04 and ended with status 0 at 23:51, after 3 hours 47 minutes.
The times come from the dates of the stages' databases and reports.
``make release`` was started in the same clone once both recording runs had
ended, beside the own checks and the views, and gave ``SIGNOFF PASS`` for
``ashburton_mimo`` (29 passed) and ``ashburton_mimo_eco`` (30 passed)
in 27 minutes. Its mutant run, which counts the design's own bench alone,
caught 28 of 30, with mutants 13 and 26 surviving as in run ``release_2_0b``.

Results
-------

Every figure below equals that of run ``release_2_0b``, and the layout
pictures of both revisions (``release_2_0c/layout.png`` and
``layout_eco.png``) are byte for byte those of that run.

=============================  ==============================  ==============================
Figure                         Base                            ECO revision
=============================  ==============================  ==============================
setup slack at SS              +32.2 ps                        +23.8 ps
hold slack at FF, SS           +3.7 ps, +8.2 ps                +12.4 ps, +26.3 ps
power on the workload at TT    67.86 mW                        67.90 mW
standard-cell area             9,602.2 um2                     9,634.2 um2
wire length                    382,004 um                      383,164 um
instances (``make measure``)   66,965                          67,280
SLVT share                     32.9%                           32.7%
``core_clk`` skew, SS and FF   54.8 ps, 43.8 ps                55.4 ps, 45.8 ps
bus flops from the mean        11.3 ps, 18.1 ps                13.1 ps, 17.7 ps
arrival, SS and FF
ECO disturbance                                                2,253 cells (1,938 moved, 315
                                                               added)
=============================  ==============================  ==============================

The base's recording run printed::

    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60284 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9602.2 wire_length_um=3.82e+05 power_mw=67.857 period_ns=0.889 setup_slack_ns=0.03222 hold_slack_ns=0.003685 timed_endpoints=32157 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089
    SIGNOFF PASS ashburton_mimo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the ECO revision's::

    figures: bench_symbols_per_cycle=2 bench_cycles=3000 synth_cells=60284 die_area_um2=28742 core_area_um2=27970 cell_area_um2=9634.2 wire_length_um=3.8316e+05 power_mw=67.901 period_ns=0.889 setup_slack_ns=0.023809 hold_slack_ns=0.012446 timed_endpoints=32157 exceptions=11 excepted_endpoints=608 max_delays_ns=14.089 eco_disturbance=2253 eco_disturbance_of_base=2253
    SIGNOFF PASS ashburton_mimo_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed: the scan shift through 32 chains and 7,571 registers,
four-state, the memory clock checker on 11 runs, wide nets, the measurements
of both revisions, the DD loop (25 cycles), and each bad case failing.

What was not done
-----------------

Nothing of the run was repeated or run by hand, and every check that the
run makes was made. The sign-off notes of run ``release_2_0b`` stand: the
SRAM timing and power are estimates from typical-only views, the DRC deck ran
on 58 of 288 windows, and the kit has no LVS deck or antenna rules.
