Release 1.3 run
===============

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12`` on a clean clone
of commit fca96a7, with an empty home folder. Beside it ran a sign-off mutant
run on three threads in its first 15 minutes, single-thread timing sessions
on release 1.2's and this build's databases, and, in its last three
minutes, the setup trial below on two threads. The whole make took 3 hours 27 minutes.

After it, the pending list was brought up to date and the hand-off views
were copied from this build (commit bdd6bc2, which changes no build input),
and ``signoff run signoff/chough_ctx.toml --record -j 12`` was run on the
same build.

What changed against release 1.2
--------------------------------

One flow change, from the cause read in release 1.2 (run record "Release 1.2
run", "Clock-pin slew"): the tree stage splits every leaf clock net whose
registers span more than 40 um (width plus height of their pins' box). It
cuts the leaf at the widest gap between its registers along the longer
side, gives the far group a buffer of the driver's cell type fed from the
driver's own input net, and places each buffer at the centre of its group
(``split_wide_leaves`` in ``flow/clock_tree.tcl``). The port leaves are left
as built.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.5 min
     - 67,491 cells
   * - floorplan
     - 1.2 min
     - the grid of release 1.1: M6 19.7%, M7 19.5%; 35 feed points a net
   * - placement
     - 10.7 min
     - the same database as releases 1.1 and 1.2 (same checksum)
   * - clock tree
     - 10.6 min
     - 56 leaves split (FLW-0108); 8,316 hold buffers; setup -15.4 ps at SS
       and hold +3.3 ps at FF with the flow's estimates, as in the trial of
       the split on release 1.2's placement
   * - global route, repair and detailed route
     - 106 min
     - no overflow (wire 1,254,208 um at global route against 1,272,665);
       setup repair at global route ended at +20.0 ps in its own view (699
       endpoints to repair against 913); 68 hold buffers; router
       violations 44,731 / 10,917 / 8,842 / 584 / 27 / 5 / 5 / 0; after
       extraction setup -21.7 ps at SS, hold -27.3 ps at FF (135
       endpoints, mostly replay macro write data) with the flow's margins
   * - ECO
     - 40 min
     - 107 cells to a faster flavour; 7 slew buffers; setup repair to
       +10.0 ps on the routed wires; 625 hold buffers (hold repair ended on
       RSZ-0064); one hold cell given a buffer (``net37491``, 43.8 um to a
       macro pin); every signal net routed again (43,772 / 10,486 / 8,582 /
       615 / 62 / 13 / 11 / 11 / 0 violations); after extraction setup
       -10.9 ps at SS (3 endpoints) and hold +0.3 ps at FF with the flow's
       margins
   * - final, views, own checks, sign-off, hand-off checks
     - 37 min
     - see below

The ECO's stage report, before and after (flow's view: SS and FF in one
session, 10 ps more hold on data inputs than sign-off):

.. code-block:: text

   stage routed                          stage eco
   setup_wns_ps SS -16.7                 setup_wns_ps SS -10.9
   setup_tns_ps SS -75.9                 setup_tns_ps SS -15.1
   hold_wns_ps FF -26.7                  hold_wns_ps FF 0.3
   hold_tns_ps FF -820.9                 hold_tns_ps FF 0.0
   setup_violating_endpoints 12          setup_violating_endpoints 3
   hold_violating_endpoints 127          hold_violating_endpoints 0
   max_slew_violations 0                 max_slew_violations 0
   cells 91911                           cells 92544

Own checks
----------

Every own check of ``make signoff`` passed: the four-state reset check, the
floorplan and scan checks on the placed database, the scan shift of all 16
chains (13,645 flops) with its failing case, the SLVT share (4,058 of
92,544 instances, 4.4%) and the check for shapes above M7 with its failing
case, and ``make views-check`` with its failing cases (models within 4.5 ps
of the flat block at every corner).

Sign-off
--------

The sign-off run inside ``make signoff`` read the pending list of fca96a7
and the committed views of release 1.2:

.. code-block:: text

   FAIL  rebuilt      1 of 9 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.010945 ns (at least 0), u_core.pick_index[1]_reg/QN to u_core.u_context_state.generation[1259]_reg/D; 3 of 29851 endpoints miss, by 0.01508 ns in all
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.4 % (at most 3), 23.8 mV at u_response_return.g_dat_macro[0].u_dat_ram.u_macro (26.59, 16.08)
         fail drop/VSS: 3.4239 % (at most 3), 24 mV at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro (18.22, 143.52)
   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*/TT: nothing fails under the pending row chough_ctx:clocks:slew/*/TT: remove the row
   FAIL  record       19 of 20 items passed
         fail setup_slack_ns: -0.010945, recorded as 0.011166 (within 0.02)
   SIGNOFF FAIL chough_ctx (not signed off): 25 passed; failed: slack, clocks, rebuilt, record; open: ir; not applicable: frozen, antenna, levels, faults

With the pending list brought up to date and the views copied from this
build, ``--record`` wrote the figures to ``runs/signoff.csv`` and ended
open, with every miss on the list:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.010945 ns (at least 0), u_core.pick_index[1]_reg/QN to u_core.u_context_state.generation[1259]_reg/D; 3 of 29851 endpoints miss, by 0.01508 ns in all
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
   PASS  routing      7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chough_ctx (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, levels, faults, record

Clock-pin slew
--------------

Closed. The worst clock pin reads 36.4 ps at TT
(``u_core.u_delivery.headers[1165]_reg/CLK``), none of 13,645 over 60 ps,
against 83.1 ps on three pins in release 1.2. The leaf of release 1.2's miss
(five context-store registers in two groups 58 um apart) is now two
leaves, and no leaf wire joins registers that far apart.

Port registers
--------------

Sign-off's port skew: ``clk_fab`` 19.9 ps at SS (``beat_data[77]_reg`` at
439.4 against a mean of 419.5 ps), 14.8 ps at TT and 12.5 ps at FF;
``clk_host`` 22.2, 17.5 and 14.9 ps. Both are inside the project's own
30 ps, so its ``port-skew`` row is gone, and inside sign-off's 50 ps.

The port leaves were not changed by the split, so the 10.4 ps gained on
``clk_fab`` came with the routed wires again, as the 6.7 ps lost in release
1.2 did. A flow session on both releases' final databases with their SS
SPEF read the ``clk_fab`` clock path of ``beat_data[77]_reg``: all fabric
data registers hang on the first east trunk, whose four 43 um hops from
``clk_fab_port_trunk_1_0`` to ``_1_3`` run along y = 86 um through the middle
band. The first hop's net extracted at 22.4 fF in release 1.2 and 20.9 fF
here, against 8.8 to 16.2 fF on the other three, and the next buffer's
stage took 54.2 and 46.0 ps. The trunk's arrival therefore rests on where the
router takes that one wire; a non-default rule or a layer range for the
port trunk nets would take it away from the router, and was not tried.

Setup
-----

Three endpoints miss at SS by 10.9 ps at most, all from
``u_core.pick_index[1]_reg`` into ``u_core.u_context_state.generation[]``
registers. The path has eleven stages of logic and buffers after the flop,
with an ``OA21x2`` of the regular flavour taking 149 ps behind a buffer that
drives 32.4 fF, and the launch clock arrives 67 ps after the capture clock
(473.1 against 405.7 ps at SS).

Before its reroute, the ECO's setup repair ended with +10.0 ps in its own
report, on the routing stage's extracted wires (OpenROAD warned with
EST-0027 that it had no estimated parasitics for anything else), and its
hold repair after that keeps 20 ps of setup in hand.
The ECO then routes every signal net again, and the extraction of the new
wires gave -10.9 ps, in the flow's view and in sign-off alike. Which wires
of the reroute moved these paths was not read. Other generation registers
were among the routing stage's worst setup paths too (``generation[1499]``
and ``[1467]``), so this cone is short on slack throughout.

The fix is a threshold-voltage swap after that reroute: a faster flavour
has the same footprint and pins, so no wire moves. As a trial outside the
flow, the ECO's own ``speed_up_paths`` (ten rounds, SLVT share limited to
25%, cells with less than 15 ps of hold slack left alone) was run on this
build's ECO database with its extraction, two threads:

.. code-block:: text

   worst slack max -10.9
   worst slack min 0.3
   [INFO FLW-0135] round 1: 20 cells swapped to a faster flavour
   [INFO FLW-0135] round 2: 0 cells swapped to a faster flavour
   worst slack max 0.7
   worst slack min 0.3
   after: setup viol 0 hold viol 0 open 0

``signoff run signoff/chough_ctx.toml --only slack,clocks,electrical
-D odb=<that database>`` then gave ``PASS slack 36 of 36 items passed``
and ``PASS electrical 13 of 13 items passed``, with setup +0.7 ps at SS and
hold +6.0 ps at FF (func mode); its clocks check was stopped unfinished to
free the cores for the record run, so it gives no clock figure. The step is
in the ECO stage from commit 5cf643d, after the last extraction, and runs
only when a setup path misses.

The ECO stage of 5cf643d was then run on this build's routed database at
12 threads (40 minutes), outside a clean checkout. It repeated this build's
ECO up to its new step (107 and 0 flavour swaps, 625 hold buffers, one hold
cell given a buffer, 692 cells touched, router violations to 0 in the same
nine passes), and the step then swapped the same number of cells:

.. code-block:: text

   [INFO FLW-0135] round 1: 20 cells swapped to a faster flavour
   [INFO FLW-0135] round 2: 0 cells swapped to a faster flavour
   stage eco
   setup_wns_ps SS 0.7
   hold_wns_ps FF 0.3
   setup_violating_endpoints 0
   hold_violating_endpoints 0
   router_violations 0
   open_after 0
   routed_swaps 20

``signoff run --only slack,electrical -D odb=<that database>`` read setup
+0.7 ps at SS (+114.9 at TT, +168.4 at FF) and hold +6.0 ps at FF; electrical
passed, and slack failed only on its pending row ("nothing fails under the
pending row chough_ctx:slack:setup/func/SS: remove the row"). It has not been through a clean-checkout run, so the
setup row stays in the pending list.

Static drop
-----------

The grid is release 1.1's, and so is the drop: 3.40% on VDD (23.8 mV at
``u_response_return.g_dat_macro[0]``) and 3.42% on VSS (24.0 mV at
``u_ingress.g_hdr_macro[1]``) at 186.7 mW. ``make ir-report`` on the drop
scripts of the record run (maps ``release13_ir_vdd.png`` and
``release13_ir_vss.png``, feed points in magenta):

.. code-block:: text

   VDD: worst drop 23.80 mV (3.40% of 0.7 V) at u_response_return.g_dat_macro[0].u_dat_ram.u_macro at (26.59, 16.08) um
   VDD: worst standard cell 20.88 mV at macro_clock_30 at (38.02, 27.81) um
   step  worst mV  share:  V6 2.33 10%, M6 19.67 83%, V5 0.21 1%, V4 1.59 7%
   VSS: worst drop 23.97 mV (3.42% of 0.7 V) at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro at (18.22, 143.52) um
   VSS: worst standard cell 23.56 mV at clkbuf_4_9__f_clock_gate_3_part1_gclk at (5.72, 151.20) um
   step  worst mV  share:  M7 13.04 54%, V6 2.74 11%, M6 6.72 28%, V5 0.13 1%, V4 0.42 2%, M4 0.93 4%

The three attempts that the requirements allow were made by release 1.1
(pending row ``chough_ctx:ir:drop/*``).

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (bfd10b3)
     - This run (fca96a7)
   * - setup, func SS / TT / FF
     - +11.2 / +121.8 / +177.8 ps
     - -10.9 (3 endpoints) / +114.9 / +168.4 ps
   * - setup, shift SS
     - +762.5 ps
     - +762.8 ps
   * - hold, FF / TT / SS
     - +3.5 / +14.4 / +20.8 ps
     - +6.0 / +14.4 / +22.7 ps
   * - slew over 320 ps
     - none
     - none
   * - clock-pin slew at TT
     - 83.1 ps (3 pins over 60 ps)
     - 36.4 ps
   * - port registers against the mean, clk_fab at SS / TT / FF
     - 30.3 / 24.5 / 21.1 ps
     - 19.9 / 14.8 / 12.5 ps
   * - port registers against the mean, clk_host at SS / TT / FF
     - 19.4 / 14.8 / 11.7 ps
     - 22.2 / 17.5 / 14.9 ps
   * - static drop, VDD and VSS
     - 3.40%, 3.42%
     - 3.40%, 3.42%
   * - router markers in sign-off
     - 0
     - 0
   * - power at the workload
     - 186.5 mW
     - 186.7 mW
   * - cells after the ECO, SLVT share
     - 92,691, 4.5%
     - 92,544, 4.4%
   * - hold buffers in the ECO
     - 494
     - 625

What closed
-----------

* Clock-pin slew at TT: 36.4 ps (was 83.1 ps on three pins), by the leaf
  split in the tree stage.
* The project's own port-register target: every port register within
  22.2 ps of its clock's mean at every corner (was 30.3 ps).

What is open, and why
---------------------

* Setup at SS, -10.9 ps on three endpoints, moved there by the ECO's full
  reroute after its own repair had them at +10.0 ps (see Setup). The flow
  now swaps flavours after the reroute; on this database that gave +0.7 ps
  in sign-off, but not yet in a clean-checkout run.
* Static drop 3.40% and 3.42%, after the three attempts.

Leaf helper
-----------

After the release run, the two leaf steps of the tree stage
(``centre_leaf_buffers`` and ``split_wide_leaves``) were given one helper,
``register_leaf``, in place of two copies of the loop that finds a leaf's
clock buffer and register pins (commit ca2dca2). The tree stage with it was
run on this build's placed database at 12 threads: FLW-0107 (57 and 5
buffers moved) and FLW-0108 (56 leaves split) as in the release run, the
same stage report, and a sorted dump of every instance (name, master,
place, status) and every net (name, type, pins) equal to the release run's
tree database. The two database files differ in bytes: the order in which
a few port-tree buffers and nets are stored differs, which the sorted dump
does not show. Whether that order changes between two runs of one commit,
and so whether the router then takes other paths, was not read.

Not run
-------

``--release`` was not run on this build, since the record run shows groups
open and the release bars allow none. The figures rest on the typical-only
SRAM models for the macros' timing and power.
