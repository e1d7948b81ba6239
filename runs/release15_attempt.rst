Release 1.5 attempt
===================

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12`` on a clean clone,
with an empty home folder, three times. The first start, at commit 8d3ed82,
stopped in the placement stage. The second, at commit d18826e, was stopped
in the routing stage's hold repair after its global route, 2 hours 11
minutes in, because the clock tree's skew under the global route could not
be repaired (below). The third, at commit 8d5ea56, which cuts clock nets at
the macros, was stopped in the same place 2 hours 24 minutes in: the clock
detours were gone, but setup stayed at -222.7 ps on the ``fab_req_dat``
registers and the hold repair had stopped gaining at -28.8 ps. The routing
stage was then run again in the same clone at efc8d60, with the router
weighing resistance: setup closed after the repair, hold came to -4.9 ps,
and the run was stopped while the hold repair went on. Both hold repairs
were read afterwards (below, "What the hold repair was doing"): they had
not stalled, but were still in their first round over every endpoint within
the 10 ps margin. The layout of the current RTL comes from the next run
(run record "Release 1.5 run").

What changed against release 1.4
--------------------------------

* RTL, 2fc3e4f and 8d3ed82: the retry engine keeps a context marked, with its
  generation, until egress grants its replay, holds the grant while a
  response to the context is in the matcher, and cancels the replay and its
  write-back when the context retires first. Each group of 16 indices keeps
  a rotating bit pointer, and both pointers move at a pick (Design review,
  findings 20 and 21).
* Testbench, c786d8a and d7ef68d: the ``replay`` and ``generations`` runs
  check both faults, and every run bounds the wait of a replay at 8,192
  cycles.
* Constraints and flow, cf6c772: a 160 ps clock-path slew limit in the SDC, a
  ``BUFx24`` beside each clock pin, and ``make clock-slew`` with its failing
  case in ``make signoff`` (finding 22).
* Flow, d18826e: legalization in the placement, tree and ECO stages may move
  a cell as far as in the routing stage (``-max_displacement {1000 400}``, in
  microns, which the log prints as 18,518 sites and 1,481 rows; the commit
  message's "sites and rows" is wrong).

Tests against the RTL before the change
---------------------------------------

The new checks were built against the RTL of 434c0c6 (release 1.4's RTL) and
against 2fc3e4f. On 434c0c6 the ``replay`` run fails with, among others:

.. code-block:: text

   ERROR ... DATA 41 cycles after the NAK with no request header credit: serial 896 (index 0) got no response

and, with that part skipped, ``read answered 8 cycles after its NAK with
credits held: serial 5 (index 64) got no response``. The ``generations`` run
fails with ``replay of index 354 (serial 4706) waited 286 cycles from its NAK,
over the bound of 272`` and eleven more, up to 1,514 cycles; alone, the
group test reports index 367 after 1,720 cycles. On 2fc3e4f and later every
run passes: index 367 is replayed 121 cycles after its NAK, index 15 after
26 and index 511 after 113. A scratch copy of the RTL whose generation
changes one cycle after the grant fails the boundary check (``read serial
983 (index 0) with ACK in the cycle before its replay: the answer to the
earlier send was delivered to the host``); the bench of 7530797, before
that check, passes on it.

``signoff run --only lock,design,bench,coverage,mutants -j 3`` on 8d3ed82
passed: bench 16 of 16, lines 99.5% (799 of 803), branches 99.4% (354 of
356), mutants 26 of 30 and 18 of 20, with the survivors of release 1.4.

Clock-path slew at the tree stage
---------------------------------

The tree stage of cf6c772's flow was run on release 1.4's placed database
(12 threads) and read with ``flow/checks/clock_slew.tcl`` on the
placement estimate. Before the clock-pin buffers the worst pin was the
root's input, driven over 116 um by the port's ``BUFx4`` model:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - SS
     - TT
     - FF
   * - release 1.4's flow
     - 158.9 ps, ``clkbuf_0_clk_host/A``
     - 127.0 ps, ``clkbuf_0_clk_host/A``
     - 130.9 ps, ``clkbuf_3_6_0__062707_/A``
   * - with the clock-pin buffers
     - 128.5 ps, ``clkbuf_3_6_0__062707_/A``
     - 126.9 ps, same pin
     - 130.9 ps, same pin

Both modes read the same slews; 18,141 tree pins, 13,681 of them register
and macro clock pins. The worst pin hangs on the first net below clock gate
9, a ``BUFx24`` whose nine loads spread over 128 um. On the tree stage of
d18826e (below) the same reading at SS gives 133.8 ps
(``clkbuf_leaf_6_clk_fab/A``, 18,149 pins), and with the 10 ps limit of
``tests/cases/tight_clock_slew.sdc`` added it fails with 17,995 pins over,
as ``make clock-slew-case`` expects. The check has not run on a final
layout, and neither have ``make clock-slew`` and ``make clock-slew-case``
as targets.

First start (8d3ed82)
---------------------

Synthesis gave 68,507 cells (67,491 in release 1.4), the floorplan the same
die at 54.0% starting utilization. The placement stage stopped on DPL-0036:
one buffer that ``repair_design`` put on a long net (``wire22484``) found no
free site within the default 500 sites and 100 rows. Commit d18826e allows
the routing stage's range in the earlier stages.

Second start (d18826e)
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 2.5 min
     - 68,507 cells; die 283.50 x 189.00 um, 54.0%
   * - placement
     - 10.0 min
     - setup +19.0 ps at SS after repair (placement estimate); 2,625
       endpoints failed before repair (1,023 for release 1.4)
   * - clock tree
     - 17.5 min
     - setup -15.2 ps at SS (25 endpoints, -142.9 ps), hold +3.9 ps at FF
       with the flow's estimates; 7,749 hold buffers; SLVT 6.0% (3.8% in
       release 1.4's tree stage)
   * - global route
     - 19.5 min
     - no overflow after 27 extra rounds
   * - repairs on the global route
     - stopped after about 80 min
     - setup from -188.3 to -150.3 ps at SS, 169 endpoints left, all
       ``fab_req_*`` registers; hold at -155.9 ps from the first round of its
       repair to the last read (2,620 rounds, 1,175 hold buffers), stuck on
       ``u_core.u_retired_filter.entry_tag[358]_reg/SI``

The routing stage's log, as stopped:

.. code-block:: text

       final |       0 |    1269 |       77 |     29 |   136 |    +0.1% | -150.300 |   -45542.1 |    -2907.8 |    169 | fab_req_dat\[29\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4131 endpoints with hold violations.
        2620 |     144 |    1175 |            0 |    +0.8% | -155.860 |   -7312.750 | u_core.u_retired_filter.entry_tag[...]

Release 1.4's routing stage read -8.0 ps of setup and -12.5 ps of hold after
the same repairs, with 68 hold buffers.

Cause
-----

The global route detours clock nets in this placement. The tree stage's
database was routed again with the routing stage's settings (3 threads, no
repair) and timed on the global route's parasitics. The worst hold path
runs from ``u_core.u_issue.second_index[5]_reg`` to a replay-store write
register's scan input (-201.8 ps at FF). On its capture side
``clknet_leaf_7_clk_fab`` reads 51.0 fF, where the placement estimate gives
12.0 fF for a leaf buffer and two loads 35 um apart at y = 159 um, and the
two stages on it take 134.7 and 149.0 ps at FF. The same route of two other
tree-stage databases separates the RTL from the flow:

.. list-table::
   :header-rows: 1

   * - Tree-stage database
     - Extra routing rounds
     - Setup at SS
     - Hold at FF
   * - release 1.4's RTL and flow (4c0394d)
     - 12
     - -200.6 ps
     - -89.1 ps
   * - release 1.4's placement, flow of cf6c772
     - 12
     - -427.9 ps
     - -86.9 ps
   * - d18826e (this run)
     - 27
     - -357.2 ps
     - -201.8 ps

The guide of ``clknet_leaf_7_clk_fab`` in that route spans y = 78.7 to
159.6 um, although its three pins lie at y = 158.6 to 159.4 um: the leaf
buffer and a repair buffer at x = 161 um, just west of the replay-store
macro ``u_core.u_replay_store.g_macro[3]`` (x = 163.0 to 196.2 um, y = 101.5
to 185.5 um, obstructions on M1 to M4), and ``delaybuf_4_clk_fab`` at
x = 197.5 um, just east of it. The route goes round the macro's south end,
with 90 guide boxes on M4 and 42 on M5, rather than over it on M6, the
next horizontal layer above the obstructions.

All three are read before any repair, so setup is far from what the routing
stage reaches. Hold, which the clock's skew sets, is as bad as release 1.4's
with the new flow on the old placement, and more than twice as bad with the
new RTL's placement, whose global route needed 27 extra rounds against 12
and 32.2% of the tracks against 31.3%. The placement stage's ten-round
route (CI's picture) left 149 overflows at d18826e, against 108 at 4c0394d,
in the middle band and east of the upper macros.

Why the new RTL's placement is more congested, why the route keeps that
clock net off M6 (whose straps take 19.7% of its tracks), and why the tree
stage hangs a delay buffer on the far side of a macro from its leaf, was not
read; only this one net of the worst hold path was traced. The worse setup of the
new flow on the old placement (-427.9 against -200.6 ps before repair) was
not read either; its worst path was not reported, because the script
stopped on a pin name of the old tree before writing its path reports.

One trial of a fix was routed the same way: the tree stage's database of
d18826e with clock wires kept to M5 to M7, so that a clock net crosses a
macro on M6. The global route did not clear its overflow in 50 extra rounds,
began a second series and was stopped in its twelfth round (6 threads,
about 54 minutes), so that setting makes the congestion worse and was not taken.

Third start (8d5ea56)
---------------------

Commit 8d5ea56 adds a step to the tree stage (``split_macro_crossings`` in
``flow/clock_tree.tcl``, after ``split_wide_leaves``): a clock net with pins
west and east of a macro, within the macro's height, whose wire would go
more than 20 um out of its way to pass the macro's end, is cut at the
macro. The loads on the far side get a copy of the driver, or a driving
buffer whose loads all lie on the far side moves to them, and the net above
is cut in its turn in the next round. On the tree-stage database of
d18826e's placement it cut or moved 5 nets in the first round and 3 in the
second (6 copies, 2 moves), among them ``clknet_leaf_7_clk_fab`` and
``clknet_2_3_0_clk_fab`` at ``g_macro[3]``. The port trunks and clock pin
buffers are left out.

Before the change, the clock nets straddling a macro this way were counted
on the global route of d18826e's tree stage: 29 of 2,171 clock nets had pins
on both sides of a macro within its height. Counting only M4 to M7 guide
lengths, 24 clock nets took more than 1.3 times their span plus 30 um; the
worst were ``clknet_leaf_7_clk_fab`` (273 um for a 37 um span),
``clknet_5_20__leaf_clk_fab_regs`` (287 um for 117 um) and
``clknet_2_3_0_clk_fab`` (258 um for 105 um). Over the replay macro that
``clknet_leaf_7_clk_fab`` should cross, signal guides fill 35% of the M6
tracks on average, and the placement stage's congestion map shows that
macro's area near full.

Tree-stage databases of d18826e's placement (the same placement checksum as
the third start), routed with the routing stage's settings and timed on the
global route's parasitics before any repair:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Extra routing rounds
     - Setup at SS
     - Hold at FF
   * - d18826e, no cut (second start)
     - 27
     - -357.2 ps
     - -201.8 ps
   * - 8d5ea56, cut with moves (as committed)
     - 28
     - -266.5 ps
     - -91.0 ps
   * - cut without the moves (5 copies, 2 nets left)
     - more than 45, stopped
     - not read
     - not read

The tree stage of the third start wrote the same summary as the trial with
moves (setup -16.0 ps at SS on 35 endpoints, hold +4.5 ps at FF, SLVT
5.9%), from a placement database identical to the second start's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 16 min
     - as the second start
   * - clock tree
     - 18.5 min
     - setup -16.0 ps at SS (35 endpoints, -237.7 ps), hold +4.5 ps at FF
   * - global route
     - 23.3 min
     - no overflow after 28 extra rounds
   * - repairs on the global route
     - stopped after about 85 min
     - setup from -261.4 ps (1,155 endpoints) to -222.7 ps (795), all worst
       at ``fab_req_dat`` registers; hold from -81.8 ps (3,318 endpoints) to
       -28.8 ps, then no change in WNS (-28.828 ps) or TNS (-168.8 ps) from
       visit 1,210 to 3,010 of the first round (below, "What the hold repair
       was doing"); worst ``u_core.u_context_state.valid_bits[380]_reg/SI``

The worst setup path after the global route and its first slew repair
(the same figures as the routing stage's setup repair at round 0) runs from
``u_core.u_egress.second_pending_reg`` through the egress grant and the
256-bit select tree to the output multiplexer ``_076254_`` (AO21x2 at
x = 84, y = 93 um) and on through three buffers to ``fab_req_dat[34]_reg``
on the east edge (x = 277 um). The last buffer's input wire, ``net30982``,
runs from ``wire30996`` (a buffer that the slew repair added and legalization
placed at y = 68 um, 32 um south of the straight line) on 57 um of M2 and
84 um of M3 guides: the stage ``wire22038`` takes 246.3 ps against 101.1 ps
at the tree stage. Release 1.4's tree stage has the same structure (its
multiplexer for bit 34 at x = 94, y = 94 um and three buffers to the edge),
and its routing stage closed setup at -8.0 ps after these repairs. Removing
the credit compare from the head of this path would gain about 110 to 130 ps
(the stages from ``second_pending_reg`` and ``data_credits[3]_reg`` to the
first AOI21 at the tree stage), not enough alone.

On the same global route before
hold repair, the stuck endpoint ``u_core.u_context_state.valid_bits[380]_reg/SI``
reads -55.0 ps of hold and +859.9 ps of setup, and its driver
(``u_core.u_replay_store.g_macro[0].u_replay.write_data[68]_reg/QN``, which
also drives the long-wire buffer ``wire32592``) +539.2 ps of setup, so the
setup margin does not block a hold buffer there. The second start's stuck
endpoint, ``u_core.u_retired_filter.entry_tag[358]_reg/SI``, reads +16.7 ps
on this tree.

Global route by resistance
--------------------------

Two settings of the router were tried on the third start's tree-stage
database (6 threads each, side by side), each followed by the routing
stage's first slew repair and its incremental route, and timed on the
global route's parasitics:

.. list-table::
   :header-rows: 1

   * - Router setting
     - Extra rounds
     - Wire length
     - Setup at SS (TNS)
     - Hold at FF
   * - as the routing stage of 8d5ea56
     - 28
     - 1,303,002 um
     - -261.4 ps (-18,418 ps)
     - -91.0 ps
   * - ``-critical_nets_percentage 10``
     - 28
     - 1,303,002 um
     - -261.4 ps (-18,418 ps)
     - not read
   * - ``-critical_nets_percentage 10 -resistance_aware``
     - 28
     - 1,266,166 um
     - -59.6 ps (-179.3 ps)
     - -21.9 ps

The critical-net share changed nothing, route or timing. With layers
assigned by resistance, ``wire22038`` on the path to ``fab_req_dat[34]_reg``
takes 64.0 ps against 246.3 ps and that path meets setup by 30.0 ps; the
worst endpoint is ``fab_req_dat[28]_reg`` at -59.6 ps, and eight endpoints
fail. The clock nets that run more than 1.3 times their span plus 30 um
fall from 22 to 19, all clock leaves of the middle band. In that trial the
incremental route after the slew repair ran without the setting, since each
call of ``global_route`` sets it anew; commit efc8d60 gives it to every
call in the routing and ECO stages.

Routing stage again (efc8d60)
-----------------------------

The clone of the third start was moved to efc8d60 and ``make signoff`` run
again (12 threads): only the routing stage was redone, from the same
tree-stage database. It was stopped 57 minutes in, in the hold repair, to
land this record.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route
     - 25.3 min, no overflow after 28 extra rounds, 1,266,166 um
   * - setup repair
     - from -18.8 ps (66 endpoints, -29.7 ps) to +12.2 ps at SS with the
       flow's 20 ps margin; 3 endpoints inside the margin, none failing
   * - hold repair
     - from -22.5 ps (2,268 endpoints within the margin, -507.0 ps) to
       -4.9 ps by visit 40, then no change in WNS, and from visit 140 in TNS
       (both -4.868 ps, one endpoint,
       ``u_core.u_context_store.g_bank[0].u_bank.u_macro/wd_in[104]``) to
       visit 790 of the first round, while buffers were still being added

So with the router weighing resistance the routing stage's repairs close
setup, and hold comes within 5 ps.

What the hold repair was doing
------------------------------

The hold repair's progress table counts endpoint visits, not rounds: each
round visits every endpoint whose hold slack lies within the margin (10 ps
here), worst first, and may put a buffer ahead of it; the repair goes round
again while a round adds buffers, and ``-max_passes`` is weighed only
between rounds. Its WNS and TNS columns count only negative slack. In the
run above, the negative endpoints were repaired within the first 140
visits except ``wd_in[104]``, and the visits after that buffered endpoints
with slack between 0 and 10 ps, about one buffer a visit, so WNS and TNS
could not move. The run was stopped at visit 790 of the first round of
2,268. The third start's table reads the same way: its first round had
3,318 endpoints within the margin and was stopped at visit 3,210; its TNS
stayed at -168.8 ps from visit 1,210 to 3,010, the endpoints that their own
visits early in the round had not mended. Its buffer column fell back twice
(1,103 to 22 at visit 1,060, 860 to 5 at visit 2,110), so there it is not a
running total; in the next run's table it never falls. The next run bounds the repair to its first round
(commit 2805515, ``-max_passes 1000``): that round visited all 2,268
endpoints and added 2,203 buffers, and the repair then stopped on RSZ-0064
with ``wd_in[104]`` at -4.9 ps (run record "Release 1.5 run").

Not run
-------

Detailed routing, the ECO, the final views, every own check on a final
layout (the clock-slew check among them) and sign-off of the RTL after
release 1.4. The third start shows that the clock detours are mended at the
global route, and the trial above that the fabric request data paths come
within 19 ps before setup repair once the router weighs resistance, and
that repair closes them; none of it has been carried through a detailed
route here; the next run carried them through (run record "Release 1.5
run").
