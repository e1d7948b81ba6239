Release 1.2 run
===============

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12`` on a clean clone
of commit bfd10b3, with an empty home folder. For the first two hours an ECO
trial on release 1.1's routed database ran beside it on three threads; it
was stopped in its detailed route, before this run's own detailed route
began (see "ECO trial" below). The whole make took 3 hours 46 minutes.

After it, the pending list was brought up to date and the hand-off views
were copied from this build (commit 306aab0, which changes no build input
other than a comment in ``flow/backend.tcl``), and
``signoff run signoff/chough_ctx.toml --record -j 12`` was run on the same
build.

What changed against release 1.1
--------------------------------

Two flow changes, both from causes read in the release 1.1 run (run record
"Release 1.1 run"):

* The flow's extra hold margin on data inputs (``input_hold_margin_ps``)
  went from 30 to 10 ps. With the release 1.1 database and its SPEF, a
  flow session with the margin at 0 read the fabric inputs' hold at FF at
  +17.7 ps, while ``fab_rsp_dat[58]`` missed setup at SS by 21.6 ps behind
  four ``HB2xp67`` cells. The same session with 10 or 30 ps gave sign-off's
  setup figure exactly (-21.64 ps) and its hold at the SRAM input (-1.30
  ps), so the flow's view and sign-off's agree once the wires are extracted.
* The ECO's hold repair keeps 20 ps of setup in hand (``-setup_margin 20``),
  and every hold cell that it adds and that drives a macro pin or a net
  wider than 40 um drives a ``BUFx4f`` beside it
  (``isolate_hold_cells``). In release 1.1 the five pins over the slew
  limit were all ``HB2xp67`` outputs into two replay macros' write-data
  pins, 48 um apart; in the same database 153 hold cells drove 25 to 43 um
  to registers and stayed under the limit.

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
     - 1.5 min
     - the grid of release 1.1: M6 19.7%, M7 19.5%; 35 feed points a net
   * - placement
     - 12 min
     - the same database as release 1.1 (same checksum); floorplan and scan
       checks pass
   * - clock tree
     - 10.5 min
     - 8,273 hold buffers (8,615 in release 1.1); port registers at FF:
       clk_fab 6.4 ps early to 2.8 ps late, clk_host 10.5 to 13.0 ps
   * - global route, repair and detailed route
     - 108 min
     - no overflow; 110 hold buffers at global route (64 in release 1.1);
       0 router violations; after extraction setup -35.9 ps at SS, hold
       -18.2 ps at FF with the flow's margins
   * - ECO
     - 36 min
     - 494 hold buffers, 4 slew buffers, no hold cell needed a buffer to
       drive its net; hold repair stopped at -3.6 ps with the flow's
       margins (RSZ-0064), held by the 20 ps setup margin; every net
       routed again, 0 violations; after extraction setup +11.2 ps at SS,
       hold -3.8 ps at FF with the flow's margins (26 endpoints), no slew
       or capacitance violation
   * - final, views, own checks, sign-off, hand-off checks
     - 57 min
     - see below

The ECO's stage report, before and after (flow's view: SS and FF in one
session, 10 ps more hold on data inputs than sign-off):

.. code-block:: text

   stage routed                          stage eco
   setup_wns_ps SS -27.9                 setup_wns_ps SS 11.2
   setup_tns_ps SS -106.6                setup_tns_ps SS 0.0
   hold_wns_ps FF -17.1                  hold_wns_ps FF -3.8
   hold_tns_ps FF -93.0                  hold_tns_ps FF -43.5
   setup_violating_endpoints 15          setup_violating_endpoints 0
   hold_violating_endpoints 42           hold_violating_endpoints 26
   max_slew_violations 0                 max_slew_violations 0
   cells 92193                           cells 92691

Own checks
----------

Every own check of ``make signoff`` passed: the four-state reset check, the
floorplan and scan checks on the placed database, the scan shift of all 16
chains (13,645 flops) with its failing case, the SLVT share (4,146 of
92,691 instances, 4.5%) and the check for shapes above M7 with its failing
case, and ``make views-check`` with its failing cases (models within 4.7 ps
of the flat block at every corner).

Sign-off
--------

The sign-off run inside ``make signoff`` read the pending list of bfd10b3,
whose rows for setup, hold and slew no longer had anything under them, and
the committed views of release 1.1:

.. code-block:: text

   FAIL  rebuilt      1 of 9 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*/SS: nothing fails under the pending row chough_ctx:electrical:slew/*/SS: remove the row
   FAIL  slack        36 of 38 items passed
         fail pending/setup/func/SS: nothing fails under the pending row chough_ctx:slack:setup/func/SS: remove the row
         fail pending/hold/*/FF: nothing fails under the pending row chough_ctx:slack:hold/*/FF: remove the row
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.399 % (at most 3), 23.8 mV at u_response_return.g_dat_macro[0].u_dat_ram.u_macro (26.59, 16.08)
         fail drop/VSS: 3.4236 % (at most 3), 24 mV at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro (18.22, 143.52)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 83.07 ps (at most 60), u_core.u_context_store.slot_context[128]_reg/CLK; 3 of 13645 pins over
         fail slew/shift/TT: 83.07 ps (at most 60), u_core.u_context_store.slot_context[128]_reg/CLK; 3 of 13645 pins over
   FAIL  record       19 of 20 items passed
         fail setup_slack_ns: 0.011166, recorded as -0.021643 (within 0.02)
   SIGNOFF FAIL chough_ctx (not signed off): 24 passed; failed: slack, clocks, electrical, rebuilt, record; open: ir; not applicable: frozen, antenna, levels, faults

With the pending list brought up to date and the views copied from this
build, ``--record`` wrote the figures to ``runs/signoff.csv`` and ended
open, with every miss on the list:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  routing      7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chough_ctx (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, levels, faults, record

Clock-pin slew
--------------

The three pins over 60 ps at TT hang on one leaf net,
``clknet_2_1__leaf_clock_gate_22_part1_gclk``, behind a clock gate. Its
``BUFx24`` at x = 242.1 um drives five context-store registers in two groups
58 um apart: ``slot_context[128]``, ``[129]`` and ``[148]`` at x = 214.5 to
216.3 um, ``[151]`` and ``[152]`` at 272.3 to 274.9 um, all at y = 36 um.
The placement database is the same as release 1.1's (same checksum) and the
net has the same driver and registers there, where it extracted at 10.2 fF
and no clock pin read over 44.8 ps. In this run it extracted at 27.2 fF
(sign-off's TT SPEF, 290 lines against 110): its routed wire took a
detour. The wire was last routed by the ECO, which routes every signal net
again along the routing stage's guides; whether the detour was in those
guides or in the ECO's detailed route was not read. A leaf that spans 60 um leaves its slew to the router's path.
The fix belongs in the clock-tree stage: a leaf whose registers fall into
groups that far apart gets one buffer per group. It needs a new run, which
did not fit in this release.

Of the 1,245 leaf nets of this run whose loads are all registers, 56 span
more than 40 um between their registers (widest 84.5 um, nine registers on
``clknet_3_5__leaf_clock_gate_23_part2_gclk``); this leaf is the twelfth
widest, so the miss is one case of a wider pattern.

Leaf split at the tree stage (trial)
------------------------------------

``split_wide_leaves`` (branch ``dev-leafsplit``, commit d29d936, kept off
the flow) cuts each such leaf at the widest gap between its registers along
its longer side and gives the far group a buffer of the driver's master,
fed from the driver's input net, at the group's centre. The tree stage of
that commit was run on this run's placed database (12 threads, 10 min) and
compared with this run's own tree stage, both read with the flow's wire
estimates at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run's tree stage
     - With the split
   * - leaves split
     - none
     - 56
   * - leaves over 40 um, widest
     - 56, 84.5 um
     - 3, 41.2 um
   * - clk_fab port registers at SS against the mean
     - 8.6 early to 3.0 late
     - 9.1 early to 2.6 late
   * - setup WNS at SS, flow's view
     - -10.6 ps
     - -15.4 ps
   * - hold WNS at FF, flow's view
     - +3.3 ps
     - +3.3 ps
   * - worst clock-pin slew, estimate at SS
     - 67.1 ps (``clock_gate_42/CLK``)
     - 67.1 ps (``clock_gate_42/CLK``)

It was not routed, so it shows only that the split builds and keeps the
port registers where they were; whether it closes the routed clock-pin slew
needs a full run.

Port registers
--------------

Sign-off's port skew: ``clk_fab`` 30.3 ps at SS (``beat_data[77]_reg`` at
451.0 against a mean of 420.7 ps), 24.5 ps at TT and 21.1 ps at FF;
``clk_host`` 19.4, 14.8 and 11.7 ps. Sign-off's 50 ps passes at every
corner. The project's own 30 ps is missed by 0.3 ps at SS on ``clk_fab``
(release 1.1: 23.6 ps for the same register). The tree is the same, so the
6.7 ps also came with the routed clock wires.

Static drop
-----------

The grid is release 1.1's, and so is the drop. ``make ir-report`` on the
drop scripts of the record run (maps ``release12_ir_vdd.png`` and
``release12_ir_vss.png``, feed points in magenta):

.. code-block:: text

   VDD: worst drop 23.79 mV (3.40% of 0.7 V) at u_response_return.g_dat_macro[0].u_dat_ram.u_macro at (26.59, 16.08) um
   VDD: worst standard cell 20.86 mV at macro_clock_30 at (38.02, 27.81) um
   step  worst mV  share:  V6 2.33 10%, M6 19.67 83%, V5 0.21 1%, V4 1.59 7%
   VSS: worst drop 23.96 mV (3.42% of 0.7 V) at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro at (18.22, 143.52) um
   VSS: worst standard cell 23.55 mV at clkbuf_4_9__f_clock_gate_3_part1_gclk at (5.72, 151.20) um
   step  worst mV  share:  M7 13.04 54%, V6 2.74 11%, M6 6.71 28%, V5 0.13 1%, V4 0.42 2%, M4 0.93 4%

The three attempts that the requirements allow were made by release 1.1
(pending row ``chough_ctx:ir:drop/*``).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (04c24db)
     - This run (bfd10b3)
   * - setup, func SS / TT / FF
     - -21.6 (21 endpoints) / +95.2 / +155.5 ps
     - +11.2 / +121.8 / +177.8 ps
   * - hold, FF / TT / SS
     - -1.3 (1 endpoint) / +13.3 / +21.0 ps
     - +3.5 / +14.4 / +20.8 ps
   * - slew over 320 ps at SS
     - 5 pins (491.8 ps worst)
     - none
   * - clock-pin slew at TT
     - 44.8 ps
     - 83.1 ps (3 pins over 60 ps)
   * - port registers against the mean, clk_fab at SS / TT / FF
     - 23.6 / 17.8 / 14.4 ps
     - 30.3 / 24.5 / 21.1 ps
   * - port registers against the mean, clk_host at SS / TT / FF
     - 21.9 / 17.2 / 14.0 ps
     - 19.4 / 14.8 / 11.7 ps
   * - static drop, VDD and VSS
     - 3.40%, 3.43%
     - 3.40%, 3.42%
   * - router markers in sign-off
     - 0
     - 0
   * - power at the workload
     - 186.5 mW
     - 186.5 mW
   * - cells after the ECO, SLVT share
     - 92,245, 4.0%
     - 92,691, 4.5%
   * - hold buffers in the ECO
     - 721
     - 494

What closed
-----------

* Setup at SS: +11.2 ps (was -21.6 ps on 21 endpoints), by the lower input
  hold margin and the setup margin in the ECO's hold repair.
* Hold at FF: +3.5 ps (was -1.3 ps at one SRAM input).
* Slew at SS: no pin over 320 ps (was five ECO hold cells into replay
  macros). In this run the ECO's hold repair put no hold cell on a macro pin
  or a net over 40 um, so the new buffer step inserted nothing; what closed
  the slew is that the hold cells went elsewhere, and the step stands for a
  run where they do not.

What is open, and why
---------------------

* Clock-pin slew at TT, 83.1 ps on three pins of one gated leaf (see above).
* Static drop 3.40% and 3.42%, the third and last attempt.
* The project's own port register target, missed by 0.3 ps at SS on
  ``clk_fab``.

ECO trial
---------

The ECO stage of bfd10b3 was also run on release 1.1's routed database, at
three threads, beside this run. Its hold repair ended at +1.7 ps with the
flow's margins, and its new step gave nine hold cells a buffer (seven on
macro pins, two on nets of 42 and 46 um). It was stopped in the first pass
of its detailed route (44,637 violations, pass time about 30 min at three
threads), so that two detailed routes would not run at once; its routed
figures were not reached.

Not run
-------

``--release`` was not run on this build, since the record run shows groups
open and the release bars allow none. No ECO round was tried on this
database: a new scripted stage would need a new clean-checkout run to count.
The figures rest on the typical-only SRAM models for the macros' timing and
power.
