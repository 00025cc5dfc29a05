# Work-graph node-input coalescer (wgc)

The coalescer sits between the shader-export crossbar and the workgroup
dispatcher of one shader engine. Records arrive on four ingress ports, are
hashed by node ID to 16 bin banks and gathered into bins of up to 32 records
of one node. A full or aged bin launches on one of four lanes to the
dispatcher. Records of broadcasting nodes go to a shared input store and live
there until every thread group that reads them has completed. Node tables and
limits are written over AHB-Lite on the fabric clock. The block is flat in
ASAP7 at 800 MHz, with 64,584 synthesized cells (94,411 placed, with the
clock tree and repair buffers) and 21 SRAM macros.

![routed layout](runs/wgc_route.png)

## Targets and results

Every figure below comes from run 025 (commit 1026093): the whole sign-off
run of the routed layout of run 024, which gave SIGNOFF FAIL on its faults check alone (fixed at commit 08ae1e6, after which the faults check passed 8 of 8), and the
project's own checks on the same layout. Records of each run are in
[runs/](runs/runs.rst), with excerpts of the sign-off reports in
[runs/025_signoff_excerpts.txt](runs/025_signoff_excerpts.txt).

| target (specification) | limit | measured | by |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 40 ps uncertainty | 800 MHz, slack >= 0 | +31.8 ps | sign-off slack |
| hold at FF, 10 ps uncertainty, every endpoint and port | slack >= 0 (block aim +5 ps) | +14.5 ps (ports +19.8 ps) | sign-off slack |
| fabric clock, asynchronous | 400 MHz | met | sign-off slack |
| scan shift mode, both clocks | 100 MHz | met | sign-off slack |
| port budgets (ingress 810 ps, lanes 625 ps, completions 500 ps, AHB 1.1 ns) | as stated | met, port skew 8.2 ps | sign-off sdc, slack, clocks |
| clock slew at the registers, TT | <= 60 ps | 42.1 ps | sign-off clocks |
| static IR drop per rail | <= 3% | 2.05% (14.4 mV) VSS, 1.83% VDD, estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.0% | scripts/check_slvt.py |
| throughput, arrivals over all banks | >= 3.96 records/cycle | 3.968 | bench workload |
| throughput, one node (limits 1, 2, 32) | >= 0.99 records/cycle | 1.000 | bench single_node |
| ingress port register to fill-level update | <= 6 edges | 5 (RTL and netlists) | bench latency, gatesim |
| bin full to first record at the east port | <= 7 edges | 5 (RTL and netlists) | bench latency, gatesim |
| starting utilization with SRAMs | 46% | 46.0% (58% final) | scripts/check_floorplan.py |
| outline, fixed at RTL freeze | die 279.72 x 142.02 um | die 279.72 x 142.02 um, core 275.40 x 137.70 um | sign-off goal die_area_um2, floorplan check |
| signals on M1 to M7, M8 and M9 power only | as stated | met | sign-off routing |
| DRC, LVS, router markers | none | 0 beyond stock, pass, 0 | sign-off drc, lvs, routing |
| bus plan: every station in its box | plan | 29 stations, every register inside | scripts/check_bus_plan.py |
| bus plan: held trunks on their layers, segments within limits | plan | **open**: jogs up to 4.2 um (allowance 1 um); segments up to 170 um, 126% of the limit | scripts/check_bus_plan.py, signoff/pending |
| scan chains, at most about 1,000 flops | 32 chains | 748 flops longest, flush passes | scripts/check_scan_flush.sh |
| no control output unknown after reset | none | none | scripts/check_reset_x.sh |
| size against the planned 64,584 cells (estimate about 50,000) | planned size | 64,584 synthesized | sign-off size |

The SRAM views are typical only, so every timing and power figure that
passes through a macro is an estimate. The planned size is stated per unit,
with its reason, in the specification, section Planned size.

## Status

**Not signed off.** The final layout (run 024) passes every check of
sign-off (run 025, then a faults-only run at commit 08ae1e6), and the
project's floorplan, SLVT, four-state reset and scan flush scripts pass on
it. The bus-plan script passes every station item but fails on the trunks,
and that miss stands in `signoff/pending` (below). Both latency bounds are
met on the RTL and on the synthesized and final netlists. The hold margin is
at least +14.5 ps at FF on every endpoint, ports included.

**Open and weak points.**
- The bus-plan check fails on the trunks (signoff/pending). With every
  station in its box, the held trunk nets detour around the crowded middle
  of the band: three trunks have segments over the plan's limits, the
  longest 170 um (126% of its limit), and held nets of the arrival trunks
  leave their layers in jogs of up to 4.2 um against a 1 um allowance.
  Trunk nets of 20 um or less are not held to their layers at all, because
  holding them left 411 router markers (bus plan, section Trunks and
  layers).
- IR drop and power rest on the macros' stated full-load power and their
  typical-only Liberty, and are estimates.
- The workload figure, 3.968 records per cycle, is close to its bound of
  3.96; with two bins per bank and four active nodes per bank most bursts end
  by eviction.
- The Liberty models' delay arcs carry no OCV derate, so the top must derate
  the model instances as it derates its cells (doc/integration.rst).

**RTL freeze** is declared at commit aa95d2f; the RTL has not changed since.
The outline at freeze is a die of 279.72 x 142.02 um with a core of
275.40 x 137.70 um, and the flow now writes it as fixed figures.

**Release 1.0** is commit 08ae1e6 (run 026). From a clean clone with an
empty build folder, `make signoff` rebuilt the same layout and gave SIGNOFF
PASS with the own checks as above, `make handoff` built the hand-off, and
`signoff run signoff/wgc.toml --release` gave SIGNOFF PASS (31 checks
passed, frozen, antenna and levels not applicable). Both latencies measured
5 edges on the final netlist (bounds 6 and 7). Because the bus-plan script
fails on the trunks, listed in `signoff/pending`, **the release is not
signed off** as a whole; the hand-off goes on from this layout.

## Hand-off

`make handoff` builds every view from the final layout into
`build/handoff`, after `make signoff` has judged that layout, with a
`manifest.txt` of each file's size, checksum, commit and sign-off run: the
merged GDS, the netlists with and without physical-only cells, SPEF at SS
and FF, the LEF abstract, Liberty models at SS and FF, stand-alone
constraints of both modes, pin lists of every edge, the model check, the
clock insertion table, sign-off's timing and IR reports, and the bus plan
with its check's report. The abstract, the models, the constraints and the
pin lists are also committed in [handoff/](handoff/), and sign-off fails
when a new build differs from them. [doc/integration.rst](doc/integration.rst)
tells a chip team how to place and connect the eight copies.

## Building

The project needs the installed `signoff` command (the sign-off checks),
the EDA tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and Python 3. `build/` holds every generated file, and `make picture` needs ImageMagick.
Everything that names the synthesis, layout, simulation and equivalence
tools is in tools/. Layouts repeat exactly at the Makefile's thread count
(8).

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off of the constraints on the placed design |
| `make ci` | the layout part of CI: place, equiv, early and the floorplan check |
| `make gds` | clock tree, routing, ECO and the GDS |
| `make signoff` | rebuilds everything from a clean checkout, builds the hand-off views, runs the whole sign-off and the own checks, and builds the hand-off |
| `make handoff` | the hand-off of the last sign-off run |
| `bash .ci/run` | CI: tools, lock, design, bench, coverage and mutants, then `make ci` |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan, sizes and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules
- [doc/bus_plan.rst](doc/bus_plan.rst): stations, trunk layers and segment lengths
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
