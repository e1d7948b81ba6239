Release 1.1 run
===============

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12`` on a clean clone
of commit 04c24db, with an empty home folder and nothing else routing on the
machine. It is the first full run with the third grid (run record "Grid and
register files against the feed lattice"), the east port leaves on trunks of
their own (run record "Port registers across corners") and the builder's
leaves centred again on their remaining registers after the port leaves take
theirs. The whole make took 3 hours 53 minutes.

After it, the pending list was brought up to date and the hand-off views
were copied from this build (commit fdcdbe2, which changes no flow input),
and ``signoff run signoff/chough_ctx.toml --record -j 12`` was run on the
same build.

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
     - M6 share 19.7% (569 of 2,886 tracks), M7 19.5% (845 of 4,328); 35
       feed points on each net
   * - placement
     - 13 min
     - floorplan and scan checks pass
   * - clock tree
     - 12 min
     - 57 builder leaves centred on their registers before the port leaves
       and 5 after; east port trunks at -1.8 and -7.2 ps from the mean at SS;
       setup -10.6 ps at SS, hold -3.2 ps at FF with the flow's margins
   * - global route and repair
     - 85 min
     - no overflow; setup -26.3 ps at SS, hold -17.5 ps at FF with the
       flow's margins (release 1.0: -34.9 and -65.2)
   * - detailed route
     - 35 min
     - 0 violations after 9 rounds (45,011, 10,297, 8,704, 680, 121, 25, 1,
       1, 0)
   * - ECO
     - 42 min
     - 753 cells new, moved or resized, 721 of them hold buffers, every net
       routed again, 0 violations; setup -28.5 ps at SS, hold -12.3 ps at FF
       with the flow's margins; the hold repair stopped short (RSZ-0064)
   * - final, views, own checks, sign-off, hand-off checks
     - 40 min
     - see below

Own checks
----------

Every own check of ``make signoff`` passed: the four-state reset check, the
floorplan and scan checks on the placed database, the scan shift of all 16
chains (13,645 flops) with its failing case, the SLVT share (3,720 of 92,245
instances, 4.0%) and the check for shapes above M7 with its failing case,
and ``make views-check`` with its failing cases (models within 4.7 ps of the
flat block at every corner).

Sign-off
--------

The sign-off run inside ``make signoff`` read the pending list of 04c24db,
whose rows for the port skew, the clock-pin slew and the M3 marker no longer
had anything under them, and the committed views of release 1.0:

.. code-block:: text

   FAIL  rebuilt      0 of 9 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst hold37102/Y 0.4918 ns (at most 0.32), hold37454/Y 0.4308 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed
         fail setup/func/SS: -0.021643 ns (at least 0), fab_rsp_dat[58] to u_core.beat_data[58]_reg/D; 21 of 29851 endpoints miss, by 0.09695 ns in all
         fail hold/func/FF: -0.001296 ns (at least 0), u_core.u_replay_store.g_macro[0].u_replay.write_data[90]_reg/QN to u_core.u_replay_store.g_macro[2].u_replay.u_macro/wd_in[90]; 1 of 29788 endpoints miss
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.398 % (at most 3), 23.8 mV at u_response_return.g_dat_macro[0].u_dat_ram.u_macro (26.59, 16.08)
         fail drop/VSS: 3.4319 % (at most 3), 24 mV at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro (18.22, 143.52)
   FAIL  routing      7 of 8 items passed
         fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row chough_ctx:routing:rules/Corner_Spacing/M3: remove the row
   FAIL  clocks       16 of 18 items passed
         fail pending/port_skew/func/*/clk_fab: nothing fails under the pending row chough_ctx:clocks:port_skew/func/*/clk_fab: remove the row
         fail pending/slew/*/TT: nothing fails under the pending row chough_ctx:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL chough_ctx (not signed off): 24 passed; failed: routing, clocks, electrical, rebuilt; open: ir, slack; not applicable: frozen, antenna, levels, faults

With the pending list brought up to date and the views copied from this
build, ``--record`` wrote the figures to ``runs/signoff.csv`` and ended
open, with every miss on the list:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   OPEN  electrical   11 of 13 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  ir           0 of 2 items passed
   PASS  routing      7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chough_ctx (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, levels, faults, record

Static drop
-----------

``make ir-report`` on the drop scripts of the record run splits the drop
along the path of largest current (maps ``release11_ir_vdd.png`` and
``release11_ir_vss.png``, feed points in magenta):

.. code-block:: text

   VDD: worst drop 23.79 mV (3.40% of 0.7 V) at u_response_return.g_dat_macro[0].u_dat_ram.u_macro at (26.59, 16.08) um
   VDD: worst standard cell 20.86 mV at macro_clock_30 at (38.02, 27.81) um
   step  worst mV  share:  V6 2.33 10%, M6 19.66 83%, V5 0.21 1%, V4 1.59 7%
   VSS: worst drop 24.02 mV (3.43% of 0.7 V) at u_ingress.g_hdr_macro[1].u_hdr_ram.u_macro at (18.22, 143.52) um
   VSS: worst standard cell 23.66 mV at clkbuf_4_9__f_clock_gate_3_part1_gclk at (5.72, 151.20) um
   step  worst mV  share:  M7 13.06 54%, V6 2.74 11%, M6 6.75 28%, V5 0.13 1%, V4 0.42 2%, M4 0.93 4%

The worst points moved from the west register files' middle to their south
and north ends: on VDD the current reaches the south-west register-file pins
over M6 from the feed row at y = 24.5 um, and on VSS over M7 from the feed
column at x = 24.75 um to the north-west corner. Both strap shares are at
the 20% limit (19.7% and 19.5%), so a fourth grid would have to trade straps
elsewhere again; the requirements allow three attempts, and this was the
third.

.. list-table:: Against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (bee50a3)
     - This run (04c24db)
   * - static drop, VDD and VSS
     - 4.01%, 3.99%
     - 3.40%, 3.43%
   * - setup, func SS
     - -19.8 ps (7 endpoints)
     - -21.6 ps (21 endpoints)
   * - hold, FF
     - -20.9 ps (103 endpoints)
     - -1.3 ps (1 endpoint)
   * - port registers against the mean, clk_fab at SS / TT / FF
     - 70.5 / 66.8 / 65.8 ps
     - 23.6 / 17.8 / 14.4 ps
   * - port registers against the mean, clk_host at SS / TT / FF
     - 15.7 / 11.3 / 8.4 ps
     - 21.9 / 17.2 / 14.0 ps
   * - clock-pin slew at TT
     - 62.0 ps (one pin)
     - 44.8 ps
   * - slew over 320 ps at SS
     - none
     - 5 pins (491.8 ps worst)
   * - router markers in sign-off
     - 1 (M3 corner spacing)
     - 0
   * - mutants caught
     - 26 of 30
     - 26 of 30
   * - power at the workload
     - 185.9 mW
     - 186.5 mW
   * - cells after the ECO
     - 92,295
     - 92,245

What closed
-----------

* Port registers: the east trunks keep every ``clk_fab`` port register
  within 23.6 ps of the mean arrival at SS, 17.8 ps at TT and 14.4 ps at FF,
  and every ``clk_host`` one within 21.9, 17.2 and 14.0 ps: the project's
  own 30 ps target and sign-off's 50 ps hold at every corner.
* Fabric input hold at FF: no fabric input is among sign-off's five worst
  hold paths at FF (-1.3 to 6.9 ps, SRAM inputs and one register pair).
* Clock-pin slew: the leaf that drove ``lookup_forward_reg`` from 54 um away
  is now centred on it, and the worst clock pin reads 44.8 ps at TT.
* Routing: no marker in sign-off's routing check.

What is open, and why
---------------------

* Setup at SS, -21.6 ps on 21 endpoints. The five worst that sign-off lists
  are fabric data and valid inputs; the other 16 were not listed or read.
  The port registers sit 41.5 ps before the reference register of the input
  budgets at SS in the ECO's view (406.5 against 448.0 ps for
  ``beat_data[58]``), and the path carries four hold buffers and an input
  buffer (about 280 ps at SS). The flow repairs input hold with 30 ps more
  than the budget asks (the margin was set when these registers sat up to
  66 ps after the mean); with the registers now at the mean, the buffers
  that margin buys cost the setup. The next run should take that margin down
  and let the ECO remove hold buffers where hold allows.
* Slew at SS on five pins, worst 491.8 ps at ``hold37102/Y``. The ECO's hold
  repair put ``HB2xp67`` delay cells at the driver end of nets that feed the
  write data of two replay macros (``wd_in[41]`` and ``wd_in[42]`` of
  macros 0 and 1): 10 fF of macro pins and 11.4 fF of wire to the second
  macro, 47 um away, on a cell meant for delay. The slew repair that follows
  the hold repair judged them on global-route estimates and left them. They
  read 306 ps at TT and pass there. The fix is in the ECO: a hold cell may
  not drive a macro pin, or the hold delay goes next to the register.
* Hold at FF, -1.3 ps at one SRAM input (``wd_in[90]`` of replay macro 2).
  The ECO's hold repair stopped short (RSZ-0064), as in release 1.0.
* Static drop 3.40% on VDD and 3.43% on VSS, the third and last attempt
  (pending row ``chough_ctx:ir:drop/*``).

Not run
-------

``--release`` was not run on this build, since the record run already shows
groups open and the release bars allow none. No ECO round was tried on this
database: a new scripted stage would need a new clean-checkout run to count.
The figures rest on the typical-only SRAM models for the macros' timing and
power.
