Incremental ECO route
=====================

Runs: the ECO's repairs and detailed route on a copy of the routed database
and SPEF of release 1.0 (commit bee50a3), with the scripts of commit f5832e4 on the
branch dev-eco_incr (kept off the flow, see the end), 8 threads, while another flow ran beside
it. Sign-off was not run on any of them. The reference is the ECO of release
1.0 itself (12 threads), which removed every signal wire and routed the
block again along the guides.

What the trial did
------------------

* The repairs read the routing stage's SPEF instead of extracting again,
  since an extraction in the session rewrites the kept wires without the
  router's patches (run record "ECO slew pins and a trial incremental
  route").
* A cell counted as changed when it was new, moved or took another
  footprint; a swap of flavour keeps footprint and pins and kept its wires.
  The wires removed were those of every net on a changed cell, of every net
  on a cell abutting one in its row, and of every net that gained or lost a
  pin.
* The detailed route ran in sessions of its own. When one stopped with
  DRT-1231 (a pin without an access point), the next removed as well the
  wires of every net with an M1 to M3 guide over that pin's cell, up to
  three times, and then fell back to routing every signal net again.

Figures
-------

The repairs were the same as the release ECO's (839 cells changed against
823 there, from a second round of flavour swaps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 ECO (every net)
     - Trial, attempt 1
     - Trial, attempt 2
   * - Nets routed again
     - all 95,303
     - 3,086 (1,419 with new or lost pins, the rest on changed or abutting
       cells)
     - 3,199 (113 more over ``orphan_bits[148]_reg``)
   * - Pin access (elapsed)
     - 2 min 12 s
     - 3 min 48 s
     - 3 min 58 s
   * - First pass: violations, CPU time, elapsed
     - 43,966, 89 min 33 s, 8 min 1 s
     - stopped at 80% with DRT-1231 on
       ``u_core.u_context_state.orphan_bits[148]_reg/SE``
     - 9,411, 63 min 0 s, 8 min 29 s
   * - Second pass
     - 11,156, 103 min 39 s, 9 min 23 s
     - not reached
     - 1,852, 59 min 20 s, 7 min 59 s
   * - Third pass
     - 9,460
     - not reached
     - stopped with DRT-1231 on ``u_ingress.u_dat_read.slots[1][145]_reg/D``
   * - End
     - 0 violations after 30 min 17 s of detailed route
     - session ended after the first pass
     - stopped by hand, 25 min in

Reading
-------

* Each pass of the router still visits the whole block: keeping 92,000 of
  95,000 wires cut the first two passes' CPU time by 30 to 43%, but the
  elapsed time of a pass stayed at about 8 minutes, so an incremental route
  of this size would not be much shorter than the full one.
* Both stops name a pin of a net whose wire was kept when the pass began:
  the SE pin of a scan-enable branch and the D pin of a replay-store slot
  register. Their nets were ripped up by the router during a pass to clear a
  violation, and the router then found no access point for the kept pin.
  Freeing the first pin's surroundings moved the stop to another pin one
  pass later. The trial has no measure that prevents it, since the pins
  cannot be known before the pass that rips them up.
* With 800 changed cells, a bounded reroute therefore cost more time than
  the full one, and the ECO of the flow keeps removing every signal wire and
  routing along the guides. For a late fix of a few tens of cells (the
  size at which the sign-off tool's closing notes report an incremental
  route of 15 minutes),
  the trial's scripts are the starting point. They are not in the flow,
  because their success path has not been run to the end.

Not done: the trial never reached a routed database, so its timing, DRC and
sign-off are not known.
