First routed run and trial sign-off
===================================

Run: ``make cts route`` from the placed database of commit b002192, with the
clock-tree, routing and final scripts of commit 3153415 and the edits to
them that commit 9ea62ff later took in, 8 threads. The final stage then
streamed the routed database (the ECO stage stopped, see below), and
``signoff run --only logic,layout,decks,timing`` judged that layout. Figures
that rest on the macros' typical-only views are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Endpoints missing setup
     - Hold WNS at FF (ps)
     - Slew violations
   * - clock tree, after repair
     - placement estimate
     - -37.1
     - -118.4
     - 9
     - +0.9
     - 0
   * - global route, after repair
     - global-route estimate
     - -114.5
     - -674.6
     - 35
     - +1.9
     - 6
   * - detailed route
     - extracted
     - -123.1
     - -14,742.5
     - 636
     - -17.0
     - 243

The detailed route ended with no overflow and no router violation. The
routed database has 84,382 cells (11,892 um2, SLVT 3.3%).

Trial sign-off
--------------

DRC, LVS, routing, grid, macros, placement, equivalence, RTL match,
crossings, exceptions, constraints and the SDC passed. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup func SS -123.06 ps (636 endpoints), hold FF -35.7 ps and TT
       -20.0 ps (scan inputs to chain heads), setup in shift -4.53 ns from
       ``rst_fab_n``
   * - electrical
     - 230 pins over the 320 ps slew limit at SS, worst 593 ps at a
       fabric output register
   * - clocks
     - port skew 58 ps at SS on ``clk_fab`` against 50 ps (114 of 661 port
       registers over)
   * - ir
     - 9.04% on VDD, 10.33% on VSS against 3% (183 mW)
   * - structure
     - 44 constant outputs and 34 unread inputs not listed

Causes and fixes
----------------

The estimates were optimistic. On the routed database itself, placement
estimates gave -56.1 ps (7 endpoints) and the global-route estimate -64.9 ps
(123 endpoints) where extraction gave -123.1 ps (636). Scaling every wire
resistance and capacitance showed where the extraction lies:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Scale 1.0
     - Scale 1.15
     - Scale 1.3
   * - placement, WNS / TNS (ps)
     - -56 / -168
     - not run
     - -164 / -48,717
   * - global route, WNS / TNS (ps)
     - -65 / -2,513
     - -177 / -39,391
     - -302 / -170,989

Placement and the tree now use wire RC 20% higher than the kit's figures and
the global route 10% higher, with a 20 ps setup margin at placement. With
them the clock-tree stage of the same placement missed setup only on the two
reset inputs.

The reset inputs count from the mean clock arrival (about 440 ps on
``clk_fab``) plus 500 ps, inside a 1 ns bound, and their synchronizer first
stages had been placed far from the pin. They are now placed beside the
reset pins. In shift mode the same bound met a 5 ns budget, so the shift
SDC holds both resets high.

The tree builder left long clock wires unbuffered and a repair after the
tree buffered them, which made the far branches late. With the builder
placing a buffer every 50 um, ``clk_fab`` registers at SS spread from 417 to
464 ps in place of 377 to 493 ps.

The ECO stage stopped in legalization (DPL-0033, four overlaps) because it
locked resized cells in place. Only cells that kept their size are now
locked, and the ECO repairs setup by flavour first and then by sizing and
buffering.

The grid carries each feed point's current on one M7 strap to its first M6
crossings, and the average drop is already 2.5%. The grid is open.

Not checked in this run: function (bench, coverage, mutants, gatesim), the
views and the own scripts.
