Integration notes
=================

Chough-CTX is delivered as one hardened block, ``chough_ctx``, to be placed
four times in the memory-pooling controller, once beside each x8 fabric port.
Its host channels face the controller's host side on the west edge and its
fabric channels face the link layer on the east edge. The block uses every
layer from M1 to M7, and the seven-layer stack has nothing above M7, so no
chip wiring may cross it.

These notes go with release 1.5. Figures marked with a run come from the
release run, the build of commit f5578e3 (run record "Release 1.5 run"),
and those of the views from its ``make views-check``, unless a table names
release 1.4. The block is not signed off, and the misses that a top must
allow for are given where they arise.

Footprint and pins
------------------

The outline is a rectangle of 283.5 um by 189.0 um (core 277.02 um by
184.68 um), with the origin at its lower left corner. Every signal pin is a
0.024 um by 0.24 um rectangle that touches the outline. The side-edge pins are
on M4 and the south-edge pins on M5, as the Interface chapter gives for each
port (Ports). Nothing is placed on the north edge.

.. list-table:: Pin map, positions in um along the edge
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Span
   * - west
     - M4
     - ``host_req_hdr``, ``host_req_hdr_ready``, ``host_req_hdr_valid``
     - y 153.3 to 186.7
   * - west
     - M4
     - ``host_req_dat``, ``host_req_dat_ready``, ``host_req_dat_valid``,
       ``host_fabric_up``
     - y 86.2 to 153.0
   * - west
     - M4
     - ``host_rsp_hdr``, ``host_rsp_hdr_ready``, ``host_rsp_hdr_valid``
     - y 69.1 to 85.9
   * - west
     - M4
     - ``host_rsp_dat``, ``host_rsp_dat_ready``, ``host_rsp_dat_valid``
     - y 2.3 to 68.8
   * - east
     - M4
     - ``fab_req_hdr``, ``fab_req_hdr_credit``, ``fab_req_hdr_valid``
     - y 153.2 to 186.7
   * - east
     - M4
     - ``fab_req_dat``, ``fab_req_dat_credit``, ``fab_req_dat_valid``
     - y 86.3 to 153.0
   * - east
     - M4
     - ``fab_rsp_hdr``, ``fab_rsp_hdr_credit``, ``fab_rsp_hdr_valid``
     - y 69.2 to 86.1
   * - east
     - M4
     - ``fab_rsp_dat``, ``fab_rsp_dat_credit``, ``fab_rsp_dat_valid``
     - y 2.3 to 68.9
   * - south
     - M5
     - ``clk_host``, ``rst_host_n``, ``scan_in`` and ``scan_out`` of chains
       14 and 15
     - x 4.1 to 13.2
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 0 to 6
     - x 18.5 to 135.3
   * - south
     - M5
     - ``rst_fab_n``, ``clk_fab``, ``scan_en``
     - x 141.1 to 142.4
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 7 to 13
     - x 148.6 to 275.4

On the side edges each bus runs downwards from bit 0 at the top of its group,
and its valid, ready or credit pins follow below it.

Hand-off views
--------------

``make handoff`` builds the hand-off set from the final database into
``build/final``, and ``make views-check`` checks it. Both run at the end of
``make signoff``, after the sign-off command, because the feed-point currents
come from its IR analysis.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``chough_ctx.gds``
     - the full layout, streamed with the seven-layer layer map
   * - LEF
     - ``chough_ctx.lef``
     - abstract with the outline, the signal pins, VDD and VSS pins on M7 at
       the feed points, and M1 to M7 blocked over the whole outline
   * - Liberty
     - ``chough_ctx_SS.lib``, ``_TT.lib``, ``_FF.lib`` and
       ``chough_ctx_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - a late and an early timing model for each corner, each corner
       written in a session of its own
   * - netlist
     - ``chough_ctx.v``
     - the final Verilog netlist with scan, without fill, decap and tap cells
   * - SPEF
     - ``chough_ctx_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the final layout (the kit has one set of extraction
       rules, so the three files are equal)
   * - SDC
     - ``chough_ctx.func.sdc``, ``chough_ctx.shift.sdc``
     - the constraints of each mode as read and written out by OpenSTA
   * - feed points
     - ``chough_ctx.feeds.csv``
     - every VDD and VSS feed point on M7 with its current

The flow's own SDC sources a helper of the sign-off command to find the mean
clock arrival. The hand-off SDC files are written after that helper has
resolved every port budget to a ``-reference_pin`` on a register clock pin,
so they read in plain OpenSTA with the netlist and the cell libraries alone.
They are resolved with the slow corner's parasitics. Sign-off picks the
register nearest the mean at each corner, which is another register at TT and
FF, within the port skew given below.

``make views-check`` compares the LEF with the port table of the Interface
chapter (edge and layer of every pin) and with the feed-point list, reads
both SDC files in plain OpenSTA, and times every port with each corner's
models against the flat block with its SPEF. It fails when a view is missing
or a report can't be read. ``make views-check-case`` shows that it fails on
a pin moved to another edge and layer, on a setup arc 60 ps short, on an
early clock-to-output arc 60 ps long and on a missing model.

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

Port budgets count from the mean clock arrival at the block's port registers.
The top must therefore balance its own registers on each channel against that
arrival, which the table gives as the early and late arrival at the register
that the hand-off SDC names, with the hand-off SDC's ``BUFx4_ASAP7_75t_R``
driver on the clock port. The models' insertion range covers every register
of the block, is wider, counts from the clock pin and carries no OCV. The
port registers of ``clk_fab`` lie within 30.8 ps of the mean at SS (26.6 ps
at TT, 23.4 ps at FF) and those of ``clk_host`` within 18.5 ps (13.2 and
10.0 ps), against the 50 ps that sign-off allows (release run, ``make
port-clock`` on the final database). Every input and output meets the budgets
below at every corner in sign-off (release run). The setup uncertainty is 30 ps and the hold uncertainty 10 ps on
each clock.

.. list-table:: Clock arrival in ps, early to late (views of the release run)
   :header-rows: 1

   * - Corner
     - ``clk_fab`` port registers, 5% OCV
     - ``clk_fab`` model insertion
     - ``clk_host`` port registers, 5% OCV
     - ``clk_host`` model insertion
   * - SS
     - 368.5 to 423.7
     - 348.3 to 463.3
     - 237.0 to 278.6
     - 233.9 to 279.2
   * - TT
     - 280.7 to 322.4
     - 266.3 to 349.7
     - 182.9 to 213.7
     - 177.3 to 214.0
   * - FF
     - 232.2 to 265.9
     - 215.8 to 287.2
     - 151.9 to 176.7
     - 144.1 to 176.7

The register that the hand-off SDC names is
``u_core.u_context_state.generation[1195]_reg`` for ``clk_fab`` and
``u_response_return.u_hdr_read.slots[1][18]_reg`` for ``clk_host``.
Sign-off chooses the register nearest the mean again in each corner's own
session, and at FF it chose another ``clk_fab`` register 20 ps earlier
(run record "Release 1.5 run", "Hold").

Timing models
-------------

Each corner has a late model, ``chough_ctx_SS.lib`` for example, and an early
one, ``chough_ctx_SS_early.lib``, which a top reads with ``read_liberty -max``
and ``read_liberty -min``. The two differ only in their clock-to-output arcs,
because a Liberty arc holds one delay and hold at the top needs the earliest
arrival of each output. Their setup and hold arcs are equal.

Both models carry the block's on-chip variation (5% on cells and nets, 10%
on the SRAM macros) and none of its clock uncertainty. A top that derates its
cells must set a derate of 1.0 on the block's instances to avoid counting it
twice. Every arc counts from the arrival at the block's pin, so the top's own
drivers of the clock and data inputs are counted once, on its side.

A model's pins are lumped capacitances. The top therefore times its clock
driver into the clock pin's capacitance, where the flat block has it drive
the port net's RC and take the net derate, and this difference remains in
the comparison below. The table gives the largest difference per corner
between the models and the flat block with its SPEF, with the hand-off SDC
on both sides and the port budgets counted from the clock edge, since a
model has no inner register to refer to. A positive figure means the model
shows more slack than the layout has.

.. list-table:: Models against flat block, largest difference in ps (views of the release run)
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Clock-to-output, late
     - Clock-to-output, early
   * - SS
     - +1.7 (``host_req_hdr[116]``)
     - +0.5 (``scan_in[15]``)
     - +3.9 (``fab_req_dat[52]``)
     - +1.7 (``scan_out[6]``)
   * - TT
     - +1.2 (``host_req_hdr[116]``)
     - +0.4 (``scan_in[15]``)
     - +3.2 (``fab_req_dat[52]``)
     - +0.9 (``scan_out[14]``)
   * - FF
     - +1.0 (``host_req_hdr[116]``)
     - +0.3 (``scan_in[15]``)
     - +2.9 (``fab_req_dat[52]``)
     - -0.6 (``fab_req_dat[52]``)

``make views-check`` allows a model 5 ps of optimism and 25 ps of pessimism,
and these views pass it at every corner; the largest difference is +3.9 ps,
on a late clock-to-output arc at SS.

The models time the block's clock trees with the hand-off SDC's
``BUFx4_ASAP7_75t_R`` driver on the clock ports, which gave an edge of
79.6 ps at the ``clk_fab`` port at SS on the views of release 1.0. An edge of another slew at the clock
pin changes the delay of the first clock buffer, which the models cannot
show. Between an ideal edge and that one it is 13.2 ps at SS.

The reset inputs are left out of the comparison. Their bound leaves the
clock latency out (see Ports and budgets), and a model's setup arc cannot
express that, so their budget must be met against the hand-off SDC.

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
register arrival. ``scan_en`` is held at 0 by the functional SDC and at 1 by
the shift SDC, so no path from it is timed in either mode, and its 500 ps and
5,000 ps budgets constrain nothing.

Resets and power-up
-------------------

Both clocks must run continuously, during a reset and outside it. Each reset must be
held for at least 16 cycles of ``clk_fab`` and 16 cycles of ``clk_host``. At
power-up both resets are asserted together for that long, and they may then
be released in either order. The host sends nothing until ``host_fabric_up``
rises. The link layer must be reset by ``rst_fab_n`` too, and it fills the
block's request credits after its own reset. The block advertises its
response credits once it has reopened.

Either reset may also be asserted alone. The Interface chapter (Resets)
gives the cycle bounds for each case.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect when asserted alone
   * - ``rst_fab_n``
     - Clears every context, the free list, the generations, the retired
       filter and the credit counters, and rewrites the window table.
       ``host_fabric_up`` falls, every request not yet answered is lost, and
       the FIFOs are emptied without delivery. The link layer is reset with
       it.
   * - ``rst_host_n``
     - Empties the ingress and response FIFOs and marks every allocated
       context orphaned. The fabric side goes on, retires the orphaned
       contexts and drops their responses, returning the credits.

While either reset acts and until the FIFOs are empty on both sides, the host
channels accept nothing and ``host_fabric_up`` is low. ``host_fabric_up``
rises once the fabric side is out of reset, its FIFOs are empty and the
window table is initialized. It is the host's only signal that the block will
take requests, and its fall tells the host that every outstanding request is
lost.

Scan
----

Sixteen chains run from ``scan_in`` to ``scan_out`` with ``scan_en`` high and
both clocks at 100 MHz. No chain crosses between the clocks. The scan flops
have only an inverted output, so a chain may invert between its ends.

.. list-table:: Chains (``make scan-shift``, release run)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Polarity
   * - 0, 2, 4, 7, 9, 11
     - ``clk_fab``
     - 841
     - inverting
   * - 1, 3, 5, 6, 8, 10, 12, 13
     - ``clk_fab``
     - 842
     - non-inverting
   * - 14
     - ``clk_host``
     - 931
     - inverting
   * - 15
     - ``clk_host``
     - 932
     - non-inverting

A shift needs 932 pulses on ``clk_host`` and 842 on ``clk_fab`` to pass a
pattern through. The shift mode is timed with ``chough_ctx.shift.sdc``: both
clocks at 10 ns, ``scan_en`` held at 1, both resets held high, and half the
period outside the block on every port. In plain OpenSTA the registers
behind the clock gates are left untimed in this mode (about 11,600
endpoints). The kit's Liberty gives the falling arc of ``ICGx1_ASAP7_75t_R``
from CLK to GCLK the condition ``(ENA) + (!ENA * SE)``, and with SE held at 1
that condition disables the gate's default arc, so no rising edge passes. A
copy of the Liberty without that condition, as the sign-off command reads,
times them.

Power
-----

The block has one supply pair, VDD and VSS. The package redistribution layer
feeds them on M7 on a lattice of exactly 40 um for each net, the VSS points
set 20 um from the VDD points in x and y. The block must be placed so that
the lattice falls on VDD at (4.75 + 40i, 24.5 + 40j) um and VSS at
(24.75 + 40i, 4.5 + 40j) um from its lower left corner, where the grid's M7
straps cross its M6 straps of the same net and the static drop was judged.
There are 35 points on each net. The LEF gives each
point as a 0.544 um square pin on its strap, and ``chough_ctx.feeds.csv``
lists the points with their current. The currents were taken from the sign-off
command's own static IR analysis at the workload's power (its per-resistor
currents), not from a separate run of ``analyze_power_grid``.

.. list-table:: Supply at the workload's power (sign-off, release run)
   :header-rows: 1

   * - Net
     - Power
     - Current
     - Current per feed point
     - Block's own static drop
   * - VDD
     - 186.2 mW at 0.7 V
     - 266.0 mA
     - 2.0 to 25.5 mA
     - 23.8 mV (3.41%)
   * - VSS
     - 186.2 mW at 0.7 V
     - 266.0 mA
     - 2.6 to 27.1 mA
     - 23.9 mV (3.41%)

The block's drop counts from the feed points inward. Any drop in the
redistribution layer and the package comes on top of it, and the
specification's 3% limit is shared between the levels. The block's drop alone is
over the whole limit in release 1.5, which stands in the pending list. The feed points
at the west end, nearest the register files, carry the most current.

Metal stack and kit
-------------------

The block is built on the seven-layer stack that ``make kit`` derives from the
installed ASAP7 kit at build time. It copies the technology LEF, the RC data
and the KLayout layer map into ``build/kit`` without M8, M9, V7, V8, V9 and
the pad layer, so that every stage reads only M1 to M7 and the kit's DRC and
LVS decks apply unchanged. The GDS is streamed with that layer map and holds
no shape above M7 (``make final-checks``). A top on the same stack must build
its own kit the same way.

Estimates
---------

The SRAM macros have a typical timing and power view only, which every
corner reuses with a 10% derate on its delays. Every figure that rests on
them is therefore an estimate: the timing models, the clock arrivals above,
the block's internal slack and hold, the workload's power (134 mW of the
186 mW was in the macros in release 1.4), the feed-point currents and the static drop.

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
