Release 1.5 run
===============

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12`` on a clean clone
of commit 0bc91e5, with an empty home folder, from 05:59 to 09:40 (3 hours
41 minutes to the start of its sign-off run). That sign-off run found hold
at FF short on two scan inputs (below, "Hold") and was stopped 18 minutes
in. Commit 0f21b04 adds a stage after the ECO for such paths
(``hold_trim``); the clone was moved to it and ``make signoff`` run again
(12 threads), which redid only the new stage and the stages after it. Its
sign-off run passed slack but failed LVS: the trim stage had extracted the
wires in its own session before writing the database, and the GDS streamed
from that database lacked 16 short M2 pieces (below, "LVS of the first
trim"). It was stopped about 15 minutes in. Commit f5578e3 has the stage read the
ECO's extraction instead, and the clone was moved to it.

At f5578e3 the rest was run step by step in the same clone (12 threads):
``make final`` (the hold trim, the final database and views), the own
checks of ``make signoff`` as make targets, then, with the nine views
copied into ``views/`` and the locked limits placed where sign-off looks
for them, so that the lock is compared, ``signoff run signoff/chough_ctx.toml --record -j 10``, and
then the hand-off checks (``make handoff views-check views-check-case``),
which take their feed-point currents from that run. ``make signoff`` as one
command did not run at f5578e3. The stages up to the ECO are those of
0bc91e5, whose build inputs up to the ECO are those of f5578e3; 0bc91e5
changed only a comment of the routing stage against 2805515.

A first run at 2805515 (the same build inputs) reached the ECO's detailed
route and was lost when the machine was restarted; its figures up to there
are given where they differ (Repeatability).

What changed against release 1.4
--------------------------------

The RTL, constraint and flow changes are those of the run record "Release
1.5 attempt" (retry engine, clock-path slew limit and clock-pin buffers,
legalization range, clock nets cut at macros, global route by resistance),
and two flow commits:

* 2805515: the routing stage's hold repair stops after its first round
  (``-max_passes 1000``; the bound is weighed only between rounds).
* 0f21b04 and f5578e3: the ``hold_trim`` stage between the ECO and the
  final stage (Hold, below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1.8 min
     - 68,507 cells
   * - floorplan
     - 1.5 min
     - 54.0% starting utilization; M6 19.7%, M7 19.5% of tracks
   * - placement
     - 13.6 min
     - setup +19.0 ps at SS after repair (placement estimate)
   * - clock tree
     - 19.4 min
     - setup -16.0 ps at SS (35 endpoints, -237.7 ps), hold +4.5 ps at FF
       with the flow's estimates; 86,255 cells; SLVT 5.9%
   * - global route and its repairs
     - 83 min
     - no overflow after 28 extra rounds, 1,266,166 um; slew repair 1,280
       buffers and 140 cells resized; setup repair from -18.8 ps on 66
       endpoints to +12.2 ps; hold repair from -22.5 ps on 2,268 endpoints
       (-507.0 ps) to -4.9 ps in one round of 2,268 visits (2,203 buffers,
       RSZ-0064), with one endpoint left,
       ``u_core.u_context_store.g_bank[0].u_bank.u_macro/wd_in[104]``;
       stage report at the global route: setup +12.1 ps, hold -4.2 ps at FF
       on that endpoint, 89,773 cells, SLVT 5.8%
   * - detailed route
     - 42 min
     - router violations 43,101 / 8,307 / 6,739 / 434 / 71 / 37 / 36 / 36 /
       8 / 1 / 1 / 0; after extraction setup -10.0 ps at SS (2 endpoints,
       -11.4 ps) and hold -3.1 ps at FF (10 endpoints, -15.5 ps) with the
       flow's margins
   * - ECO
     - 44 min
     - on its own extraction setup -4.6 ps (1 endpoint) and hold -3.0 ps
       at FF (12 endpoints); one cell to a faster flavour; 10 slew buffers;
       setup repair 6 cells resized (+4.4 ps with its 10 ps margin, RSZ-0062
       inside the margin); hold repair from -3.0 ps on 493 endpoints to its
       10 ps margin with 491 buffers; no hold cell given a buffer; 507 cells
       new, moved or resized; every signal net routed again (43,644 / 8,155
       / 6,672 / 333 / 32 / 21 / 14 / 14 / 0 violations); after extraction
       setup +0.4 ps at SS and hold +4.9 ps at FF with the flow's margins,
       so the last threshold-voltage step had nothing to do
       (``routed_swaps 0``); 90,274 cells, SLVT 5.8%
   * - final, views, own checks (first run)
     - 15 min
     - every own check passed (below)
   * - hold trim (f5578e3)
     - 2 min
     - func at FF: -4.00 ps to +0.10 ps with two cells swapped
       (``input21338`` and ``input21337``, ``BUFx2`` LVT to RVT); shift at
       FF: +0.30 ps, nothing to do
   * - final database and views (f5578e3)
     - 10 min
     - GDS 145 MB, DEF 124 MB
   * - own checks, beside the record run
     - 13 min
     - every one passed (below)
   * - ``signoff run --record -j 10``
     - 36 min
     - ``SIGNOFF OPEN``, 28 passed, IR open (below)
   * - ``make handoff views-check views-check-case``
     - 6 min
     - passed; models within 3.9 ps of the flat block

Hold
----

The sign-off run of the first ``make signoff`` failed hold at FF in both
modes on two endpoints:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 515 s
         fail hold/func/FF: -0.003998 ns (at least 0), scan_in[2] to u_core.acknowledge_write_data[22]_reg/SI; 2 of 30037 endpoints miss, by 0.006821 ns in all
         fail hold/shift/FF: -0.003998 ns (at least 0), scan_in[2] to u_core.acknowledge_write_data[22]_reg/SI; 2 of 30037 endpoints miss, by 0.006821 ns in all

The flow's own report of the same database read +4.9 ps at FF. The
difference is the register that the input budgets start from. The SDC
places every input's budget at the ``clk_fab`` register whose clock arrives
nearest the mean (``at_mean_arrival``), and the choice is made when the SDC
is read. Sign-off reads the extracted wires first and times each corner
alone: at FF it chose ``u_ingress.u_dat_read.slots[1][248]_reg``, whose
clock arrives at 230.9 ps. The flow's sessions hold both corners and read
the SDC before the wires; a session that reads the FF libraries, then the
SDC, then the same wires, starts the budget at 250.4 ps and reads +15.5 ps
on the worst path. The two paths go from ``scan_in[2]`` and ``scan_in[1]``
through one input buffer each (``input21338``, ``input21337``, LVT
``BUFx2``) to scan inputs on the regs tree, whose clock arrives at 255.7
and 256.0 ps, 25 ps after the sign-off reference. The flow already starts
the hold budget of the fabric and host inputs 10 ps earlier for this reason
(``input_hold_margin_ps``), but not that of the scan inputs.

A session that read the wires before the SDC, as sign-off does, gave the
same -4.00 and -2.82 ps; with both buffers swapped to the RVT ``BUFx2``
(same footprint and pins) it read +0.10 and +1.54 ps, with +370 ps of
setup left on both paths. Commit 0f21b04 makes this a stage of its own
(``flow/hold_trim.tcl``): the fast corner alone, one session a mode, the
wires extracted and read before the SDC, and each cell on a missing path
moved one flavour slower while its output keeps 50 ps of setup. In the
second run it swapped the same two buffers.

The margin is thin: +0.10 ps at FF on ``scan_in[2]``. Extending the flow's
input hold margin to the scan inputs, so that the ECO's hold repair buffers
them, changes the inputs of the ECO and every stage after it, and was not
done in this release.

With the trim, sign-off's record run reads, as the worst path of each
corner in func mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +0.4 ps (``u_core.busy_index[0]_reg`` to
       ``u_core.u_matcher.first_orphan_reg``)
     - +14.8 ps
   * - TT
     - +130.9 ps
     - +9.5 ps
   * - FF
     - +175.5 ps
     - +0.1 ps (``scan_in[2]`` to
       ``u_core.acknowledge_write_data[22]_reg/SI``)

Shift mode reads +789.7 ps of setup at SS and the same hold figures. The
next hold path at FF is ``scan_in[9]`` to
``u_core.acknowledge_write_data[24]_reg/SI`` at +1.1 ps, which the trim
left alone since it did not miss.

LVS of the first trim
---------------------

The sign-off run at 0f21b04 passed slack (36 of 36) and failed LVS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 448 s
         fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 at 74.676 27.963 um, on M2 at 204.636 28.575 um, on M2 at 9.114 30.663 um, on M2 at 80.934 38.457 um, on M2 at 80.934 46.863 um and 11 more

The final stage's DEF and sign-off's own export of the same database were
equal, so the pieces were lost between the DEF and the GDS. The trim stage
of 0f21b04 ran an extraction in its session and then wrote the database;
the extraction had rewritten the stored wire encoding, and the DEF from it
was 64 MB against 124 MB from the ECO's database, with 14,986 points that
carry an extension value against 7,119. The piece at 204.636, 28.575 um is
such a point, ``NEW M2 ( 204453 28575 ) ( 204630 * ) ( 204633 * 0 )`` on
``scan_en_branch_0_651``, which the GDS stream did not draw. At f5578e3
the stage reads the ECO's SPEF instead (the wires are the same) and the
final stage's DEF is again 124 MB; LVS passed. The ECO stage itself writes
its database before it extracts, except in three branches that did not run
here: when the routed database has nothing to repair, when its first
threshold-voltage swaps leave nothing to repair, and after the swaps that
follow its reroute; there it writes the database after an extraction, and
a GDS from it could lose pieces the same way.
That was not changed in this release.

Own checks
----------

The own checks of ``make signoff`` were run as make targets on the final
layout of f5578e3 (2 threads, beside the record run), in the order of
``OWN_CHECKS``, and every one passed: the four-state reset check; the
floorplan and scan checks on the placed database (starting utilization
53.96%, outline 283.5 x 189.0 um, M6 share 19.7%, M7 19.5%, 13,771 scan
flops on ``scan_en``); the scan shift of all 16 chains (13,771 flops; chains
of 850 and 851 flops on ``clk_fab`` and 931 and 932 on ``clk_host``) with
its failing case; the SLVT share (5,200 of 90,274 instances, 5.8%) and the
check for shapes above M7 with its failing case; and the clock-path slew
with its failing case (17,962 pins over a 10 ps limit):

.. code-block:: text

   PASS clock_slew func SS: 18161 tree pins (13807 register and macro clock pins), worst 99.3 ps at clkbuf_4_10_0_clk_fab_regs_across/A, limit 160.0 ps, 0 over, 0 without a slew
   PASS clock_slew func TT: 18161 tree pins (13807 register and macro clock pins), worst 88.9 ps at clkbuf_4_10_0_clk_fab_regs_across/A, limit 160.0 ps, 0 over, 0 without a slew
   PASS clock_slew func FF: 18161 tree pins (13807 register and macro clock pins), worst 85.8 ps at clkbuf_4_10_0_clk_fab_regs_across/A, limit 160.0 ps, 0 over, 0 without a slew
   PASS clock_slew func: the written SDC carries the clock-path limit
   PASS clock_slew shift: the written SDC carries the clock-path limit

The shift mode reads the same slews. It is the first run of the clock-slew
check on a final layout. The first run's own checks, on the final layout
of 0bc91e5 before the hold trim, gave the same figures.

Sign-off
--------

``signoff run signoff/chough_ctx.toml --record -j 10`` on the build of
f5578e3, with the nine views copied into ``views/`` and the locked limits
in place (10:45 to 11:21; the pending list it read is the one committed before
this record, whose drop row gives release 1.4's figures):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 4 s
   PASS  bench        16 of 16 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 425 s
   PASS  slack        36 of 36 items passed, 658 s
   PASS  gatesim      24 of 24 items passed, 741 s
   OPEN  ir           0 of 2 items passed, 956 s
         fail drop/VDD: 3.4069 % (at most 3), 23.8 mV at u_response_return.g_dat_macro[0].u_dat_ram.u_macro (26.59, 16.08)
         fail drop/VSS: 3.413 % (at most 3), 23.9 mV at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro (18.22, 143.52)
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1161 s
   PASS  clocks       16 of 16 items passed, 1755 s
   PASS  routing      7 of 7 items passed, 2135 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chough_ctx (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The other groups passed as well: design, size, placement, structure,
grid, coverage, equivalence, crossings, parasitics, electrical, corners,
power, macros, RTL match, exceptions, constraints, SDC and goals. The
mutant survivors are those of release 1.4 (8, 19, 20 and 27 in the general
draw, 97 and 106 in control logic). The recorded figures: 68,507 cells at
synthesis, 12,597.7 um2 of cells, 1,093,190 um of wire, 186.2 mW at the
workload, setup +0.382 ps and hold +0.098 ps, 61,566 timed endpoints.

After the record run the drop row of the pending list was given this
run's figures. ``--release`` was not run.

Hand-off checks
---------------

``make handoff views-check views-check-case`` (after the record run, whose
drop analysis gives the feed-point currents) passed. The models lie within
3.9 ps of the flat block (late clock-to-output of ``fab_req_dat[52]`` at
SS); the input setup and hold arcs within 1.7 ps. The LEF is the same file
as release 1.4's. The feed points carry 2.0 to 25.5 mA on VDD and 2.6 to
27.1 mA on VSS, 266.0 mA on each net.

Port registers
--------------

Sign-off's clocks group passed: every port register lies within 50 ps of
its clock's mean arrival at each corner. The project's own target of 30 ps
was read with ``make port-clock`` on the final database and its SS SPEF
(``PORT_CLOCK_DB``, ``PORT_CLOCK_PARASITICS``; one set of RC rules serves
every corner), and is missed at SS by the east registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_fab`` east port registers (634)
     - ``clk_host`` west port registers (711)
   * - SS
     - -16.8 to **+30.8 ps** (latest ``fab_req_dat[148]_reg``)
     - -9.7 to +18.5 ps
   * - TT
     - -13.6 to +26.6 ps
     - -7.4 to +13.2 ps
   * - FF
     - -13.1 to +23.4 ps
     - -6.7 to +10.0 ps

The scan port registers lie within 13.6 ps. Release 1.4 read 21.2 ps at SS
for ``clk_fab``. The east registers now sit up to 0.8 ps past the
project's own 30 ps at SS; why they moved from release 1.4 (a new tree,
with the clock-pin buffer and the nets cut at macros) was not read, and
nothing was changed for it. The fabric inputs meet their budgets with
+26.2 ps of hold and +57.7 ps of setup at SS in the same report.

Repeatability
-------------

The first run at 2805515 and this run at 0bc91e5 have the same build
inputs. Every figure of the table above up to the global route and its
repairs was the same in both (cells, slack, endpoints, buffers, extra
rounds and wire length, and the stage report at the global route); the
databases were not compared, since the first run's were lost. The detailed route
then differed: the first run's router violations went 43,101 / 8,307 /
6,730 / 459 / 107 / 53 / 3 / 2 / 2 / 0, and after extraction it read setup
-10.0 ps at SS on 4 endpoints (-12.2 ps) and hold -3.1 ps at FF on 10
endpoints (-15.4 ps); its ECO found 494 hold endpoints and added 492
buffers, against 493 and 491 here. So the detailed router at 12 threads
does not repeat exactly from the same global route; the cause was not
read.

Not run
-------

``--release`` was not run, since the record run shows the drop open and the
release bars allow nothing open. The maps of the static drop were not drawn
again (``make ir-report``). Why the routing stage's hold repair leaves
``wd_in[104]`` at -4.9 ps, which the ECO then mends, was not found. The
figures rest on the typical-only SRAM models for the macros' timing and
power.
