Grid and register files against the feed lattice
================================================

The grid from the feed lattice reads 4.37% on VDD and 4.39% on VSS on the
routed trial database of the run record "Macro current and the static
drop", against the specification's 3% (21 mV). That record showed that
cutting macro current cannot close the gap. This record is the third attempt
on the grid. It places the block differently on the package lattice and moves
M7 and M6 metal from where the drop is low to the west register files. The
worse net comes down from 4.39% to 3.78% in the drop trial, which is still
above the limit.

Where the drop falls
--------------------

``make ir-report`` was run on the routed trial database with the drop
scripts that sign-off used on it (``IR_RECORD`` set to that sign-off run's
``ir`` folder, ``IR_ODB`` to the database). The split agreed with the
solver's instance voltages to 0.002 mV on VDD and 0.001 mV on VSS.

.. code-block:: text

   VDD: worst drop 30.59 mV (4.37% of 0.7 V) at u_ingress.g_dat_macro[2].u_dat_ram.u_macro at (26.59, 143.52) um
   VSS: worst drop 30.73 mV (4.39% of 0.7 V) at clkbuf_0_clock_gate_2_part1_gclk at (5.45, 173.88) um

.. list-table:: Drop along the path of largest current at the worst points (mV)
   :header-rows: 1

   * - Step
     - VDD, ``u_ingress.g_dat_macro[2]``
     - VSS, ``clkbuf_0_clock_gate_2_part1_gclk``
   * - M7 straps
     - 6.98
     - 2.21
   * - V6 arrays
     - 0.07
     - 1.97
   * - M6 straps
     - 22.40
     - 24.71
   * - V5 arrays
     - 0.23
     - 0.03
   * - M5 straps
     - not on path
     - 0.15
   * - V4 and the macro's M4 pins
     - 0.92
     - 0.14
   * - via stack V3 and V2
     - not on path
     - 0.42
   * - M2 and M1 rails, V1
     - not on path
     - 1.11
   * - total
     - 30.59
     - 30.73

Both worst paths are set by M6. On VDD the current of the middle ingress data
file leaves on the M6 single at y = 150.57 um and runs 24.5 um east to the
VDD column at x = 50.75 um, then 14 um north on that column's bundle to the
feed point at (50.75, 164.5) um. The file sits in the middle of a VDD
lattice cell. The nearest VDD column passes 3.3 um west of the stack, but
its two feed points are 19 to 21 um away in y and also carry the other five
files of the stack (about 47 mA on each net).

On VSS the path leaves the feed point at (30.75, 184.5) um and runs 26.7 um
west on the top M6 bundle to the VSS single at x = 4.08 um. The port strip
draws only 6.4 mW over its 185 um of height, yet it reads 25 to 30 mV on
VSS along most of it in the drop map. Its nearest VSS column was 27.5 um
east of the core's west edge, so its VSS came across the ingress and
response register files on M6 rows that already carried their current.

M5 and the layers below it add 0.9 mV to the VDD path and 1.8 mV to the
VSS path, so denser M5 under the worst spots would not remove a useful part of the drop.
M5 runs north-south, while the current that sets the drop runs east-west on
M6. It was not tried, and M5 keeps its signal capacity.

Method
------

Each candidate was judged with ``make ir-trial`` on the routed trial
database with sign-off's VDD drop script as ``IR_TRIAL_POWERS`` (the
instance powers are the same in the VSS script). ``IR_TRIAL_GRID`` named a
copy of ``flow/pdn.tcl`` that took the lattice offset and the added and
removed straps as settings, and ``FLOORPLAN_DIR`` a ``power_sources.toml``
with the feed points of that offset, one at every lattice point of the net
inside the core. With the current grid rebuilt this way the trial read
4.37% and 4.39%, sign-off's figures. The shares are those that the grid
script counts at the floorplan stage. The signal wires of the old route
stay in the trial, and the cells stay where they were placed.

Offsets are given from the placement before this change (VDD at x = 10.75 + 40i,
y = 4.5 + 40j, VSS 20 um further in both). A shift of 20 um in one
direction gives that direction's lines to the other net.

Candidates
----------

.. list-table:: Drop trial on the routed database
   :header-rows: 1

   * - Grid
     - M6 share
     - M7 share
     - VDD
     - VSS
   * - current grid and lattice
     - 19.8%
     - 18.9%
     - 4.37%
     - 4.39%
   * - lattice 4 um west
     - 19.8%
     - 18.8%
     - 4.76%
     - 4.10%
   * - lattice 6 um west
     - 19.8%
     - 18.7%
     - 4.86%
     - 4.18%
   * - lattice 4 um east
     - 19.8%
     - 18.6%
     - 3.85%
     - 6.19%
   * - lattice 9 um east
     - 19.8%
     - 18.5%
     - 3.87%
     - 8.09%
   * - lattice 2 um north
     - 18.4%
     - 18.9%
     - 4.92%
     - 4.99%
   * - lattice 5 um south
     - 18.2%
     - 18.9%
     - 8.27%
     - 5.46%
   * - lattice 10 um south
     - 17.7%
     - 18.9%
     - 8.33%
     - 5.35%
   * - lattice 10 um north
     - 17.7%
     - 18.9%
     - 4.33%
     - 9.42%
   * - nets swapped (20 um east and north)
     - 19.8%
     - 18.9%
     - 4.54%
     - 3.93%
   * - columns swapped (20 um east)
     - 19.8%
     - 18.9%
     - 5.97%
     - 3.77%
   * - rows swapped (20 um north)
     - 19.8%
     - 18.9%
     - 3.78%
     - 5.60%
   * - nets swapped, 2 um west
     - 19.8%
     - 18.5%
     - 4.04%
     - 4.14%
   * - nets swapped, 2 um east
     - 19.8%
     - 18.7%
     - 5.57%
     - 3.69%
   * - columns swapped, 6 um west
     - 19.8%
     - 18.7%
     - 4.50%
     - 3.91%
   * - columns swapped, 4 um west
     - 19.8%
     - 18.8%
     - 4.79%
     - 3.93%
   * - nets swapped, 6 um west
     - 19.8%
     - 18.7%
     - 4.18%
     - 4.40%
   * - rows swapped, 4 um west
     - 19.8%
     - 18.8%
     - 3.94%
     - 4.47%
   * - rows swapped, 5 um west
     - 19.8%
     - 18.9%
     - 3.94%
     - 4.24%
   * - rows swapped, 5.5 um west
     - 19.8%
     - 18.9%
     - 3.94%
     - 4.15%
   * - rows swapped, 6 um west (lattice R)
     - 19.8%
     - 18.7%
     - 3.89%
     - 4.07%
   * - rows swapped, 6.5 um west
     - 19.8%
     - 18.7%
     - 3.88%
     - 4.09%
   * - lattice R, 0.8 um north
     - 19.8%
     - 18.7%
     - 3.89%
     - 4.11%
   * - lattice R, 0.8 um south
     - 19.8%
     - 18.7%
     - 3.85%
     - 4.06%
   * - lattice R, nets of the three M7 straps over the host FIFOs exchanged
     - 19.8%
     - 18.7%
     - 3.98%
     - 4.06%
   * - lattice R, three more M7 straps over the west register files
     - 19.8%
     - 19.5%
     - 3.84%
     - 4.05%
   * - lattice R, five more M7 straps
     - 19.8%
     - 20.0%, over the share
     - not solved
     - not solved
   * - lattice R, five more M7 straps, two VSS singles left out in the east
     - 19.8%
     - 19.5%
     - 3.84%
     - 3.93%
   * - the same, and two M6 singles of the middle band moved to the south row
       and the top ingress files
     - 19.7%
     - 19.5%
     - 3.79%
     - 3.93%
   * - lattice R, seven more M7 straps, four VSS singles left out
     - 19.8%
     - 19.5%
     - 3.80%
     - 3.77%
   * - the same, with the two M6 singles moved
     - 19.7%
     - 19.5%
     - 3.70%
     - 3.78%
   * - the same, and one more VDD M7 strap over the ingress data files
     - 19.7%
     - 19.8%
     - 3.62%
     - 3.78%
   * - flow: lattice R, seven more M7 straps, four VSS singles left out,
       two M6 singles moved (``flow/pdn.tcl`` of this commit)
     - 19.7%
     - 19.5%
     - 3.70% (25.93 mV)
     - 3.78% (26.43 mV)

A shift in y that is not a multiple of 20 um pushes the outer member of the
top or bottom bundle out of the core, which loses share and the edge feed
row, so only a few tenths of a micron are usable there. Shifting the lattice
in x trades one net against the other, because the net whose column is not
in the port strip reads its drop there. Taking the VDD rows through the
middle ingress files (rows swapped) brings VDD down, and moving the lattice
6 um west then gives VSS a column through the west register files while
VDD keeps one in the port strip (lattice R). The straps over the west
register files take about 0.3 points more off the worse net. The M7 tracks
for them come from the VSS singles next to the VDD columns east of
x = 120 um in the core, where VSS stays under 10 mV, and the M6 tracks from
two singles in the middle band at y = 57.2 um (VSS) and 77.2 um (VDD).

The flow candidate leaves out the VSS single at x = 251.4 um instead of
the one at 238.1 um of the trial before it, so that one rule covers all
four. It read the same drop. The row with one more VDD strap gains nothing
on the worse net and uses 0.3 points more of M7, so it was not taken.

The register files were not moved, and no trial moved them. Lattice R
already runs the first VSS column through the two west register-file
columns, 2.3 um from the seam of the first response pair.

Into the flow
-------------

``flow/pdn.tcl`` now sets the lattice 7 um west of the core's centre with
VDD on the odd rows, leaves out the four VSS M7 singles and the two M6
singles, and adds seven M7 and two M6 straps over the west register files.
``flow/floorplan.tcl`` writes the feed points with the new row parity, and
the sign-off configuration's ``[power]`` sources are the ones that it wrote.
The integrator must place the block with a VDD point of the lattice at die
(4.75, 24.5) um and a VSS point at (24.75, 4.5) um (Integration notes,
Power).

``make floorplan`` was run with the synthesized netlist of the third
clean-checkout run (commit 1f3ae92), since the RTL and the synthesis script
are unchanged since then.

.. code-block:: text

   [INFO FLW-0040] M6 straps: 51, 569 of 2886 tracks lost, share 19.7%
   [INFO FLW-0040] M7 straps: 76, 845 of 4328 tracks lost, share 19.5%
   [INFO FLW-0013] 35 feed points on VDD
   [INFO FLW-0013] 35 feed points on VSS

The floorplan stage found an M7 and an M6 strap of the right net at each of
the 35 points of each net (FLW-12), and ``check_power_grid`` found both nets
connected. ``flow/checks/floorplan.py``, given the floorplan database in
place of the placed one, passed the outline, macro, pin, layer and track
share checks and failed only on the port registers, which are not placed
at the floorplan stage. The trial of this ``flow/pdn.tcl`` with the feed
points that the floorplan stage wrote read 3.70% on VDD and 3.78% on VSS.

.. list-table:: Before and after
   :header-rows: 1

   * - Grid
     - M6 share
     - M7 share
     - VDD
     - VSS
     - Worst points
   * - before
     - 19.8%
     - 18.9%
     - 4.37%
     - 4.39%
     - ``u_ingress.g_dat_macro[2]``, ``clkbuf_0_clock_gate_2_part1_gclk``
   * - after
     - 19.7%
     - 19.5%
     - 3.70%
     - 3.78%
     - ``u_response_return.g_dat_macro[0]``, ``u_ingress.g_hdr_macro[1]``

Not run
-------

Placement, clock tree, routing and sign-off were not run on the new grid, so
the figures above come from the trial on a route of the old grid. The 28
M7 tracks that the added straps take are tracks that the old route used, so
the global route on the new grid may grow or detour, and its congestion is
not known. The drop still misses the 3% limit by 4.9 mV on VDD and 5.4 mV
on VSS. The floorplan log holds 68 PDN-0195 warnings, in which pdngen drops
M4 to M5 vias at the pin edges of register files, against 67 with the grid
before this change. The macro powers rest on the kit's abstract SRAM models, so every
drop figure is an estimate.
