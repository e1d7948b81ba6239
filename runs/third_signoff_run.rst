Third clean-checkout sign-off run
=================================

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12 THREADS=4
SIGNOFF_JOBS=12`` on a clean clone of commit 1f3ae92, the first with the
grid built from the feed lattice (run record "Grid from the feed lattice").
The run stopped in detailed routing, so there is no final database, no
sign-off and none of the own checks on the final layout from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 67,491 cells, as before
   * - floorplan
     - 1.5 min
     - M6 share 19.8% (570 of 2,886 tracks), M7 18.9% (817 of 4,328); 35 feed
       points on each net, each on a crossing of an M7 and an M6 strap
   * - placement
     - 11 min
     - worst setup +20.0 ps at SS (placement estimate)
   * - clock tree
     - 11 min
     - setup -32.1 ps at SS, hold -21.6 ps at FF with the flow's 30 ps on
       inputs; every figure equals the second run's
   * - global route and repair
     - 75 min
     - no overflow, setup -38.4 ps at SS, hold -50.7 ps at FF with the
       flow's margins, 7 slew misses, 91,265 cells
   * - detailed route
     - stopped after 61 min
     - 75 violations, all on M3, at the twelfth round of stubborn tiles

Placement and the clock tree repeat the second run exactly, since the placer
and the tree builder do not see the straps. The global route found 18% less
capacity on M5 and 2 to 3% less on M6 and M7 than in the second run, needed
eleven extra rounds, and ended with no overflow.

.. code-block:: text

   M2              920480        390329           42.40%             0 /  0 /  0
   M3             1051040        426288           40.56%             0 /  0 /  0
   M4             1057847        407938           38.56%             0 /  0 /  0
   M5              967502        234473           24.23%             0 /  0 /  0
   M6              950151        351499           36.99%             0 /  0 /  0
   M7              955032         44848            4.70%             0 /  0 /  0
   Total          5902052       1855375           31.44%             0 /  0 /  0

Detailed route
--------------

.. list-table:: Violations after each round, against the second run
   :header-rows: 1

   * - Round
     - This run
     - Second run
   * - 0
     - 59,498
     - 41,010
   * - 1
     - 20,465
     - 9,997
   * - 2
     - 18,924
     - 8,346
   * - 3
     - 2,267
     - 492
   * - 4
     - 503
     - 71
   * - 5 to 8
     - 253, 158, 104, 93
     - 2, 0
   * - stubborn tiles
     - 78, then 75 for several rounds
     -

.. code-block:: text

   [INFO DRT-0195] Start 12th stubborn tiles iteration.
       Completing 20% with 75 violations.
       elapsed time = 00:01:49, memory = 23330.23 (MB).
   make[1]: *** [flow/backend.mk:28: .../build/route/chough_ctx.odb] Killed

The kernel killed the routing stage for want of memory. An ECO trial on a
copy of the second run's database was routing on the same machine at the
time and held 19.7 GB, so the two detailed routes together exceeded the
48 GB. The kill is a fault of how the machine was shared, not of the flow.

The violations that were left were all on M3 (60 shorts, 13 spacing, 2
corner spacing), and the early rounds were also worst on M3 and M2. The
likely cause, not yet checked on the layout, is the via stacks from M2 to
M5 under the wider M5 straps (0.408 um every 4.32 um in place of 0.12 um
every 5.4 um), which block M3 tracks at every crossing with a rail. The
drop trials put the gain from the wider M5 at 0.2 to 0.6 points.

Drop
----

``make ir-trial`` on this run's globally routed database, with the second
run's instance powers, read 3.89% on VDD and 3.73% on VSS.

Not run
-------

The ECO, the final database and views, the own checks on the final layout,
and ``signoff run``. The sign-off figures in the README stay those of the
second run.
