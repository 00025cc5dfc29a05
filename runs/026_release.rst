026: release 1.0
================

Release 1.0 is commit 08ae1e6, built from a clean clone of the repository
with an empty build folder (a link to a new folder under ``/var/cache``),
at 09:39 UTC on 2026-12-25, with these commands in order::

   make signoff
   make handoff
   signoff run signoff/wgc.toml --release -j 8 --out build/signoff-release

``make signoff`` rebuilt synthesis and every layout stage at 8 threads, and
the final DEF came out byte for byte equal to run 024's. It built the
hand-off views, ran the whole sign-off and the project's own checks, and
built the hand-off, in 50 minutes::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   PASS  floorplan          0 items failed
   PASS  slvt  0.0% of 214247 cells (SL 0, L 20825, R 193422; limit 35%)
   PASS  reset_x  rtl: no unknown control output in 400 core cycles after release
   PASS  reset_x  netlist: no unknown control output in 400 core cycles after release
   PASS  scan_flush
   FAIL  bus plan               5 items failed

The sign-off run compared its figures with ``runs/signoff.csv`` (record
passed) and the committed views with the ones just built (rebuilt, 10 of
10). Its main figures equal run 025's: setup +31.8 ps at SS, hold +14.5 ps
at FF, static drop 2.05%, power 93.5 mW, workload 3.968 records per cycle.
The latency run on the final netlist measured 5 edges on the ingress path
(bound 6) and 5 on the launch path (bound 7), from each of its four start
states. ``make handoff`` wrote the manifest of commit 08ae1e6 and the
sign-off run above.

The release run:

::

   PASS  rebuilt      10 of 10 items passed
   PASS  faults       8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels

It took 36.4 minutes, with the same figures as the run above.

The bus-plan check fails on the trunk segments and the jogs off the planned
layers (records 019_station_boxes and 025_signoff), which stand in
``signoff/pending``. The sign-off command therefore passes release
1.0 with its own release bars, but the project's bus-plan script does not
pass, so the release as a whole is not signed off. The hand-off in
``build/handoff`` of that clone is built from this layout.
