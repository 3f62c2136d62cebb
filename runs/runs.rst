Runs
====

Each run that decided something, with its record. Slack is the worst setup
slack at the SS corner with 5% OCV and 25 ps of uncertainty on ideal clocks,
with placement parasitics. Hold is the worst hold slack at SS. Overflow and
DRC count need global and detailed routing, which no run has reached yet.

=======================  ======================  ===========  ==========  ========  =========  ====  ===========================  ==============================
Run                      Stage reached           WNS (ps)     TNS (ps)    Hold      Overflow   DRC   Area                         Record
=======================  ======================  ===========  ==========  ========  =========  ====  ===========================  ==============================
synthesis, TAPS = 3      synthesis                                                                   19,140 um2 cells, 152,311    ``trial_synthesis.rst``
synthesis, TAPS = 2      synthesis                                                                   15,860 um2 cells, 125,827    ``trial_synthesis.rst``
first placement          global placement        -1162.4      -3,766,154  +10.3                      125,827 cells                ``place_first.rst``
``place_base``           detailed placement      +23.8        0           +11.9                      92,284 cells, 42.6%          ``place_base.rst``
=======================  ======================  ===========  ==========  ========  =========  ====  ===========================  ==============================

The testbench, coverage and mutant runs are recorded in
``function_checks.rst``.
