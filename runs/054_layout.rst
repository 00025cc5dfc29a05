054 to 056: the revised floorplan with the spare cells, and its sign-off
========================================================================

Run 054 put the spare cell islands (specification and plan, section Spare
cells) into the floorplan adopted in run 045 (record 043_floorplan), built
from synthesis at 8 threads. Run 055 is run 054 with a taller trunk station
box, and run 056 is the whole sign-off of run 055's layout with
``--record``.

Run 054: a jog in the trunk station
-----------------------------------

The islands took their place in the rows without trouble (66 islands, no
row point more than 17.9 um from one), but the route stage left one held
trunk net over its limit (106.5%) and two held nets off the planned layers,
and the repeat stage then routed 4,775 nets again around them. After that
round one held arrival net still ran 3.52 um on M2 and M3 in the trunk
station::

   FAIL  arrival banks layers   ... 1 runs off the planned layers longer than 1 um beyond pin access,
         longest 3.52 um on M2/M3 of net4303 at (129.79, 80.38)

This is the failure of run 024 again, in the same box (record 027_trunks):
the arrival trunk enters the trunk station from the west and leaves it to
the banks on both sides, so the M4 tracks beside its registers' pins are
taken by other trunk wires. The readout station had moved east in run 045,
which left its old box below the trunk station to free placement.

Run 055: the trunk station reaches down to the lane grant box
--------------------------------------------------------------

The trunk station's box now runs from y 59.85 to 88.1 (28.25 um tall, the
readout station's old place included), so its 389 registers cover 21% of
it in place of 37%. In run 055 no held net left the planned layers after the
route stage, no trunk net was over its limit (the highest at 90.3%), and
the repeat stage put in one repeater and routed nothing again::

   trunk_repeaters: build/wgc/route.def: 20157 trunk nets, 1 over 90% of their limit, 0 over it; highest 90.3% on net18733
   trunk_repeaters: 0 held nets off the planned layers, 0 nets to route again written to build/wgc/repeat_reroute.txt
   eco: setup 86.7 ps, hold 9.7 ps, 0 slew, load and fanout misses
   eco: nothing to repair

The bus-plan check passed every item, with the longest run off the planned
layers 0.36 um and the longest trunk paths at 74% (west arrival), 71%
(station to banks), 89% (banks to readout station) and 70% (readout
station to lanes) of their limits. The floorplan check (spare cells
included: 924 cells in 66 islands, 1.20% of the other cells placed by the
place stage, farthest row point 18.2 um), the SLVT check (0.0%), the
four-state reset check on RTL and netlist and the scan flush (23,227 scan
flops on the chains, 132 spare flops apart) passed too.

The layout repeats exactly: built again from synthesis in another build
folder at 8 threads, with the chain walk that takes clock inverters
(commit d5a78f5) and with the spare flops freed while the tree is built
(commit f0a9a65), it gave the same final DEF (sha256 6584912f6eb4...).

Run 056: whole sign-off
-----------------------

``signoff run signoff/wgc.toml -j 8 --record`` on run 055's layout gave::

   SIGNOFF PASS wgc: 30 passed; not applicable: frozen, antenna, levels, record

with the hand-off views of run 055 committed first (commit 0bb7a65), so
that ``rebuilt`` compared them. ``record`` is not applicable in a run that
writes ``runs/signoff.csv``. Excerpts of its reports are in
``056_signoff_excerpts.txt``.

Before and after
----------------

================================= =============== =============== ==============
figure                            run 033 / 041   run 055 / 056   aim
================================= =============== =============== ==============
route stage global route, over    7,290 / 6,617   1,974 / 2,606   none
adjusted capacity (before / after
its repair, tracks)
route stage's own markers         450             98              none
trunk nets over their limit       25              0               none
before the repeat stage
repeaters                         79              1               none
worst segment share               87%             89%             <= 100%
longest run off the planned       0.49 um         0.36 um         <= 1 um
layers
routed wire (sign-off)            1,055,010 um    1,004,591 um
setup at SS (sign-off)            +71.2 ps        +92.5 ps        >= 0
hold at FF (sign-off)             +8.8 ps         +9.4 ps         >= +5 ps
hold at the inputs, FF (sign-off) +10.2 ps        +10.3 ps        >= +5 ps
port skew (sign-off)              19.8 ps         10.8 ps         <= 62.5 ps
clock slew at TT (sign-off)       45.6 ps         40.3 ps         <= 60 ps
hold buffers                      3,370           4,262
placed cells (no taps, fill,      81,043          81,656
decaps or spares)
spare cells                       0               924
power, workload at TT             93.1 mW         93.4 mW
static drop, VSS / VDD            2.04% / 1.83%   2.05% / 1.84%   <= 3%
both latencies, final netlist     5 / 5 edges     5 / 5 edges     <= 6 / 7
workload                          3.968           3.968           >= 3.96
================================= =============== =============== ==============

The band's busiest cut per layer (``scripts/cut_demand.py`` on the route
stage's DEF; free tracks are those off the supply straps):

======= ============================ ============================
layer   run 033                      run 055
======= ============================ ============================
M2      576 at x 180 (37% of free)   500 at x 120 (32%)
M4      1,094 at x 190 (75%)         989 at x 120 (67%)
M6      864 at x 195 (88%)           815 at x 130 (83%)
======= ============================ ============================

The hold buffers rose by 892. The ingress inputs took 938 more (5.0 an
input over 262 chains, against 2.7 over 249), and every other group 46
fewer. A timing run on each layout's final database with the hand-off's
SPEF and the FF libraries (a short script outside the flow, reading the
rising clock arrival at every clock pin) gave the 296 ingress port
registers a mean arrival of 189.8 ps in run 055 against 169.6 ps in run
033, while the mean over all clock pins moved from 180.2 to 185.1 ps. The
ingress registers went from 10.6 ps ahead of the mean to 4.7 ps after it,
so each input, whose minimum input delay is 0 ps, needs about 15 ps more
delay. Placed cells rose by 613: 999 more in the ingress ports and 93 in
the clock tree, 526 fewer in the banks, the launch unit and the shared
input.

What stays open
---------------

The aim of no global-route overflow is not met. Run 055's route stage ends
2,606 tracks over the adjusted capacity after its repair, in the shared
input's box and in the band strips of banks 2, 3, 10 and 11 beside the
trunk station (``runs/wgc_congestion.png``), and its own detailed route
stops at 98 markers, which the repeat and ECO stages' routes close (the
final layout has none). Three floorplans (runs 043 to 045) and eight
variants did not reach it (record 043_floorplan). The column at x 180 to
220 um is clear, so a metal-only change can cross it. The ingress hold
buffers above were not recovered. No ECO that uses a spare cell was tried.
