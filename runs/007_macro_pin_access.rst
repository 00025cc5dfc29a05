Router markers at the bank pin edges
====================================

Made from commit 3a98467 with the new clock, route and ECO stages
(uncommitted), in a build folder of its own. Each try ran the flow from
the floorplan to the ECO stage in about 1.5 minutes on 8 threads.

Failure
-------

The first routed layout reached GDS, with 1,704 markers left by the
detailed router, which gave up after five rounds::

    [WARNING DRT-9910] 1704 violations are left after 5 rounds; this layout does not close.
    Violations left: 638 Metal Spacing on M4, 280 Lef58SpacingEndOfLine on M4, 222 Lef58EolKeepOut on M4, 190 Short on M4, ...

All but 11 lay within 1 um of a macro pin edge, and only on six banks (3, 4
and 5 north, 11, 12 and 13 south); the other ten banks, the node tables and
the shared store were clean. A typical one::

    violation type: Short
        srcs: net:VSS net:net7502
        bbox = (135.1560, 4.2240) - (135.1920, 4.2480) on Layer M4

The macro's signal pins are 24 nm squares on M4 at its edge, and its own M4
supply straps start 24 nm inside them at the same heights. On the six banks
the router reached many pins from above and left a via pad that runs into
the macro and onto a strap.

Diagnosis
---------

We first took the hold buffers and tie cells at the pin edges for the cause,
since the banks near the middle stations get the shortest paths. Clocking the
macros a further level up the tree cut the hold buffers from 8,917 to 6,983
and left the markers at 1,732, so that was not it. Neither were the layers:
a heavier global-route adjustment on M4 and M5 gave 1,570, and
``-spread_off_track`` 1,628.

What the clean banks shared was the place of the first M5 track beyond the
pin edge. The M5 tracks have a 48 nm pitch from x = 12 nm, and the macros
stood wherever the pair pitch put them:

========= ======== ============================== ========
banks     pin edge first M5 track beyond the edge  markers
========= ======== ============================== ========
1, 9      west     6 nm                           0
7, 15     west     18 nm                          0
3, 11     west     24 nm                          254
5, 13     west     42 nm                          765
2, 10     east     16 nm                          0
6, 14     east     28 nm                          0
0, 8      east     40 nm                          4
4, 12     east     46 nm                          669
========= ======== ============================== ========

Fix
---

The floorplan now moves every macro by a few nm after placing it, so that
the first M5 track beyond a west pin edge lies 18 nm out and beyond an east
pin edge 28 nm out. With 18 nm on both sides, banks 6 and 14 kept 227
markers (and 219 with 16 nm on the east side); with 28 nm on the east side
the route closed with none.

=============================== ========= ========= ========= =========
item                            first     18 nm     18 / 28   build
                                route     both      nm        folder
=============================== ========= ========= ========= =========
router markers                  1,704     227       0         0
WNS, extracted, SS              +57.0 ps  +67.6 ps  n/a       +60.4 ps
hold, extracted, FF             +4.0 ps   +5.5 ps   n/a       +5.1 ps
design area                     21,169    21,105    21,149    21,194
=============================== ========= ========= ========= =========

The last column is the full rebuild in the project's build folder (run 010),
on the RTL as it stood then. The rule rests on eight cases of one macro
size and one track grid; it is not a proof that every placement routes
clean, and a new outline should be checked for markers at the pin edges
first.
