ECO slew pins and a trial incremental route
===========================================

Runs: ``make eco`` with ``ROUTE_DIR`` on a copy of the routed database and
SPEF of the second clean-checkout sign-off run, 4 threads. The reference is
the ECO of that run (commit 570a8a5, 8 threads), whose detailed route of
every signal net took 46 minutes and ended with no violation. No trial below
reached the end of the ECO, and sign-off was not run on any of them.

Slew pins
---------

Sign-off found four pins over the 320 ps limit at SS. Three of them are the
loads of one net, and the fourth is a hold buffer's output. The figures are
from ``report_check_types -max_slew`` at SS, on the routing stage's
extraction and on sign-off's.

.. list-table::
   :header-rows: 1

   * - Pins
     - Net and driver
     - Routed wire
     - After routing (ps)
     - At sign-off (ps)
   * - ``_097073_/B``, ``_099022_/A``, ``_099024_/A2``
     - ``net12302``, ``place12302`` (BUFx6f), fanout 3, loads 98 um east and
       33 um north of the driver
     - 180 um (M2 26, M3 53, M4 48, M5 26, M6 26, M7 1), 146 vias, 39 fF
     - 349.4
     - 343.0
   * - ``hold33239/Y``
     - ``net33220``, ``hold33239`` (HB2xp67, a hold buffer of the routing
       stage), fanout 1, the replay macro's ``wd_in[229]`` (5 fF)
     - 41 um, 34 of them on M6, 7.3 fF after routing, 9.7 fF after the ECO
     - 284.2
     - 338.8

The slew of ``net12302`` comes from its wire, since the driver's own output
slew is 25 ps. A global-route estimate on the final guides gave 344 ps, close
to extraction. The routing stage repairs slew before its last legalization,
and that legalization moved the load ``_099022_`` one row, so the net went
through the incremental global route again after every repair had seen it.
``net13911`` (BUFx5, 181 um, 325 ps after routing) is the same case. The
ECO's slew repair found such nets and could not mend them. Its buffering
works from the Steiner tree and the mean wire figures, by which the net
needs no buffer (a placement estimate gives 176 ps), and a larger driver
does not change a slew that the wire sets.

``hold33239`` is a weak delay cell on a long M6 wire. It was under the limit
after routing. The ECO routed every net again, which gave this wire new
neighbours and 2.4 fF more coupling. Four more hold buffers of the same kind
(326 to 332 ps after routing) were resized by the ECO.

Changes
-------

* ``flow/eco.tcl`` puts a BUFx4f halfway between the driver and the centre
  of the loads on each net whose loads are over the limit with more than
  twice the driver's slew. On the routing stage's extraction these are
  ``net12302`` and ``net13911``, and on the ECO's own extraction
  ``net12302`` alone.
* ``flow/eco.tcl`` repairs slew with a margin of 20% instead of 10%, which
  covers the coupling that a new route of every net added above.
* ``flow/route.tcl`` repairs slew once more on the final global routes, after
  the legalization and incremental route that follow the hold repair. This
  change has not been run.

The ECO of this commit was run up to the start of detailed routing and
stopped there, since the route of every net takes about 46 minutes on 8
threads. Its own extraction put ``net12302`` at 332 ps, so one buffer went
in. The first slew repair then found 23 slew violations under the 20%
margin, resized 10 cells and added 15 buffers on 18 nets. Setup and hold
repair matched the reference (88 cells resized, 535 hold buffers). The last
slew repair found 5 violations and changed no cell. In all, 648 cells were
new, moved or resized, with a largest move of 9.9 um. Figures after the new
route are not available, and the slew pins stay open until the next full
run.

In its place, the same session was run again up to the incremental global
route of the changed nets, and slew was read at SS on global-route
parasitics (wires 10% up, as at the routing stage). On the routed database
these came within 6 ps of extraction for ``net12302``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Routed database (ps)
     - After the ECO's repairs (ps)
   * - ``_097073_/B``, ``_099022_/A``, ``_099024_/A2``
     - 343.6
     - 73.3
   * - ``hold33239/Y``
     - 301.2
     - 41.1
   * - ``_113910_/A1``
     - 364.1
     - 187.3
   * - pins over 320 ps
     - 8
     - 0

Incremental route
-----------------

An ECO that routes only the nets that its repairs changed was tried three
times. It noted each cell's place and footprint and each net's pins before
the repairs, and afterwards removed the wires of the nets whose pins were
added, removed or moved, and of the nets on cells that abut a changed cell in
their row. Flavour swaps keep the footprint and counted as unchanged. The
saved guides fed the incremental global route, and the detailed route kept
every other wire.

.. list-table::
   :header-rows: 1

   * - Trial
     - Parasitics for the repairs
     - Outcome
   * - 1
     - a new extraction in the ECO session
     - 1,639,060 router violations at 30% of the first pass, stopped
   * - 2
     - the routing stage's SPEF, then global-route estimates for the last
       slew repair
     - ``repair_design`` stopped with RSZ-0074 (``net11993``, global route
       reached 1 of 8 pins)
   * - 3
     - the routing stage's SPEF, and the buffers above
     - 660 cells changed, 1,805 wires removed (1,301 changed nets and 1,073
       beside them). Pin access took 8 minutes, and the first pass had 1,551
       violations at 30% and 2,811 at 60%, when it stopped 10 minutes in
       with ``[ERROR DRT-1231] Pin u_core.u_delivery.headers\[657\]_reg/SE
       does not have access point``

``extract_parasitics`` rewrites the wires without the router's patches, and
the router then found violations on nearly every kept wire. The ECO must
therefore read the routing stage's SPEF and extract only after its own
route. The DRT-1231 pin belongs to a net whose wire had been removed, and its
access point was most likely blocked by a kept wire of another net. A retry
needs the pin's name, but the Tcl error carries only the message ID and the
log is not flushed during the session. ``utl::teeStringBegin`` and
``utl::teeStringEnd`` around ``detailed_route`` capture the text. Until a
retry that removes the wires around such a pin has been run, the ECO keeps
routing every signal net again.
