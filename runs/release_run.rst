Release 1.0 run
===============

Run: ``make signoff BACKEND_THREADS=12 PLACE_THREADS=12`` on a clean clone
of commit bee50a3, with an empty home folder and nothing else routing on the
machine. It is the first run through to sign-off with the grid built from
the feed lattice, the two-column via stacks to M5, the slew fixes of the
routing and ECO stages, the port-register leaves and the scan chain ends of
the clock-tree and placement stages. The whole make took 3 hours 30 minutes.

After it, the pending list was brought up to date with what that run found
(commit a89edb9, which changes no flow input), the hand-off views were
committed under ``views/`` and listed under ``[[rebuilt]]``, and on the same
build ``signoff run signoff/chough_ctx.toml --record`` and ``signoff run
signoff/chough_ctx.toml --release`` were run side by side at ``-j 6`` each.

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
     - 1 min
     - M6 share 19.8% (570 of 2,886 tracks), M7 18.9% (817 of 4,328); 35 feed
       points on each net
   * - placement
     - 9 min
     - floorplan and scan checks pass; 1,107 port registers within 10 um of
       their pins
   * - clock tree
     - 10 min
     - setup +2.7 ps at SS, hold -20.5 ps at FF with the flow's margins
   * - global route and repair
     - 72 min
     - no overflow, setup -34.9 ps at SS, hold -65.2 ps at FF with the
       flow's margins
   * - detailed route
     - 36 min
     - 0 violations after 9 rounds
   * - ECO
     - 40 min
     - 823 cells new, moved or resized, every net routed again, 0
       violations; setup -25.1 ps at SS, hold -52.6 ps at FF with the
       flow's margins
   * - final, views, own checks, sign-off, hand-off checks
     - 41 min
     - see below

The two-column via stacks gave M3 16% more capacity in the global route
than the third run had (1,218,464 against 1,051,040), and the detailed
route converged as it did before the lattice grid: 44,498, 11,155, 9,720,
567, 49, 8, 5, 5 and 0 violations.

.. code-block:: text

   M3             1218464        448055           36.77%             0 /  0 /  0
   M5              967517        213203           22.04%             0 /  0 /  0
   M6              950151        355359           37.40%             0 /  0 /  0
   M7              955032         42708            4.47%             0 /  0 /  0
   Total          6068989       1853016           30.53%             0 /  0 /  0

Own checks
----------

Every own check of ``make signoff`` passed: the four-state reset check, the
floorplan and scan checks on the placed database, the scan shift of all 16
chains with its failing case, the SLVT share (4,002 of 92,295 instances,
4.3%) and the check for shapes above M7 with its failing case, and
``make views-check`` with its failing cases.

Sign-off
--------

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.019751 ns (at least 0), fab_rsp_dat[107] to u_core.beat_data[107]_reg/D; 7 of 29851 endpoints miss
         fail hold/func/FF: -0.020927 ns (at least 0), fab_rsp_dat[38] to u_core.beat_data[38]_reg/D; 103 of 29788 endpoints miss
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk_fab: 0.070546 ns (at most 0.05), u_core.beat_data[57]_reg/CLK at 0.4918, mean 0.4212; 160 of 662 port registers over
         fail slew/func/TT: 62.042 ps (at most 60), u_core.u_context_store.lookup_forward_reg/CLK; 1 of 13645 pins over
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.007 % (at most 3), 28 mV at u_ingress.g_dat_macro[2].u_dat_ram.u_macro (26.59, 143.52)
         fail drop/VSS: 3.9883 % (at most 3), 27.9 mV at clkbuf_0_clock_gate_2_part1_gclk (5.454, 173.88)
   FAIL  routing      6 of 7 items passed
         fail rules/Corner_Spacing/M3: 1 in build/signoff/chough_ctx/routing/violations.txt: net18839 and scan_en_branch_0_688 at 206.955 58.495 um
   SIGNOFF FAIL chough_ctx (not signed off): 23 passed; failed: routing, slack, clocks, electrical, record; open: ir

The electrical and record groups failed in this first pass only because the
pending list still held the slew rows, which nothing failed any more, and
because the recorded figures were those of the second run. The slew misses
of the second run are gone at every corner.

With the pending list brought up to date, ``--record`` wrote the figures to
``runs/signoff.csv`` and ended open, with every miss on the list:

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  clocks       11 of 16 items passed
   OPEN  routing      6 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chough_ctx (not signed off): 25 passed; open: routing, ir, slack, clocks; not applicable: frozen, antenna, levels, faults, record

``--release`` allows nothing to be open, so it fails on the same four
groups. Its first run went side by side with ``--record`` and compared its
figures with the old record, so it failed the record group as well:

.. code-block:: text

   SIGNOFF FAIL chough_ctx (not signed off): 25 passed; failed: routing, ir, slack, clocks, record; not applicable: frozen, antenna, levels, faults

Run again alone once the figures were recorded, ``--release`` passed the
record group and failed only on the four open groups:

.. code-block:: text

   SIGNOFF FAIL chough_ctx (not signed off): 26 passed; failed: routing, ir, slack, clocks; not applicable: frozen, antenna, levels, faults

.. list-table:: Against the second clean-checkout run
   :header-rows: 1

   * - Figure
     - Second run (570a8a5)
     - This run (bee50a3)
   * - static drop, VDD and VSS
     - 9.05%, 10.14%
     - 4.01%, 3.99%
   * - setup, func SS
     - +7.2 ps
     - -19.8 ps (7 endpoints)
   * - hold, FF
     - +0.6 ps
     - -20.9 ps (103 endpoints)
   * - port registers against the mean, clk_fab / clk_host at SS
     - 40.6 / 20.7 ps
     - 70.5 / 15.7 ps
   * - clock-pin slew at TT
     - 51.5 ps
     - 62.0 ps (one pin)
   * - slew over 320 ps
     - 4 pins
     - none
   * - router markers in sign-off
     - 0
     - 1 (M3 corner spacing)
   * - mutants caught
     - 25 of 30
     - 26 of 30
   * - power at the workload
     - 185.0 mW
     - 185.9 mW
   * - cells after the ECO
     - 91,233
     - 92,295

Port registers of clk_fab
-------------------------

Every timing miss of this run is at the ungated fabric data registers
(``u_core.beat_data``). The clock-tree stage now hangs them on port leaves
of their own (run record "Port register leaves"), which were judged after
the tree with estimated wires and came within 15 ps of the mean at every
corner. Routed, the leaves put these registers 70 ps after the mean at SS.
Timed one corner a session on the routed database with its SPEF, the
clock reaches ``u_core.beat_data[38]_reg`` at 491.7, 386.4 and 329.7 ps at
SS, TT and FF, and the reference register of the port budgets
(``u_core.context_write_data[12]_reg``, behind a clock gate) at 425.0,
319.3 and 262.9 ps. The offset is about 64 ps of wire delay more on the
``beat_data`` path, the same at every corner, and 12 to 16 ps of slower
cells. Two nets of the ungated tree carry it (``clknet_2_2_0_clk_fab_regs``
and ``clknet_5_21__leaf_clk_fab_regs``), which were routed over detours on
M2 to M5 where the clock-tree stage had estimated straight M5 wires. In the
second run the same nets went mostly on M5 to M7. The hold repair at FF then
loads the inputs with delay that SS cannot afford, and setup at SS and hold
at FF cannot be met together on them. The ECO's hold repair stopped at
-53.7 ps in the flow's view for this reason (RSZ-0064). The flow's own path
report puts 108 ps between the two at FF, but it compares a late launch
clock with an early capture clock, so that figure is not the offset.

The host side, whose port registers got the same treatment, improved to
15.7 ps at SS.

Not run
-------

The ECO is still not incremental. No repair of the port leaves was tried on
this database, since any change to the clock tree needs a new run. The
figures rest on the typical-only SRAM models for the macros' timing and
power.
