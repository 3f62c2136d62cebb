ECO revision on the closing base
================================

The ECO revision (``make eco``, ``eco/eco.tcl``) was run on a copy of the
routed base of ``route_release`` in the same checkout, at commit 012a0f2, and
signed off against ``signoff/ashburton_mimo_eco.toml``. The base database and
GDS were left as the base's stages built them.

Script
------

From ``5_eco.txt``::

    pins move 39.984 um west, cells 40.014 um
    base: samples setup 152.3 ps at slow, hold 17.6 ps at fast
    base: soft_decisions setup 145.5 ps at slow, hold 52.2 ps at fast
    base: bus_in setup 145.2 ps at slow, hold 16.6 ps at fast
    base: bus_out setup 280.6 ps at slow, hold 58.1 ps at fast
    base: design setup 26.3 ps at slow, hold 0.5 ps at fast, 14.6 ps at slow
    2656 bus cells
    disturbance: 0 cells added, 0 resized, 2656 moved, 2.62% of the base's 101371 cells and macros
    3401 nets changed

The base already met the revised budgets with at least 145 ps of setup slack
on every port path, so the repair for setup and hold found nothing
(``No setup violations found``, ``No hold violations found``), and the only
change is the move of the 2,656 bus cells. The 3,401 nets with a moved cell or
a moved pin were routed again globally, and the whole design was then routed
again inside its guides. Detailed routing converged far more slowly than the
base's, from the same guides for every unchanged net::

    iteration        0       1      2      3      4
    base        20,055   2,650  1,647     40      3   (0 after iteration 5)
    revision    54,968   8,099  4,553  2,306  2,124

The iterations took 19, 18, 10, 12 and 8 minutes at about 35 GB. Where the
markers stand was not read, because the router writes its report only at its
end.

The first attempt of this run was killed by the kernel for memory
(26.7 GB resident, 20% into detailed routing) while the base's sign-off run
used the rest of the 48 GB, and the run was started again alone.

State
-----

Detailed routing of the revision had not finished when the run was stopped,
after its fifth iteration, so the revision has no final database, GDS, views
or sign-off run yet. The slow convergence is the first thing to look at in
the next run: the markers of the router's report, and whether the moved bus
cells, their 3,401 new global routes or the M7 reservation over the columns
hold them. What
stands from this run is the script's part: the selection of the 2,656 bus
cells by name, the move of the pins by 833 M5 tracks and of the cells by 741
sites, legalization with every other cell locked, no repair needed for the
revised budgets, and a disturbance of 2.62% of the base's cells against the
4% allowed. The frozen comparison, the equivalence proof, the clock-cell
comparison, the bus arrival and the skew on the revision's database, and the
DRC and LVS of its GDS were not run.
