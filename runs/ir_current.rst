Macro current and the static drop
=================================

The grid from the feed lattice reads 4.37% on VDD and 4.39% on VSS against
the specification's 3% on a routed database. That database is the globally
routed database of the third clean-checkout run (commit 1f3ae92) with the
grid of commit e78b1cb (two via columns from the rails to M5) rebuilt on it
and a detailed route made outside the flow, and ``signoff run --only
power,ir,routing`` was run on it. The worst VDD
point is the ingress data register file ``u_ingress.g_dat_macro[2]`` and the
worst VSS point a clock buffer 5.5 um from the west edge.

.. code-block:: text

   fail drop/VDD: 4.3703 % (at most 3), 30.6 mV at u_ingress.g_dat_macro[2].u_dat_ram.u_macro (26.59, 143.52)
   fail drop/VSS: 4.3904 % (at most 3), 30.7 mV at clkbuf_0_clock_gate_2_part1_gclk (5.454, 173.88)

Of the 186 mW in that run the macros carry 134.0 mW, 101.0 mW from their
Liberty models and 33.0 mW of the specification's macro power. The part of
the Liberty power that is drawn in cycles in which a macro is neither read
nor written is the current that a change in the RTL could remove. Every
figure rests on the kit's abstract SRAM models and is an estimate.

Macro power model
-----------------

Synthesis and sign-off read the kit's ``fakeram7_256x256``,
``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``
Liberty. Sign-off's power group uses copies with only the read arc's timing
type changed. Every clock pin (``clk`` on the RAMs, ``wclk`` and ``rclk`` on
the register files) carries one internal power group with no ``when``
condition.

.. code-block:: text

   pin(clk)   {
       clock : true;
       internal_power(){
           rise_power(fakeram7_256x256_energy_template_clkslew) {
               values ("1.345, 1.345")
           fall_power(fakeram7_256x256_energy_template_clkslew) {
               values ("1.345, 1.345")

The energy unit is 1 pF x 1 V^2, so each pin draws 2.69 pJ a cycle whether
or not ``ce_in``, ``wen_in`` or ``ren_in`` is asserted. The enables carry
only 0.013 pJ a transition, and the conditions on ``wd_in`` and
``wdata_in`` split the same 0.013 pJ by ``we_in`` and ``wen_in``. Dropping
an idle enable therefore saves nothing in this model. Only a stopped clock
does, and sign-off counts it, because its activity comes from the
workload run on the final netlist with clock pins included. At 1 GHz each
RAM draws 2.69 mW and each register file 5.38 mW from its clock pins. These
36 pins take 96.8 mW of the 101.0 mW, leakage 2.7 mW and the signal pins
the rest.

Accesses in the workload
------------------------

The share of cycles in which a macro is accessed is the enable's share of
the workload run in sign-off's activity (``ce_in`` for a RAM, ``wen_in`` for
``wclk`` and ``ren_in`` for ``rclk``). In the workload every FIFO, the
window table and the context banks are accessed in nearly every cycle. Their
enables are high in long stretches, and the idle 5% is mostly power-up and
drain. Without NAKs the replay store is only written, one beat a cycle, and
a beat of context i goes to macro ``{i[0], beat}``. Every write in the
workload has an odd context index, so macros 0 and 1 are never enabled.

A clock gate of the kind that synthesis infers (``ICGx1``) in each
wrapper, enabled by the access, would leave each clock pin its accessed
cycles only. Each gate is taken at 2.5 uW, the most that any of the design's
inferred gates draws in the same report.

.. list-table:: Macro power by group, Liberty and specification (mW)
   :header-rows: 1

   * - Group
     - Macros
     - Accessed cycles
     - Clock pins per macro, now
     - Clock pins per macro, gated
     - Group now
     - Group gated
     - Saving
   * - replay store
     - 4
     - 0, 0, 47.5%, 47.5%
     - 2.69
     - 0.00, 0.00, 1.28, 1.28
     - 27.67
     - 19.47
     - 8.20
   * - response data FIFOs
     - 4
     - write 95.0%, read 95.0%
     - 5.38
     - 5.12
     - 25.57
     - 24.51
     - 1.06
   * - ingress data FIFOs
     - 4
     - write 95.0%, read 95.0%
     - 5.38
     - 5.12
     - 25.52
     - 24.47
     - 1.05
   * - window table
     - 4
     - write 97.3%, read 97.7%
     - 5.38
     - 5.25
     - 25.24
     - 24.72
     - 0.52
   * - ingress header FIFOs
     - 2
     - write 95.0%, read 95.0%
     - 5.38
     - 5.12
     - 12.78
     - 12.26
     - 0.52
   * - context store
     - 2
     - 95.0%
     - 2.69
     - 2.56
     - 10.87
     - 10.61
     - 0.26
   * - response header FIFO
     - 1
     - write 95.0%, read 95.0%
     - 5.38
     - 5.12
     - 6.32
     - 6.06
     - 0.26
   * - all macros
     - 21
     -
     -
     -
     - 133.97
     - 122.09
     - 11.88
   * - block
     -
     -
     -
     -
     - 185.97
     - 174.09
     - 11.88

About 12.0 mW of the Liberty part is drawn in idle cycles, 8.2 mW of it in
the replay store. In a longer steady workload the FIFO, window table and
context store savings shrink further, because they come from power-up and
drain only.

Trial
-----

``make ir-gated-powers`` (``flow/checks/gated_powers.py``) writes a copy of
a sign-off drop script in which the clock pins of the instances in
``IR_GATE`` draw power only in their accessed cycles, with the gate's power
added, and those in ``IR_STOP`` draw none. It reads the run's
``activity/activity.tcl`` and ``power/instances.tsv`` and takes the clock
energy from the Liberty, and it stops on a clock pin whose power is
conditional. ``make ir-trial`` then solved each copy on the routed database
with the third run's ``power_sources.toml``:

.. code-block:: text

   make ir-gated-powers SIGNOFF_DIR=<sign-off output> IR_GATE='u_core.u_replay_store.*' IR_GATED_POWERS=<copy>
   make ir-trial IR_TRIAL_DB=<routed database> IR_TRIAL_POWERS=<copy> FLOORPLAN_DIR=<third run>/build/floorplan

With sign-off's own script the trial gives sign-off's worst drops to 0.001 mV
(30.592 mV and 30.733 mV) at the same instances. The bounds in the lower
rows cannot be built. They show how much of the drop the macro clock pins
set.

.. list-table:: Drop with reduced macro current
   :header-rows: 1

   * - Powers
     - Total (mW)
     - VDD
     - VSS
     - Worst VDD / VSS instance
   * - sign-off's
     - 185.97
     - 4.37% (30.59 mV)
     - 4.39% (30.73 mV)
     - ``u_ingress.g_dat_macro[2]`` / ``clkbuf_0_clock_gate_2_part1_gclk``
   * - replay store gated
     - 177.77
     - 4.32% (30.25 mV)
     - 4.37% (30.56 mV)
     - the same
   * - every macro gated
     - 174.09
     - 4.15% (29.08 mV)
     - 4.23% (29.60 mV)
     - the same
   * - bound: ingress FIFO clock pins draw nothing, the rest gated
     - 143.39
     - 3.48% (24.35 mV)
     - 4.07% (28.51 mV)
     - ``u_response_return.g_dat_macro[0]`` / ``clkbuf_4_7__f__062710_``
   * - bound: ingress and response FIFO clock pins draw nothing, the rest
       gated
     - 117.81
     - 2.21% (15.48 mV)
     - 3.68% (25.79 mV)
     - ``u_window_table.u_acknowledge_b`` / ``u_window_table.u_next_b``
   * - bound: no macro clock pin draws anything
     - 89.13
     - 1.78% (12.43 mV)
     - 1.78% (12.47 mV)
     - ``output21509`` / ``clkbuf_0__062710_``

Result
------

Gating every macro clock takes 0.22 points off VDD and 0.16 off VSS, so
no candidate comes near 3%. The register files along the west and south
edges set the drop, and they are accessed in nearly every cycle of the
workload. The solver is linear, so the last row puts 2.6 points of either
net's drop on the macro clock pins. Reaching 3% this way would need about
half of that clock power removed everywhere, against the 12% that the
workload leaves idle. With all FIFO clock power removed, VSS would still
read 3.68% at the window table. The RTL is left unchanged. Gating the
replay store would save 8.2 mW of block power but only 0.05 points of drop
on VDD and 0.02 on VSS, and it would add clock gates in front of four macros
whose enable paths have not been timed.

Not run
-------

No RTL changed, so the bench, coverage, mutants and equivalence were not
run for this record, and no flow stage or full ``signoff run`` was started.
The trial database comes from a detailed route outside the flow and is not
rebuilt by ``make``. The timing of a gate's enable against its clock was
not analysed. The trial uses the VDD script's instance powers for both nets,
which are the same in the VSS script.
