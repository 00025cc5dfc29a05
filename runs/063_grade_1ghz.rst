063 onwards: the 1 GHz speed grade of revision 2
================================================

The grade is a new layout of revision 2's RTL (the drain control) for a
core clock of 1 GHz, in release 1.2's outline, pins and pin order, with
its own limits (``signoff/wgc_1ghz.limits.toml``) and configuration
(``signoff/wgc_1ghz.toml``). The specification gives it a section of its
own (Speed grade: 1 GHz). ``make grade`` builds it into
``build/wgc_1ghz`` through the block's own flow, from a copy of the
sources with revision 2's patches, under ``constraints/wgc_1ghz.sdc``,
which sets the grade's period and port budgets and reads the block's
constraints. The 800 MHz layouts are untouched by it.

Threshold plan
--------------

Written before the first layout run. Release 1.2 uses LVT and RVT cells
only (17,342 LVT, no SLVT), and its worst paths at 1 ns would miss by
about 140 ps, mostly through RVT x1 cells. The kit's TT tables give a
NAND2x1 101 pW of leakage in RVT, 975 pW in LVT and 10.1 nW in SLVT, so
each step down in threshold costs about ten times the leakage of the cell.

==================== ================== ==========================================
stage                thresholds         why
==================== ================== ==========================================
synthesis            LVT, RVT           the SLVT libraries are read but barred;
                                        at 1 ns synthesis meets its own estimate
                                        with LVT and RVT (3 ps to spare, 4,441
                                        LVT of 64,741 cells), and with SLVT
                                        offered it took 2,004 SLVT cells for 1 ps
                                        more
floorplan, placement LVT, RVT           port buffers and electrical repair need
                                        no speed; placement judges the paths
                                        without SLVT, so that the clock stage
                                        starts from the same logic
clock tree           LVT buffers        as release 1.2, for a short insertion
                                        delay, which the ingress ready output
                                        and the port budgets need
clock-stage repair   LVT, RVT, SLVT     SLVT joins once the tree and its skew
                                        are real; timing repair may swap a cell
                                        on a failing path to SLVT or size it
route, ECO rounds    LVT, RVT, SLVT     the same set, for the misses that routed
                                        parasitics show
==================== ================== ==========================================

Every SLVT cell is therefore put in by timing repair on a path that missed
with the other thresholds. The share is held to the specification's 35%
by the own SLVT check on the final layout, and the record gives it with
the leakage and the power at TT on the workload against release 1.2's
93.35 mW. Clock buffers and the scan and spare cells stay LVT or RVT as
in release 1.2. ``GRADE_LATE_VT`` in the Makefile names the thresholds
that join at the clock stage.

The synthesized netlist of the adopted flow (run 064 on) has 64,742 cells,
0 SLVT and 4,441 LVT, and synthesis' own estimate meets 1 ns by 3 ps. That
estimate leaves out the wires of its 17 nets of 64 loads and more, whose
buffers it leaves to layout, so it is no evidence of margin.

Runs
----

Run 063 is the grade's bench alone (``--only lock,design,bench``) on the
patched sources at 1.0 ns: 16 of 16 items, the throughput and latencies as
at 800 MHz (3.968 and 1.000 records a cycle, 5 and 5 edges) and a drain
figure of -6.

Run 064 is the first layout, with the threshold plan above and two changes
made before it from the review (design review, rows 61 to 74): hold is
repaired without SLVT after each setup repair, and the route stage fills
rows with fillers of every threshold in use, since it had stopped on rows
beside SLVT cells (DPL-0050). The clock stage ended at -0.4 ps, the route
stage at -8.1 ps, and the ECO round at +1.0 ps of setup and +10.5 ps of hold
on the flow's extraction. Sign-off's slack and clock checks then read -2.6 ps
on three endpoints, all on the ingress trace compare:

.. code-block:: text

   fail setup/func/SS: -0.0026 ns (at least 0), in_node[6] to
   g_ingress[0].u_ingress.port_trace$_SDFF_PP0_/D; 3 of 48532 endpoints miss

The path is a pin, three hold buffers (about 99 ps at SS), an SLVT input
buffer and the compare (XNOR2, two AO221, NOR2, all SLVT), into a port
register clocked 40 ps before the mean. On the same path sign-off read
+31 ps of hold at FF, so the buffers held far more than the hold aim: the
clock and route stages had padded them against estimated wires.

Run 065 adds a step to the ECO round: after the setup repair, hold buffers on
paths still within 5 ps of missing setup are taken off, and the hold repair
then puts back what the extracted wires need. Four buffers went and the
round ended at +10.5 ps of setup and +10.5 ps of hold; sign-off's slack check
read +7.5 ps and +10.1 ps. An earlier form of the step, which took the hold
buffers off before the setup repair, removed 175 and put 518 back, and left
hold at +3.8 ps; it was dropped.

Run 065's pins were not release 1.2's: the pin placer, which runs after scan
stitching, put them where the grade's netlist wanted them (``in_node[0]`` on
M6 at y 89.424 um against M4 at 86.076 um), and the pin lists' comparison
with release 1.2's failed. Run 066 takes every signal pin's layer and
rectangle from the committed LEF (``FLOW_PIN_LEF``), in database units, so
that the DEF's 801 signal pins equal release 1.2's. The moved pins changed
the placement: the route stage ended at -51.1 ps and the ECO round at
+15.4 ps of setup and +8.7 ps of hold, with no hold buffer taken off.
Sign-off's slack check read +18.9 ps and +10.5 ps. Its hand-off views were
committed (``make handoff-grade-copy``): the LEF equals release 1.2's, and
every pin list places its pins as release 1.2's do.

Run 067 is the whole sign-off of run 066's layout with ``--record``:
SIGNOFF PASS, 30 checks passed, with frozen, antenna, levels and record not
applicable (``runs/067_signoff_excerpts.txt``). Every own check passes on
the layout: floorplan (spare cells 924 in 66 islands, farthest row point
18.2 um from an island), SLVT 4.4% of all placed cells (4.9% of the logic
cells, as the check now judges it), four-state reset on the grade's RTL and
netlist, scan flush (32 chains, 94 to 749 flops), and the bus plan at the
grade's limits.

Worst paths
-----------

=============================================== ======================== ==============
path (SS setup)                                 release 1.2 / revision 2 grade, run 067
                                                at 1 ns (estimate)
=============================================== ======================== ==============
``in_record[67]`` to ``port_record[3]``         about +2 ps              +18.9 ps
``in_node`` to ``port_trace``, ``trace_load``   about +3 ps              +20.4 ps
``coal_valid`` to ``u_arrival.bank_credit``     about -140 ps            +133.2 ps
``u_link.state[1]`` to ``u_config.dropped[14]`` about -204 ps            +132.3 ps
banks' ``slot_count`` to ``after_pointer``      about -136 ps            +55.9 ps
worst register to register                                               +29.8 ps, bank 6
                                                                         ``head_node`` to
                                                                         ``u_burst.head``
=============================================== ======================== ==============

The estimates take release 1.2's and revision 2's slacks at SS and subtract
what the smaller period and budgets take away. The grade's worst paths are
its ingress inputs, as in release 1.2. Every path above closed without an
RTL change: synthesis at 1 ns rebuilt the adders and the configuration
unit's counter, which no longer runs through revision 2's spare cells, and
timing repair sized cells and took SLVT where they missed.

Hold buffers
------------

The grade has 4,828 hold buffers against release 1.2's 4,262.
``make hold-causes`` (``scripts/hold_causes.py``) follows each chain of hold
buffers, through the port buffers and repeaters that it passes, to its
loads and its source, and places every buffer in one row. A buffer ahead of
loads of two kinds goes to the row with more loads (3 in release 1.2, 25 in
the grade):

====================================== =========== ============
cause                                  release 1.2 grade
====================================== =========== ============
into flop data pins                    1,953       2,381
into scan inputs (chain hops)          847         1,332
into macro data, address and enable    1,101       830
pins
into output ports                      27          14
into other logic                       334         271
from ingress record and node pins      1,437       1,397
from other input ports                 166         181
from flop outputs                      839         1,313
from other cells                       1,820       1,937
====================================== =========== ============

An earlier table in this record came from a script outside the project and
stopped at the first load after a chain; its grade column (2,336, 1,306,
823, 343 and 1,388) is replaced by the one above, which the project's script
rebuilds. Release 1.2's column agrees with it once the three mixed buffers
and the output ports are counted as that script counted them. The scan
hops grew most (+485), then the data pins of flops (+428); the ingress pins
need about as much as before, since their minimum delay is 0 ps at either
clock, and the macros need fewer (-271). We did not trace why within each
group.

Figures
-------

============================================ ================== ==================
figure                                       release 1.3        grade, run 067
                                             (revision 2,
                                             run 061)
============================================ ================== ==================
core clock                                   1.25 ns            1.0 ns
setup at SS (sign-off)                       +46.4 ps           +18.9 ps
hold at FF (sign-off)                        +9.4 ps            +10.5 ps
hold at the inputs, FF                       +10.2 ps           +14.1 ps
port skew (window)                           10.8 ps (62.5)     30.6 ps (50)
clock slew at TT                             40.3 ps            42.1 ps
clock latency, SS                            285 ps             332 ps
routed wire                                  1,008,076 um       1,001,468 um
power, workload at TT                        93.36 mW           114.84 mW
of which macros                              78.31 mW           96.03 mW
leakage at TT                                2.73 mW            2.78 mW
static drop                                  2.05% (14.35 mV)   2.50% (17.52 mV)
SLVT, own check (logic cells)                0.0%               4.9% (4,124)
SLVT, all placed cells (fill included)       0.0%               4.4% (9,149)
LVT, all placed cells                        8.6% (17,342)      9.3% (19,188)
SLVT / LVT logic cells                       0 / 6,936          4,124 / 7,626
synthesized cells                            64,400             64,742
placed cells (sign-off)                      82,580             84,147
hold buffers                                 4,262              4,828
spare cells, farthest row point              51.3 um from an    18.2 um
                                             untouched island
DRC, router markers                          0, 0               0, 0
============================================ ================== ==================

Power rises by 23% for 25% more clock, most of it the macros, whose
full-load figures sign-off scales with the clock. Leakage rises by only
0.05 mW: SLVT cells are 4.9% of the logic, and the kit's SLVT NAND2 leaks
10 nW at TT. The drop of 2.50% stays under the 3% limit on release 1.2's
grid.

What was not done
-----------------

No leakage recovery ran after the last repair: SLVT cells that timing repair
put in stay even where the final slack would allow LVT. The flow's first
attempts show setup rising between the ECO rounds by removing hold padding,
so the margin of +18.9 ps rests on the hold repair's choices and may move
with a changed netlist.
