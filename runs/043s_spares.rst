043s: spare cell islands, trial layout
======================================

Run 043s is a trial layout of the spare cell islands (specification and
plan, section Spare cells), built by ``make gds THREADS=4`` in a build
folder of its own on the branch that adds them, from synthesis to GDS in
8 min 38 s (place stage 23 s). It stands on the floorplan of run 033. The
flow of commit b37a843 without the islands, run the same way at four
threads from the same netlist, gave run 033's figures again (6 min 58 s),
so that layout serves as the one before.

The place stage put 66 islands of 14 cells after the taps, all from the
25 um grid, with none added afterwards:

::

   spares: 66 islands of 14 cells (2.48 x 0.81 um), 924 cells; farthest row point 20.5 um from an island (reach 25.0 um)
   station lane_queues: 2008 registers in (215.40 48.60) to (260.40 89.10), 135 of 135 rows

Every station box still held its registers. The lane queues' box, the
fullest, took all 135 of its rows where it took 134 without the islands,
and the bank boxes took 84 or 85 rows of 165. All 924 spare cells and their
132 tie nets came through the clock, route, repeat and ECO stages unchanged
and still dont_touch.

Spare flops through the clock tree
----------------------------------

A dont_touch spare flop has been seen to stop a tree builder with ODB-0370.
In run 043s the spare flops were dont_touch from the place stage on, and
the clock stage ran without an error: our layout tool's tree builder took
them as sinks (23,303 on ``core_clk``) and hung them on its leaf nets, for
example ``spare_00_sdfh_0`` on ``clknet_leaf_254_core_clk``. OpenROAD's own
``clock_tree_synthesis`` on the same placed DEF, with dont_touch set on the
132 spare flops, stopped at once::

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_00_sdfh_0

The clock stage therefore frees the spare flops while the tree is built
and sets dont_touch again right after it. OpenROAD's tree builder then ran
and hung ``spare_00_sdfh_0`` on ``clknet_7_35__leaf_core_clk_regs``, and our
layout tool's flow rebuilt with this change gave the same placed, clock,
final DEF and final netlist as run 043s, byte for byte, so every result
below stands for it too. Connecting a tie net to a cell that is already dont_touch fails with
ODB-0369, so the place stage sets dont_touch only after the islands are
wired.

Before and after
----------------

================================== ======================= =======================
figure (flow's own unless named)   without islands (= 033) with islands (043s)
================================== ======================= =======================
route stage overflow (tracks)      6,617                   8,144
trunk repeaters                    79                      63
nets routed again in repeat stage  342                     1,883
ECO stage on entry, setup / hold   +58.5 / +9.1 ps         +42.0 / +9.2 ps, 4 slew
                                                           and load misses
ECO round                          none                    one; +19.2 / +13.8 ps
placed cells, no taps or fill      81,043                  82,272 and 924 spares
sign-off setup at SS / hold at FF  +71.2 / +8.8 ps (041)   +51.1 / +13.6 ps
bus-plan check                     pass                    FAIL, arrival banks
                                                           layers
================================== ======================= =======================

The islands cost the design's own placement some room: the route stage
overflowed by 1,500 more tracks, the ECO round had to repair four slew
and load misses, and it added 1,229 cells. The bus-plan check then failed
one item::

   FAIL  arrival banks layers   ... 6 runs off the planned layers longer than 1 um beyond pin access,
         longest 2.93 um on M2/M3 of _031614_ at (122.77, 77.17)

The jog stands 3 um west of the trunk station region, and no island is
within 15 um of it, so it comes from the changed placement and routing
around the islands rather than from an island in the way. Record
040_signoff noted that this rule held in run 033 with 0.49 um to spare
against its 1 um allowance, and that another layout might fail it. Keeping the islands 5 um clear of the station regions did not help. On
the same floorplan it gave 67 islands (farthest row point 24.5 um), a route
stage overflow of 7,953 tracks and four jogs over 1 um, the longest
7.30 um, so that margin is not in the flow.

The floorplan with the shared input at the east end and the lane queues
placed freely (commit 8957c49, record 043_floorplan) was tried as well,
with this branch's changes applied to a copy of it, from the same netlist
at four threads:

=================================== ============== ============== ==============
figure                              without        with islands   islands 5 um
                                    islands                       from regions
=================================== ============== ============== ==============
islands, farthest row point         none           66, 17.9 um    66, 19.7 um
route stage overflow (tracks)       1,666          2,176          1,907
nets routed again in repeat stage   0              4,775          3,872
ECO stage setup / hold after round  +48.2 / +12.6  +27.8 / +11.0  +28.0 / +12.3
bus-plan check                      pass           FAIL, jog      FAIL, jog
                                                   3.52 um        13.40 um
=================================== ============== ============== ==============

Every station box held its registers there too, and the floorplan check
passed. The run with the margin first stopped in the clock stage
(``scan: chain of scan_in[10] ends before scan_out[10]``): repair had put a
CKINVDCx16 on a scan hop, which the chain walk did not take for an
inverter. With that mended it passed the clock stage, the floorplan check
and the scan flush.

So on both floorplans the islands cost the arrival trunk its layer rule,
with jogs in and beside the trunk station, and the cause lies in the
placement and routing around the islands rather than in one island. The
jog of the second floorplan stood in the trunk station. With the trunk
station's box reaching down to the lane grant box (28.25 um tall, run 055,
record 054_layout) the check passes with the islands in place, the longest
run off the planned layers 0.36 um.

Results
-------

========================================== =========================================
check (out folder under the build folder)  result
========================================== =========================================
``--only logic`` (signoff-spares-logic)    size, structure, equiv, rtl, crossings
                                           pass; frozen N/A; 1 min 21 s
``--only structure`` with an ``[[allow]]`` FAIL: the entry matches no finding
for ``spare_*`` (signoff-spares-structure)
``--only timing`` (signoff-spares-timing)  corners, parasitics, slack, clocks,
                                           electrical, sdc, constrained,
                                           exceptions pass; 20 min 18 s
``--only placement,gatesim``               placement passes; gatesim see below
(signoff-spares-gatesim)
``make equiv``                             EQUIVALENT, exit 0, 14 s
``make early`` (signoff-early)             lock, placement, constrained,
                                           exceptions, sdc pass; 6 min 45 s
``make check-floorplan``                   every item passes, spare cells
                                           included
``scripts/check_scan_flush.sh``            32 chains, 94 to 749 flops, 23,227 of
                                           23,227 scan flops on the chains, 132
                                           spare flops apart
``scripts/check_reset_x.sh``               RTL and final netlist pass
========================================== =========================================

Sign-off's timing figures on the final layout: setup +51.1 ps at SS, hold
+13.6 ps at FF, clock skew 48.3 ps, port skew 19.2 ps, clock slew 42.8 ps
at TT. The flow's ECO stage read +19.2 ps of setup and +13.8 ps of hold, and
the router ended with no marker.

The structure check reports nothing on the spare cells: their tied inputs
and open outputs are no finding of it, and an ``[[allow]]`` entry naming
``spare_*`` failed as matching no finding, so the configuration has none.

``scripts/check_bus_plan.py`` on the final DEF failed the arrival banks
layer rule as above; every other item passed, the station registers with
the spare flops among the free ones.

Not run on this layout: drc, lvs, routing, antenna, power, ir, bench,
coverage and mutants, and no ECO that uses a spare cell was tried.
