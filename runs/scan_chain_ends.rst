Scan chain ends
===============

Run: ``make place cts`` from the floorplan of commit 64c42f9, once as it
stands and once with the change below, the clock tree on 2 threads each. The
global placement came out the same as in the second clean-checkout sign-off
run (570a8a5), to the stitch record of the unchanged flow. Figures come
from one OpenSTA session on each clock tree database with SS, TT and FF
loaded, the placement estimate of the flow and the functional SDC as
sign-off reads it, without the flow's extra 30 ps on data inputs.

Cause
-----

Sign-off counts the first flop of each chain as a port register of
``scan_in`` and the last as one of ``scan_out``. In the second clean-checkout
sign-off run the worst port register of ``clk_fab`` was the head of chain 9,
``u_core.u_acknowledge.previous_bitmap[9]_reg``, at 40.6, 38.8 and 38.4 ps
after the mean at SS, TT and FF, against the project's 30 ps. The chains were
stitched along vertical stripes, so their ends were whatever flops lay
nearest the south edge in each stripe, 12 of the 28 behind a clock gate.

The routed arrivals of that run show where the ungated tree lands after
routing. Flops in the west came 15 ps early and flops in the east 10 to 50 ps
late, and the leaves of a subtree moved together. At the clock tree stage
the same regions sat within about 15 ps of the mean, so that stage hides
most of the spread. Taking the ungated flop nearest each chain's own scan pins
would have made the worst end 51.9 ps late, because the pins of chains 9 to
11 face the late subtree. The 28 ungated flops nearest the ``clk_fab`` pin,
all within about 10 um of it, came 6.6 to 8.5 ps early after routing.

.. list-table:: Worst chain end against the mean after routing (ps), arrivals of the 570a8a5 run
   :header-rows: 1

   * - Chain ends
     - clk_fab SS
     - clk_fab TT
     - clk_fab FF
   * - lowest flop of each stripe (as stitched)
     - +40.6
     - +38.8
     - +38.4
   * - ungated flop nearest the chain's scan pins
     - +51.9
     - +48.7
     - +47.8
   * - ungated flop nearest the clock pin
     - -8.5
     - -8.5
     - -8.2

These figures are an estimate for this change, because the tree of that run
did not yet have the port registers' own leaves.

Change
------

The stitch now finds, for each clock, whether a clock gate lies between the
clock port and each flop. Before the stripes are cut, the ungated flops that
may end a chain (no synchronizer first stage, no output to a port) are sorted
by their distance from the clock pin, and the nearest two for each chain of
the clock are set aside. Each chain takes the one nearest its ``scan_in`` as
its head and the one nearest its ``scan_out`` as its tail, and the remaining
flops fill the stripes as before. Chain lengths stay 841 and 842 on
``clk_fab`` and 931 and 932 on ``clk_host``. The ``clk_fab`` ends are 28
flops of ``u_core.u_acknowledge`` and ``u_core.acknowledge_write_data``
beside the pin at the centre of the south edge, and the ``clk_host`` ends lie
at the south-west corner beside ``clk_host``. One of the latter,
``host_rsp_dat_valid_reg``, is also a west-edge port register. The outer
chains now run up to 130 um from their scan pins to the centre and back,
which placement buffers like any other long wire (8 um2 more placed area).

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
   * - Scan chain ends (clk_fab)
     - 28
     - 14.3
     - 3.9
     - 13.0
     - 4.4
     - 13.9
     - 4.8
   * - Scan chain ends (clk_host)
     - 4
     - 6.8
     - 8.5
     - 5.9
     - 6.2
     - 5.7
     - 6.4
   * - East edge, ``fab_*`` (clk_fab)
     - 634
     - 14.8
     - 14.8
     - 14.0
     - 14.0
     - 15.0
     - 15.0
   * - West edge, ``host_*`` (clk_host)
     - 710
     - 20.6
     - 20.6
     - 16.1
     - 16.1
     - 13.4
     - 13.4

Each figure is the largest distance of a register from its clock's mean
arrival over all registers. Before the change 12 of the 28 ``clk_fab`` ends
sat behind 8 clock gates, and the worst was
``u_reset_ctrl.u_fab_host_reset.meta_n_reg``, 14.3 ps late at SS. After it
every end is ungated, and the 28 ``clk_fab`` ends lie 2.9 to 3.9 ps early at
SS, 3.6 to 4.4 ps at TT and 4.1 to 4.8 ps at FF. The worst ``clk_host`` end
is ``u_response_return.u_hdr_read.stored[2]_reg``, 8.5 ps late at SS. The
edge groups do not change.

.. list-table:: Clock tree stage report
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS (ps)
     - +2.7
     - +2.7
   * - setup TNS at SS (ps)
     - 0.0
     - 0.0
   * - hold WNS at FF, extra 30 ps on inputs (ps)
     - -20.5
     - -20.5
   * - hold WNS at SS (ps)
     - +5.3
     - +5.3
   * - hold TNS at FF (ps)
     - -3,420.5
     - -3,420.6
   * - hold violating endpoints
     - 273
     - 273
   * - cells
     - 86,301
     - 86,309

.. list-table:: Worst slack at the scan ports (ps), clock tree database, functional mode
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - ``scan_in``, setup at SS
     - +176.7
     - +180.1
   * - ``scan_in``, hold at SS
     - +39.2
     - +8.1
   * - ``scan_in``, hold at FF
     - +6.9
     - +7.2
   * - ``scan_out``, setup at SS
     - +183.4
     - +182.3
   * - ``scan_out``, hold at FF
     - +44.9
     - +51.0

The longer wires to the outer chains do not shorten setup on the scan ports.
Hold on ``scan_in`` at SS falls from 39.2 to 8.1 ps at the head of chain 2
(``u_core.u_acknowledge.advance_bitmap[18]_reg``) and stays positive. Its
cause was not analysed, and hold at FF, the corner that binds, does not
change.

``make place-checks`` passes on the placed database, and ``make scan-shift``
passes on a netlist written from the clock tree database with this
placement's stitch record: 16 chains with the lengths above, every chain
shifting with 0 wrong samples, and all 13,645 flops read back after the first
and the last load.

Not run
-------

Routing, the ECO and ``signoff run`` were not run with this change, so the
routed distance of the chain ends from the mean, the figure that sign-off
judges, rests on the estimate above. The hold misses at FF are those of the
tree without the change.
