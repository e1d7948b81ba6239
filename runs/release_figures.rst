Strap share, static drop and top layer of release 1.0
====================================================

The requirements close the job when the block signs off on the seven-layer
stack with its strap share and drop shown. This record gives the three
figures of the release run (run record "Release 1.0 run", commit bee50a3),
how each is counted, and where it comes from.

Strap share of M6 and M7
------------------------

The floorplan stage counts the share on the database with its power grid
(``flow/checks/floorplan.py`` and the stage's own log). For each of M6
(horizontal) and M7 (vertical), every routing track of the layer's track
grid inside the core is visited. A track is lost to the grid when its centre
lies within a VDD or VSS strap on that layer widened on each side by half the
layer's wire width and the spacing rule for a wire of the strap's width, so
that no signal wire of minimum width can use it there. A track that a strap
blocks over any length counts as lost over its whole length. Every M6 and M7
strap of this grid runs the full width or height of the core (51 on M6,
73 on M7, all 0.544 um wide).

.. code-block:: text

   [INFO FLW-0040] M6 straps: 51, 570 of 2886 tracks lost, share 19.8%
   [INFO FLW-0040] M7 straps: 73, 817 of 4328 tracks lost, share 18.9%
   PASS M6 track share: 570 of 2886 tracks, 19.8%
   PASS M7 track share: 817 of 4328 tracks, 18.9%

Both are within the specification's 20%.

Static drop
-----------

Sign-off's IR group solves each net with the instance powers of the
workload at TT (185.9 mW, 265.6 mA at 0.7 V) and the 35 feed points of each
net on M7 as ideal supplies.

.. code-block:: text

   fail drop/VDD: 4.007 % (at most 3), 28 mV at u_ingress.g_dat_macro[2].u_dat_ram.u_macro (26.59, 143.52)
   fail drop/VSS: 3.9883 % (at most 3), 27.9 mV at clkbuf_0_clock_gate_2_part1_gclk (5.454, 173.88)

Both miss the 3% limit, which stands open in the pending list.
``make ir-report`` on the same sign-off drop scripts agrees to 0.002 mV and
puts 74% of the worst VDD path and 80% of the worst VSS path on M6, where
the current of the west register files spreads along the straps to the
nearest feed column of its net.

.. image:: release_ir_vdd.png

.. image:: release_ir_vss.png

The maps are drawn by ``flow/checks/ir_map.py`` from the solved grid, with
the feed points, the macro outlines and the M6 and M7 straps.

Nothing above M7
----------------

``make final-checks`` reads the final GDS with the kit's layer map and
counts every shape on the layers above M7. ``make final-checks-case`` adds
one M8 rectangle to a copy and sees the check fail.

.. code-block:: text

   PASS above M7: none on M8, M9, V7, V8, V9
   FAIL above M7: shapes on {'M8': 1}
   PASS final-checks-case: the check fails on a shape on M8

The technology files that every stage reads end at M7 (``make kit``), and
the floorplan check confirms that the technology and the grid end there.
