Runs
====

Each run that decided something, with its record. Slack is the worst setup
slack at the SS corner with 5% OCV and 25 ps of uncertainty, with ideal clocks
up to placement and propagated clocks from the tree on. Hold is the worst hold
slack over SS and FF from the tree on (at SS before). Parasitics are those of
the stage: placement, global routing or, for the routed run, the sign-off
command's extraction.

=======================  ======================  ===========  ==========  ========  =========  ====  ===========================  ==============================
Run                      Stage reached           WNS (ps)     TNS (ps)    Hold      Overflow   DRC   Area                         Record
=======================  ======================  ===========  ==========  ========  =========  ====  ===========================  ==============================
synthesis, TAPS = 3      synthesis                                                                   19,140 um2 cells, 152,311    ``trial_synthesis.rst``
synthesis, TAPS = 2      synthesis                                                                   15,860 um2 cells, 125,827    ``trial_synthesis.rst``
first placement          global placement        -1162.4      -3,766,154  +10.3                      125,827 cells                ``place_first.rst``
``place_base``           detailed placement      +23.8        0           +11.9                      92,284 cells, 42.6%          ``place_base.rst``
clock tree trial         clock tree              -6.9         -22         +14.9                      ``place_base`` placement     ``clock_tree.rst``
first route              detailed route, failed  +9.2         0           +14.8     0                                             ``route_first.rst``
``route_base`` tree      clock tree              +28.3        0           +12.5                      99,085 cells                 ``clock_tree.rst``
``route_base`` global    global route            +11.0        0           +15.0     0                                             ``route_base.rst``
``route_base``           GDS, sign-off run       +28.3        0           +2.1      0          0     99,252 cells, 45.9%          ``route_base.rst``
``route_rebuilt``        GDS, sign-off run       +17.0        0           +8.4      0          0     101,020 cells, 45.6%         ``route_rebuilt.rst``
route repair             detailed route, halted                                                      30 nets rerouted             ``route_repair.rst``
``route_final`` global   global route            +11.1        0                     0                                             ``route_final.rst``
``route_final``          GDS, sign-off run       +21.7        0           +7.7      0          0     101,031 cells, 45.6%         ``route_final.rst``
``route_release``        repair stage, failed                                                        8 nets, 2.4 M violations     ``route_release.rst``
``route_release``        GDS, sign-off run       +26.3        0           +0.5      0          0     101,363 cells, 45.6%         ``route_release.rst``
``eco_release``          ECO, detailed route                                                         2,656 cells moved            ``eco_release.rst``
ECO trial, whole GRT     ECO, detailed route                                        0                2,656 cells moved            ``eco_release.rst``
ECO trial, repeaters     ECO, global route                                          0                3,487 cells moved            ``eco_release.rst``
``release`` base         GDS, sign-off run       +32.9        0           +3.2      0          0     100,951 cells, 45.6%         ``release.rst``
``release`` ECO          GDS, sign-off run       +20.1        0           -13.4     0          0     3,505 cells changed          ``release.rst``
ECO trial, kept wires    ECO repair, halted                                                          7 cells added                ``release.rst``
``release_1_0`` base     GDS, sign-off run       +32.9        0           +3.2      0          0     100,943 cells, 45.6%         ``release_1_0.rst``
``release_1_0`` ECO      GDS, sign-off run       +20.7        0           -11.9     0          0     3,750 cells changed          ``release_1_0.rst``
``release_1_0b`` base    GDS, sign-off run       +32.9        0           +3.2      0          0     100,943 cells, 45.6%         ``release_1_0b.rst``
``release_1_0b`` ECO     GDS, sign-off run       +20.6        0           +12.2     0          0     3,798 cells changed          ``release_1_0b.rst``
``power_1_0`` base       GDS, power only                                                             100,951 cells                ``power_1_0.rst``
``gates_1_1`` base       GDS, sign-off run       +28.7        0           +5.5      0          0     99,944 cells, 45.9%          ``gates_1_1.rst``
``gates_1_1`` ECO        GDS, sign-off run       +17.3        0           +9.6      0          0     3,778 cells changed          ``gates_1_1.rst``
``release_1_1`` base     GDS, sign-off run       +28.7        0           +5.5      0          0     99,944 cells, 45.9%          ``release_1_1.rst``
``release_1_1`` ECO      GDS, sign-off run       +17.3        0           +9.6      0          0     3,778 cells changed          ``release_1_1.rst``
``area_1_1`` base        final database                                                              13,303.1 um2 cells, 99,944   ``area_1_1.rst``
``plan_2_0``             timing repair, place    -0.9         -1          +11.9                      92,957 cells, 51.5%          ``plan_2_0.rst``
``dev_2_0`` base         repair, check failed    +32.2        0           +3.9      0                66,959 cells, 45.9%          ``dev_2_0.rst``
``release_2_0`` base     GDS, sign-off run       +32.3        0           +3.3      0          0     66,960 cells, 45.9%          ``release_2_0.rst``
``release_2_0`` ECO      GDS, sign-off run       +28.8        0           +11.9     0          0     2,227 cells changed          ``release_2_0.rst``
``release_2_0b`` base    GDS, sign-off run       +32.2        0           +3.7      0          0     66,965 cells, 45.9%          ``release_2_0b.rst``
``release_2_0b`` ECO     GDS, sign-off run       +23.8        0           +12.4     0          0     2,253 cells changed          ``release_2_0b.rst``
``release_2_0c`` base    GDS, sign-off run       +32.2        0           +3.7      0          0     66,965 cells, 45.9%          ``release_2_0c.rst``
``release_2_0c`` ECO     GDS, sign-off run       +23.8        0           +12.4     0          0     2,253 cells changed          ``release_2_0c.rst``
``repair_2_0``           synthesis                                                                   8,985.5 um2 cells, 60,656    ``function_checks.rst``
``release_2_1`` base     GDS, sign-off run       +31.9        0           +5.0      0          0     67,203 cells, 45.95%         ``release_2_1.rst``
``release_2_1`` ECO      GDS, sign-off run       +22.7        0           +13.3     0          0     2,284 cells changed          ``release_2_1.rst``
=======================  ======================  ===========  ==========  ========  =========  ====  ===========================  ==============================

The testbench, coverage and mutant runs are recorded in
``function_checks.rst``, and the model sweep of the Y filters' start from the
reset configuration in ``y_start_sweep.rst``.
