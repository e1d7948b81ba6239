First clean-checkout sign-off run
=================================

Run: ``make signoff`` on a clean clone of commit 9ea62ff, 8 threads for
placement and the back end, started at 11:30 and stopped in the ECO stage at
14:30. The final views were then made from the routed database
(``make final views ECO_DIR=build/route``, with the ``exit`` fix to
``flow/final.tcl`` of the commit that adds this record), and
``signoff run --only logic,layout,decks,timing -j 8`` judged them. Figures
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
     - Cells
   * - clock tree, after repair
     - placement estimate, wires 20% up
     - -108.3
     - -216.4
     - 2 (both reset inputs)
     - +4.0
     - 85,634
   * - detailed route
     - extracted
     - -95.8
     - -751.2
     - 58
     - -7.3
     - 90,334

Against the first routed run (-123.1 ps, -14,742.5 ps, 636 endpoints) the
scaled estimates took the extracted TNS down by a factor of 20. The route
ended with no overflow and no router violation, and the SLVT share is 3.9%.

The ECO stage swapped 206 cells to faster flavours and repaired setup to
-93.3 ps, which is left only on the reset inputs, and hold to +2.0 ps with
its margin. Its detailed route of the 135 changed nets then reported
DRT-0255 (no path for a net near 207, 40 um) and grew to 49 GB, and the
kernel stopped it. The stage is open, so these repairs are not in the
final database.

Sign-off
--------

The run ended ``SIGNOFF FAIL``: 17 checks passed (size, placement,
structure, grid, crossings, equivalence, parasitics, corners, LVS, power,
macros, routing, exceptions, constraints, SDC, RTL match and DRC) and four
failed.

.. list-table::
   :header-rows: 1

   * - Check
     - First routed run
     - This run
   * - slack, setup func SS
     - -123.06 ps, 636 endpoints
     - -61.72 ps, 58 endpoints (683 ps in all), worst from ``rst_fab_n``
   * - slack, setup shift
     - -4.53 ns from ``rst_fab_n``
     - met
   * - slack, hold FF and TT
     - -35.7 ps and -20.0 ps
     - -23.1 ps (223 endpoints) and -7.2 ps (48), fabric data inputs
   * - electrical, slew at SS
     - 230 pins, worst 593 ps
     - 9 pins, worst 411 ps (hold buffers)
   * - clocks, port skew at SS
     - 58 ps against 50
     - met
   * - clocks, clock-pin slew at TT
     - met
     - 105.6 ps against 60 ps, 17 of 13,645 pins
   * - ir
     - 9.04% VDD, 10.33% VSS
     - 9.96% VDD, 11.15% VSS (185 mW)
   * - structure
     - 78 unlisted pins
     - met

The hold misses at the fabric inputs and the slow hold buffers are what the
ECO stage repairs, so they wait on its detailed route. The reset inputs need
a shorter clock arrival than the tree gives (about 440 ps at SS), and the
grid needs more metal at the feed points. The clock-pin slew misses are new
with the builder's own wire buffering and were not looked at yet.

Not run in this record: bench, coverage, mutants and gatesim (CI runs the
first three on every landing), the scan shift simulation (not written), and
the comparison with committed views.
