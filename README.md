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

Routed layout of the clean-checkout `make signoff` run at commit 9ea62ff
(final database written from the routed one), drawn by `flow/picture.tcl`.

## Targets and results

The design is not signed off. The figures below come from the first
clean-checkout `make signoff` run at commit 9ea62ff, which stopped in the ECO
stage, and from `signoff run --only logic,layout,decks,timing` on the final
views that were then made from its routed database (run record "First
clean-checkout sign-off run"). Function figures come from `make ci` at commit
8756b5e.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, every mode, SS with 5% OCV | slack of 0 or more | func SS -61.7 ps, 58 endpoints (reset inputs and internal paths); shift met | sign-off, 9ea62ff |
| Hold, every mode, SS and FF | slack of 0 or more | FF -23.1 ps (223 endpoints), TT -7.2 ps (48), fabric input ports to their registers; SS met | sign-off, 9ea62ff |
| SLVT share | at most 28% of instances | 3.9% (3,500 of 90,334) | `make final-checks`, 9ea62ff |
| Outline | rectangle, 3:2 wide | core 277.02 x 184.68 um, die 283.50 x 189.00 um, 1.500 | `make place-checks`, 9ea62ff |
| Starting utilization | 54% | 53.75% of 51,160 um2 | `make place-checks`, 9ea62ff |
| Static IR drop, VDD and VSS | at most 3% | VDD 9.96%, VSS 11.15% (185 mW workload) | sign-off, 9ea62ff |
| Strap share of M6 tracks | at most 20% | 16.4% (473 of 2,886) | floorplan stage, 9ea62ff |
| Strap share of M7 tracks | at most 20% | 16.3% (704 of 4,328) | floorplan stage, 9ea62ff |
| Geometry above M7 | none | none on M8, M9, V7, V8 or V9 in the GDS | `make final-checks`, 9ea62ff |
| Response to decision | at most 7 clk_fab cycles | 3 (`bench_decision_cycles`) | `make ci`, 8756b5e |
| Retired-filter lookup | one cycle | one cycle by construction (matcher stage 1) | RTL |
| Request throughput | 256 Gb/s | 256 (`bench_req_gbps`) | `make ci`, 8756b5e |
| Response throughput | 256 Gb/s | 256 (`bench_rsp_gbps`) | `make ci`, 8756b5e |
| Standard cells | about 48,000 | 67,491 at synthesis with `RETIRED_ENTRIES` = 32, 41% over the estimate; 90,334 after routing | `make synth`, 9ea62ff |
| SRAM macros | 21 | 21 | sign-off, 9ea62ff |

## Status

The RTL is frozen at commit aefd891. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, interface and review table; the RTL at full size;
the testbench (12 runs, all passing, 256 Gb/s each way, decision in 3
cycles) with line and branch coverage passing in CI; the protocol models
(`make model`) and the reference model's tests; the four-state reset check;
the flow from the seven-layer kit through synthesis, floorplan, power grid,
placement, scan stitching, clock trees and detailed routing with no overflow
and no DRC violation; the final views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC). In the sign-off run, DRC, LVS, routing, grid, macros,
placement, equivalence, RTL match, structure, crossings, power, port skew,
constraints, exceptions and the SDC passed.

Open (each is listed in `signoff/pending`):

* Setup at SS misses by 61.7 ps on 58 endpoints. The reset inputs count from
  the mean clock arrival (about 440 ps) plus 500 ps inside their 1 ns bound,
  which leaves less than a flop's setup time.
* Hold misses at FF and TT on fabric input ports, and nine hold buffers break
  the 320 ps slew limit. The ECO stage repairs both on the routed database
  but its detailed route ran out of memory, so its result is not in the
  final database.
* Clock-pin slew at TT is 105.6 ps on 17 of 13,645 clock pins against 60 ps.
* Static IR drop is over its limit (see the table). OpenROAD's own analysis
  of a grid with bundled straps at each feed point gave 5.1% and 5.6%; it is
  not in the flow.
* The scan shift simulation through every chain is not written, so
  `make signoff` fails on it. The chain structure is checked by
  `flow/checks/scan.py` only.
* Mutants: 25 of 30 caught in the general draw against a bar of 26 (18 of 20
  in control logic, which passes). The survivors are listed with their
  reasons.
* The cell count is 67,491 against the requirements' estimate of about
  48,000. The locked limits plan 96,000 cells, which misstates the
  requirements.
* The retired filter never changes an outcome: allocation and replay remove a
  matching entry, so any response that it would drop is also dropped by the
  valid, generation or three-decision check. It is kept because the
  requirements call for it.

## Tools

| Tool | Use |
|---|---|
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan to final database, timing |
| Verilator | testbench |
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
| `views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `bench` | every testbench run on the RTL |
| `model` | the Murphi protocol models, outside CI |
| `ci` | what CI runs |
| `signoff` | the whole build from a clean checkout and every sign-off check |

## Tests

CI runs `bash .ci/run` on every landing, which runs `make ci`: `signoff`
with `--only lock,design,bench,coverage,mutants`, the four-state reset check
(`make four-state`), the reference model's tests (`pytest tests`), the flow
from the kit through placement with the floorplan and scan checks and one
global route for the congestion picture, and `signoff --early` on the placed
database. `make signoff` takes hours and runs outside CI.

## Documents

The documents in `doc/` are reStructuredText. They hold the specification,
the interface, the protocol models, the integration notes, the verification
plan and the design review table.
