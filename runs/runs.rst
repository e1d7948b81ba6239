Runs
====

Each row is one run of the flow, named by its make target and commit. Slack
is at the slow corner (SS, 5% OCV, 30 ps setup uncertainty) with the
parasitics of the stage reached, estimated up to the clock tree and
extracted after detailed routing. Hold, overflow and DRC come from the stages
that measure them, and the sign-off figures from ``signoff run``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``make synth`` (``RETIRED_ENTRIES`` 32, 48, 64)
     - d9b84fb
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 8,795 / 9,018 / 9,210
   * - ``make ci`` on a clean clone (CI flow through placement)
     - 8756b5e
     - detailed placement
     - -0.4
     - -0.5
     - not timed
     - route not finished (killed after 40 minutes of rip-up)
     - not run
     - 28,389 (cells and macros)
   * - ``make ci-flow`` with the port-register move and a ten-round route
     - 57d098a
     - detailed placement, one global route
     - 0.0
     - 0.0
     - not timed
     - 93 after 10 rounds
     - not run
     - 28,411 (cells and macros)
   * - ``make cts`` (clock trees, SRAM clocks joined after the tree, SDC sourced again, setup and hold repair)
     - 57d098a
     - clock tree
     - -32.0
     - -130.4
     - +4.2 at FF, +5.3 at SS
     - not routed
     - not run
     - 11,733 (standard cells, 82,894 of them; SLVT 2.9%)

   * - ``make cts route`` and a trial ``signoff run`` on the routed database
     - 3153415 with the script edits that 9ea62ff took in
     - detailed route, extracted
     - -123.1
     - -14,742.5
     - -17.0 at FF (sign-off -35.7)
     - 0
     - 0 (router and sign-off DRC)
     - 11,892 (standard cells, 84,382 of them; SLVT 3.3%)
   * - ``make signoff`` on a clean clone, stopped in the ECO; final views from the routed database
     - 9ea62ff
     - detailed route, extracted (the ECO ran out of memory)
     - -95.8 (sign-off -61.7)
     - -751.2 (sign-off -683.1)
     - -7.3 at FF (sign-off -23.1)
     - 0
     - 0 (router and sign-off DRC)
     - 12,501 (standard cells, 90,334 of them; SLVT 3.9%)
   * - ``make signoff`` on a clean clone, ECO onwards again after its fix (run record "Second clean-checkout sign-off run")
     - 051ab83, then 570a8a5 from the ECO
     - final views and the whole ``signoff run``
     - -13.0 after the ECO (sign-off +7.2)
     - -32.2 after the ECO (sign-off 0)
     - -16.3 at FF with the flow's extra 30 ps on inputs (sign-off +0.6)
     - 0
     - 0 (router and sign-off DRC)
     - 12,559 (standard cells, 91,233 of them; SLVT 4.1%)
   * - ``make place pictures`` with the scan-enable names apart (run record "Static drop diagnosis")
     - 32bcb56
     - detailed placement, one global route
     - +20.0
     - 0.0
     - not timed
     - 50 after 10 rounds
     - not run
     - 28,712 (cells and macros)

   * - ``make eco`` on a copy of the second run's routed database, four trials (run record "ECO slew pins and a trial incremental route")
     - d880c33
     - ECO, stopped in or before detailed routing
     - -33.5 before the ECO
     - -1,313.5 before the ECO
     - -16.2 at FF before the ECO
     - not run
     - DRT-1231 in the incremental trial
     - not reached

   * - ``make cts`` with the port registers' own leaves, on the placed database of 570a8a5 (run record "Port register leaves")
     - 57d098a
     - clock tree
     - +2.7
     - 0.0
     - -20.5 at FF with the flow's extra 30 ps on inputs
     - not routed
     - not run
     - 12,125 (standard cells, 86,301 of them; SLVT 3.7%)

   * - ``make place cts`` with the scan chain ends beside the clock pins (run record "Scan chain ends")
     - 57d098a
     - clock tree
     - +2.7
     - 0.0
     - -20.5 at FF with the flow's extra 30 ps on inputs
     - not routed
     - not run
     - 12,130 (standard cells, 86,309 of them; SLVT 3.7%)

   * - ``make signoff`` on a clean clone with the grid from the feed lattice, stopped in detailed routing for want of memory (run record "Third clean-checkout sign-off run")
     - 1f3ae92
     - detailed route, 75 violations left
     - -38.4 at global route
     - -892.1 at global route
     - -50.7 at FF at global route, with the flow's margins
     - 0
     - 75 router violations on M3 when stopped
     - 12,597 (standard cells, 91,265 of them; SLVT 3.9%)

   * - ``make ir-gated-powers ir-trial`` with the macro clocks gated by their
       enables, on a routed database of the lattice grid (run record "Macro
       current and the static drop")
     - 57d098a
     - static drop trial, 4.15% on VDD and 4.23% on VSS with every macro gated
     - not timed
     - not timed
     - not timed
     - not routed in the flow
     - 0 (sign-off routing group on the trial route)
     - not measured

   * - ``make signoff`` on a clean clone, then ``signoff run --record`` and
       ``--release`` (run record "Release 1.0 run")
     - bee50a3
     - sign-off
     - -19.8 (sign-off, func SS)
     - -79.2 (sign-off, 7 endpoints)
     - -20.9 at FF (sign-off, 103 endpoints)
     - 0
     - 0 in the flow, 1 corner-spacing marker in sign-off
     - 12,679 (standard cells, 92,295 of them; SLVT 4.3%)

   * - ``make ir-report ir-trial`` on a routed database of the lattice grid,
       lattice placements and straps over the west register files, then
       ``make floorplan`` with the chosen grid (run record "Grid and register
       files against the feed lattice")
     - 57d098a
     - floorplan; static drop trial 3.70% on VDD and 3.78% on VSS, M6 share
       19.7%, M7 19.5%
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured

   * - ``make cts port-clock`` with the east port leaves on trunks of their own, on the placed database of bee50a3 (run record "Port registers across corners")
     - 88c9312
     - clock tree, one plain global route
     - -10.6
     - -12.9
     - -3.2 at FF with the flow's extra 30 ps on inputs
     - not counted
     - not run
     - 12,136 (standard cells, 86,359 of them; SLVT 3.7%)

   * - ECO repairs and an incremental detailed route on a copy of release 1.0's routed database, two attempts (run record "Incremental ECO route")
     - f5832e4
     - ECO, stopped in detailed routing (DRT-1231)
     - not timed
     - not timed
     - not timed
     - not counted
     - 9,411 then 1,852 after the first two passes
     - not measured

   * - ``make signoff`` on a clean clone, then ``signoff run --record`` (run record "Release 1.1 run")
     - 04c24db
     - sign-off
     - -21.6 (sign-off, func SS)
     - -96.9 (sign-off, 21 endpoints)
     - -1.3 at FF (sign-off, 1 endpoint)
     - 0
     - 0 in the flow and in sign-off
     - 12,735 (standard cells, 92,245 of them; SLVT 4.0%)

   * - ECO stage of bfd10b3 on release 1.1's routed database, three threads, stopped in detailed routing (run record "Release 1.2 run", "ECO trial")
     - bfd10b3
     - ECO, stopped in the first detailed-route pass
     - not timed
     - not timed
     - +1.7 at FF before routing, with the flow's extra 10 ps on inputs
     - not counted
     - 44,637 after the first pass
     - not measured

   * - ``make signoff`` on a clean clone, then ``signoff run --record`` (run record "Release 1.2 run")
     - bfd10b3
     - sign-off
     - +11.2 (sign-off, func SS)
     - 0 (sign-off)
     - +3.5 at FF (sign-off)
     - 0
     - 0 in the flow and in sign-off
     - 12,769 (standard cells, 92,691 of them; SLVT 4.5%)

   * - ``make signoff`` on a clean clone, then ``signoff run --record`` (run record "Release 1.3 run")
     - fca96a7
     - sign-off
     - -10.9 (sign-off, func SS)
     - -15.1 (sign-off, 3 endpoints)
     - +6.0 at FF (sign-off)
     - 0
     - 0 in the flow and in sign-off
     - 12,779 (standard cells, 92,544 of them; SLVT 4.4%)

   * - threshold-voltage swap on that build's ECO database, two threads, then ``signoff run --only slack,clocks,electrical`` on it (run record "Release 1.3 run", "Setup")
     - fca96a7, with the ECO's ``speed_up_paths``
     - ECO database, 20 cells swapped, no wire changed
     - +0.7 (sign-off, func SS)
     - 0 (sign-off)
     - +6.0 at FF (sign-off)
     - not changed
     - not changed
     - not measured

   * - ECO stage of 5cf643d on release 1.3's routed database, 12 threads, then ``signoff run --only slack,electrical`` on it (run record "Release 1.3 run", "Setup")
     - 5cf643d
     - ECO, 20 cells swapped after the reroute
     - +0.7 (sign-off, func SS)
     - 0 (sign-off)
     - +6.0 at FF (sign-off)
     - not counted
     - 0 in the flow
     - 12,779 (standard cells, 92,544 of them; SLVT 4.4%)

   * - tree stage of 4c0394d twice on the same placement, 12 threads (run record "Release 1.4 run", "Repeatability")
     - 4c0394d
     - clock tree, both runs the same database file
     - -15.4 (flow, estimated wires)
     - -22.6 (flow)
     - +3.3 at FF (flow)
     - not run
     - not run
     - 12,139 (standard cells, 86,127 of them)

   * - ``make signoff`` on a clean clone, then ``signoff run --record`` (run record "Release 1.4 run")
     - 4c0394d
     - sign-off
     - +4.1 (sign-off, func SS)
     - 0 (sign-off)
     - +4.5 at FF (sign-off)
     - 0
     - 0 in the flow and in sign-off
     - 12,778 (standard cells, 92,536 of them; SLVT 4.3%)

   * - ECO stage of 4c0394d a second time on release 1.4's routed database, 12 threads (run record "Release 1.4 run", "Repeatability")
     - 4c0394d
     - ECO, the same repairs, reports and SPEF as the release run's
     - +4.1 (flow, SS)
     - 0 (flow)
     - +1.2 at FF (flow)
     - not counted
     - 0 in the flow
     - 12,778 (standard cells, 92,536 of them)

   * - ``make signoff`` on a clean clone of 8d3ed82 (run record "Release 1.5 attempt")
     - 8d3ed82
     - placement, stopped on DPL-0036
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached

   * - tree stage of cf6c772's flow on release 1.4's placed database, 12 threads (run record "Release 1.5 attempt", "Clock-path slew at the tree stage")
     - cf6c772
     - clock tree
     - +19.1 (flow, estimated wires)
     - 0.0 (flow)
     - +3.9 at FF (flow)
     - not run
     - not run
     - 12,100 (standard cells, 85,559 of them)

   * - ``make signoff`` on a clean clone of d18826e, stopped in the routing stage's hold repair (run record "Release 1.5 attempt")
     - d18826e
     - global route and its repairs
     - -150.3 (flow, global route, after setup repair)
     - -45,542 (flow)
     - -155.9 at FF (flow, during hold repair)
     - 0 after 27 extra rounds
     - not run
     - 12,165 at the clock tree (standard cells, 86,261 of them)
   * - ``make signoff`` on a clean clone of 8d5ea56, stopped in the routing stage's hold repair (run record "Release 1.5 attempt", "Third start")
     - 8d5ea56
     - global route and its repairs
     - -222.7 (flow, global route, after setup repair)
     - -10,818 at the endpoints (flow)
     - -28.8 at FF (flow, hold repair in its first round)
     - 0 after 28 extra rounds
     - not run
     - 12,166 at the clock tree (standard cells, 86,255 of them)
   * - routing stage of efc8d60 on 8d5ea56's tree-stage database (same clone), stopped in its hold repair (run record "Release 1.5 attempt", "Routing stage again")
     - efc8d60
     - global route and its repairs
     - +12.2 (flow, global route, after setup repair)
     - 0 at the endpoints (flow)
     - -4.9 at FF (flow, hold repair in its first round)
     - 0 after 28 extra rounds
     - not run
     - 12,166 at the clock tree (standard cells, 86,255 of them)

   * - ``make signoff`` on a clean clone of 2805515, lost in the ECO's detailed route when the machine was restarted (run record "Release 1.5 run", "Repeatability")
     - 2805515
     - ECO, in its detailed route
     - -10.0 (flow, routed, extracted)
     - -12.2 (flow)
     - -3.1 at FF (flow)
     - 0 after 28 extra rounds
     - 0 router violations after the routing stage
     - 12,561 at the global route (standard cells, 89,773 of them)
   * - ``make signoff`` on a clean clone (run record "Release 1.5 run"), stopped in its sign-off run on a hold miss at FF
     - 0bc91e5
     - final views, own checks, sign-off in part
     - +0.4 after the ECO (flow, SS)
     - 0 (flow)
     - +4.9 at FF (flow); sign-off -4.0 at FF on two scan inputs
     - 0 after 28 extra rounds
     - 0 in the flow
     - 12,598 (standard cells, 90,274 of them; SLVT 5.8%)
   * - ``make signoff`` in the same clone moved to 0f21b04 (hold trim and all after it), stopped in sign-off on LVS (run record "Release 1.5 run", "LVS of the first trim")
     - 0f21b04
     - final views, own checks, sign-off in part
     - sign-off +0.4
     - 0
     - sign-off +0.1 at FF
     - 0 after 28 extra rounds
     - 16 M2 pieces missing from the GDS (sign-off LVS)
     - 12,598 (standard cells, 90,274 of them; SLVT 5.8%)
   * - release 1.5: ``make final``, the own checks, ``signoff run --record`` and the hand-off checks in the same clone moved to f5578e3 (run record "Release 1.5 run")
     - f5578e3
     - final views, own checks, sign-off, hand-off
     - sign-off +0.4 at SS
     - 0
     - sign-off +0.1 at FF
     - 0 after 28 extra rounds
     - 0 (router and sign-off DRC); LVS passes
     - 12,598 (standard cells, 90,274 of them; SLVT 5.8%)

Records:

* Synthesis sizing and the retired filter
* First placement of the full netlist
* First routed run and trial sign-off
* First clean-checkout sign-off run
* Second clean-checkout sign-off run
* Static drop diagnosis
* ECO slew pins and a trial incremental route
* Port register leaves
* Timing models against the flat block
* Scan chain ends
* Grid from the feed lattice
* Third clean-checkout sign-off run
* Macro current and the static drop
* Release 1.0 run
* Strap share, static drop and top layer of release 1.0
* Grid and register files against the feed lattice
* Port registers across corners
* Incremental ECO route
* Release 1.1 run
* Release 1.2 run
* Release 1.3 run
* Release 1.4 run
* Release 1.5 attempt
* Release 1.5 run
