068: release 1.4
================

Release 1.4 is commit a02fa19: release 1.2's layout, revision 2 made on it
as a metal-only ECO, and the 1 GHz speed grade of revision 2 (record
063_grade_1ghz). It was built in a clean clone of commit d0478cc with an
empty build folder (a link to a new folder under ``/var/cache``), at 8
threads, on 2026-12-26, and the clone was brought to a02fa19 before its
hand-off, as told below.

make signoff
------------

``make signoff`` ran from 08:37 UTC for 130.7 minutes and rebuilt every
layout from the sources. The three final DEFs came out byte for byte equal
to those of the runs that they repeat::

   build/wgc/final.def        sha256 6584912f6eb4...   as run 055 (release 1.2)
   build/wgc_eco/final.def    sha256 8f388f768dc1...   as run 061 (revision 2)
   build/wgc_1ghz/final.def   sha256 cac15fdcb008...   as run 066 (the grade)

Release 1.2's sign-off and every own check on its layout passed, and its
hand-off was written::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       19 of 19 items passed
   PASS  floorplan, slvt (0.0%), reset_x (rtl and netlist), scan_flush, bus plan
   PASS  hand-off           32 files, sign-off run PASS on this layout

Revision 2's own checks passed on its layout (floorplan, SLVT, four-state
reset on its own RTL and netlist, scan flush, bus plan), but its sign-off
run in ``make signoff`` was killed by the kernel for want of memory, and
its hand-off then failed for want of that run's report. Beside it ran the
release run of ``signoff/wgc.toml`` (below) and a rebuild of release 1.3 at
its own commit in another clone (section Releases 1.2 and 1.3): three heavy
jobs at once, which this machine's 47 GB does not hold. The run was made
again alone, in the same clone with the same command, after the revision's
release run had ended, from 10:23 UTC for 36.4 minutes::

   SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels
   PASS  frozen       11 of 11 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       20 of 20 items passed

The grade's sign-off and every own check on its layout passed::

   SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels
   PASS  rebuilt      10 of 10 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       20 of 20 items passed
   PASS  floorplan, slvt (4.4%), reset_x (rtl and netlist), scan_flush, bus plan 1ghz

Its hand-off stopped at the manifest, which required
``constraints/wgc.sdc`` among the sign-off run's inputs, where the grade's
run names ``constraints/wgc_1ghz.sdc``. Commit a02fa19 passes each
layout's own constraints to the manifest and changes nothing else that a
build or a sign-off run reads; the clone was brought to it, and ``make
handoff`` then wrote the three hand-offs with their manifests, 32 files
each, in 9 s (status 0). So ``make
signoff`` of this clone ended with status 2, for the two failures above.

Release runs
------------

``signoff run --release`` ran on the three configurations one at a time,
each beside at most one other sign-off run::

   signoff/wgc.toml         commit d0478cc   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   signoff/wgc_eco.toml     commit d0478cc   SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels
   signoff/wgc_1ghz.toml    commit a02fa19   SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels

The grade's run planted its eight faults (``faults`` 8 of 8) and found its
figures equal to run 067's (``record`` 20 of 20). The revision's run planted its four new faults (``faults`` 4 of 4) and held
the frozen start (11 of 11) and its goals (11 of 11). Each run compared its
figures with ``runs/signoff.csv`` (``record``) and the committed views with
the ones just built (``rebuilt`` 10 of 10).

Releases 1.2 and 1.3
--------------------

Release 1.4's tree rebuilds release 1.2's layout and revision 2's byte for
byte and signs both off, as above. A clone of release 1.3's commit ed06815
with an empty build folder, run with ``make eco`` at 8 threads, gave both
final DEFs byte for byte (6584912f6eb4... and 8f388f768dc1...). Sign-off's
lock check fails there on both configurations, because the grade's limits
file was locked after that commit::

   FAIL  lock         2 of 3 items passed
         fail files: 1 of 4 locked files are missing or changed: signoff/wgc_1ghz.limits.toml

Release 1.2's commit 409ca21 was not rebuilt in this session; its layout is
the base of release 1.3 and rebuilt at ed06815 as above.
