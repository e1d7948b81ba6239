# Hand-off views of release 1.5

These files are generated. The final stage and `make handoff` wrote them
from the final database of the release run, the build of commit f5578e3
(run record "Release 1.5 run"), and they are copied here unchanged. The sign-off
configuration lists the LEF, the Liberty models and the two SDC files under
`[[rebuilt]]`, so a later run fails its `rebuilt` check until they are
copied again from its own build.

| File | View |
|---|---|
| `chough_ctx.lef` | abstract: outline, signal pins, VDD and VSS pins at the M7 feed points, M1 to M7 blocked |
| `chough_ctx_SS.lib`, `chough_ctx_TT.lib`, `chough_ctx_FF.lib` | late timing models, one session a corner |
| `chough_ctx_SS_early.lib`, `chough_ctx_TT_early.lib`, `chough_ctx_FF_early.lib` | early timing models (earliest clock-to-output) |
| `chough_ctx.func.sdc`, `chough_ctx.shift.sdc` | written constraints of each mode, readable by plain OpenSTA |
| `chough_ctx.feeds.csv` | feed points on M7 with their current at the workload's power |

The GDS, the netlist and the SPEF of each corner (145 MB, 11 MB and 176 MB)
are not committed. `make handoff` rebuilds them into `build/final`.
