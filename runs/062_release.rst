062: release 1.3
================

Release 1.3 is commit ed06815: release 1.2's layout as the base, and
revision 2 (the drain control) made on it as a metal-only ECO (record
058_eco_drain). It was built from clean clones of the repository, each with
an empty build folder (a link to a new folder under ``/var/cache``), at 8
threads, on 2026-12-26.

First clone
-----------

In the first clone, ``make signoff`` rebuilt synthesis and every layout
stage, and the final DEF came out byte for byte equal to run 055's (sha256
6584912f6eb4...). The sign-off of release 1.2's layout and the project's own
checks passed::

   PASS  rebuilt      10 of 10 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   PASS  floorplan          0 items failed
   PASS  slvt  0.0% of 201028 cells (SL 0, L 17342, R 183686; limit 35%) in build/wgc/final.def
   PASS  reset_x  netlist: no unknown control output in 400 core cycles after release
   PASS  scan_flush          /var/cache/wgc/release13/wgc/final.v
   PASS  bus plan               0 items failed
   PASS  hand-off           32 files, sign-off run PASS on this layout

It then built the revision on that database, and its final DEF equalled
run 061's (sha256 8f388f768dc1...); the own checks passed on it as well
(floorplan with 119 spare cells in use, SLVT, four-state reset, scan flush
with chain 11 at 747 flops, bus plan). The revision's sign-off in that
``make signoff`` was killed by the kernel for want of memory after seven
checks had passed, because the two ``--release`` runs had been started
beside it on the same machine, three sign-off runs at once. So
``make signoff`` of the first clone ended with status 2, and its
``make handoff`` stopped at the revision's manifest for want of that run.
The ``--release`` runs of that clone::

   signoff run signoff/wgc.toml --release       SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/wgc_eco.toml --release   SIGNOFF PASS wgc_eco: 31 passed; not applicable: antenna, levels, faults

The revision's release run compared its figures with ``runs/signoff.csv``
of run 061 (``record`` 20 of 20) and its committed views with the ones just
built (``rebuilt`` 10 of 10), and gave the figures of run 061: setup
+46.4 ps, hold +9.4 ps, ``drain_cycles`` -4, 0 cells added, removed, moved
or resized (``frozen`` 11 of 11, ``goals`` 11 of 11).

Second clone
------------

A second clone of the same commit, with an empty build folder of its own,
ran ``make signoff`` alone, from 03:27 UTC, and then ``make handoff``.
``make signoff`` ended with status 0 after 66.6 minutes. Both final DEFs
came out as before (sha256 6584912f6eb4... and 8f388f768dc1...), and both
sign-offs passed with every own check on both layouts::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wgc_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       11 of 11 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       20 of 20 items passed
   PASS  floorplan          0 items failed          (each layout)
   PASS  slvt  0.0% of 201028 cells                 (each layout)
   PASS  reset_x  netlist: no unknown control output in 400 core cycles after release   (each)
   PASS  scan_flush                                 (each; chain 11 at 747 flops in the revision)
   PASS  bus plan               0 items failed      (each layout)
   PASS  hand-off           32 files, sign-off run PASS on this layout   (each hand-off)

``make handoff`` then wrote both hand-offs with their manifests
(``build/handoff`` and ``build/handoff_eco``, 32 files each) in 4 s, since
``make signoff`` had built them. The revision's LEF and pin lists equal
release 1.2's, which its sign-off's ``rebuilt`` check holds.

The ``--release`` runs of release 1.3 are those of the first clone above,
on the same commit and on layouts whose DEFs equal the second clone's. They
were not repeated in the second clone. Release 1.2 remains commit 409ca21
and rebuilds from it; its layout is also rebuilt byte for byte at this
commit, as the base of the revision.
