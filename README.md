# Chough-CTX

Chough-CTX is the requester-tag and responder context cache of one x8 fabric
port of a CXL memory-pooling controller. It gives each host request a context
index and a generation, issues it to the fabric with a per-destination
sequence number, keeps it for replay until it is acknowledged, and matches
the fabric's responses before they return to the host. The block is one flat
level of 68,507 standard cells at synthesis (the requirements estimate about
48,000) and 21 SRAM macros, built for ASAP7 at 1.0 GHz with a seven-layer
back end (M1 to M7).

![Layout of chough_ctx](runs/layout.png)

Final layout of release 1.5 (commit f5578e3), drawn by `flow/picture.tcl`
with the M6 and M7 straps, the feed points (+ VDD, x VSS) and the standard
cells shaded by top-level unit.

## Release 1.5

Release 1.5 is the build of commit f5578e3 (run record "Release 1.5 run"):
`make signoff` from a clean checkout at 0bc91e5 (12 threads) through the
ECO, then, in the same clone moved to f5578e3, the new hold trim stage, the
final database and views, every own check of `make signoff`,
`signoff run --record` and the hand-off checks. The commits between 0bc91e5
and f5578e3 add the hold trim stage after the ECO and change nothing before
it. `make signoff` as one command was not run at f5578e3; its steps were run
one by one in that clone. The views (`views/`), the recorded figures (`runs/signoff.csv`), the
pending list and the records are committed after it and change no build
input.

It is the first layout of the current RTL: the retry engine keeps a context
marked until egress grants its replay and takes the context within a group
of 16 from a rotating pointer (Design review, findings 20 and 21), the SDC
limits clock-path slew to 160 ps with a buffer beside each clock pin
(finding 22), the tree stage cuts clock nets at the macros, and the router
assigns layers by resistance (run record "Release 1.5 attempt").

**The block is not signed off.** `signoff run --record` on that build ended
`SIGNOFF OPEN` (28 checks passed; IR open), since its one miss stands in
`signoff/pending`. `--release` was not run on it: its bars allow nothing
open. The miss is the static drop, 3.41% on VDD and 3.41% on VSS against 3%,
after the three attempts that the requirements allow. Setup and hold close
at every corner and mode with thin margins: +0.4 ps of setup at SS and
+0.1 ps of hold at FF. The hold figure is the new hold trim stage's work:
the ECO's database missed hold at FF by 4.0 ps on two scan inputs, which
the flow's two-corner sessions did not see, and the stage moved their two
input buffers to the RVT flavour (run record "Release 1.5 run", "Hold").
The clock-path slew check ran on a final layout for the first time: 99.3 ps
at SS, 88.9 ps at TT and 85.8 ps at FF against 160 ps.

## Targets and results

Figures come from the release run at commit f5578e3 unless a row says
otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode, SS, TT and FF with 5% OCV | slack of 0 or more | +0.4 ps at func SS; TT +130.9 ps, FF +175.5 ps; shift +789.7 ps at SS | sign-off |
| Hold, every mode, SS, TT and FF | slack of 0 or more | +0.1 ps at FF (`scan_in[2]`, after the hold trim); TT +9.5 ps, SS +14.8 ps | sign-off |
| Clock-pin slew at TT | at most 60 ps | passes (13,771 register clock pins); the figure was not read in this release | sign-off |
| Clock-path slew at every tree pin, each corner and mode | at most 160 ps | 99.3 ps at SS, 88.9 ps at TT, 85.8 ps at FF (18,161 tree pins, none over) | `make clock-slew` |
| Port registers against the mean clock arrival | within 50 ps in sign-off, 30 ps as the project's own target | passes sign-off's 50 ps; clk_fab east registers **30.8 ps** at SS (26.6 TT, 23.4 FF), 0.8 ps past the project's own 30 ps; clk_host 18.5 ps (13.2, 10.0) | sign-off, `make port-clock` on the final database |
| Slew | at most 320 ps | none over at SS, TT and FF (worst 260.9 ps at SS) | sign-off |
| Routing | no marker | none | sign-off |
| DRC, LVS | clean | pass (DRC on 111 of 551 windows that sign-off samples) | sign-off |
| SLVT share | at most 28% of instances | 5.8% (5,200 of 90,274) | `make final-checks` |
| Outline | rectangle, 3:2 wide, at most 53,600 um2 | die 283.50 x 189.00 um (53,581.5 um2), core 277.02 x 184.68 um | `make place-checks`, sign-off goals |
| Starting utilization | 54% | 53.96% of 51,160 um2 | floorplan stage |
| Static IR drop, VDD and VSS | at most 3% | **3.41%** (23.8 mV) and **3.41%** (23.9 mV) at 186.2 mW | sign-off |
| Strap share of M6 tracks | at most 20% | 19.7% (569 of 2,886) | floorplan stage |
| Strap share of M7 tracks | at most 20% | 19.5% (845 of 4,328) | floorplan stage |
| Geometry above M7 | none | none on M8, M9, V7, V8 or V9 in the GDS | `make final-checks` |
| Scan shift | every chain | 16 chains, 13,771 flops, every `scan_out` bit and every flop right | `make scan-shift` |
| Four-state reset | no control output unknown | passes | `make four-state` |
| Response to decision | at most 7 clk_fab cycles | 3 (`bench_decision_cycles`) | sign-off |
| Retired-filter lookup | one cycle | one cycle by construction (matcher stage 1) | RTL |
| Request throughput | 256 Gb/s | 256 (`bench_req_gbps`) | sign-off |
| Response throughput | 256 Gb/s | 256 (`bench_rsp_gbps`) | sign-off |
| Mutants | at least 85% | 86.7% (26 of 30), control 90% (18 of 20) | sign-off |
| Standard cells | about 48,000 | 68,507 at synthesis with `RETIRED_ENTRIES` = 32, 43% over the estimate; 90,274 after the ECO | sign-off |
| SRAM macros | 21 | 21 | sign-off |

The method of counting the strap share, with the drop maps and the check for
geometry above M7, is shown on release 1.0 in the run record "Strap share,
static drop and top layer of release 1.0"; the shares above are the
floorplan stage's count for the third grid.

## Hand-off views

`make handoff` builds the hand-off set from the final database into
`build/final`, and `make views-check` compares it with the flat block and
the interface (both run at the end of `make signoff`). The views of release
1.5 that are small enough for the repository are committed in `views/`, and
sign-off's `rebuilt` check compares them with each new build.

| View | File | Committed |
|---|---|---|
| GDS, seven-layer layer map | `chough_ctx.gds` | no (145 MB) |
| LEF abstract with VDD and VSS pins at the feed points | `chough_ctx.lef` | yes |
| Liberty, late and early, SS, TT and FF | `chough_ctx_{SS,TT,FF}.lib`, `chough_ctx_{SS,TT,FF}_early.lib` | yes |
| Gate-level netlist | `chough_ctx.v` | no (11 MB) |
| SPEF, each corner | `chough_ctx_{SS,TT,FF}.spef` | no (176 MB each) |
| Written SDC of each mode | `chough_ctx.func.sdc`, `chough_ctx.shift.sdc` | yes |
| Feed points with their current | `chough_ctx.feeds.csv` | yes |

The models lie within 3.9 ps of the flat block at every corner
(`make views-check`, release run). The integration notes (doc/integration.rst)
give the footprint, pins, clocks, budgets, resets, scan, supply and stack.

## Status

The RTL was frozen at commit aefd891 and changed after release 1.4, at
2fc3e4f and 8d3ed82, for two retry-engine faults that failing testbench
checks show; release 1.5 lays those changes out. Later RTL changes need a
reason from a report, a review or a failing test.

Closed, for release 1.5: the specification, interface and review table; the
RTL at full size; the testbench (16 runs in sign-off, all passing, 256 Gb/s
each way, decision in 3 cycles, line and branch coverage passing, 26 of 30
mutants caught, 18 of 20 in control logic); the protocol models
(`make model`, not run again in this release) and the reference model's
tests; the four-state reset check; the scan shift simulation; the flow from
the seven-layer kit through synthesis, floorplan, power grid, placement,
scan stitching, clock trees, routing, the ECO and the hold trim with no
overflow and no router violation; the strap share of M6 and M7 and nothing
above M7; setup and hold at every corner and mode, slew, clock-pin slew,
clock-path slew on the final layout, and the port registers within sign-off's
50 ps of their clocks' mean arrival (not within the project's own 30 ps, below). In sign-off, lock, rebuilt views,
design, bench, size, placement, structure, grid, coverage, equivalence,
crossings, LVS, parasitics, electrical, slack, corners, power, gate-level
simulation, macros, DRC, mutants, RTL match, exceptions, constraints, clocks, the SDC, routing and the goals passed.
The hand-off set and its checks passed (models within 3.9 ps of the flat
block).

Open (the static drop and the congestion picture are listed in
`signoff/pending`):

* Static IR drop is 3.41% on VDD and 3.41% on VSS against 3% (3.40% and
  3.42% in release 1.4), after three attempts: the grid built from the feed
  lattice (release 1.0, 4.01% and 3.99%), gating the SRAM clocks by their
  enables (11.9 mW saved, 4.15% and 4.23% in the drop trial, RTL unchanged;
  run record "Macro current and the static drop") and the lattice moved
  west with straps moved over the west register files (release 1.1; run
  record "Grid and register files against the feed lattice"). Both strap
  shares are at the 20% limit.
* Setup at SS (+0.4 ps) and hold at FF (+0.1 ps) close with almost no
  margin. The hold trim mends what sign-off sees and the flow's sessions
  do not: the flow's input hold margin covers the fabric and host inputs
  but not the scan inputs (run record "Release 1.5 run", "Hold"); widening
  it changes the ECO's inputs and was not done in this release.
* The ECO stage writes its database after an extraction in three branches
  that did not run in this release (nothing to repair; nothing left after
  its first swaps; swaps after its reroute). The hold trim of 0f21b04 did
  the same, and the GDS streamed from its database lacked 16 short M2
  pieces, which sign-off's LVS found; the trim stage now reads the ECO's
  extraction instead, but the ECO's branches are unchanged (run record
  "Release 1.5 run", "LVS of the first trim").
* The hold trim's flavour swap repeats the shape of the ECO's setup swap
  (`speed_up_paths` in `flow/eco.tcl`), as `duplicates` reports. A shared
  helper would change the ECO's script and so its build inputs, and was
  left for a later layout.
* The detailed router at 12 threads does not repeat exactly: two runs with
  the same build inputs gave the same global route and repairs but
  different router passes and a different slack after extraction (run
  record "Release 1.5 run", "Repeatability").
* The routing stage's hold repair leaves one SRAM data input
  (`u_core.u_context_store.g_bank[0].u_bank.u_macro/wd_in[104]`) at
  -4.9 ps at the global route, which its visit does not change; the ECO
  then mends it. Why was not found.
* The project's own 30 ps target for the port registers against the mean
  clock arrival is missed at SS: the latest `clk_fab` east register
  (`fab_req_dat[148]_reg`) sits 30.8 ps after the mean (`make port-clock`
  on the final database; 21.2 ps in release 1.4). Sign-off's 50 ps passes.
  Why the east registers moved with the new tree was not read.
* The placement stage's ten-round global route, which CI runs for its
  congestion picture, leaves overflows in the middle band between the
  second replay pair, the window table and the context banks (108 in a dry
  run of CI at 4c0394d, 149 in one at d18826e). The routing stage's own
  global route of every clean-checkout run ended with none. Listed as
  `congestion` in `signoff/pending`.
* The ECO stage still routes every signal net again (44 minutes in this
  release's run). An incremental route was tried and stopped twice on kept
  pins without access (run record "Incremental ECO route").
* CI time: 1,628 s and 1,647 s in dry runs of `.ci/run` at 0f21b04 and
  f5578e3 on clean clones with an empty home folder, beside the release
  run's final stage and sign-off, so they did not have the machine to
  themselves; 952 s on the last
  landing that had it (release 1.3's records). Nothing was trimmed; the
  mutants (about 400 s) are the largest single step of the function branch.
* The cell count is 68,507 at synthesis, against the requirements'
  estimate of about 48,000 (43% over, at the smallest `RETIRED_ENTRIES`).
  The design has 13,771 flops, and the kit's flops that have a scan twin
  give only QN, which brings most of the 8,822 inverters at synthesis. The locked
  ceiling is 135,000.
* The retired filter never changes an outcome: allocation and replay remove a
  matching entry, so any response that it would drop is also dropped by the
  valid, generation or three-decision check. It is kept because the
  requirements call for it.

## Tools

| Tool | Use |
|---|---|
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan to final database, timing |
| Verilator | testbench, scan shift simulation |
| Icarus Verilog | four-state reset simulation |
| KLayout | GDS |
| rumur | protocol models |
| Python 3 | project checks |
| `signoff` | sign-off of the block |

The ASAP7 kit is the installed one. `make kit` derives the seven-layer stack
from it at build time.

## Make targets

| Target | Work |
|---|---|
| `kit` | seven-layer copies of the kit's technology files in `build/kit` |
| `synth` | synthesized netlist |
| `floorplan` | core, macros, pins, taps and power grid |
| `place` | placement with scan stitching |
| `cts` | clock tree and timing repair |
| `route` | global and detailed routing |
| `eco` | last repairs and a new detailed route on the routed database |
| `hold-trim` | hold repair by threshold voltage at the fast corner, timed as sign-off times it; no wire moves |
| `final` | final database, GDS and reports (the default target) |
| `final-checks` | SLVT share and geometry above M7 on the final layout |
| `clock-slew` | clock-path slew at every tree pin, each corner and mode, on the final layout, and the limit in the written SDCs |
| `clock-slew-case` | the clock-slew check with a 10 ps limit added, which must fail |
| `scan-shift` | scan shift simulation of the final netlist through every chain |
| `views` | late and early Liberty models and SPEF at SS, TT and FF, and the written SDC of each mode |
| `handoff` | the hand-off set: GDS, LEF, Liberty, netlist, SPEF, SDC and the feed-point currents |
| `views-check` | the views against the flat block, the interface's pin table and the feed points |
| `ir-report` | the static drop of a sign-off run split by layer and via level, with drop maps |
| `ir-trial` | early static drop of a globally routed database with a sign-off run's powers |
| `ir-gated-powers` | a sign-off drop script with the SRAM clock power of chosen macros gated by their enables, for `ir-trial` |
| `layout-picture` | the layout picture of the final database |
| `bench` | every testbench run on the RTL |
| `bench-case` | the testbench on copies of the RTL with one fault each (retry group search stuck, `host_fabric_up` late after a reset), which must fail |
| `bench-xing` | the crossing bench of the reset control, ingress and response return units |
| `bench-xing-case` | the crossing bench on a copy of the RTL whose pointers clear on one reset alone, which must fail |
| `model` | the Murphi protocol models, outside CI |
| `ci` | what CI runs |
| `signoff` | the whole build from a clean checkout and every sign-off check |

## Tests

CI runs `bash .ci/run` on every landing, which runs `make ci`: `signoff`
with `--only lock,design,bench,coverage,mutants`, the failing cases of the
testbench, the crossing bench and its failing case, the four-state reset check
(`make four-state`), the reference model's tests (`pytest tests`), the flow
from the kit through placement with the floorplan and scan checks and one
global route for the congestion picture, and `signoff --early` on the placed
database. `make signoff` takes hours and runs outside CI.

## Documents

The documents in `doc/` are reStructuredText. They hold the specification,
the interface, the protocol models, the integration notes, the verification
plan and the design review table.
