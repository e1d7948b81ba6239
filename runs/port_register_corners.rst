Port registers across corners
=============================

Run: ``make cts`` on a copy of the placed database of the third
clean-checkout sign-off run (commit bee50a3), 2 threads, with the change
below, then ``make port-clock``, which routes a copy of the clock tree
database globally with no repair and reports the port registers one corner
a session. The same report was run on the routed databases of that run
(ECO stage, its extracted SPEF) and of the second clean-checkout sign-off run
(570a8a5), on that run's global route database, and on its clock tree
database with the tree stage's estimate. Every figure uses the functional
SDC as sign-off reads it, with one corner loaded, so the reference register
is the one nearest that corner's mean.

Cause
-----

After routing, the fabric input registers (``u_core.beat_data``) arrived 66
to 70 ps after the mean of ``clk_fab`` at every corner, and fabric input
hold at FF was -20.9 ps. The flow's ECO report compares a late launch at
the reference with an early capture, so it read 2 ps at SS and 108 ps at
FF, but with one corner a session the offset is almost the same at SS, TT
and FF. It is wire delay. Along the path to ``u_core.beat_data[38]_reg``
the nets add 112 to 116 ps, against 48 ps on the path to
``u_core.context_write_data[12]_reg``, while the cells differ by 12 to 16 ps.

.. code-block:: text

   SS east 634 registers: -1.9 to 70.5 ps from the mean, ... latest u_core.beat_data\[57\]_reg
   FF east 634 registers: 0.8 to 65.8 ps from the mean, ... latest u_core.beat_data\[57\]_reg
   FF fab_rsp_dat hold slack -20.9 ps at u_core.beat_data[38]_reg/D

.. list-table:: Clock path to ``u_core.beat_data[38]_reg``, routed (ps)
   :header-rows: 1

   * - Database
     - Corner
     - Arrival
     - Cells
     - Nets
   * - bee50a3 (port leaves)
     - SS / TT / FF
     - 491.7 / 386.4 / 329.7
     - 349.8 / 255.1 / 200.4
     - 112.1 / 112.7 / 116.0
   * - bee50a3, ``context_write_data[12]``
     - SS / TT / FF
     - 425.0 / 319.3 / 262.9
     - 334.0 / 240.6 / 188.7
     - 48.1 / 47.6 / 48.1
   * - 570a8a5 (builder leaves)
     - SS / FF
     - 438.0 / 281.7
     - 336.8 / 193.7
     - 72.2 / 75.1

Two nets carry the excess. ``clknet_2_2_0_clk_fab_regs`` (4 loads, 96 um
between its pins) was routed over 181 um, mostly on M4 and M5 (3.9 kOhm,
35 fF), and took 36.1 ps at SS where the tree stage estimated 12.0 ps.
``clknet_5_21__leaf_clk_fab_regs`` fed eight port leaves in a column along
the east edge, in the 7 um strip between the second context bank and the
edge, and two builder leaves. It ran 79 um along that strip with 27 um on
M2 and M3 (3.1 kOhm, 18 fF) and took 38.5 ps, where the estimate gave 23.1
ps. In the run at 570a8a5 the same two nets were routed mostly on M5 to M7 and took
20.7 and 16.0 ps, which left the east registers 27 to 31 ps late.

The tree stage estimates every clock wire as M5 along its Steiner tree,
with the placement scale of 1.2. It sees neither the detours nor the lower
layers of long nets near the edge, so it put these registers 13 ps after
the mean. A plain global route of the same tree database, estimated from
its routes, put them 62 to 66 ps late, within 8 ps of the routed figure.

Fix
---

The port leaves stay beside their registers, but on the east edge they no
longer hang on builder nets. ``port_leaf_trunks`` in the clock tree script
builds a tree of their own with no net longer than 45 um. A trunk of
``BUFx12f`` buffers, one every 45 um or less, runs from the ungated tree's
first net with more than one load across to each run of leaves along the
edge (two runs here, 15 leaves and one). Each run is then split in halves
by count down to four leaves a buffer, so every leaf sits the same number
of levels down. After each round the registers below a trunk are measured
at SS with the tree stage's estimate. A trunk that is late is moved one net
up, and one that is early gets ``BUFx2`` delays at its head. The first run
started 31.8 ps late, was moved up to ``clk_fab_regs`` and ended at -1.8
ps. The second ended at -7.2 ps.

The path to a fabric input register now has 14 short stages, and at the
global route its nets add 71 to 72 ps at every corner, as they do on the
path to the mean register. The rest of the tree and the west edge are as
they were.

Results
-------

.. list-table:: Latest east-edge port register after the mean of ``clk_fab`` (ps)
   :header-rows: 1

   * - Database and parasitics
     - SS
     - TT
     - FF
   * - bee50a3 tree, tree stage estimate
     - 14.8
     - 14.0
     - 15.0
   * - bee50a3 tree, plain global route
     - 66.2
     - 63.3
     - 62.1
   * - bee50a3 route stage, after repair, global route
     - 76.8
     - 72.9
     - 71.1
   * - bee50a3 ECO, extracted
     - 70.5
     - 66.8
     - 65.8
   * - 570a8a5 ECO, extracted
     - 30.6
     - 27.4
     - 26.6
   * - this change, tree stage estimate
     - 8.0
     - 6.1
     - 4.2
   * - this change, plain global route
     - 14.3
     - 11.2
     - 8.8

.. list-table:: Port registers from the mean and fabric input slack, plain global route (ps)
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - east edge, ``fab_*`` (634)
     - -6.5 to 66.2
     - -8.6 to 14.3
     - -4.4 to 63.3
     - -6.6 to 11.2
     - -2.4 to 62.1
     - -4.5 to 8.8
   * - west edge, ``host_*`` (711)
     - -13.5 to 14.3
     - -13.0 to 14.6
     - -12.3 to 9.7
     - -12.0 to 9.9
     - -13.6 to 7.0
     - -13.3 to 7.1
   * - scan chain ends, ``clk_fab`` (28)
     - 3.2 to 5.0
     - 6.0 to 8.6
     - 2.7 to 4.2
     - 5.2 to 7.5
     - 2.0 to 3.4
     - 4.4 to 6.7
   * - scan chain ends, ``clk_host`` (4)
     - -8.0 to 6.8
     - -7.4 to 8.1
     - -8.2 to 2.7
     - -7.7 to 3.8
     - -8.4 to 0.5
     - -8.0 to 1.6
   * - ``fab_rsp_dat`` hold
     - +17.5
     - +62.6
     - -17.0
     - +35.1
     - -39.9
     - +13.0
   * - ``fab_rsp_dat`` setup
     - +48.3
     - +14.7
     - +147.7
     - +118.5
     - +200.4
     - +169.6
   * - all fabric inputs, setup
     - +10.8
     - -3.6
     - +115.7
     - +106.5
     - +172.3
     - +160.9

The global route reads the ``clk_fab`` mean about 40 ps later than the
extracted layout (461.8 against 421.2 ps at SS), but the offsets of the port
registers from it agree within 8 ps. The global routes here carry no repair,
so the slack figures only compare the two trees. The fabric input setup at
SS now binds on ``u_core.u_matcher.capture[25]_reg`` (-3.6 ps), whose
capture clock is no longer late. Fabric input hold at FF no longer depends
on the flow's 30 ps input margin.

The clock tree stage report gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS (ps)
     - +2.7
     - -10.6 (``fab_rsp_hdr[25]`` into ``u_matcher.capture[25]``)
   * - setup TNS at SS (ps)
     - 0.0
     - -12.9
   * - hold WNS at FF, flow's 30 ps on inputs (ps)
     - -20.5
     - -3.2
   * - hold TNS at FF (ps)
     - -3,420.5
     - -70.6
   * - cells
     - 86,309
     - 86,359

Not run
-------

Detailed routing, extraction, the ECO and ``signoff run`` were not run with
this change, so the routed offsets, the clock-pin slew on the trunks and
the sign-off hold at FF rest on the global route estimate. The setup miss on
``fab_rsp_hdr`` into ``u_matcher.capture`` at the tree stage is left for the
route stage's repair. The layer lengths that the report gives for a global
route are guide lengths and count pin access guides on M1 to M3. The clock
tree of the before column is the third run's own (8 threads), not a rerun.
