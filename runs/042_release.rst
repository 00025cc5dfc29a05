042: release 1.1
================

Release 1.1 is commit 567a04a, built from a clean clone of the repository
with an empty build folder (a link to a new folder under ``/var/cache``),
at 15:12 UTC on 2026-12-25, with these commands in order::

   make signoff
   make handoff
   signoff run signoff/wgc.toml --release -j 8 --out build/signoff-release

``make signoff`` rebuilt synthesis and every layout stage at 8 threads, and
the final DEF came out byte for byte equal to run 033's. It built the
hand-off views, ran the whole sign-off and the project's own checks, and
built the hand-off, in 41.7 minutes::

   PASS  rebuilt      10 of 10 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   PASS  floorplan          0 items failed
   PASS  slvt  0.0% of 203865 cells (SL 0, L 22792, R 181073; limit 35%)
   PASS  reset_x  rtl: no unknown control output in 400 core cycles after release
   PASS  reset_x  netlist: no unknown control output in 400 core cycles after release
   PASS  scan_flush
   PASS  bus plan               0 items failed

The sign-off run compared its figures with ``runs/signoff.csv`` (record
passed) and the committed views with the ones just built (rebuilt, 10 of
10). Its main figures equal run 041's: setup +71.2 ps at SS, hold +8.8 ps
at FF, static drop 2.04%, power 93.1 mW, workload 3.968 records per cycle,
81,043 placed cells. The latency run on the final netlist measured 5 edges
on the ingress path (bound 6) and 5 on the launch path (bound 7), from each
of its four start states. ``make handoff`` wrote the manifest of commit
567a04a and the sign-off run above, and its model check passed.

The release run:

::

   PASS  rebuilt      10 of 10 items passed
   PASS  faults       8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels

It took 36.5 minutes.

with the same figures as the run above. Nothing stands in
``signoff/pending``, and every own check passed, so release 1.1 is signed
off: SIGNOFF PASS from ``make signoff`` and from the release run, and the
floorplan, SLVT, four-state reset, scan flush and bus-plan scripts all
passing on the same layout. The hand-off in ``build/handoff`` of that clone
is built from this layout.
