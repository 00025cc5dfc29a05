# Work-graph node-input coalescer (wgc)

The coalescer sits between the shader-export crossbar and the workgroup
dispatcher of one shader engine. Records arrive on four ingress ports, are
hashed by node ID to 16 bin banks and gathered into bins of up to 32 records
of one node. A full or aged bin launches on one of four lanes to the
dispatcher. Records of broadcasting nodes go to a shared input store and live
there until every thread group that reads them has completed. Node tables and
limits are written over AHB-Lite on the fabric clock. The block is flat in
ASAP7 at 800 MHz, with 64,584 synthesized cells (84,098 placed, with taps, buffers and the
clock tree) and 21 SRAM macros.

![routed layout](runs/wgc_route.png)

## Targets and results

Every figure below comes from run 014 (commit aa95d2f): the whole sign-off
run of the routed layout, which gave **SIGNOFF PASS**, and the project's own
checks on the same layout. Records of each run are in [runs/](runs/runs.rst).

| target (specification) | limit | measured | by |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 40 ps uncertainty | 800 MHz, slack >= 0 | +57.0 ps | sign-off slack |
| hold at FF, 10 ps uncertainty | slack >= 0 | +2.7 ps | sign-off slack |
| fabric clock, asynchronous | 400 MHz | met | sign-off slack |
| scan shift mode, both clocks | 100 MHz | met | sign-off slack |
| port budgets (ingress 810 ps, lanes 625 ps, completions 500 ps, AHB 1.1 ns) | as stated | met, port skew 15.8 ps | sign-off sdc, slack, clocks |
| clock slew at the registers, TT | <= 60 ps | 40.7 ps | sign-off clocks |
| static IR drop per rail | <= 3% | 2.02% (14.1 mV), estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.0% | scripts/check_slvt.py |
| throughput, arrivals over all banks | >= 3.96 records/cycle | 3.968 | bench workload |
| throughput, one node (limits 1, 2, 32) | >= 0.99 records/cycle | 1.000 | bench single_node |
| ingress port register to fill-level update | <= 6 edges | 5 (RTL and netlists) | bench latency, gatesim |
| bin full to first record at the east port | <= 7 edges | 5 (RTL and netlists) | bench latency, gatesim |
| starting utilization with SRAMs | 46% | 46.1% (55.9% final) | scripts/check_floorplan.py |
| outline, 2:1 west to east | 2:1 | die 279.72 x 142.02 um, core 275.40 x 137.70 um | sign-off placement |
| signals on M1 to M7, M8 and M9 power only | as stated | met | sign-off routing |
| DRC, LVS, router markers | none | 0, pass, 0 | sign-off drc, lvs, routing |
| bus plan: stations in regions, trunk layers, segments | plan | pass, longest 92 um of 100 | scripts/check_bus_plan.py |
| scan chains, at most about 1,000 flops | 32 chains | 748 flops longest, flush passes | scripts/check_scan_flush.sh |
| no control output unknown after reset | none | none | scripts/check_reset_x.sh |
| size estimate | about 50,000 cells | 64,584 synthesized | sign-off size |

The SRAM views are typical only, so every timing and power figure that
passes through a macro is an estimate.

## Status

**Closed.** The flat block is signed off at its targets: the whole
`signoff run signoff/wgc.toml` of run 014 ended in SIGNOFF PASS (29 checks
passed; frozen, antenna, rebuilt and levels do not apply, and record was
written by that run), and the project's own scripts pass on the same
layout. Both latency bounds are met on the RTL and on the synthesized and
final netlists. No item is pending.

**Open and weak points.**
- The synthesized size is 64,584 cells against the requirements' estimate of
  about 50,000 at two bins per bank (the smallest allowed). The arrival and
  launch queues that the credit loops need hold most of the difference
  (runs/001_first_synthesis.rst).
- Hold at FF has 2.7 ps of slack, on a scan input.
- IR drop and power rest on the macros' stated full-load power and their
  typical-only Liberty, and are estimates.
- The workload figure, 3.968 records per cycle, is close to its bound of
  3.96; with two bins per bank and four active nodes per bank most bursts end
  by eviction.
- The layout's trunk layers are held only as a range (M2 to M7); the plan's
  layer preference per trunk is met for 84 to 86% of the horizontal length.

**RTL freeze** is declared at commit aa95d2f. The outline at freeze is a die
of 279.72 x 142.02 um with a core of 275.40 x 137.70 um, sized from the
synthesized area at 46% starting utilization with the SRAMs.

## Building

The project needs the installed `signoff` command (the sign-off checks),
the EDA tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and Python 3. `build/` holds every generated file, and `make picture` needs ImageMagick.
Everything that names the synthesis, layout, simulation and equivalence
tools is in tools/.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off of the constraints on the placed design |
| `make ci` | the layout part of CI: place, equiv, early and the floorplan check |
| `make gds` | clock tree, routing, ECO and the GDS |
| `make signoff` | rebuilds everything from a clean checkout and runs the whole sign-off and the own checks |
| `bash .ci/run` | CI: lock, design, bench and mutants, then `make ci` |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules
- [doc/bus_plan.rst](doc/bus_plan.rst): stations, trunk layers and segment lengths
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
