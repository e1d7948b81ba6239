Release 1.4 run
===============

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12`` on a clean clone
of commit 4c0394d, with an empty home folder. Beside it ran, in its first
25 minutes, a second run of the tree stage of the same commit on release
1.3's placed database (12 threads), and from its 22nd to its 38th minute a
dry run of ``.ci/run`` on a clean clone of the same commit with an empty
home folder (passed in 958 s). The whole make took 3 hours 19 minutes.

A first start at commit ebace44 was stopped in its global route, 22 minutes
in, when the tree stage was found to store its port-tree objects in an order
that changed from run to run (below).

After it, the pending list was brought up to date and the hand-off views
were copied from this build (commit e27a2fa, which changes no build input),
and ``signoff run signoff/chough_ctx.toml --record -j 12`` was run on the
same build.

What changed against release 1.3
--------------------------------

Three flow commits:

* 5cf643d: the ECO stage ends with a threshold-voltage swap when setup
  still misses after its reroute and extraction (``speed_up_paths``: ten
  rounds, SLVT share at most 25%, cells with less than 15 ps of hold slack
  left alone; a faster flavour keeps footprint and pins, so no wire moves),
  then writes the database and extracts again. The stage report gains
  ``routed_swaps``. Cause and trial: run record "Release 1.3 run", "Setup".
* ca2dca2: the two leaf steps of the tree stage share one helper
  (``register_leaf``); same content on release 1.3's placement.
* 4c0394d: the tree stage's list of port registers is in name order.

Repeatability
-------------

Two runs of the tree stage of commit ca2dca2 at 12 threads on the same
placed database (release 1.3's, and the first start at ebace44, whose
placement was byte for byte release 1.3's in storage order) gave the same
stage report, log and sorted dump of every instance and net, but 32 lines
of the unsorted dump differed: port-tree buffers (``clk_fab_port_node_*``,
``clk_fab_port_trunk_1_3``, ``clk_host_port_leaf_2`` and ``_3``) stored in
another order. The cause is ``port_registers`` in ``flow/clock_tree.tcl``,
which returned ``lsort -unique`` of the instances' object handles. A handle
is a string made from the object's memory address, so the sort followed
the addresses of that run. The order of that list decides which builder
leaves are removed first, and so which freed database slots the next
buffers take; with two registers on one row it also decides the leaf group
that each falls into, and the vote on a group's feed net when two nets tie.

Commit 4c0394d sorts the list by instance name. Two runs of the tree stage
of 4c0394d at 12 threads (the one of the release run, on its own placement,
and one on release 1.3's placed database, which is the same) wrote the
same database file (MD5 ``aa7990728835b5a0e4c5d9be9865e36f``), with the
same log, stage report and path reports. Against the tree stage of
ca2dca2 the content changed, with the same stage report: one register on
a group boundary, ``u_core.beat_data[105]_reg``, moved from
``clk_fab_port_leaf_8`` to ``clk_fab_port_leaf_9``, and 497 of the stage's
hold buffers were named and placed otherwise (sorted dumps of the two
databases).

After the release run, the ECO stage of 4c0394d was run a second time on
the release run's routed database at 12 threads (38 minutes, beside a dry
run of CI). Its log gave the same repairs and router passes (64 and 0
flavour swaps, 619 hold buffers, 652 cells changed, 44,408 to 0
violations in the same nine passes), and its stage report, path reports,
DRC and antenna reports were equal to the release run's. Both SPEF files
of the stage differed only in their ``*DATE`` line. The unsorted dump of
every instance and net was the same; the two database files differ only
near their end, where the database stores the path of the extraction rules
file, which was another folder in the two runs. Whether the routing stage
(global and detailed route, about 1 hour 40 minutes) repeats exactly was
not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.3 min
     - 67,491 cells
   * - floorplan
     - 1.2 min
     - the grid of release 1.1: M6 19.7%, M7 19.5%; 35 feed points a net
   * - placement
     - 8.7 min
     - the same placement as release 1.3: the same log, and the same
       unsorted dump of every instance and net
   * - clock tree
     - 10.3 min
     - 294 ``clk_fab`` and 7 ``clk_host`` port registers on their own leaves
       (FLW-0114); 56 leaves split (FLW-0108); 8,316 hold buffers; setup
       -15.4 ps at SS and hold +3.3 ps at FF with the flow's estimates, the
       same stage report as release 1.3
   * - global route, repair and detailed route
     - 100 min
     - no overflow; setup -8.0 ps and hold -12.5 ps at global route after
       its repair (1,417 buffers, 885 cells resized, 68 hold buffers);
       router violations 44,581 / 10,711 / 8,599 / 647 / 82 / 11 / 11 / 0;
       after extraction setup -30.0 ps at SS (16 endpoints) and hold
       -27.4 ps at FF (120 endpoints) with the flow's margins
   * - ECO
     - 38.5 min
     - 64 cells to a faster flavour; 5 slew buffers; setup repair on the
       routing stage's extracted wires (EST-0027) from 18 endpoints to none,
       28 cells resized; 619 hold buffers (hold repair ended on RSZ-0064);
       one hold cell given a buffer (``net37490``, 43.8 um to a macro pin);
       652 cells new, moved or resized; every signal net routed again
       (44,408 / 10,676 / 8,943 / 514 / 24 / 9 / 4 / 4 / 0 violations);
       after extraction setup +4.1 ps at SS and hold +1.2 ps at FF with the
       flow's margins, so the threshold-voltage step after the reroute had
       nothing to do (``routed_swaps 0``)
   * - final, views, own checks, sign-off, hand-off checks
     - 38.7 min
     - see below

The ECO's stage report, before and after (flow's view: SS and FF in one
session, 10 ps more hold on data inputs than sign-off):

.. code-block:: text

   stage route                           stage eco
   setup_wns_ps SS -30.0                 setup_wns_ps SS 4.1
   setup_tns_ps SS -137.4                setup_tns_ps SS 0.0
   hold_wns_ps FF -27.4                  hold_wns_ps FF 1.2
   hold_tns_ps FF -805.2                 hold_tns_ps FF 0.0
   setup_violating_endpoints 16          setup_violating_endpoints 0
   hold_violating_endpoints 120          hold_violating_endpoints 0
   max_slew_violations 0                 max_slew_violations 0
   cells 91911                           cells 92536
                                         routed_swaps 0

Own checks
----------

Every own check of ``make signoff`` passed: the four-state reset check, the
floorplan and scan checks on the placed database (starting utilization
53.75%, outline 283.5 x 189.0 um, M6 share 19.7%), the scan shift of all 16
chains (13,645 flops) with its failing case, the SLVT share (4,006 of
92,536 instances, 4.3%) and the check for shapes above M7 with its failing
case, and ``make views-check`` with its failing cases (models within 4.4 ps
of the flat block at every corner).

Sign-off
--------

The sign-off run inside ``make signoff`` read the pending list of 4c0394d,
which still held the setup row, and the committed views of release 1.3:

.. code-block:: text

   FAIL  rebuilt      1 of 9 items passed
   FAIL  slack        36 of 37 items passed, 433 s
         fail pending/setup/func/SS: nothing fails under the pending row chough_ctx:slack:setup/func/SS: remove the row
   OPEN  ir           0 of 2 items passed, 782 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL chough_ctx (not signed off): 27 passed; failed: slack, rebuilt; open: ir; not applicable: frozen, antenna, levels, faults

With the setup row removed and the views copied from this build (e27a2fa),
``--record`` wrote the figures to ``runs/signoff.csv`` and ended open on
the static drop alone:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed, 468 s
   OPEN  ir           0 of 2 items passed, 627 s
         fail drop/VDD: 3.3996 % (at most 3), 23.8 mV at u_response_return.g_dat_macro[0].u_dat_ram.u_macro (26.59, 16.08)
         fail drop/VSS: 3.4239 % (at most 3), 24 mV at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro (18.22, 143.52)
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  routing      7 of 7 items passed, 926 s
   PASS  clocks       16 of 16 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chough_ctx (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

Setup
-----

Closed: +4.1 ps at SS (``u_core.clear_tag[0]_reg`` to
``u_core.u_context_state.generation[15]_reg``), +112.9 ps at TT and
+167.9 ps at FF in func mode; +761.1 ps at SS in shift mode. The worst
path ends again in a ``generation[]`` register of the context state, the
cone that missed in release 1.3.

The step that 5cf643d added did not act in this run: the ECO's reroute left
+4.1 ps, so no path missed and the step swapped nothing. The step has been
seen to act only on release 1.3's routed database (run record "Release 1.3
run", "Setup"). What moved the result from -10.9 ps to +4.1 ps is the
routing of this build, whose tree differs from release 1.3's by one port
register's leaf and the order of the tree stage's hold buffers
(Repeatability, above); which wires gave the difference was not read.

Hold
----

+4.5 ps at FF (``u_core.u_replay_store.write_row[1]_reg`` into the replay
macro's ``addr_in[1]``), +15.0 ps at TT and +23.2 ps at SS, against +6.0,
+14.4 and +22.7 ps in release 1.3.

Port registers and clock pins
-----------------------------

Sign-off's port skew: ``clk_fab`` 21.2 ps at SS (``beat_data[105]_reg`` at
438.7 against a mean of 417.5 ps), 16.2 ps at TT and 13.1 ps at FF;
``clk_host`` 22.7, 18.1 and 14.9 ps. All are within the project's own 30 ps
and sign-off's 50 ps. A flow session on the final database with its SS
SPEF read the clock path of ``beat_data[105]_reg``: the first 43 um hop of
the east trunk (``clk_fab_port_trunk_1_0``'s net) extracted at 21.0 fF
against 20.9 fF in release 1.3 and 7.8 to 16.4 fF on the other three
hops, and the next buffer's stage took 46.2 ps. The register's new leaf
(``clk_fab_port_leaf_9``) gives it the same arrival as ``beat_data[77]``,
the worst register of release 1.3. The worst clock pin's slew is 36.8 ps at TT
(``u_core.u_delivery.headers[1165]_reg/CLK``), none of 13,645 over 60 ps.

Static drop
-----------

The grid is release 1.1's, and so is the drop: 3.40% on VDD (23.8 mV at
``u_response_return.g_dat_macro[0]``) and 3.42% on VSS (24.0 mV at
``u_ingress.g_hdr_macro[1]``) at 186.7 mW. ``make ir-report`` on the drop
scripts of the record run gave the worst drops, the worst standard cells and
the split by step of release 1.3 to within 0.01 mV (VDD: M6 19.67 mV, 83%
of the worst; VSS: M7 13.04 mV, 54%), so the maps of release 1.3
(``release13_ir_vdd.png``, ``release13_ir_vss.png``) show this run's drop as
well and no new maps were committed. The three attempts that the
requirements allow were made by release 1.1 (pending row
``chough_ctx:ir:drop/*``).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (fca96a7)
     - This run (4c0394d)
   * - setup, func SS / TT / FF
     - -10.9 (3 endpoints) / +114.9 / +168.4 ps
     - +4.1 / +112.9 / +167.9 ps
   * - setup, shift SS
     - +762.8 ps
     - +761.1 ps
   * - hold, FF / TT / SS
     - +6.0 / +14.4 / +22.7 ps
     - +4.5 / +15.0 / +23.2 ps
   * - slew over 320 ps
     - none
     - none (worst 268.4 ps at SS)
   * - clock-pin slew at TT
     - 36.4 ps
     - 36.8 ps
   * - port registers against the mean, clk_fab at SS / TT / FF
     - 19.9 / 14.8 / 12.5 ps
     - 21.2 / 16.2 / 13.1 ps
   * - port registers against the mean, clk_host at SS / TT / FF
     - 22.2 / 17.5 / 14.9 ps
     - 22.7 / 18.1 / 14.9 ps
   * - static drop, VDD and VSS
     - 3.40%, 3.42%
     - 3.40%, 3.42%
   * - router markers in sign-off
     - 0
     - 0
   * - power at the workload
     - 186.7 mW
     - 186.7 mW
   * - cells after the ECO, SLVT share
     - 92,544, 4.4%
     - 92,536, 4.3%
   * - hold buffers in the ECO
     - 625
     - 619
   * - ``make signoff``
     - 3 h 27 min
     - 3 h 19 min

What closed
-----------

* Setup at every corner and mode: +4.1 ps at SS (was -10.9 ps on three
  endpoints). The ECO's new last step did not act in this run (see Setup).
* Repeatability of the tree stage: two runs of one commit now write the
  same database file. Two runs of the ECO stage on the same routed
  database gave the same repairs, wires (same SPEF) and reports.

What is open, and why
---------------------

* Static drop 3.40% and 3.42%, after the three attempts. It is the only
  open group of the record run.

Not run
-------

``--release`` was not run on this build, since the record run shows the
drop open and the release bars allow nothing open. Whether the routing
stage repeats exactly was not run (see Repeatability). The
figures rest on the typical-only SRAM models for the macros' timing and
power.
