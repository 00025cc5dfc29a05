025: whole sign-off of the final layout
=======================================

The layout of run 024 (every station in its box, trunk layers, hold
margin), built by ``make gds`` from commit 1026093, judged by
``signoff run signoff/wgc.toml -j 8 --record`` in 36.3 minutes. The
excerpts of its reports are in ``025_signoff_excerpts.txt``.

::

   PASS  slack        36 of 36 items passed, 405 s
   PASS  electrical   13 of 13 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 1788 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1860 s
   PASS  lvs          7 of 7 items passed, 327 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       6 of 8 items passed, 203 s
           error station_moved: the command fails without the fault: FAIL  bus plan  5 items failed
           error trunk_layer: the command fails without the fault: FAIL  bus plan  5 items failed
   SIGNOFF FAIL wgc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Every check but faults passed. The two bus-plan faults could not be judged,
because the bus-plan check itself fails on the clean layout (trunk segments
over their limits and jogs off the planned layers, record
019_station_boxes), and a fault's command must pass without the fault. The
check now takes ``--items``, the items that decide its verdict, and the two
faults judge the items that they aim at: the station items for
``station_moved``, and the layer item of the lane trunk, on whose nets the
fault is now planted, for ``trunk_layer``. ``signoff run --only faults``
then passed 8 of 8 (commit 08ae1e6). The open bus-plan items stand in
``signoff/pending``.

The project's own checks on the same layout: floorplan 0 items failed
(after the scan enable item learnt to follow CKINV cells), SLVT share 0.0%,
four-state reset with no unknown control output on the RTL and the final
netlist, scan flush through all 32 chains (94 to 748 flops), and the
bus-plan check with every station item passed and five trunk items failed.

================================ ============= =============== =============
figure                           run 014       run 025         limit
================================ ============= =============== =============
setup slack, SS                  +57.0 ps      +31.8 ps        >= 0
hold slack, FF                   +2.7 ps       +14.5 ps        >= 0
clock slew at TT                 40.7 ps       42.1 ps         <= 60 ps
port skew                        15.8 ps       8.2 ps          62.5 ps
static drop, VSS                 2.02%         2.05% (14.4 mV) <= 3%
static drop, VDD                 1.85%         1.83% (12.8 mV) <= 3%
power, workload                  92.5 mW       93.5 mW
placed cells                     84,098        94,411
cell area                        n/a           15,576 um2
================================ ============= =============== =============

The worst setup path is still an ingress input into ``trace_load``; the
worst hold path at FF is inside the shared input's counters, and the
thinnest port is an AHB input at +19.8 ps. The drop and the power rest on
the macros' stated power and their typical-only Liberty, so both are
estimates. Both latencies stay at 5 edges on the RTL and on the
synthesized and final netlists (bench and gatesim).
