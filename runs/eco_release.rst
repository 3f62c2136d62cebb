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
or sign-off run from this run. The frozen comparison, the equivalence proof,
the clock-cell comparison, the bus arrival and the skew on the revision's
database, and the DRC and LVS of its GDS were not run. What stands from it is
the script's part: the selection of the bus cells by name, the move of the
pins by 833 M5 tracks and of the cells by 741 sites, legalization with every
other cell locked, no repair needed for the revised budgets, and a
disturbance of 2.62% of the base's cells against the 4% allowed.

Cause
-----

Three trials on the same routed base (``route_release``), with the script run
by hand outside make, found the cause. None was signed off.

1. Incremental global routing in a new session. On the routed base, one bus
   flop was moved 40 um and its five nets' wires removed between
   ``global_route -start_incremental`` and ``-end_incremental``. The router
   rerouted the five nets and reported 628 units of demand on 4.1 million,
   0.02% of the tracks: it had not loaded the routing of the other nets, so
   the changed nets were routed as on an empty die. The repair stage and the
   ECO therefore now route the whole design globally again before detailed
   routing (``flow/reroute.tcl``), in about 20 seconds.
2. The ECO with a global route of the whole design (commit f99c107). Global
   routing had no overflow, but detailed routing stood at 39,419 violations
   at 60% of its first iteration, against 39,410 in this run and 6,791 for
   the base, so the empty-die routing was not what held it. The trial was
   stopped there to leave the memory to another run. Its global routing gave
   M4 a demand of 88,875 units against the base's 51,386, M6 10,855 against
   4,813, and 663,043 um of wire against 621,462. The excess markers of this
   run were on M4 to M6 and the vias between them (M5 end-of-line keep-out
   9,886, M6 shorts 4,827, via spacing on V4 and V5 5,333), and about
   36,000 of them came between 50% and 60% of the first iteration, against
   3,400 for the base in the same stretch; where that stretch lies on the
   die was not read.
3. The bus's other cells. The bus nets have 547 wire buffers on the
   stage-to-stage wires, at about 110 um and 210 um up the die, and hold and
   placement buffers just outside the bands, which the script left in place.
   With the bus 40 um west, each of their nets gained two 40 um jogs across
   the middle of the die, about 20,000 um of horizontal wire. The base's last
   stage now names them ``bus_repeater_*`` (831 on this database: 547
   BUFx16f, 272 BUFx2 and 12 BUFx3) and the ECO moves them too. On this
   database the script then moved 3,487 cells (3.44%), legalized them within
   9.0 um (2,695 um in all), and global routing gave M4 68,994, M6 9,982 and
   644,917 um of wire. Detailed routing was not run in this trial.

The revision is built again from the repeater change in run ``release``
(``release.rst``).
