Grid from the feed lattice
==========================

The static drop of the second clean-checkout run was 9.05% on VDD and
10.14% on VSS against the specification's 3% (run record "Second
clean-checkout sign-off run"). The diagnosis (run record "Static drop
diagnosis") put 93% of the worst path on M7, V6 and M6 within a few straps
of the feed points, and the hot spots over the register files of the host
and response FIFOs along the west and south edges. Below M5 the grid adds
under 2 mV. This record is the first of the attempts on the grid.

Method
------

Each candidate grid was built on the globally routed database of the second
run, with that run's instance powers, the kit's layer resistances and the
run's feed points moved to the candidate's lattice, and solved with
OpenROAD's own solver. ``make ir-trial`` (``flow/checks/ir_trial.tcl``)
does the same for one database and grid. The trial leaves out the cells that the
ECO added in that run (1,728 of its 91,254 instances). On the old grid it read 9.06%
and 10.14%, sign-off's figures to 0.01 points. Track shares are the
floorplan stage's count (Specification, Power grid, Track share).

Candidates
----------

.. list-table:: Drop of candidate grids on the second run's database
   :header-rows: 1

   * - Grid
     - M6 share
     - M7 share
     - VDD
     - VSS
   * - old grid, 0.544 um straps every 8.64 um, points moved to the nearest strap
     - 16.4%
     - 16.3%
     - 9.06%
     - 10.14%
   * - one 0.544 um strap of each net every 8 um, on the lattice
     - 18.3%
     - 17.8%
     - 4.71%
     - 6.68%
   * - 8 um lattice, feed-line straps 1.28 um, others 0.416 um
     - 19.6%
     - 19.1%
     - 3.66%
     - 4.61%
   * - 8 um lattice, bundles of three 0.416 um at feed lines, others 0.288 um
     - 18.9%
     - 18.4%
     - 4.69%
     - 4.23%
   * - 8 um lattice, bundles of three 0.544 um at feed lines, others 0.416 um
     - 23.5%
     - 22.9%
     - 3.79%
     - 3.61%
   * - 8 um lattice of 0.416 um straps, more straps over the west third
     - 20.4%
     - 18.9%
     - 4.75%
     - 5.71%
   * - bundles of three 0.544 um through each feed line, two singles in each
       20 um gap, more over the west register files, lattice centred
     - 19.8%
     - 18.8%
     - 3.92%
     - 4.49%
   * - the same, lattice 2 um west
     - 19.8%
     - 18.6%
     - 4.05%
     - 3.78%
   * - the same, lattice 1 um west (chosen)
     - 19.8%
     - 18.9%
     - 3.96%
     - 3.89%
   * - chosen, more M6 over the host FIFOs and fewer in the middle band
     - 19.8%
     - 18.9%
     - 3.59%
     - 3.91%

All but the first lattice rows used 0.408 um M5 straps every 4.32 um in the
core (0.12 um every 5.4 um before). Against 0.408 um every 5.4 um this took
0.1 to 0.3 points off the drop. The 1.28 um straps break the deck's largest width on M6 and M7
(M7.W.2, 640 nm), and the bundles of 0.544 um straps on an 8 um lattice
exceed the 20% share, so neither could be used. An 8 um lattice spends the
share on straps between the feed lines, while the drop falls next to the
feed points, which is why the bundled grid with singles at the thirds did
better at the same share. The last row was tried after the run below had
started and is not in the flow.

Macro positions were tried as well. Spreading the six host FIFO register
files over the height of the west edge took VDD to 3.59% but VSS to 4.29%,
because the VSS feed column stays 20 um east of the west strip. Drop over
the west strip is set by the M6 path from that column, so more M7 there did
nothing (3.83% on VSS with two more VSS straps).

Run
---

The chosen grid is in the flow at commit 1f3ae92 and was run from a clean
checkout with ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12 THREADS=4
SIGNOFF_JOBS=12`` (run record "Third clean-checkout sign-off run"). The
floorplan stage found an M7 and an M6 strap at each of the 35 points of each
net. Placement and the clock tree came out the same as in the second run,
since the placer does not see the straps. The global route lost 18% of M5's
capacity and 2 to 3% of M6's and M7's, and ended with no overflow after
eleven extra rounds. Its wire grew by 2% (1,235,793 um against 1,209,184 um).

.. code-block:: text

   M5              967502        234473           24.23%             0 /  0 /  0
   M6              950151        351499           36.99%             0 /  0 /  0
   M7              955032         44848            4.70%             0 /  0 /  0
   Total          5902052       1855375           31.44%             0 /  0 /  0

``make ir-trial`` on that run's globally routed database with the second
run's powers read 3.89% on VDD and 3.73% on VSS. The detailed route came
down to 75 violations, all on M3, before the run was stopped for want of
memory, so the grid has no routed database, DRC or sign-off figure yet.

After the run
-------------

All 75 violations left in the detailed route were on M3. Limiting the via
stacks from the M2 rails to the M5 straps to two columns of cuts read 3.97%
on VDD and 3.99% on VSS in the trial (3.96% and 3.89% with full stacks, one
column 3.97% and 4.06%, M5 straps of 0.216 um 4.08% and 4.04%). The flow now
uses two columns, from the commit that adds this paragraph. It has not been
routed yet.

Still open
----------

The grid alone has not reached 3% within the 20% share, and the drop that
is left sits over the west and south register files, where the feed lattice
puts a VDD column 4 um west of the FIFO block and the VSS column 20 um east
of the west strip. The next attempts are the floorplan of the register files
against the lattice and the current they draw (5.4 mW each from their clock
pins, read almost every cycle in the workload).
