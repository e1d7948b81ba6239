Port register leaves
====================

Run: ``make cts`` on a copy of the placed database of the second clean-checkout
sign-off run (commit 570a8a5), 3 threads, with the change below. Figures come
from one OpenSTA session on each clock tree database with SS, TT and FF
loaded, the placement estimate of the flow (wires 20% up) and the functional
SDC as sign-off reads it, without the flow's extra 30 ps on data inputs.

Cause
-----

The port registers of the east edge are of two kinds. The output registers
(340) sit behind three clock gates, whose subtrees each lie within 5.3 ps and
balanced with the other gates. The fabric input registers (294, the
``u_core.beat_data`` bits and the header capture) are ungated, and the tree
builder hung them on leaves that they shared with inner registers. They came
438 to 457 ps at SS against a mean of 439 ps, up to 18 ps after it, while the reference register that the port budgets count from
(``u_core.replay_beats[0]_reg`` in this session, behind
``clock_gate_24_part2``) sat 2 ps before it. After routing, sign-off put the
east-edge port registers 9 to 31 ps after the mean at SS.

The 40.6 ps that sign-off reports on ``clk_fab`` is not an east-edge register.
Sign-off counts the first and last register of each scan chain as port
registers, and the worst is ``u_core.u_acknowledge.previous_bitmap[9]_reg``,
the head of a chain fed from ``scan_in``. This change does not move it.

Change
------

After the tree and the gate balancing, the ungated registers whose D input a
port drives, or whose output drives a port, through buffers and inverters
only, are taken off the builder's leaves and get ``BUFx12f`` leaves of their
own, 20 registers to a leaf in order along the edge and no leaf longer than
30 um. Each leaf is fed from the net that fed the builder's leaf of most of
its registers. The registers are found from the ports by connectivity, so
the script needs no instance names. The clock tree log now gives the port
registers' offset from the mean at SS and FF.

Four ways to land each leaf on the mean were tried first and dropped. Feeding
each leaf from the pin of the upper tree whose arrival called for it, within
60 um and then 30 um, left the worst group 55 and 26 to 35 ps off, and
moving the leaves between rounds did not settle. Feeding the leaves early and delaying
them with ``BUFx2`` cells (30 ps steps) left the worst group 30 ps off.
Resizing the leaves from ``BUFx6f`` to ``BUFx24`` made the worst group worse
in each round (15.0, 19.4, 26.1 ps), since a larger leaf loads its feed net.

Results
-------

.. list-table:: Port registers against the mean arrival (ps), clock tree database
   :header-rows: 1

   * - Group
     - Registers
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - East edge, ``fab_*`` (clk_fab)
     - 634
     - 18.3
     - 14.8
     - 16.8
     - 14.0
     - 17.0
     - 15.0
   * - West edge, ``host_*`` (clk_host)
     - 710
     - 20.9
     - 20.6
     - 16.3
     - 16.1
     - 13.5
     - 13.4
   * - Scan chain ends (clk_fab)
     - 28
     - 14.4
     - 14.3
     - 11.8
     - 13.0
     - 13.1
     - 13.9

.. list-table:: Worst slack at the ports (ps), clock tree database
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - Fabric inputs, setup at SS
     - -31.3
     - +2.8
   * - Fabric inputs, hold at FF
     - +5.2
     - +10.1
   * - Fabric inputs, hold at TT
     - +28.2
     - +32.7
   * - Fabric outputs, setup at SS
     - +62.3
     - +65.9
   * - Fabric outputs, hold at FF
     - +55.5
     - +52.2
   * - Host inputs, setup at SS
     - +21.3
     - +21.1
   * - Host inputs, hold at FF
     - +36.9
     - +36.9
   * - Host outputs, setup at SS
     - +91.5
     - +101.6
   * - Host outputs, hold at FF
     - +41.5
     - +41.5

Each figure is the largest distance of a register from its clock's mean
arrival over all registers. The east group's worst register is now a fabric
input register 15 ps after the mean at every corner, against 17 to 18 ps
before. The west group is set by the 20 registers behind ``clock_gate_2``,
which the change does not touch. The reference register of ``clk_fab`` moved
to ``u_core.context_write_data[12]_reg`` (behind ``clock_gate_63``, 0.8 ps
after the mean at SS and 0.3 ps at FF). Fabric input hold at FF without the
flow's extra 30 ps is 10.1 ps, so it still rests on that margin.

The stage report of the flow session (SS and FF with the extra 30 ps on
inputs) gives:

.. code-block:: text

   clk_fab port registers at SS: 634, 7.9 ps early to 15.0 ps late against the mean of 438.7 ps
   clk_fab port registers at FF: 634, 3.1 ps early to 15.8 ps late against the mean of 270.3 ps
   clk_host port registers at SS: 711, 9.9 ps early to 20.2 ps late against the mean of 313.1 ps

.. list-table:: Clock tree stage report
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS (ps)
     - -32.1
     - +2.7
   * - setup TNS at SS (ps)
     - -77.8
     - 0.0
   * - hold WNS at FF, extra 30 ps on inputs (ps)
     - -21.6
     - -20.5
   * - hold TNS at FF (ps)
     - -2,841.1
     - -3,420.6
   * - cells
     - 86,308
     - 86,301

Not run
-------

Routing, the ECO and ``signoff run`` were not run with this change, so the
routed port-register spread, the clock-pin slew on the new leaves and the
sign-off hold at FF are not known. The project's 30 ps on sign-off's port
figure is not shown to be met, because its worst register is a scan chain
head, which this change leaves as it is. The west edge and the gated output
registers were not changed.
