057: release 1.2
================

Release 1.2 is commit 409ca21, built from a clean clone of the repository
with an empty build folder (a link to a new folder under ``/var/cache``),
at 20:45 UTC on 2026-12-25, with these commands in order::

   make signoff
   make handoff
   signoff run signoff/wgc.toml --release -j 8 --out build/signoff-release

``make signoff`` rebuilt synthesis and every layout stage at 8 threads, and
the final DEF came out byte for byte equal to run 055's (sha256
6584912f6eb4...). It built the hand-off views, ran the whole sign-off and
the project's own checks, and built the hand-off, in 33.3 minutes::

   PASS  rebuilt      10 of 10 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   PASS  spare cells        924 in 66 islands of 14 (...), 1.20% of the 76697 other placed cells; farthest row point 18.2 um from an island (limit 25 um)
   PASS  floorplan          0 items failed
   PASS  slvt  0.0% of 201028 cells (SL 0, L 17342, R 183686; limit 35%)
   PASS  reset_x  rtl: no unknown control output in 400 core cycles after release
   PASS  reset_x  netlist: no unknown control output in 400 core cycles after release
   PASS  scan_flush
   PASS  bus plan               0 items failed
   PASS  hand-off           32 files, sign-off run PASS on this layout

The sign-off run compared its figures with ``runs/signoff.csv`` of run 056
(record passed) and the committed views with the ones just built (rebuilt,
10 of 10). Its main figures equal run 056's: setup +92.5 ps at SS, hold
+9.4 ps at FF, port skew 10.8 ps, static drop 2.05%, power 93.4 mW,
workload 3.968 records per cycle, 82,580 placed cells with the 924 spare
cells. The latency run on the final netlist measured 5 edges on the
ingress path (bound 6) and 5 on the launch path (bound 7), from each of its
four start states. ``make handoff`` wrote the manifest of commit 409ca21
and the sign-off run above, and its model check passed (0 failures). The
two SPEF files of the hand-off are equal byte for byte, since the kit has
one set of RC rules.

The release run:

::

   PASS  rebuilt      10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels

It took 27.3 minutes.

Nothing stands in ``signoff/pending``, and every own check passed, so
release 1.2 is signed off: SIGNOFF PASS from ``make signoff`` and from the
release run, and the floorplan (spare cells included), SLVT, four-state
reset, scan flush and bus-plan scripts all passing on the same layout. The
aims of no global-route overflow and no marker in the route stage's own
detailed route are not met (record 054_layout); they are no check of the
sign-off and stay in the README's open points.
