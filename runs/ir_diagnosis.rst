Static drop diagnosis
=====================

Run: the final database and the sign-off drop scripts of the second
clean-checkout sign-off run (commit 570a8a5, run record "Second
clean-checkout sign-off run"), which read 9.05% on VDD and 10.14% on VSS
against the specification's 3%. ``make ir-report`` was run on them with
``IR_RECORD`` set to that run's ``ir`` folder.

For each net, ``flow/checks/ir_grid.tcl`` sets the layer resistances,
instance powers and M7 feed points that sign-off used, solves the grid once
with ``analyze_power_grid`` and writes it as a resistor deck with
``write_pg_spice``. ``flow/checks/ir_split.py`` solves the deck again and
must agree with the solver's instance voltages to 0.5 mV. It agreed to
0.001 mV on both nets, and the worst drops are exactly sign-off's (63.36 mV
and 71.00 mV). The split follows the path of largest current from the worst
instance up to its feed point and charges each resistor on it to its layer
or via level.

.. code-block:: text

   ########## IR report #################
   Net              : VSS
   Worstcase IR drop: 7.10e-02 V
   Percentage drop  : 10.14 %

Load
----

The drop run carries 185 mW (264 mA at 0.7 V) of the workload at TT. The
macros take 72% of it. Their Liberty models give 100.9 mW at this activity
(5.6 mW on each register file), and sign-off adds the specification's macro
power for IR on top (33.0 mW). Both rest on the kit's abstract SRAM models,
so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - macros (Liberty 100.9, specification 33.0)
     - 133.9
   * - combinational
     - 20.4
   * - clock network
     - 15.5
   * - sequential
     - 15.2
   * - total
     - 185.0
   * - internal (Liberty part only)
     - 126.7
   * - switching (Liberty part only)
     - 22.4
   * - leakage (Liberty part only)
     - 2.8

Power by unit is summed by instance name from ``power/instances.tsv``, with
the specification's macro power added to the macros' own units. Synthesis
flattens the design and renames most logic cells, so everything without a
unit in its name (clock tree, port buffers, repair buffers and most gates)
falls to the top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Drop-run load (mW)
   * - ``u_core``
     - 9,737
     - 73.3
   * - ``u_ingress``
     - 2,217
     - 40.3
   * - top level
     - 223,465
     - 37.7
   * - ``u_response_return``
     - 1,905
     - 33.6
   * - ``u_reset_ctrl``
     - 18
     - 0.02

.. list-table::
   :header-rows: 1

   * - Second level
     - Drop-run load (mW)
   * - ``u_core.u_replay_store`` (four 256x256)
     - 28.2
   * - ``u_response_return.g_dat_macro`` (four 64x64)
     - 25.6
   * - ``u_ingress.g_dat_macro`` (four 64x64)
     - 25.5
   * - ``u_core.u_window_table`` (four 128x64)
     - 25.2
   * - ``u_ingress.g_hdr_macro`` (two 64x64)
     - 13.1
   * - ``u_core.u_context_store`` (two 256x128)
     - 11.0
   * - ``u_response_return.u_hdr_ram`` (one 64x64)
     - 6.3
   * - ``u_core.u_context_state``
     - 3.8

Drop split
----------

The worst VDD instance is the response data FIFO
``u_response_return.g_dat_macro[0].u_dat_ram.u_macro`` at (26.6, 16.1) um in
the south-west cluster of five register files (32 mW within about 45 by
20 um). The worst VDD standard cell is ``output22065`` at (32.1, 2.4) um
beside it. On VSS the worst instance is ``clkbuf_4_7__f__062710_`` at
(6.1, 8.6) um on the west edge, which has no VSS feed point within 25 um
(the first VSS feed column is at x = 31.56 um).

.. list-table:: Drop along the path of largest current (mV)
   :header-rows: 1

   * - Step
     - VDD, worst macro
     - VDD, worst cell
     - VSS, worst cell
   * - M7 straps
     - 52.1
     - 16.0
     - 34.3
   * - V6 arrays
     - 1.8
     - 0.3
     - 4.6
   * - M6 straps
     - 4.8
     - 4.2
     - 29.2
   * - V5 arrays
     - 0.6
     - 0.1
     - 0.1
   * - M5 straps
     - 1.0
     - 38.2
     - 0.9
   * - V4 and the macro's M4 pins
     - 3.1
     - 0.0
     - 0.2
   * - via stack V3 and V2
     - not on path
     - 0.0
     - 0.4
   * - M2 and M1 rails, V1
     - not on path
     - 0.0
     - 1.4
   * - total
     - 63.4
     - 58.7
     - 71.0

.. list-table:: Drop per layer over every node (mV)
   :header-rows: 1

   * - Layer
     - VDD mean
     - VDD worst
     - VSS mean
     - VSS worst
   * - M7
     - 18.3
     - 61.4
     - 20.1
     - 68.5
   * - M6
     - 21.8
     - 61.4
     - 24.0
     - 68.7
   * - M5
     - 20.9
     - 62.9
     - 22.3
     - 69.2
   * - M4
     - 20.8
     - 63.4
     - 22.3
     - 69.6
   * - M3
     - 18.0
     - 58.7
     - 19.9
     - 69.4
   * - M2
     - 17.9
     - 58.7
     - 19.6
     - 71.0
   * - M1
     - 17.9
     - 58.7
     - 19.7
     - 71.0
   * - cell pins, weighted by current
     - 34.1
     - 63.4
     - 37.9
     - 71.0

.. list-table:: M7 drop by distance from the nearest feed point of its net (mV)
   :header-rows: 1

   * - Distance (um)
     - VDD mean
     - VDD worst
     - VSS mean
     - VSS worst
   * - under 1
     - 1.0
     - 6.1
     - 0.9
     - 6.0
   * - 1 to 4.4
     - 7.0
     - 32.5
     - 6.3
     - 36.0
   * - 4.4 to 8.7
     - 14.7
     - 55.7
     - 14.4
     - 61.2
   * - 8.7 to 17.3
     - 18.5
     - 61.3
     - 18.4
     - 65.6
   * - 17.3 to 30
     - 20.0
     - 61.3
     - 23.2
     - 68.4

What dominates
--------------

The drop is made in M7 and M6 around the feed points. M7, V6 and M6 take
93% of the worst VDD path and 96% of the worst VSS path, and the mean node
on M7 already sits 18 to 20 mV down. The M1 and M2 rails and the via stack
from M2 to M5 add less than 2 mV anywhere. Each feed point is a 0.54 um
square on one M7 strap of 0.544 um (about 0.74 ohm per um at sign-off's
0.40 ohm a square) and delivers 7.5 mA on average, more at the register
files. M7 nodes 1 to 4.4 um from a feed point are 7 mV down on average, and
those 4.4 to 8.7 um away 15 mV. Most of the drop is therefore the spreading
resistance of a point feed into one narrow strap and across the first
8.64 um strap pitch.

The worst spots are the register-file clusters (the response FIFOs in the
south-west and the ingress FIFOs in the north-west, 6.4 mW each in the
drop run) and, on VSS, the 31 um west strip without a VSS feed point. The
worst VDD cell shows the same effect one layer down. The M6 straps over the
south-west cluster sit about 40 mV down, so its M5 strap carries current
65 um south from the first M6 strap that is less loaded, and that M5 run
takes 38 mV. The grid therefore needs lower resistance from each feed point
into the first two or three strap pitches (wider or bundled M7 and M6
straps through the feed points, more V6 cuts there) and more metal over the
register files, rather than anything below M5.

Placed database
---------------

The scan-enable tree named each buffer and the net it drives alike
(``scan_en_tree_0_1``), so the netlist that sign-off writes from a placed
database stopped in Yosys. The routing stage renames such nets, which is why
the final database was not affected.

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_tree_0_1' because a signal with the same
   name was already created at .../layout/final.v:75205.7-75205.23!

Buffers are now ``scan_en_buffer_L_N`` and their nets
``scan_en_branch_L_N``. After ``make place`` with that change,
``signoff run --only power,ir -D odb=build/place/chough_ctx.odb`` wrote the
netlist, ran the workload on it and then stopped at extraction ("extraction
found no routed net"), because its power check needs extracted parasitics.
Sign-off therefore judges drop on routed databases only. On a placed
database, ``make ir-report IR_ODB=build/place/chough_ctx.odb IR_PARTIAL=1``
applies the powers of a routed run and states the power of the instances
that the placed database does not have yet (clock tree, hold and repair
buffers).

.. list-table::
   :header-rows: 1

   * - Database
     - VDD
     - VSS
     - Power left out
   * - final, sign-off at 570a8a5
     - 9.05%
     - 10.14%
     - none
   * - placed at 32bcb56, powers of 570a8a5
     - 8.74%
     - 9.41%
     - 17.8 mW of 185.0 mW

Pictures
--------

``runs/ir_drop_vdd.png`` and ``runs/ir_drop_vss.png`` show the worst cell
pin in each 2 um bin with the feed points, the macro outlines and the M6
and M7 straps of the net (``flow/checks/ir_map.py``, written by
``make ir-report``). ``runs/layout.png`` is the final layout of the
same run drawn by ``flow/picture.tcl``, with the M6 and M7 straps, the feed
points, and the standard cells shaded by top-level unit.

Not covered
-----------

The split is static and for the one workload that sign-off simulates. It
follows one path from each worst instance, so a share in the path table
holds for that path only. The macros' power rests on abstract models. The
``write_pg_spice`` command of the installed OpenROAD stops with ``map::at``
after it writes the resistors, so the current sinks are rebuilt from the
powers and the solver's instance voltage file, and the agreement check
guards that step.
