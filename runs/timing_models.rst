Timing models against the flat block
====================================

Runs: ``make views views-check views-check-case`` with ``ECO_DIR`` on the ECO
database of the second clean-checkout sign-off run (commit 570a8a5), 2
threads, and single OpenSTA sessions at SS on that run's final netlist and
SPEF for the diagnosis. The reference is ``make views-check`` on the views of
that run, which failed at every corner with 12 findings.

Causes
------

``write_timing_model`` sets the SDC's derates aside while it builds the
model. At SS two models were written in one session, one with the SDC's
derates and one after every derate was set to 1.0. The files were equal
byte for byte, while the session's worst setup slack moved from 8.2 ps to
58.0 ps. The check's model side sets a derate of 1.0 on the model, so the
models had no OCV at all and read better on setup and hold by about 5% of
the data and clock paths.

The clock-to-output tables counted the output load twice. The tool takes the
arrival at each output with the SDC's 10 fF still on the port and then adds
the load again from the driver's table. At SS the session's own arrival at
``scan_out[15]`` is 444.1 ps, while the model's table gives 447.7 ps at
1.44 fF and 472.2 ps at the 10.3 fF of the port. A ``set_load`` after the
first timing update does not reach the delay calculation on a net with SPEF
parasitics (the arrival stayed at 444.1 ps with a load of 0), so the session
must leave the outputs unloaded from the start. With that, the table gives
443.3 ps at 10.3 fF.

A Liberty arc holds one delay, and the tool writes the late arrival, so
early analysis read the late clock-to-output delay (up to +78.8 ps at SS).

The old views dropped the driving cell on the clock ports so that the top's
clock driver would not be counted twice. That left an ideal edge at the
clock pin while the model was written. The first buffer of the ``clk_fab``
register tree took 28.9 ps with it and 42.1 ps in the flat block behind the
SDC's ``BUFx4_ASAP7_75t_R``, so the model's clock arrived 13 ps early at SS.
The data inputs had the opposite fault: their driver's delay (about 4 ps)
stayed in the model and the top added its own. A trial with OCV and
unloaded outputs left these visible:

.. code-block:: text

   timing SS: largest clock-to-output max difference +14.8 ps at scan_out[11] (flat -175.5, model -160.7)
   timing SS: largest setup difference -13.1 ps at fab_rsp_dat[62] (flat 507.8, model 494.7)
   timing SS: largest hold difference +16.2 ps at fab_rsp_dat[62] (flat -320.1, model -304.0)

Three other suspects were ruled out. Both sides read the same SPEF, since
the kit has one set of extraction rules, and a model written from the
written SPEF matched the one written from the session's own extraction.
Both sides propagate the clocks. The tool sets source latency aside, and the
check counts the port budgets from the clock edge on both sides, so the
reference register plays no part.

Fix
---

* ``flow/final.tcl`` writes the model session's SDC with every port delay at
  0 from the clock edge, keeps the driving cells on the clock ports and
  leaves the outputs unloaded. After ``write_timing_model`` it times every
  port with the derates and again without them, and reads each input's
  driver delay as the arrival at its nearest load.
* ``flow/model_ocv.py`` adds to every setup, hold and clock-to-output arc
  what OCV changes in the port's slack or arrival, takes the driver delays
  out of the arcs and the clock insertion, and writes a late model and an
  early one (``chough_ctx_SS_early.lib``) that holds the early
  clock-to-output arrivals.
* ``flow/checks/views.tcl`` reads the late model with ``-max`` and the early
  one with ``-min``. ``make views-check-case`` also lengthens one early
  clock-to-output arc by 60 ps, which the check reports as
  ``FAIL timing SS: clock-to-output min reads better ... +63.7 ps at
  fab_req_hdr_valid``.

The check's limits are unchanged.

Results
-------

Largest difference of model minus flat block in ps, positive where the model
shows more slack. The figures after the fix come from ``make views-check``,
which ended ``VIEWS PASS``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Before
     - OCV, outputs unloaded
     - After
   * - SS
     - setup, hold
     - +23.8, +45.7
     - -13.1, +16.2
     - +4.0, -2.2
   * - SS
     - clock-to-output late, early
     - +14.5, +78.8
     - +14.8, -8.9
     - +1.9, +4.4
   * - TT
     - setup, hold
     - +21.5, +29.1
     - -5.4, +6.5
     - +3.1, -2.0
   * - TT
     - clock-to-output late, early
     - +8.1, +60.0
     - +6.1, -2.8
     - +1.6, +3.1
   * - FF
     - setup, hold
     - +19.7, +20.8
     - -1.7, +2.2
     - +2.3, -1.5
   * - FF
     - clock-to-output late, early
     - +6.0, +48.0
     - +2.2, +2.0
     - +2.1, +1.9

The models now read better than the flat block by at most 4.0 ps on setup
and 4.4 ps on early clock-to-output (SS), and never on hold. That rest comes
from the top's clock driver, which drives the model's lumped pin capacitance
(33.6 ps at ``clk_fab`` at SS, without derate), while the flat block's
driver drives the port net's RC and takes the net derate (31.5 ps late and
26.8 ps early).

Not covered
-----------

The clock insertion arcs carry no OCV. The reset inputs stay outside the
comparison, as before, and their model arcs read 232 ps better than the flat
block at SS (218 ps before), because their bound leaves the clock latency
out. The views were rebuilt from the ECO database of the 570a8a5 run. No
clean-checkout ``make signoff`` and no ``signoff run`` was made with these
changes.
