# Chough-CTX

Chough-CTX is the requester-tag and responder context cache of one x8 fabric
port of a CXL memory-pooling controller. It gives each host request a context
index and a generation, issues it to the fabric with a per-destination
sequence number, keeps it for replay until it is acknowledged, and matches
the fabric's responses before they return to the host. The block is one flat
level of 67,491 standard cells at synthesis (the requirements estimate about
48,000) and 21 SRAM macros, built for ASAP7 at 1.0 GHz with a seven-layer back
end (M1 to M7).

![Layout of chough_ctx](runs/layout.png)

Final layout of release 1.0 (commit bee50a3), drawn by `flow/picture.tcl`
with the M6 and M7 straps, the feed points (+ VDD, x VSS) and the standard
cells shaded by top-level unit.

## Release 1.0

Release 1.0 is the build of commit bee50a3: one `make signoff` from a clean
checkout at that commit (run record "Release 1.0 run"). Its results, the
recorded figures (`runs/signoff.csv`) and the hand-off views (`views/`) are
committed after it. The later commits change no input of a build stage. The
sign-off configuration gained the list of committed views, and the pending
list was brought up to what the run found.

**The block is not signed off.** `signoff run --record` on that build ended
`SIGNOFF OPEN` (25 checks passed, routing, IR, slack and clocks open), and
`signoff run --release` ended `SIGNOFF FAIL` (26 passed, the same four
failed), since the release bars allow nothing to be open. The misses are the static drop (4.01% and 3.99% against
3%), setup and hold at the fabric data inputs (-19.8 ps at SS, -20.9 ps at
FF), the port skew of `clk_fab` (70.5 ps against 50 ps), one clock pin at
62.0 ps against 60 ps at TT, and one corner-spacing marker on M3.
Each stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from the release run at commit bee50a3 unless a row says
otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, every mode, SS, TT and FF with 5% OCV | slack of 0 or more | **-19.8 ps** (func SS, 7 endpoints at `fab_rsp_dat` into `u_core.beat_data`); TT +108.6 ps, FF +170.7 ps; shift +759.8 ps | sign-off |
| Hold, every mode, SS, TT and FF | slack of 0 or more | **-20.9 ps** at FF (103 endpoints, the same inputs); TT +7.9 ps, SS +23.6 ps | sign-off |
| Clock-pin slew at TT | at most 60 ps | **62.0 ps** at one pin of 13,645 | sign-off |
| Port registers against the mean clock arrival | within 50 ps in sign-off, 30 ps as the project's own target | **70.5 ps** on clk_fab at SS (66.8 TT, 65.8 FF) at `u_core.beat_data`; clk_host 15.7 ps | sign-off |
| Slew | at most 320 ps | no pin over at any corner | sign-off |
| Routing | no marker | **1** corner-spacing marker on M3 | sign-off |
| DRC, LVS | clean | pass (DRC on 111 of 551 windows, as sign-off samples) | sign-off |
| SLVT share | at most 28% of instances | 4.3% (4,002 of 92,295) | `make final-checks` |
| Outline | rectangle, 3:2 wide, at most 53,600 um2 | die 283.50 x 189.00 um (53,581.5 um2), core 277.02 x 184.68 um | `make place-checks`, sign-off goals |
| Starting utilization | 54% | 53.75% of 51,160 um2 | `make place-checks` |
| Static IR drop, VDD and VSS | at most 3% | **4.01%** (28.0 mV) and **3.99%** (27.9 mV) at 185.9 mW | sign-off |
| Strap share of M6 tracks | at most 20% | 19.8% (570 of 2,886) | floorplan stage |
| Strap share of M7 tracks | at most 20% | 18.9% (817 of 4,328) | floorplan stage |
| Geometry above M7 | none | none on M8, M9, V7, V8 or V9 in the GDS | `make final-checks` |
| Scan shift | every chain | 16 chains, 13,645 flops, every `scan_out` bit and every flop right | `make scan-shift` |
| Four-state reset | no control output unknown | passes | `make four-state` |
| Response to decision | at most 7 clk_fab cycles | 3 (`bench_decision_cycles`) | sign-off |
| Retired-filter lookup | one cycle | one cycle by construction (matcher stage 1) | RTL |
| Request throughput | 256 Gb/s | 256 (`bench_req_gbps`) | sign-off |
| Response throughput | 256 Gb/s | 256 (`bench_rsp_gbps`) | sign-off |
| Mutants | at least 85% | 86.7% (26 of 30), control 90% | sign-off |
| Standard cells | about 48,000 | 67,491 at synthesis with `RETIRED_ENTRIES` = 32, 41% over the estimate; 92,295 after the ECO | sign-off |
| SRAM macros | 21 | 21 | sign-off |

The strap share, the drop with its maps and the check for geometry above M7
are shown with their method of counting in the run record "Strap share,
static drop and top layer of release 1.0".

## Hand-off views

`make handoff` builds the hand-off set from the final database into
`build/final`, and `make views-check` compares it with the flat block and
the interface (both run at the end of `make signoff`). The views of release
1.0 that are small enough for the repository are committed in `views/`, and
sign-off's `rebuilt` check compares them with each new build.

| View | File | Committed |
|---|---|---|
| GDS, seven-layer layer map | `chough_ctx.gds` | no (138 MB) |
| LEF abstract with VDD and VSS pins at the feed points | `chough_ctx.lef` | yes |
| Liberty, late and early, SS, TT and FF | `chough_ctx_{SS,TT,FF}.lib`, `chough_ctx_{SS,TT,FF}_early.lib` | yes |
| Gate-level netlist | `chough_ctx.v` | no (11 MB) |
| SPEF, each corner | `chough_ctx_{SS,TT,FF}.spef` | no (177 MB each) |
| Written SDC of each mode | `chough_ctx.func.sdc`, `chough_ctx.shift.sdc` | yes |
| Feed points with their current | `chough_ctx.feeds.csv` | yes |

The models lie within 4.5 ps of the flat block at every corner
(`make views-check`, release run). The integration notes (doc/integration.rst)
give the footprint, pins, clocks, budgets, resets, scan, supply and stack.

## Status

The RTL is frozen at commit aefd891. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, interface and review table; the RTL at full size;
the testbench (12 runs, all passing, 256 Gb/s each way, decision in 3
cycles) with line and branch coverage of 99.5% and 99.4% and 26 of 30
mutants caught (18 of 20 in control logic); the protocol models
(`make model`) and the reference model's tests; the four-state reset check;
the scan shift simulation; the flow from the seven-layer kit through
synthesis, floorplan, power grid, placement, scan stitching, clock trees,
routing and the ECO with no overflow and no router violation; the hand-off
set and its checks; the strap share of M6 and M7 and nothing above M7. In
sign-off, slew, DRC, LVS, grid, macros, placement, equivalence, RTL match,
gate-level simulation, structure, crossings, coverage, mutants, power,
constraints, exceptions, corners, parasitics, the SDC and the rebuilt views
passed.

Open (each listed in `signoff/pending`):

* Static IR drop is 4.01% on VDD and 3.99% on VSS against 3%. The grid
  built from the feed lattice (first attempt, in the release) took it down
  from 9.05% and 10.14%. Gating the SRAM clocks by their enables (second
  attempt, run record "Macro current and the static drop") would save only
  11.9 mW and read 4.15% and 4.23% in the drop trial, so the RTL is
  unchanged. What is left is on M6 over the west register files, 20 um
  from the nearest feed column of the net.
* The fabric data port registers (`u_core.beat_data`) miss setup at SS,
  hold at FF and the port skew. The clock-tree stage gives them leaves of
  their own, which came within 15 ps of the mean with estimated wires but
  are 70 ps after it once routed, because two nets of the tree above them
  took detours on M2 to M5 (run record "Release 1.0 run"). The host side improved to 15.7 ps with the same change.
* One clock pin at 62.0 ps against the 60 ps clock-slew limit at TT.
* One corner-spacing marker on M3 that sign-off's routing check finds and
  the flow's router did not.
* The ECO stage still routes every signal net again (40 minutes).
* The cell count is 67,491 at synthesis against the requirements' estimate
  of about 48,000. The design has 13,645 flops, and the kit's flops that
  have a scan twin give only QN, which brings 8,823 inverters at synthesis.
  The locked ceiling is 135,000.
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
| `final` | final database, GDS and reports (the default target) |
| `final-checks` | SLVT share and geometry above M7 on the final layout |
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
