Second clean-checkout sign-off run
==================================

Run: ``make signoff`` on a clean clone of commit 051ab83, 8 threads for
placement and the back end, started at 16:55. Synthesis, floorplan,
placement, clock trees and routing ran through (16:55 to 19:01). The ECO
stage then stopped on an OpenSTA assertion, and the clone was brought to
commit 570a8a5, which changes ``flow/eco.tcl`` only (commits 932ecb8 and
570a8a5). ``make signoff`` was started again in the same build folder at
19:14. Make found every stage before the ECO up to date, since none of
their inputs differ between the two commits, and went on from the ECO.

Changes against the first run
-----------------------------

The first run's misses were read on its routed database (commit 9ea62ff),
and each change below was tried there before this run.

* Reset inputs. Their 500 ps budget counted from the mean register arrival
  (about 440 ps at SS) inside a 1 ns ``set_max_delay -ignore_clock_latency``
  bound, which left less than a flop's setup time. The budget now counts
  from the clock edge at the source. On the old database the worst reset
  path then had +917 ps, and ``signoff run --only sdc,constrained,exceptions``
  passed with the new SDC. Dropping the budget altogether was tried first
  and failed ``check_setup`` (two inputs without an input delay, four
  unconstrained endpoints).
* Fabric input hold. Sign-off's reference pin at FF sat 18 ps ahead of the
  mean arrival, and its hold at FF was 23 ps short where the flow had kept
  its 10 ps margin. The flow's sessions now start data inputs' minimum
  delay 30 ps earlier than the SDC.
* Slow hold buffers. The routing stage repairs slew again after hold
  repair.
* Clock-pin slew. 57 leaf buffers of gated subtrees stood 10 to 80 um from
  their registers (``clock_gate_22_part1``: 42 um, and 105.6 ps at TT on its
  ten registers). They are now moved to their registers after the tree is
  built.
* ECO routing. The first run's ECO ran a fresh global route and then a
  detailed route over the old wires. The router routed every net again on
  top of its own wires (4.3 million violations after the first pass) and
  ran out of memory. The ECO now starts from the guides saved with the
  routed database, removes every signal wire and routes again. On the old
  database this took 60 minutes on 6 threads and ended with no violation.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Endpoints missing setup
     - Hold WNS at FF (ps)
     - Cells
   * - clock tree, after repair
     - placement estimate, wires 20% up
     - -32.1
     - -77.8
     - 4
     - -21.6 (252 endpoints)
     - 86,308
   * - global route, after repair
     - global route estimate, wires 10% up
     - -30.0
     - -878.6
     - 79
     - -26.7 (246)
     - 90,692
   * - detailed route
     - extracted
     - -33.5
     - -1,313.5
     - 100
     - -16.2 (164)
     - 90,692

Hold here includes the flow's extra 30 ps on data inputs. Setup at the end
of routing is 62 ps better than in the first run (-95.8 ps), and the reset
paths are gone from it. The route had no overflow and no router violation.

The hold misses that the flow could not repair are fabric data inputs such
as ``fab_rsp_dat[47]`` into ``u_core.beat_data[47]_reg``. On the clock-tree
database their registers arrive 58 ps after the reference pin at FF and
44 ps before it at SS, since the reference pin sits on a gated branch and
they do not. Hold at FF needs delay that setup at SS (31 ps of slack) cannot
give, so repair stops there (RSZ-0064).

The first ECO attempt read each leftover hold pin's setup slack to decide
whether a buffer of its own could go ahead of it. After hold repair that
query stopped OpenSTA on an assertion in its graph tables (Signal 6). The
per-pin buffers had already turned 2 ps of hold into 64 ps of setup at SS on
the old database, so they were dropped from the ECO.

The ECO then swapped 119 cells to faster flavours, added 535 hold buffers,
and routed again along the saved guides in about 40 minutes with no router
violation. Its own extraction gave setup -13.0 ps (3 endpoints, all the
flow's setup margin) and hold -16.3 ps at FF with the extra 30 ps on data
inputs, and 4 slew violations.

Sign-off
--------

The project's own checks all passed: four-state reset, floorplan and scan
structure, scan shift through all 16 chains (13,645 flops) and its failing
case, SLVT share (4.1%), nothing above M7 and its failing case.
``signoff run`` ended ``SIGNOFF FAIL`` with 23 checks passed. IR drop and
mutants are open, and slew fails on four pins. The slack and clock checks
passed every item and failed only because their pending rows had nothing
left under them, and ``record`` had no committed figures yet. With those
rows removed (commit 6f50cb6), ``signoff run --record -j 12`` on the same
build wrote ``runs/signoff.csv`` and ended ``SIGNOFF OPEN``: 25 checks
passed, and IR drop, slew and mutants are open.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (9ea62ff)
     - This run (570a8a5)
   * - setup, func SS
     - -61.7 ps, 58 endpoints
     - +7.2 ps (``fab_rsp_hdr[16]`` to ``u_core.next_b_address[1]_reg``)
   * - hold, FF
     - -23.1 ps, 223 endpoints
     - +0.6 ps (``fab_rsp_dat[68]`` to ``u_core.beat_data[68]_reg``)
   * - hold, TT
     - -7.2 ps, 48 endpoints
     - +11.2 ps
   * - clock-pin slew at TT
     - 105.6 ps, 17 pins over 60 ps
     - 51.5 ps, none over
   * - port skew, clk_fab
     - 45.8 ps at SS
     - 40.6 ps at SS (limit 50 ps)
   * - slew
     - 9 pins, worst 411 ps
     - 4 pins, worst 343 ps (``_097073_/B``, ``_099022_/A``)
   * - IR drop, VDD and VSS
     - 9.96% and 11.15%
     - 9.05% and 10.14% (185 mW)
   * - DRC, LVS, routing
     - pass
     - pass
   * - mutants
     - not run
     - 25 of 30 against 26 (open)

Cells after the ECO are 91,233 (12,559 um2, 59.6% of the core with macros),
and wire length is 1.05 m. Hold at FF passes by 0.6 ps, so the flow's extra
30 ps on data inputs is about what sign-off needs. Port skew passes
sign-off's 50 ps but is over the 30 ps that the project set itself.

Open after this run: IR drop (a trial grid with bundled straps reached
3.91% and 4.47% on a placed database and routes globally with no overflow,
but it has not been through detailed routing or DRC), the four slew pins,
the port-register spread, and the mutant bar.
