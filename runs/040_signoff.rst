040 and 041: whole sign-off of the final layout
===============================================

The layout of run 033 (taller trunk station, repeat stage, chains along the
clock tree, measured hold targets), built by ``make gds`` from commit
e59a592 at 8 threads. The hand-off views were rebuilt from it and committed
(commit 1565111), and ``runs/signoff.csv`` was taken out, since every main
figure had changed.

Run 040 is ``make signoff`` at commit 5a6b6f9: the hand-off views, the whole
sign-off run and the project's own checks. Every check of sign-off passed
but ``record``, which found no recorded figures::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wgc: run once with --record, and commit it
   SIGNOFF FAIL wgc (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

The own checks passed on the same layout: floorplan (0 items failed), SLVT
share 0.0%, four-state reset (RTL and final netlist), scan flush and chain
wiring (32 chains, 94 to 748 flops, 3 inverting), and the bus-plan check
with every item passed. The hand-off step at its end was cut short, because
run 041 was started in the same output folder before it had copied the
reports.

Run 041 is ``signoff run signoff/wgc.toml -j 8 --record`` on the same
layout and commit, in 34.5 minutes. It wrote ``runs/signoff.csv`` and gave
SIGNOFF PASS::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       8 of 8 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgc: 30 passed; not applicable: frozen, antenna, levels, record

The faults check planted ``station_moved`` and ``trunk_layer`` against the
whole bus-plan check, which now passes without them. The excerpts of the
reports are in ``041_signoff_excerpts.txt``.

================================ =============== =============== =============
figure                           run 025         run 041         limit
================================ =============== =============== =============
setup slack, SS                  +31.8 ps        +71.2 ps        >= 0
hold slack, FF                   +14.5 ps        +8.8 ps         >= 0, aim +5
hold at the ports, FF            +19.8 ps        +10.2 ps        >= 0, aim +5
clock slew at TT                 42.1 ps         45.6 ps         <= 60 ps
port skew                        8.2 ps          19.8 ps         62.5 ps
static drop, VSS                 2.05% (14.4 mV) 2.04% (14.3 mV) <= 3%
static drop, VDD                 1.83% (12.8 mV) 1.83% (12.8 mV) <= 3%
power, workload                  93.5 mW         93.1 mW
cell area                        15,575.5 um2    14,595.1 um2
placed cells (no fill or taps)   94,411          81,043
hold buffers                     16,219          3,370
routed wire                      n/a             1,055,010 um
================================ =============== =============== =============

The worst setup path runs from ``in_node[8]`` to
``g_ingress[1].u_ingress.trace_load`` (+71.2 ps), and the worst hold
endpoint is an internal one at +8.8 ps; the ingress inputs, at +10.2 ps,
are the ports nearest their aim. Both latency runs measured 5 edges on the
final netlist (bounds 6 and 7).

Nothing is pending. The bus-plan check's rule for jogs held with 0.49 um to
spare against its 1 um allowance, so it may fail again on another layout.
