Integration notes
=================

Chough-CTX is delivered as one hardened block, ``chough_ctx``, to be placed
four times in the memory-pooling controller, once beside each x8 fabric port.
Its host channels face the controller's host side on the west edge and its
fabric channels face the link layer on the east edge. The block uses every
layer from M1 to M7, and the seven-layer stack has nothing above M7, so no
chip wiring may cross it.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the full layout on the seven-layer stack
   * - LEF
     - abstract with the signal pins on the edges, VDD and VSS pins on the
       M7 straps, and M1 to M7 blocked elsewhere
   * - Liberty
     - one timing model for each corner (SS, TT, FF), each written in a
       session of its own and from an SDC without a driving cell, so that the
       fast view carries the fast clock-to-output
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - parasitics of the final layout for each corner
   * - SDC
     - the constraints of each mode (``func`` and ``shift``)

The timing models and every figure that rests on the SRAM macros are
estimates, because the macros have a typical timing view only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry point
     - Notes
   * - ``clk_fab``
     - 1.0 GHz functional, 100 MHz in scan shift
     - centre of the south edge
     - the link layer's clock
   * - ``clk_host``
     - 1.0 GHz functional, 100 MHz in scan shift
     - south edge, under the west strip
     - from a separate source, asynchronous to ``clk_fab``

Port budgets count from the mean clock arrival at the block's port registers,
so the clock insertion delay given by the Liberty model must be balanced
against the registers of the link layer and the host side. The setup
uncertainty is 30 ps and the hold uncertainty 10 ps on each clock.

Resets and power-up
-------------------

Both clocks must run whenever either reset is asserted. At power-up both
resets are asserted together for the minimum length that the Interface
chapter gives (Resets), and they may then be released in either order. The
host sends nothing until ``host_fabric_up`` rises. The link layer must be
reset by ``rst_fab_n`` too, and it fills the block's request credits after its
own reset. The block advertises its response credits once it has reopened.
The Interface chapter also gives what a reset of one side alone does.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay, input and output (ps)
   * - ``host_req_*``
     - west, north half
     - clk_host
     - 500
   * - ``host_rsp_*``, ``host_fabric_up``
     - west, south half
     - clk_host
     - 500
   * - ``fab_req_*``
     - east, north half
     - clk_fab
     - 650
   * - ``fab_rsp_*``
     - east, south half
     - clk_fab
     - 650
   * - ``clk_*``, ``rst_*``, ``scan_*``
     - south
     -
     - 500 (5,000 in scan shift)

Every input is captured in a register within 10 um of its pin, and every
output is driven from such a register. The minimum outside delay is 0 ps on
every port. The one path with logic behind a pin runs from
``host_rsp_hdr_ready`` and ``host_rsp_dat_ready`` to the enables of the host
response output registers. Each port is modelled with a ``BUFx4_ASAP7_75t_R``
driver and a 10 fF load. The resets are asynchronous inputs and are
synchronized inside the block. Their path to the first synchronizer stage is
bounded to one period with the clock latency left out, so their 500 ps
outside delay counts from the clock edge at the source and not from the mean
register arrival.

Power
-----

The block has one supply pair, VDD and VSS. The package redistribution layer
must feed both nets at the M7 straps on a 40 um pitch, at the points listed as
``power.sources`` in the block's sign-off configuration (about 24 points on
each net). The block takes the whole 3% static drop budget from those points
inward. Any drop in the redistribution layer and the package comes on top of
it and is the chip's to budget. The macros draw 33 mW together, and the block
about 63 mW at 1.0 GHz (estimate, until the workload run gives a figure).

Link layer
----------

The link layer must keep the rules of the fabric channels in the Interface
chapter, and it must be reset by ``rst_fab_n``, so that no response from before
a reset of ``clk_fab`` arrives after it. Full rate also needs it to return
request credits within the time that the Interface chapter gives (Latency and
throughput) and to use each returned response credit within about 47 cycles
(estimate, see the Specification chapter, Latency and throughput).

Host side
---------

The host must keep the rules of the host channels and resets in the Interface
chapter. In particular it must:

* Keep valid high with its data unchanged until the transfer, and send two
  beats for every write in the order of the write headers.
* Treat every request unanswered when ``host_fabric_up`` falls as lost, and
  abandon a write that it has only partly sent.
* Wait for the response to a request before sending a request that depends
  on it, because the order of outstanding requests to one address is free.
* Keep ``host_rsp_hdr_ready`` and ``host_rsp_dat_ready`` high to keep full
  rate.
* Configure each destination's window so that its requests outstanding over
  the round trip stay within it, as the Specification chapter derives
  (Latency and throughput).

Scan
----

Sixteen chains run from ``scan_in`` to ``scan_out`` with ``scan_en`` high and
both clocks at 100 MHz. Chains 0 to 13 are clocked by ``clk_fab`` and chains
14 and 15 by ``clk_host``. The scan flops have only an inverted output, so a
chain may invert between its ends. The scan shift check reports each chain's
length and polarity. No chain crosses between the clocks.
