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

Final layout of the second clean-checkout `make signoff` run (commit
570a8a5, the old power grid), drawn by `flow/picture.tcl` with the M6 and M7
straps, the feed points (+ VDD, x VSS) and the standard cells shaded by
top-level unit.

## Targets and results

The design is not signed off. The figures below come from the second
clean-checkout `make signoff` run (run record "Second clean-checkout sign-off
run"), the last one that reached the end of `signoff run`. It ran from
commit 051ab83 through routing and from commit 570a8a5, which changes only
the ECO script, from the ECO stage on. `signoff run --record` on that build
with the pending list of commit 6f50cb6 wrote `runs/signoff.csv` and ended
`SIGNOFF OPEN`: 25 checks passed, and IR drop, slew and mutants were open.
Mutants now pass on the bench (26 of 30, run record in the verification
plan's Results).

The third clean-checkout run (commit 1f3ae92, run record "Third
clean-checkout sign-off run") brought in the power grid built from the feed
lattice. It routed globally with no overflow and stopped in detailed routing
with 75 violations left, when the machine ran out of memory, so it has no
sign-off figures. Rows that it changes give its figure as well.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, every mode, SS, TT and FF with 5% OCV | slack of 0 or more | +7.2 ps (func SS); shift +766 ps | sign-off, 570a8a5 |
| Hold, every mode, SS, TT and FF | slack of 0 or more | +0.6 ps (FF), +11.2 ps (TT), +18.4 ps (SS) | sign-off, 570a8a5 |
| Clock-pin slew at TT | at most 60 ps | 51.5 ps | sign-off, 570a8a5 |
| Port registers against the mean clock arrival | within 30 ps | 40.6 ps on clk_fab at SS at a scan chain's head (sign-off's limit of 50 ps passes), 30.6 ps at the east edge, 20.7 ps on clk_host | sign-off, 570a8a5 |
| Slew | at most 320 ps | 343 ps on 4 pins at SS | sign-off, 570a8a5 |
| SLVT share | at most 28% of instances | 4.1% (3,729 of 91,233) | `make final-checks`, 570a8a5 |
| Outline | rectangle, 3:2 wide | core 277.02 x 184.68 um, die 283.50 x 189.00 um, 1.500 | `make place-checks`, 570a8a5 |
| Starting utilization | 54% | 53.75% of 51,160 um2 | `make place-checks`, 570a8a5 |
| Static IR drop, VDD and VSS | at most 3% | VDD 9.05%, VSS 10.14% (185 mW workload); the lattice grid reads 3.89% and 3.73% in `make ir-trial` at global route | sign-off, 570a8a5; trial, 1f3ae92 |
| Strap share of M6 tracks | at most 20% | 19.8% (570 of 2,886) | floorplan stage, 1f3ae92 |
| Strap share of M7 tracks | at most 20% | 18.9% (817 of 4,328) | floorplan stage, 1f3ae92 |
| Geometry above M7 | none | none on M8, M9, V7, V8 or V9 in the GDS | `make final-checks`, 570a8a5 |
| Scan shift | every chain | 16 chains, 13,645 flops, every `scan_out` bit and every flop right | `make scan-shift`, 570a8a5 |
| Four-state reset | no control output unknown | passes | `make four-state`, 570a8a5 |
| Response to decision | at most 7 clk_fab cycles | 3 (`bench_decision_cycles`) | sign-off, 570a8a5 |
| Retired-filter lookup | one cycle | one cycle by construction (matcher stage 1) | RTL |
| Request throughput | 256 Gb/s | 256 (`bench_req_gbps`) | sign-off, 570a8a5 |
| Response throughput | 256 Gb/s | 256 (`bench_rsp_gbps`) | sign-off, 570a8a5 |
| Standard cells | about 48,000 | 67,491 at synthesis with `RETIRED_ENTRIES` = 32, 41% over the estimate; 91,233 after the ECO | sign-off, 570a8a5 |
| SRAM macros | 21 | 21 | sign-off, 570a8a5 |

## Status

The RTL is frozen at commit aefd891. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, interface and review table; the RTL at full size;
the testbench (12 runs, all passing, 256 Gb/s each way, decision in 3
cycles) with line and branch coverage of 99.5% and 99.4% and 26 of 30
mutants caught (18 of 20 in control logic); the protocol
models (`make model`) and the reference model's tests; the four-state reset
check; the scan shift simulation; the flow from the seven-layer kit through
synthesis, floorplan, power grid, placement, scan stitching, clock trees,
routing and the ECO with no overflow and no DRC violation; the hand-off set
(GDS, LEF with the feed points, late and early Liberty models at SS, TT and
FF within 4.4 ps of the flat block, netlist, SPEF, the written SDC of each
mode and the feed-point currents). In sign-off, setup
and hold in both modes at every corner, clock-pin slew, port skew, DRC, LVS,
routing, grid, macros, placement, equivalence, RTL match, gate-level
simulation, structure, crossings, power, constraints, exceptions and the SDC
passed.

Open (the first three are listed in `signoff/pending`):

* Static IR drop is over its limit. The grid is now built from the feed
  lattice, with bundles of three M6 and M7 straps through every feed point
  (run record "Grid from the feed lattice"). It reads 3.89% on VDD and 3.73%
  on VSS in `make ir-trial` at global route, within the 20% track share,
  but has no routed database or sign-off figure yet. The drop that is left
  sits over the register files along the west and south edges. The flow now
  takes two via columns from the rails to M5 to free M3, where the third
  run's detailed route had its last 75 violations; that change is not yet
  routed.
* Four pins were over the 320 ps slew limit (worst 343 ps at SS). Their
  cause is found and the flow repairs it (run record "ECO slew pins and a
  trial incremental route"), but no routed run has the fix yet.
* Port registers spread to 40.6 ps from the mean arrival against the
  project's 30 ps, the worst at the heads and tails of the clk_fab scan
  chains. The flow now gives the ungated port registers leaves of their own
  and ends each chain on an ungated flop beside its clock pin (run records
  "Port register leaves" and "Scan chain ends"). Both are measured at the
  clock tree only.
* The ECO stage still routes every signal net again (about 40 minutes).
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
